# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire resistance (51 ohm/um) is well above that of M5 (19 ohm/um), where the tree runs.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers, so their pins
# are hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend ::macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
  }
}
dict for {name pins} $::macro_clock_pins {
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}
puts "Clock tree: [dict size $::macro_clock_pins] macros taken off [$clock_net getName] until the tree is built"

