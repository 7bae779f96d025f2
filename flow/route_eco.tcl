# Routed-database repair by threshold voltage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Extract once and read the result at each corner
# The flow's final report reads one SPEF for both corners, which leaves fast-corner hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef

# A swapped cell loses the parasitics of its nets, so they are read again after each change
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef

# Read the constraints as after the tree, with scan_en free
# They follow the parasitics, so that the port budgets' reference register is chosen on the routed tree.
set ::clock_tree_built 1
foreach file $::env(HJE_CTS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
read_parasitics $spef

# Measure how far the reference register lies from each corner's mean
# With both corners loaded one register serves both, while sign-off takes the register nearest the mean at each.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  lassign [::clock_arrival::measure $clock] name pins means
  set reference [dict get $pins $::clock_arrival::chosen($key)]
  foreach corner [dict keys $means] {
    puts [format "Route ECO: port budgets on %s count from %s, %+.2f ps from the mean at %s" $clock $pin_name \
      [expr {([dict get $reference $corner] - [dict get $means $corner]) * 1e12}] $corner]
  }
}

proc report_state {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts [format "Route ECO: %s, %d setup and %d hold violations, %d slew violations" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}
report_state "before repair"
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# Same cell in another threshold voltage
# The LVT, RVT and SLVT cells of one function share their footprint and pins, so a swap keeps every wire and the
# routed database needs no new routing. Hold and slew are repaired this way, since new buffers would mean
# routing the block again.
proc vt_twin {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current]} {
    return ""
  }
  if {$current eq $vt} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem$vt]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Clock buffers, inverters and gates stay as built; registers may move, since their clock-to-output is data timing
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Move cells with setup slack to spare to RVT
# RVT leaks far less than LVT and SLVT, and a slower cell only adds hold slack on its data paths. Every cell off the
# clock network whose pins all keep the reserve at SS moves. Registers move too, so their hold time is checked with
# the rest. A swap is taken back where a path through it then ends under the floor for setup, where a register's
# own hold time leaves a path under the hold target, or where its output slews past the limit given.
set recover_reserve $::env(HJE_ECO_RECOVER_RESERVE)
set recover_floor $::env(HJE_ECO_RECOVER_FLOOR)
set recover_slew $::env(HJE_ECO_RECOVER_SLEW_PS)
set recover_hold $::env(HJE_ECO_HOLD_MARGIN)
proc flavour_counts {block} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return "[dict get $counts L] LVT, [dict get $counts R] RVT, [dict get $counts SL] SLVT"
}
puts "Route ECO: before recovery, [flavour_counts $block]"

# Judge every cell before the first swap, since each swap sends the next query through a timing update
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [drives_clock $inst]} {
    continue
  }
  set twin [vt_twin $inst R]
  if {$twin eq ""} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  set pins [get_pins -of_objects $cell -filter "direction != internal"]
  set keeps 1
  set outputs 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
      continue
    }
    if {$slack < $recover_reserve} {
      set keeps 0
      break
    }
    if {[get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  if {$keeps && $outputs} {
    lappend candidates [list $inst $twin]
  }
}
set recovered [dict create]
foreach entry $candidates {
  lassign $entry inst twin
  dict set recovered [$inst getName] [[$inst getMaster] getName]
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */[$twin getName]] 0]
}
read_parasitics $spef
puts "Route ECO: [dict size $recovered] cells moved to RVT with $recover_reserve ps of setup slack or more"

# Take back swaps on paths under the floor
proc take_back {names recovered_name} {
  upvar #0 $recovered_name recovered
  set count 0
  foreach name $names {
    if {![dict exists $recovered $name]} {
      continue
    }
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[dict get $recovered $name]] 0]
    dict unset recovered $name
    incr count
  }
  return $count
}
set ::recovered $recovered
for {set pass 1} {$pass <= 20} {incr pass} {
  set names [dict create]
  foreach {delay target} [list max $recover_floor min $recover_hold] {
    foreach path [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$delay eq "max" || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set names [$inst getName] 1
        }
      }
    }
  }
  dict for {name master} $::recovered {
    set cell [sta::find_instance $name]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    foreach pin $output {
      if {[get_property $pin slew_max] > $recover_slew} {
        dict set names $name 1
      }
    }
  }
  set count [take_back [dict keys $names] ::recovered]
  read_parasitics $spef
  puts "Route ECO: recovery pass $pass, $count cells back to their flavour"
  if {!$count} {
    break
  }
}
puts "Route ECO: [dict size $::recovered] cells stay in RVT; [flavour_counts $block]"
report_state "after recovery"

