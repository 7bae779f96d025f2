# Outline, rows and tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Margin and row height
set margin 2.16
set step 0.27
set aspect $::env(HJE_ASPECT)

# Size the die from the utilization target, or take the given outline
if {$::env(HJE_OUTLINE) eq ""} {
  set core_target [expr {($cell_area + $macro_area) / ($::env(HJE_UTILIZATION) / 100.0)}]
  set extra [expr {2 * $margin * ($aspect - 1)}]
  set core_height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_target)) / (2 * $aspect)}]
  set core_height [expr {round($core_height / $step) * $step}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$aspect * $die_height}]
} else {
  lassign $::env(HJE_OUTLINE) die_width die_height
  set core_height [expr {floor(($die_height - 2 * $margin) / $step + 1e-6) * $step}]
  set die_height [expr {$core_height + 2 * $margin}]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core_right [format %.3f [expr {$die_width - $margin}]]
set core_top [format %.3f [expr {$die_height - $margin}]]

# Build rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top] \
  -site $::env(PLACE_SITE)

# Build tracks
source $::env(MAKE_TRACKS)

# Report the outline
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "Utilization on the synthesized netlist: %.1f%%" $utilization]

# Record the outline for revision B
set outline_file [open $::env(RESULTS_DIR)/hje_outline.txt w]
puts $outline_file "$die_width $die_height"
close $outline_file
