# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Find macros by master and instance path
proc find_macros {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Snap x to the site grid and y down to the M4 track grid
# Every macro pin centre lies 0.060 um above a multiple of 0.288 um in its master, so a y origin on a multiple of
# 0.048 um puts each pin on an M4 track
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place one macro
# The tap step cuts the rows 2.16 um to each side of a macro and 1.08 um above and below it, which keeps cells
# clear of the pin edge
proc put_macro {block inst x y orientation} {
  set dbu [$block getDbUnitsPerMicron]
  set x [snap $x 0.432]
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %-40s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Count memories, two staggered columns in the lane bands, lane 0 southmost
# Lanes 0 and 2 stand in the west column and lanes 1 and 3 in the east one, one keep-out further east, so that two
# macros taller than a quarter of revision B's core never share a column next to each other
set counts [find_macros $block fakeregfile_128x64 {u_bump(\d)\M.*u_count}]
if {[dict size $counts] != 4} {
  error "macros.tcl: found [dict size $counts] count memories, expected 4"
}
set count_master [[dict get $counts 0] getMaster]
set count_width [expr {[$count_master getWidth] / double($dbu)}]
set west_column [expr {0.1083 * $die_width}]
set column_x [list $west_column [expr {$west_column + $count_width + 2.16}]]
dict for {lane inst} $counts {
  set height [expr {[$count_master getHeight] / double($dbu)}]
  set band_middle [expr {$core_bottom + ($lane + 0.5) * $core_height / 4}]
  set y [expr {min(max($band_middle - $height / 2, $core_bottom), $core_top - $height)}]
  put_macro $block $inst [lindex $column_x [expr {$lane % 2}]] $y R0
}

# Directory, at mid-height in the middle of the center region, pins facing the bank field
set directories [find_macros $block fakeram_256x64 {()u_directory}]
if {[dict size $directories] != 1} {
  error "macros.tcl: found [dict size $directories] directories, expected 1"
}
set directory [dict get $directories {}]
set directory_width [expr {[[$directory getMaster] getWidth] / double($dbu)}]
set directory_height [expr {[[$directory getMaster] getHeight] / double($dbu)}]
put_macro $block $directory [expr {0.3125 * $die_width - $directory_width / 2}] \
  [expr {$core_bottom + ($core_height - $directory_height) / 2}] MY

# Bank field width
# The field ends at the east strip (a twelfth of the width) and holds two facing pairs a row. It widens from two
# pairs to keep the bank tiles' own cells, grown by a quarter for scan flops and repair, at 70% of its free area.
set banks [find_macros $block fakeram_256x64 {u_bank_tile(\d)\M.*u_bank}]
if {[dict size $banks] != 8} {
  error "macros.tcl: found [dict size $banks] bank memories, expected 8"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel 22.0
set pair_width [expr {2 * $bank_width + $channel}]
set tile_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_bank_tile* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set tile_area [expr {$tile_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set field_east [expr {$core_right - $die_width / 12.0}]
set density_width [expr {(1.25 * $tile_area / 0.70 + 8 * $bank_width * $bank_height) / $core_height}]
set field_width [expr {max(2 * $pair_width + 3 * 2.16, $density_width)}]
set field_west [expr {$field_east - $field_width}]
set gap [expr {($field_width - 2 * $pair_width) / 3}]
puts [format "Bank field: x %.1f to %.1f um, tile cells %.0f um2" $field_west $field_east $tile_area]

# Bank memories, tiles 0 to 3 in the south row and 4 to 7 in the north row, each row two facing pairs
dict for {tile inst} $banks {
  set position [expr {$tile % 4}]
  set pair [expr {$position / 2}]
  set pair_west [expr {$field_west + $gap + $pair * ($pair_width + $gap)}]
  if {$position % 2 == 0} {
    set x $pair_west
    set orientation MY
  } else {
    set x [expr {$pair_west + $bank_width + $channel}]
    set orientation R0
  }
  if {$tile < 4} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $bank_height}]
  }
  put_macro $block $inst $x $y $orientation
}