# Slow the short paths down
# Each pass takes the worst hold path to every failing endpoint and moves its data cells to RVT, the slowest flavour,
# wherever the setup slack through the cell keeps the stated reserve.
set hold_target $::env(HJE_ECO_HOLD_MARGIN)
set setup_reserve $::env(HJE_ECO_SETUP_RESERVE)
set swapped_hold 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # Collect every path's data cells first, because a swap frees the paths found before it
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set candidates [get_full_name $pin] 1
      }
    }
  }
  set endpoints [llength $paths]
  unset paths
  set count 0
  foreach pin_name [dict keys $candidates] {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[drives_clock $inst]} {
      continue
    }
    set twin [vt_twin $inst R]
    if {$twin eq "" || [get_property $pin slack_max] < $setup_reserve} {
      continue
    }
    replace_cell [get_cells -of_objects $pin] [lindex [get_lib_cells */[$twin getName]] 0]
    incr count
  }
  read_parasitics $spef
  puts "Route ECO: hold pass $pass, $endpoints endpoints under $hold_target ps, $count cells moved to RVT"
  incr swapped_hold $count
  if {!$count} {
    break
  }
}

# Speed the long paths up
# Each pass takes the worst setup path to every failing endpoint and moves its data cells to SLVT, the fastest
# flavour, wherever the hold slack through the cell keeps the stated reserve. It follows the hold passes, so that
# their RVT cells are judged with the hold they bought.
set setup_target $::env(HJE_ECO_SETUP_MARGIN)
set hold_reserve $::env(HJE_ECO_HOLD_RESERVE)
set swapped_setup 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set candidates [get_full_name $pin] 1
      }
    }
  }
  set endpoints [llength $paths]
  unset paths
  set count 0
  foreach pin_name [dict keys $candidates] {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[drives_clock $inst]} {
      continue
    }
    set twin [vt_twin $inst SL]
    if {$twin eq "" || [get_property $pin slack_min] < $hold_reserve} {
      continue
    }
    replace_cell [get_cells -of_objects $pin] [lindex [get_lib_cells */[$twin getName]] 0]
    incr count
  }
  read_parasitics $spef
  puts "Route ECO: setup pass $pass, $endpoints endpoints under $setup_target ps, $count cells moved to SLVT"
  incr swapped_setup $count
  if {!$count} {
    break
  }
}

# Speed up the drivers of slow transitions
# Each net with a pin over the slew target, below the Liberty limit, gets its driver in SLVT, the strongest flavour,
# where hold allows.
set_max_transition $::env(HJE_ECO_SLEW_PS) [current_design]
set swapped_slew 0
with_output_to_variable slew_report {
  report_check_types -max_slew -violators -digits 3
}
set slow_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin_name slack]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set net_name [get_full_name $net]
    if {![dict exists $slow_nets $net_name] || $slack < [dict get $slow_nets $net_name]} {
      dict set slow_nets $net_name $slack
    }
  }
}
dict for {net_name slack} $slow_nets {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "Route ECO: $net_name is [format %.1f [expr {-$slack}]] ps over its slew limit and has no single driver"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set twin [vt_twin $inst SL]
  if {$twin eq "" || [drives_clock $inst] || [get_property $driver slack_min] < $hold_target} {
    puts "Route ECO: $net_name is [format %.1f [expr {-$slack}]] ps over its slew limit, driver [[$inst getMaster] getName] left"
    continue
  }
  replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */[$twin getName]] 0]
  incr swapped_slew
}
read_parasitics $spef
puts "Route ECO: $swapped_hold cells moved to RVT for hold, $swapped_setup to SLVT for setup, $swapped_slew drivers to SLVT for slew"

report_state "after repair"
report_check_types -max_slew -violators -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Write the swaps for flow/route_eco_apply.tcl
# Extraction drops the router's patches from what the database writes out, so the routed database is saved from a
# session of its own that reads it afresh and only swaps the masters.
set swaps [open $::env(RESULTS_DIR)/5_2_route_swaps.tcl w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $original [$inst getName]]} {
    puts $swaps [list swap [$inst getName] $master]
    incr count
  }
}
close $swaps
puts "Route ECO: $count swaps written"
