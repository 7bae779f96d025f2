# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Free scan_en, so that shift paths get hold repair in the flow as well; sign-off fixes it per mode
unset_case_analysis [get_ports scan_en]

# Find the synchronizer instances in the RTL
set synchronizers {}
foreach file [glob $::env(HJE_RTL_DIR)/*.sv] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match instance} [regexp -all -inline {\m(?:hje_sync|hje_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
    lappend synchronizers $instance
  }
}
set synchronizers [lsort -unique $synchronizers]
puts "Synchronizer instances: $synchronizers"

# Tell whether a flop sits inside a synchronizer
proc in_synchronizer {name synchronizers} {
  foreach level [lrange [split $name ./] 0 end-1] {
    if {[regsub {\[\d+\]$} $level {}] in $synchronizers} {
      return 1
    }
  }
  return 0
}

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin
# SDFH has only QN, like DFFHQN, so the function is kept. SI loops back to the flop's own QN until the chains are
# stitched after global placement, so that no tie net with thousands of loads pulls the placer.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer $name $synchronizers]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept plain"
