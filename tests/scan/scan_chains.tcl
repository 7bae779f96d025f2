# Scan netlist and chain order

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Write the netlist
write_verilog $::env(SCAN_OUT)/hje_top.v
puts "scan: wrote $::env(SCAN_OUT)/hje_top.v"

# List the masters that the netlist instantiates, each as a macro, a cell or a physical cell without signal pins
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $masters [$master getName]]} {
    set kind physical
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set kind cell
      }
    }
    if {[$master isBlock]} {
      set kind macro
    }
    dict set masters [$master getName] $kind
  }
}
set handle [open $::env(SCAN_OUT)/masters.txt w]
foreach name [lsort [dict keys $masters]] {
  puts $handle "$name [dict get $masters $name]"
}
close $handle

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net up through buffers, inverters and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Trace each chain from scan_out back to scan_in through port buffers
set chain_count $::env(SCAN_CHAINS)
set summary [open $::env(SCAN_OUT)/chains.txt w]
set order [open $::env(SCAN_OUT)/chain_order.txt w]
set problems 0
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  if {$port_out eq "NULL" || $port_in eq "NULL"} {
    puts "scan: FAIL chain $chain has no scan_in or scan_out port"
    incr problems
    continue
  }
  set source [$port_in getNet]
  set net [$port_out getNet]
  set flops {}
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "an unconnected pin"
      break
    }
    if {$net eq $source} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set problem "net [$net getName] without a driver"
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "[$inst getName] ($master_name) on the chain"
    }
    if {[llength $flops] > 100000} {
      set problem "a loop"
    }
  }
  if {$problem ne ""} {
    puts "scan: FAIL chain $chain: $problem"
    incr problems
    continue
  }

  # Name the chain's clock, which every flop must share
  set flops [lreverse $flops]
  set clocks {}
  set position 0
  foreach flop $flops {
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    dict incr clocks $clock
    puts $order "$chain $position $clock [$flop getName]"
    incr position
  }
  set clock_names [dict keys $clocks]
  if {[llength $clock_names] == 1} {
    set clock [lindex $clock_names 0]
  } else {
    set clock mixed
  }
  if {$clock ni {clk pclk}} {
    puts "scan: FAIL chain $chain is clocked by $clocks"
    incr problems
  }
  puts $summary "$chain $clock [llength $flops]"
  incr on_chains [llength $flops]
}
close $summary
close $order

# Count scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan: $on_chains of $scan_flops scan flops on $chain_count chains"
if {$on_chains != $scan_flops} {
  puts "scan: FAIL [expr {$scan_flops - $on_chains}] scan flops on no chain"
  incr problems
}
if {$problems} {
  exit 1
}
