# Built clock tree

# Time the clocks as propagated, so that the port budgets that follow count from the registers' mean arrival
set ::clock_tree_built 1
