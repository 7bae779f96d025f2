# Cell count by kind

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HJE_CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Cell report: $::env(HJE_CELLS_DB)"

# Kind of each instance
# Hold cells are the repair's hold buffers and delay cells and the routed-database repair's delay cells; clock tree
# cells sit on a clock net, dummy loads too; buffers are the other buffers, from synthesis and repair.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc kind_of {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return memory
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    return physical
  }
  if {[regexp {^TIE} $master_name]} {
    return tie
  }
  if {[regexp {^(SDF|DFF)} $master_name]} {
    return register
  }
  if {[regexp {^ICG} $master_name]} {
    return clock_gate
  }
  if {[on_clock $inst]} {
    return clock_tree
  }
  if {[regexp {^(hold|eco_hold_)} $name]} {
    return hold
  }
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  return logic
}

# Count and area by kind and threshold voltage
set count [dict create]
set area [dict create]
set flavours [dict create L 0 R 0 SL 0]
set standard 0
set standard_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  dict incr count $kind
  if {![dict exists $area $kind]} {
    dict set area $kind 0.0
  }
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
  if {$kind ni {memory physical}} {
    incr standard
    set standard_area [expr {$standard_area + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  if {$kind eq "hold"} {
    lappend holds $inst
  }
}
foreach kind {logic register clock_gate clock_tree buffer hold tie physical memory} {
  if {![dict exists $count $kind]} {
    dict set count $kind 0
    dict set area $kind 0.0
  }
  puts [format "Cell report: %-10s %6d cells, %9.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "Cell report: standard cells without taps and fill, %d cells, %.1f um2" $standard $standard_area]
dict for {flavour number} $flavours {
  puts [format "Cell report: %-2s %6d cells, %.1f%%" $flavour $number [expr {100.0 * $number / $standard}]]
}

# Hold cells by cause
# Each chain of hold cells is followed back to its source and on to its sinks: a port at either end makes it a port
# path, then a memory input among the sinks a memory path, only scan inputs a scan path, and anything else a
# functional path between registers.
proc chain_source {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [kind_of $driver] ne "hold"} {
      return cell
    }
    set inst $driver
  }
}
proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend sinks port
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[kind_of $load_inst] eq "hold"} {
          lappend pending $load_inst
        } elseif {[kind_of $load_inst] eq "memory"} {
          lappend sinks memory
        } elseif {[kind_of $load_inst] eq "register" && [[$load getMTerm] getName] eq "SI"} {
          lappend sinks scan
        } else {
          lappend sinks functional
        }
      }
    }
  }
  return $sinks
}
set causes [dict create port 0 memory 0 scan 0 functional 0]
foreach inst $holds {
  set sinks [chain_sinks $inst]
  if {[chain_source $inst] eq "port" || "port" in $sinks} {
    dict incr causes port
  } elseif {"memory" in $sinks} {
    dict incr causes memory
  } elseif {"functional" ni $sinks} {
    dict incr causes scan
  } else {
    dict incr causes functional
  }
}
puts [format "Cell report: hold cells by cause, %d on scan paths, %d on functional paths between registers, %d into memories, %d on port paths" \
  [dict get $causes scan] [dict get $causes functional] [dict get $causes memory] [dict get $causes port]]
