# Clock leaves of one database at one corner: worst clock-pin slew, sinks, driver, and the driver's distance from
# its sinks' centre, one line a net that drives register clock pins
# Run through the flow's 'run' target with HJE_TREE_DB, HJE_TREE_CORNER (slow, typical or fast), HJE_TREE_SDC,
# HJE_TREE_SPEF (empty: placement estimates, with clock wires on HJE_PROBE_CLOCK_LAYER if set) and HJE_PROBE_OUT (the table to write), as for scripts/report_tree.tcl.
# Columns: net, worst slew (ps), sinks, driver cell, driver to sinks' centre (um), driver to farthest sink (um), width
# and height of the sinks' box (um). Run R2's record compares run R1's tree database at SS on estimates with its final
# database at TT on extracted parasitics by this table. Nothing is written back.

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HJE_TREE_CORNER)
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if {![dict exists $libraries $corner]} {
  error "probe_leaf_geometry.tcl: HJE_TREE_CORNER must be slow, typical or fast, not '$corner'"
}
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file [dict get $libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $::env(HJE_TREE_DB)
if {[env_var_exists_and_non_empty HJE_TREE_SPEF]} {
  read_spef -corner $corner $::env(HJE_TREE_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  # HJE_PROBE_CLOCK_LAYER estimates clock wires on that layer instead of the platform's clock setting
  if {[env_var_exists_and_non_empty HJE_PROBE_CLOCK_LAYER]} {
    set_wire_rc -clock -layer $::env(HJE_PROBE_CLOCK_LAYER)
  }
  estimate_parasitics -placement
}
foreach file $::env(HJE_TREE_SDC) {
  read_sdc $file
}

# Worst slew of each net's register clock pins
set nets [dict create]
foreach pin [all_registers -clock_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set slew [get_property $pin slew_max]
  if {![dict exists $nets $net] || $slew > [dict get $nets $net]} {
    dict set nets $net $slew
  }
}
if {![dict size $nets]} {
  error "probe_leaf_geometry.tcl: no register clock pin"
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(HJE_PROBE_OUT) w]
dict for {net slew} $nets {
  set driver ""
  set sum_x 0
  set sum_y 0
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      lassign [list $x $y] driver_x driver_y
    } else {
      lappend sinks [list $x $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$driver eq ""} {
    error "probe_leaf_geometry.tcl: [$net getName] has no driver cell"
  }
  set count [llength $sinks]
  set centre_x [expr {$sum_x / double($count)}]
  set centre_y [expr {$sum_y / double($count)}]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set farthest [tcl::mathfunc::max {*}[lmap sink $sinks {
    expr {abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y)}
  }]]
  puts $out [format "%s %.1f %d %s %.1f %.1f %.1f %.1f" [$net getName] $slew $count \
    [[[$driver getInst] getMaster] getName] \
    [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}] [expr {$farthest / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
}
close $out
puts "Leaf geometry probe: [dict size $nets] nets written to $::env(HJE_PROBE_OUT)"
