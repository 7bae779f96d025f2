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
    # The flow's port buffering skipped the tied port, so give it the same buffer as the other outputs
    set tie_net $old_net
    $port disconnect
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}] \
      [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setPlacementStatus PLACED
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

# Collect scan flops by clock, with their places and their branch
# A branch is the flops of one clock net (a clock gate's output or the root) within one square of the grid below.
# After the tree such flops hang on one leaf buffer or a few close ones, so a chain that moves from branch to branch
# only rarely needs few hold buffers in shift mode. Stitched by place alone, two thirds of the links crossed branches.
set branch_size $::env(HJE_CHAIN_BRANCH_UM)
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set branch [format "%s/%d/%d" [$clock_net getName] [expr {int($x / $branch_size)}] [expr {int($y / $branch_size)}]]
  set entry [list $inst $x $y $branch]
  switch -- $clock {
    clk { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { error "scan_stitch.tcl: [$inst getName] is clocked from '$clock'" }
  }
}

# Order flops branch by branch: branches by the x of their centre, and each branch's flops by y
proc by_branch {flops} {
  set members [dict create]
  foreach entry $flops {
    dict lappend members [lindex $entry 3] $entry
  }
  set branches {}
  dict for {branch entries} $members {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend branches [list $branch [expr {$sum / [llength $entries]}]]
  }
  set ordered {}
  foreach branch [lsort -real -index 1 $branches] {
    lappend ordered {*}[lsort -real -index 2 [dict get $members [lindex $branch 0]]]
  }
  return $ordered
}

# Order a branch's flops row by row, turning at each row's end
proc snake {flops} {
  set rows [dict create]
  foreach entry $flops {
    dict lappend rows [expr {round([lindex $entry 2] / 0.27)}] $entry
  }
  set ordered {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    if {$turn} {
      set entries [lsort -real -decreasing -index 1 [dict get $rows $row]]
    } else {
      set entries [lsort -real -index 1 [dict get $rows $row]]
    }
    foreach entry $entries {
      lappend ordered [lindex $entry 0]
    }
    set turn [expr {!$turn}]
  }
  return $ordered
}

# Order one chain's branches up the west half of the chain and down its east half, so that it starts and ends at
# the south edge
proc chain_order {flops} {
  set members [dict create]
  foreach entry $flops {
    dict lappend members [lindex $entry 3] $entry
  }
  set branches {}
  dict for {branch entries} $members {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $entries]
    lappend branches [list $branch [expr {$x / $count}] [expr {$y / $count}]]
  }
  set by_x [lsort -real -index 1 $branches]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set ordered {}
  foreach branch [concat $north $south] {
    lappend ordered {*}[snake [dict get $members [lindex $branch 0]]]
  }
  return $ordered
}

# Split the core flops west to east into balanced chains, cutting a branch only at a chain's end
set chain_count $::env(HJE_CLOCK_CHAINS)
set limit $::env(HJE_CHAIN_LIMIT)
set total [llength $core_flops]
if {$total > $chain_count * $limit} {
  error "scan_stitch.tcl: $total core flops exceed $chain_count chains of $limit"
}
set core_flops [by_branch $core_flops]
set start 0
set crossings 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set flops [chain_order [lrange $core_flops $start [expr {$end - 1}]]]
  stitch $block $flops $chain
  set previous ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr crossings
    }
    set previous $net
  }
  puts $report "$chain clk [llength $flops]"
  set start $end
}

# Stitch the APB flops into the last chain
if {[llength $apb_flops] > $limit} {
  error "scan_stitch.tcl: [llength $apb_flops] APB flops exceed one chain of $limit"
}
stitch $block [chain_order $apb_flops] $chain_count
puts $report "$chain_count pclk [llength $apb_flops]"
close $report

# Connect supplies of the port buffers
global_connect
puts "Scan stitch: $total core flops in $chain_count chains, [llength $apb_flops] APB flops in one chain"
puts "Scan stitch: $crossings links between flops on different clock nets"
