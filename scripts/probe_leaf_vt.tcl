# Clock-pin slew at TT before and after one clock buffer is swapped to its SLVT twin, on a final database
# The swap keeps the footprint and every wire, so the extraction still holds. Nothing is written back.
# Run through the flow's 'run' target with HJE_PROBE_INST (the buffer), HJE_TREE_DB, HJE_TREE_SPEF and HJE_TREE_SDC,
# as for scripts/report_tree.tcl; run R1 used it on clkbuf_3_6__f_u_bump2.u_write_gate.gated_clk (revision A) and
# clkbuf_3_2__f_u_bump1.u_write_gate.gated_clk (revision B).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners typical
foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $file
}
read_db $::env(HJE_TREE_DB)
read_spef -corner typical $::env(HJE_TREE_SPEF)
foreach file $::env(HJE_TREE_SDC) {
  read_sdc $file
}

# Worst register clock-pin slew, and the number of pins over sign-off's 60 ps
proc clock_pin_slew {} {
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
  }
  return [format "worst %.1f ps, %d pins over 60 ps" $worst $over]
}

set inst [get_cells $::env(HJE_PROBE_INST)]
set master [get_property $inst ref_name]
if {![regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL twin]} {
  error "probe_leaf_vt.tcl: $master is not a kit cell"
}
puts "Leaf VT probe: $::env(HJE_PROBE_INST) ($master) before: [clock_pin_slew]"
replace_cell $inst [lindex [get_lib_cells */$twin] 0]
puts "Leaf VT probe: after the swap to $twin: [clock_pin_slew]"
