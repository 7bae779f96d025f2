# Placed design check

# Database and the mode's SDC files
set database $::env(HJE_CHECK_DB)
set sdc_files $::env(HJE_CHECK_SDC)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Load libraries and the database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $database with $sdc_files"

# Count constraint objects that match nothing
set ::empty_queries 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found]} {
      puts "FAIL: QUERY $args matches nothing"
      incr ::empty_queries
    }
    return $found
  }]
}
foreach file $sdc_files {
  read_sdc $file
}
if {$::empty_queries} {
  fail "$::empty_queries constraint queries match nothing"
}

# Find endpoints without a timing check, and report other setup findings
proc unconstrained_endpoints {} {
  set endpoints {}
  foreach finding [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set message [lindex $finding 0]
    if {[string match "*unconstrained endpoint*" $message]} {
      lappend endpoints {*}[lrange $finding 1 end]
    } else {
      fail "check_setup: $message [lrange $finding 1 10]"
    }
  }
  return [lsort -unique $endpoints]
}

# Check for unconstrained endpoints, unclocked registers, multiple clocks and loops
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in shift mode the registers behind
# clock gates and the paths that they start show as unconstrained, though sign-off times them. There an endpoint
# fails only if it stays unconstrained with scan_en free as well.
set unconstrained [unconstrained_endpoints]
set gated 0
if {$::env(HJE_CHECK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set free [unconstrained_endpoints]
  set held [llength $unconstrained]
  set unconstrained [lmap endpoint $unconstrained {expr {$endpoint in $free ? $endpoint : [continue]}}]
  set gated [expr {$held - [llength $unconstrained]}]
  set_case_analysis 1 [get_ports scan_en]
}
foreach endpoint [lrange $unconstrained 0 9] {
  puts "FAIL: unconstrained endpoint $endpoint"
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints"
}
puts "Unconstrained endpoints: [llength $unconstrained], and $gated behind clock gates held open by scan_en"

# Check macros: placed, inside the core, on the M4 track grid, and overlapping nothing
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    fail "macro $name has its pins off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Checked [llength $macros] macros"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {$open_supplies < 10} {
        puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not on a supply net"
}

# Verdict
if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: pass"
