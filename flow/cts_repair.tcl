# Clock tree completion and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the buffers of the ungated tree, and those that drive register clock pins
set leaves {}
set branches {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* $master_name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
      incr registers
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend branches $driver
    if {$registers} {
      lappend leaves $driver
    }
  }
}
if {![llength $leaves]} {
  error "cts_repair.tcl: no clock buffer drives registers"
}
puts "Clock tree: [llength $leaves] buffers drive registers"

# Bring leaf buffers to their sinks, on every clock
# The tree builder puts the last buffer of a small gated tree at its H-tree tap, up to 35 um from the registers it
# drives, and global route keeps only the trunk and branch nets on M4 to M7: a leaf net runs on any layer from M2,
# where the wire is 2 to 3 times as resistive as the estimate's. In run R1 two such leaves (35.4 and 27.8 um from
# their sinks' centre) had 67.6 and 64.1 ps at the routed clock pins at TT against 60, while the estimate gave 54.1
# and 30.2 ps at SS. A clock buffer whose sinks all hang on its output and whose output lies further than the reach
# from their centre moves there; its input net, a trunk or branch with the clock rule on M4 to M7, takes the length.
set reach [expr {$::env(HJE_CLOCK_LEAF_REACH_UM) * $dbu}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  if {$distance <= $reach} {
    continue
  }
  set inst [$driver getInst]
  set box [$inst getBBox]
  $inst setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
  $inst setPlacementStatus PLACED
  puts [format "Clock tree: %s moved %.1f um to the centre of its %d sinks on %s" [$inst getName] \
    [expr {$distance / double($dbu)}] $sinks [$net getName]]
  incr moved
}
puts "Clock tree: $moved leaf buffers moved to their sinks (reach [expr {$reach / double($dbu)}] um)"

# Hang each SRAM on the register tree
# A buffer of its own at the clock pins, driven from the net above the nearest register leaf, gives the macro the
# registers' latency without loading their leaf with its 25 fF clock pin or a long wire.
set buffer_master [$db findMaster $::env(HJE_MACRO_CLOCK_BUFFER)]
set index 0
dict for {name pins} $::macro_clock_pins {
  set macro [$block findInst $name]
  lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s beside %s, %.1f um from the pins" $name [$net getName] [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# Legalize the macro clock buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
foreach file $::env(HJE_CTS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Free scan_en again, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

# Register clock pins and their mean arrival
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Give slow clock pins a buffer of their own
# A few gated nets reach the registers of two probe stages that placement keeps about 50 um apart, and their leaf
# buffer then drives a long wire. Each such net's pins above the slew target get a buffer at their centre, on
# every clock.
estimate_parasitics -placement
set slew_target $::env(HJE_CLOCK_SLEW_PS)
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $slew_target} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set split_buffer $::env(HJE_CLOCK_SPLIT_BUFFER)
set index 0
dict for {net_name pins} $slow_pins {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $pins]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $split_buffer -net [get_nets $net_name] -load_pins $pins \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name clkbuf_split_$index -net_name clknet_split_$index
  puts "Clock tree: $count pins of $net_name over $slew_target ps moved to clknet_split_$index"
  incr index
}
if {$index} {
  detailed_placement
  estimate_parasitics -placement
}

# Bring early groups in and late leaves forward
# This follows the split above, whose buffers add a stage to the pins they take.
source $::env(HJE_ROOT)/flow/clock_balance.tcl

