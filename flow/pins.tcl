# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Layers: M4 on the west and east edges, M5 on the north and south edges
set side_layer M4
set side_pitch 0.048
set side_offset 0.012
set top_layer M5
set top_pitch 0.048
set top_offset 0.012

# Revision A's height, from the width, so that west and east pins stay put in revision B
set reference_height [expr {$die_width / $::env(HJE_ASPECT)}]

# Bits of a bus in order, lowest index first
proc bus_bits {block name} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend found [list $index [$bterm getName]]
    }
  }
  if {![llength $found]} {
    error "pins.tcl: no bus $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Snap a coordinate to a track
proc on_track {value pitch offset} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# Spread names evenly over a span of an edge
proc spread {names low high pitch offset} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set placed {}
  set index 0
  foreach name $names {
    lappend placed $name [on_track [expr {$low + ($index + 0.5) * $step}] $pitch $offset]
    incr index
  }
  return $placed
}

# Place one pin
proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Stream input, west, lane 0 southmost
set data_bits [bus_bits $block s_axis_tdata]
set keep_bits [bus_bits $block s_axis_tkeep]
set west {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west {*}[lrange $data_bits [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  lappend west {*}[lrange $keep_bits [expr {8 * $lane}] [expr {8 * $lane + 7}]]
}
lappend west s_axis_tlast s_axis_tvalid s_axis_tready
foreach {name y} [spread $west 0 [expr {0.85 * $reference_height}] $side_pitch $side_offset] {
  put_pin $name $side_layer 0 $y
}

# Results, east
set east [concat [bus_bits $block m_axis_tdata] [bus_bits $block m_axis_tkeep] m_axis_tlast m_axis_tvalid m_axis_tready]
foreach {name y} [spread $east 0 [expr {0.85 * $reference_height}] $side_pitch $side_offset] {
  put_pin $name $side_layer $die_width $y
}

# APB4 and interrupt, north, over the center region
# The center region spans 0.1875 to 0.4375 of the width, between the lane bands and the bank field
set center_x [expr {0.3125 * $die_width}]
set north [concat [bus_bits $block paddr] psel penable pwrite [bus_bits $block pwdata] [bus_bits $block pstrb] \
  [bus_bits $block prdata] pready pslverr irq]
set north_pitch 0.384
set north_half [expr {[llength $north] * $north_pitch / 2}]
foreach {name x} [spread $north [expr {$center_x - $north_half}] [expr {$center_x + $north_half}] $top_pitch $top_offset] {
  put_pin $name $top_layer $x $die_height
}

# Clocks, resets and the APB chain, south, with clk at the center region's middle
set south_pitch 0.768
set clock_group [list scan_in\[49\] rst_n scan_en clk pclk presetn scan_out\[49\]]
set clock_index [lsearch $clock_group clk]
set index 0
foreach name $clock_group {
  set x [on_track [expr {$center_x + ($index - $clock_index) * $south_pitch}] $top_pitch $top_offset]
  put_pin $name $top_layer $x 0
  incr index
}

# Core scan chains, south, west to east in chain order, clear of the clock group
set keep_out [expr {([llength $clock_group] + 3) * $south_pitch / 2}]
set edge_gap 4.0
set west_length [expr {$center_x - $keep_out - $edge_gap}]
set east_length [expr {$die_width - $edge_gap - $center_x - $keep_out}]
set chain_count $::env(HJE_CLOCK_CHAINS)
set chain_step [expr {($west_length + $east_length) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set along [expr {($chain + 0.5) * $chain_step}]
  if {$along < $west_length} {
    set x [expr {$edge_gap + $along}]
  } else {
    set x [expr {$center_x + $keep_out + $along - $west_length}]
  }
  put_pin scan_in\[$chain\] $top_layer [on_track [expr {$x - 0.384}] $top_pitch $top_offset] 0
  put_pin scan_out\[$chain\] $top_layer [on_track [expr {$x + 0.384}] $top_pitch $top_offset] 0
}

# Check that every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins.tcl: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins.tcl: $unplaced ports without a place"
}
puts "Placed [llength [$block getBTerms]] pins"
