# Deliberate bad input: a count memory off the M4 tracks
# expect: FAIL: macro .*u_count.* has its pins off the M4 tracks

read_db $::env(BAD_INPUT_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lift the first count memory by half an M4 pitch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_count* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + round(0.024 * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "Lifted [$inst getName] by 0.024 um"
    break
  }
}

write_db $::env(BAD_INPUT_TO)
