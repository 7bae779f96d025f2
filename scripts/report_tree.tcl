# Clock tree report of one corner

source $::env(SCRIPTS_DIR)/util.tcl

# Load the one corner's Liberty
# With several corners in one session a pin's arrival property gives the worst of them, so each corner is reported
# in a session of its own.
set corner $::env(HJE_TREE_CORNER)
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if {![dict exists $libraries $corner]} {
  error "report_tree.tcl: HJE_TREE_CORNER must be slow, typical or fast, not '$corner'"
}
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file [dict get $libraries $corner] {
  read_liberty -corner $corner $file
}

# Load the database, its parasitics and the functional constraints
read_db $::env(HJE_TREE_DB)
if {[env_var_exists_and_non_empty HJE_TREE_SPEF]} {
  read_spef -corner $corner $::env(HJE_TREE_SPEF)
  set parasitics "extracted"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}
foreach file $::env(HJE_TREE_SDC) {
  read_sdc $file
}
puts "Clock tree report: $::env(HJE_TREE_DB), corner $corner, parasitics $parasitics"

# Arrival midway between early and late, as the port budgets take it
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Insertion at every register clock pin, and the worst clock pin slew
set registers [dict create]
set clock_iterms [dict create]
set memory_pins {}
set worst_slew 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell_name]} {
    lappend memory_pins $pin
  } elseif {[regexp {^(SDF|DFF)} $cell_name]} {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [arrival $pin]
    dict set clock_iterms [get_full_name [get_cells -of_objects $pin]] [sta::sta_to_db_pin $pin]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
}
if {![dict size $registers]} {
  error "report_tree.tcl: no register on clk"
}
set times [lsort -real [dict values $registers]]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "Clock tree report: %s clk, %d registers, insertion %.1f to %.1f ps, spread %.1f ps, mean %.1f ps, worst clock pin slew %.1f ps" \
  $corner [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $mean \
  $worst_slew]

# Spread of registers behind a clock gate and of the others
# A net is gated when a clock gate lies between it and the clock port.
set gated_nets [dict create]
proc is_gated {net} {
  global gated_nets
  set name [$net getName]
  if {[dict exists $gated_nets $name]} {
    return [dict get $gated_nets $name]
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set gated 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set gated [is_gated [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set gated_nets $name $gated
  return $gated
}
set kinds [dict create free {} gated {}]
set extremes [dict create]
dict for {name time} $registers {
  set iterm [dict get $clock_iterms $name]
  dict lappend kinds [expr {[is_gated [$iterm getNet]] ? "gated" : "free"}] [list $time $name]
}
dict for {kind members} $kinds {
  if {![llength $members]} {
    continue
  }
  set members [lsort -real -index 0 $members]
  puts [format "Clock tree report: %s %s registers, %d, %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s" \
    $corner $kind [llength $members] [lindex $members 0 0] [lindex $members end 0] \
    [expr {[lindex $members end 0] - [lindex $members 0 0]}] [lindex $members 0 1] [lindex $members end 1]]
}

# Port registers of each edge, about the mean of all registers
set edges [list \
  "west inputs" [get_fanout -flat -endpoints_only -from [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]] \
  "west handshake" [get_fanin -flat -startpoints_only -to [get_ports s_axis_tready]] \
  "east outputs" [get_fanin -flat -startpoints_only -to [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]] \
  "east handshake" [get_fanout -flat -endpoints_only -from [get_ports m_axis_tready]]]
set worst 0.0
foreach {edge pins} $edges {
  set offsets {}
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      lappend offsets [expr {[dict get $registers $name] - $mean}]
    }
  }
  if {![llength $offsets]} {
    error "report_tree.tcl: no register found for the $edge"
  }
  set offsets [lsort -real $offsets]
  set worst [expr {max($worst, abs([lindex $offsets 0]), abs([lindex $offsets end]))}]
  puts [format "Clock tree report: %s %s, %d registers, %+.1f to %+.1f ps about the mean" \
    $corner $edge [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
}
puts [format "Clock tree report: %s port registers within %.1f ps of the mean" $corner $worst]

# Memories on the register tree
foreach pin $memory_pins {
  puts [format "Clock tree report: %s %s %+.1f ps about the mean" $corner [get_full_name $pin] [expr {[arrival $pin] - $mean}]]
}
