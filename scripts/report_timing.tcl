# Timing report of one database in one mode

# Load libraries, the database and the mode's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HJE_REPORT_DB)
foreach file $::env(HJE_REPORT_SDC) {
  read_sdc $file
}
source $::env(LAYER_PARASITICS_FILE)
puts "Timing of $::env(HJE_REPORT_DB) in mode $::env(HJE_REPORT_MODE)"

# Extracted parasitics at each corner for a routed database, else wires estimated from placement
if {[env_var_exists_and_non_empty HJE_REPORT_SPEF]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HJE_REPORT_SPEF)
  }
  puts "Parasitics from $::env(HJE_REPORT_SPEF) at both corners"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Summarize setup and hold over both corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Worst setup paths, one per endpoint group
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -corner slow -digits 1
report_checks -path_delay min -group_path_count 3 -corner fast -digits 1

# List the 500 worst setup endpoints
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -corner slow -format end -digits 1
