# Timing report of one database in one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl

# Load the one corner's Liberty
# Port budgets count from the register nearest the mean arrival at each corner, so each corner is timed in a session
# of its own, as sign-off does; with both loaded the reference register is the best compromise of the two.
set corner $::env(HJE_REPORT_CORNER)
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
if {![dict exists $libraries $corner]} {
  error "report_timing.tcl: HJE_REPORT_CORNER must be slow or fast, not '$corner'"
}
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file [dict get $libraries $corner] {
  read_liberty -corner $corner $file
}

# Load the database, its parasitics and the mode's constraints
# The constraints come last, as in sign-off, so that the port budgets' reference register is chosen with the wires
# in place.
read_db $::env(HJE_REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty HJE_REPORT_SPEF]} {
  read_spef -corner $corner $::env(HJE_REPORT_SPEF)
  set parasitics "from $::env(HJE_REPORT_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}
foreach file $::env(HJE_REPORT_SDC) {
  read_sdc $file
}
puts "Timing of $::env(HJE_REPORT_DB) in mode $::env(HJE_REPORT_MODE) at corner $corner, parasitics $parasitics"

# Name the registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  set pin [get_pins $pin_name]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  puts [format "Port budgets on %s count from %s, %.1f ps, mean of the registers %.1f ps" $clock $pin_name $arrival \
    [mean_clock_arrival $clock]]
}

# Summarize setup and hold
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Worst setup paths, one per endpoint group, and worst hold paths
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# List the 500 worst setup endpoints
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end -digits 1

# Split the worst setup and hold paths into cells, wires and clock
# Launch and capture latency are read at the registers' clock pins, late for setup and early for hold.
proc clock_latency {pin_name side} {
  if {$side eq "max"} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
  }
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc clock_pin {inst_name} {
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

proc report_split {label side corner} {
  set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "report_timing.tcl: no $side path at $corner"
  }

  # Read the path first, since a later arrival query can free it
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }

  # Cells from an input to an output pin, wires from an output to the next input
  set cells 0.0
  set wires 0.0
  lassign [lindex $points 0] first_pin first_arrival
  set previous_arrival $first_arrival
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    if {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous_arrival}]
    } else {
      set wires [expr {$wires + $arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
  }

  # Clock latency at both registers
  set launch_text [format "input delay and port %.1f ps" $first_arrival]
  if {![llength [get_ports -quiet $start]]} {
    set launch_pin [clock_pin [get_full_name [get_cells -of_objects [get_pins $start]]]]
    if {$launch_pin ne ""} {
      set launch [clock_latency $launch_pin $side]
      set cells [expr {$cells + $first_arrival - $launch}]
      set launch_text [format "launch clock %.1f ps at %s" $launch $launch_pin]
    }
  }
  set capture_text "output port"
  if {![llength [get_ports -quiet $end]]} {
    set capture_pin [clock_pin [get_full_name [get_cells -of_objects [get_pins $end]]]]
    if {$capture_pin ne ""} {
      set capture_text [format "capture clock %.1f ps at %s" [clock_latency $capture_pin $side] $capture_pin]
    }
  }
  puts [format "Worst %s: %s to %s, slack %.1f ps; cells %.1f ps, wires %.1f ps, %s, %s" $label $start $end \
    $slack $cells $wires $launch_text $capture_text]
}
set corner_label [dict get {slow SS fast FF} $corner]
report_split "setup at $corner_label" max $corner
report_split "hold at $corner_label" min $corner