# Bring the port registers to the mean arrival of all registers
# Port budgets count from that mean, and sign-off holds every register on a port path within 50 ps of it. Port
# registers of one leaf that lie further off than the target get a buffer of the leaf's own cell, driven from the
# nearby tree net whose arrival then lands them nearest the mean.
set port_cells [dict create]
foreach pin [get_fanout -flat -endpoints_only -from [get_ports {s_axis_* m_axis_tready}]] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports {s_axis_tready m_axis_*}]] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set port_pins {}
set by_leaf [dict create]
foreach pin $register_pins {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend port_pins $pin
    dict lappend by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
proc port_spread {label register_pins port_pins} {
  set mean [mean_arrival $register_pins]
  set worst 0.0
  foreach pin $port_pins {
    set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  puts [format "Clock tree: %s, %d port registers within %.1f ps of the mean arrival %.1f ps of %d registers" \
    $label [llength $port_pins] $worst $mean [llength $register_pins]]
}
port_spread "port registers before balancing" $register_pins $port_pins

set mean [mean_arrival $register_pins]
set target $::env(HJE_PORT_SKEW_TARGET_PS)
set reach [expr {$::env(HJE_PORT_BRANCH_UM) * $dbu}]
set index 0
dict for {net_name pins} $by_leaf {
  set offset [expr {[mean_arrival $pins] - $mean}]
  if {abs($offset) <= $target} {
    continue
  }
  set leaf_net [sta::sta_to_db_net [get_nets $net_name]]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || $leaf ni $leaves} {
    puts "Clock tree: port registers on $net_name are not on a leaf of the ungated tree, left"
    continue
  }
  set leaf_delay [expr {[mean_arrival $pins] - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  # Pick the branch whose output, one leaf delay later, is nearest the mean
  set best ""
  set best_offset $offset
  foreach branch $branches {
    lassign [$branch getLocation] branch_x branch_y
    if {abs($branch_x - $x) + abs($branch_y - $y) > $reach} {
      continue
    }
    set predicted [expr {[get_property [get_pins [$branch getName]/Y] arrival_max_rise] + $leaf_delay - $mean}]
    if {abs($predicted) < abs($best_offset)} {
      set best $branch
      set best_offset $predicted
    }
  }
  if {$best eq "" || abs($offset) - abs($best_offset) < 5} {
    puts [format "Clock tree: %d port registers on %s at %+.1f ps, no branch within reach does better" \
      [llength $pins] $net_name $offset]
    continue
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_port_$index]
  set net [odb::dbNet_create $block clknet_port_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %d port registers on %s at %+.1f ps moved to %s under %s, %+.1f ps expected" \
    [llength $pins] $net_name $offset [$net getName] [$best getName] $best_offset]
  incr index
}
if {$index} {
  detailed_placement
  estimate_parasitics -placement
}
port_spread "port registers after balancing" $register_pins $port_pins

# Report latency, skew and clock pin slew
foreach corner {slow fast} {
  report_clock_latency -clocks clk -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
set latencies {}
set worst_slew 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend latencies [get_property $pin arrival_max_rise]
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
set latencies [lsort -real $latencies]
puts [format "Clock tree: %d register clock pins, late arrival %.1f to %.1f ps, mean %.1f ps, worst slew %.1f ps" \
  [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $worst_slew]
dict for {name pins} $::macro_clock_pins {
  foreach pin $pins {
    puts [format "Clock tree: %s/%s late arrival %.1f ps" $name $pin [get_property [get_pins $name/$pin] arrival_max_rise]]
  }
}

# Buffer the scan inputs
# Each chain starts right at its scan_in port, whose input delay counts from the registers' mean arrival, and the hold
# repair leaves a net that a port drives unbuffered, so each port gets a buffer that the repair can then delay.
set hold_master [$db findMaster $::env(HOLD_BUF_CELL)]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  if {![string match {scan_in\[*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  regexp {\[(\d+)\]} [$port getName] -> chain
  set buffer [odb::dbInst_create $block $hold_master scan_in_buffer_$chain]
  set chain_net [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement

# Save the tree and report timing before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "Clock tree: [sta::endpoint_violation_count min] hold violations before repair"

# Free the kit's delay cells for hold repair
# The platform bars every fractional-drive cell, the HB delay cells too, which left hold repair a plain buffer of a
# few ps at FF for each step.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair setup and hold at both corners
# Scan neighbours sit on different leaves and clock gates, so shift paths take more hold buffers than the default
# cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 35

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing after repair
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "Clock tree: [sta::endpoint_violation_count min] hold violations after repair"
