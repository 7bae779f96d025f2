# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net up through buffers, inverters and clock gates to its port
proc clock_port {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Net that a port drives inside the block, past its port buffer if it has one
proc port_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Order flops up the west half of a group and down its east half, so that a chain starts and ends at the south edge
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

# Connect a chain from its scan input port through its flops to its scan output port
proc stitch {block flops chain} {
  set previous [port_input_net $block scan_in\[$chain\]]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Drive scan_out from the last flop, through its port buffer if it has one, and drop the tie that held it
  set port [$block findBTerm scan_out\[$chain\]]
  set old_net [$port getNet]
  set driver ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net $old_net
    $port disconnect
    $port connect $previous
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Collect scan flops by clock, with their places
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  switch -- $clock {
    clk { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { error "scan_stitch.tcl: [$inst getName] is clocked from '$clock'" }
  }
}

# Split the core flops west to east into balanced groups, one a chain
set chain_count $::env(HJE_CLOCK_CHAINS)
set limit $::env(HJE_CHAIN_LIMIT)
set total [llength $core_flops]
if {$total > $chain_count * $limit} {
  error "scan_stitch.tcl: $total core flops exceed $chain_count chains of $limit"
}
set core_flops [lsort -real -index 1 $core_flops]
set start 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set flops [serpentine [lrange $core_flops $start [expr {$end - 1}]]]
  stitch $block $flops $chain
  puts $report "$chain clk [llength $flops]"
  set start $end
}

# Stitch the APB flops into the last chain
if {[llength $apb_flops] > $limit} {
  error "scan_stitch.tcl: [llength $apb_flops] APB flops exceed one chain of $limit"
}
stitch $block [serpentine $apb_flops] $chain_count
puts $report "$chain_count pclk [llength $apb_flops]"
close $report

# Connect supplies of the port buffers
global_connect
puts "Scan stitch: $total core flops in $chain_count chains, [llength $apb_flops] APB flops in one chain"
