# Routed-database repair by buffers

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_vt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Time with the routed extraction
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

# Read the constraints as after the tree, with scan_en free
# They follow the parasitics, so that the port budgets' reference register is chosen on the routed tree.
set ::clock_tree_built 1
foreach file $::env(HJE_CTS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
proc report_state {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts [format "Buffer ECO: %s, %d setup and %d hold violations, %d slew violations" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}
report_state "before repair"

# Hold every placed cell in place
# Only the new buffers may be legalized, so that no wire of an untouched net loses its pins.
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Split the nets over their slew limit
repair_design -verbose

# Delay cell ahead of each hold endpoint that keeps enough setup slack
# The endpoints are named first, because an inserted buffer invalidates the paths found before it.
set hold_margin $::env(HJE_ECO_HOLD_MARGIN)
set setup_reserve $::env(HJE_ECO_SETUP_RESERVE)
set delay_cell [lindex [get_lib_cells */$::env(HJE_ECO_DELAY_CELL)] 0]
set dbu [$block getDbUnitsPerMicron]
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set index 0
foreach pin_name $endpoints {
  set pin [get_pins $pin_name]
  if {[get_property $pin slack_max] < $setup_reserve} {
    puts "Buffer ECO: [get_full_name $pin] keeps [format %.1f [get_property $pin slack_max]] ps of setup, left"
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
puts "Buffer ECO: $index delay cells inserted"

# Clock pins over the slew target on the routed wires get a copy of their leaf buffer
# The tree splits slow clock pins on placement estimates, and a routed leaf can still end over the limit. The copy
# takes the slow pins at their centre from the same parent net, so their insertion keeps its number of stages. A
# leaf driven by anything other than a buffer is left and reported. This comes after the hold repair, because the
# copies' nets have no extracted parasitics until they are routed, and hold judged with them would be wrong.
# It runs only when HJE_ECO_CLOCK_SLEW_PS is set, since the flow leaves it off (see the Makefile).
set clock_slew_target [expr {[env_var_exists_and_non_empty HJE_ECO_CLOCK_SLEW_PS] ? $::env(HJE_ECO_CLOCK_SLEW_PS) : ""}]
set slow_clock_pins [dict create]
foreach pin [expr {$clock_slew_target eq "" ? {} : [all_registers -clock_pins]}] {
  if {[get_property $pin slew_max] > $clock_slew_target} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
set split_leaves {}
set clone_index 0
dict for {net_name pins} $slow_clock_pins {
  # The database net from the timing graph's, since a timing name escapes characters that the database's does not
  set leaf [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  set driver [lindex [$leaf getITerms] 0]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![$driver isOutputSignal] || ![string match BUF* [$master getName]]} {
    puts "Buffer ECO: [llength $pins] clock pins of $net_name over $clock_slew_target ps left, driver is not a buffer"
    continue
  }
  set parent ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set worst 0.0
  set x 0
  set y 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $pins]
  set clone [odb::dbInst_create $block $master clkbuf_eco_$clone_index]
  set clone_net [odb::dbNet_create $block clknet_eco_$clone_index]
  $clone_net setSigType CLOCK
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
  $clone setPlacementStatus PLACED
  lappend split_leaves $leaf
  puts [format "Buffer ECO: %d clock pins of %s up to %.1f ps moved to a copy of %s (%s) on %s" $count $net_name \
    $worst [$driver_inst getName] [$master getName] [$parent getName]]
  incr clone_index
}
puts "Buffer ECO: $clone_index clock leaves split"

# Legalize the new cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Remove the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach leaf $split_leaves {
  dict set touched [$leaf getName] $leaf
}
# The script is openroad's main script, not a sourced hook, so it ends in one place rather than by return
if {![dict size $touched]} {
  puts "Buffer ECO: no cell added or changed, database written as it was"
} else {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Buffer ECO: wires of [dict size $touched] nets removed"

  # Record the other nets' wires, to show that the router leaves them as they are
  proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return ""
    }
    return [list [$wire getLength] [$wire count]]
  }
  set kept [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      dict set kept [$net getName] [wire_shapes $net]
    }
  }
  global_connect
  global_route -end_incremental

  # Route the changed nets and repair the router's markers
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 -droute_end_iter 64]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments

  # Stop on any router marker, and count the other nets whose wires changed
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    error "route_eco_buffers.tcl: $markers router markers left, see 5_2_eco_drc.rpt"
  }
  set changed {}
  dict for {name shapes} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
      lappend changed $name
    }
  }
  puts "Buffer ECO: 0 router markers; [llength $changed] of [dict size $kept] other nets changed their wires"
  if {[llength $changed]} {
    puts "Buffer ECO: changed: [lrange $changed 0 49]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
