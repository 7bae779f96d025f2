# Register tree balance

# Register clock pins that a net reaches through clock buffers, and whether it reaches anything else
proc tree_registers {net} {
  set registers {}
  set others 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master_name]} {
        lappend registers [sta::find_pin [$inst getName]/CLK]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        incr others
      }
    }
  }
  return [list $registers $others]
}

proc arrival_range {pins} {
  set earliest Inf
  set latest -Inf
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# Groups: each clock gate with the registers behind it, and each leaf of the free tree that drives only registers
set groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [tree_registers [[$inst findITerm GCLK] getNet]] registers others
    if {[llength $registers]} {
      lappend groups [list $inst CLK $registers]
    }
  }
}
set gate_groups [llength $groups]
foreach leaf $leaves {
  lassign [tree_registers [[$leaf findITerm Y] getNet]] registers others
  if {[llength $registers] && !$others} {
    lappend groups [list $leaf A $registers]
  }
}
puts "Clock tree: $gate_groups clock gates and [expr {[llength $groups] - $gate_groups}] free leaves to balance"

# Speed up late free leaves
# The branch buffers at the far ends of the free tree drive several leaves over tens of microns, and their leaves end
# the latest. A branch buffer with a leaf whose latest register lies more than the target after the mean takes the
# stronger cell.
set balance_target $::env(HJE_BALANCE_TARGET_PS)
set fast_master [$db findMaster $::env(HJE_BRANCH_FAST_BUFFER)]

# Read every arrival before the first change, since each change sends the next query through a timing update
estimate_parasitics -placement
set mean [mean_arrival $register_pins]
set late {}
foreach group $groups {
  lassign $group driver pin_name registers
  if {$pin_name ne "A"} {
    continue
  }
  lassign [arrival_range $registers] earliest latest
  if {$latest > $mean + $balance_target} {
    lappend late [list $driver [llength $registers] $latest]
  }
}
set upsized {}
foreach entry $late {
  lassign $entry driver count latest
  set branch ""
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch [$iterm getInst]
    }
  }
  if {$branch eq "" || $branch in $upsized || ![string match BUF* [[$branch getMaster] getName]]} {
    continue
  }
  if {[[$branch getMaster] getWidth] >= [$fast_master getWidth]} {
    continue
  }
  replace_cell [sta::find_instance [$branch getName]] [lindex [get_lib_cells */[$fast_master getName]] 0]
  lappend upsized $branch
  puts [format "Clock tree: %s to %s, for %d registers of %s up to %+.1f ps after the mean" [$branch getName] \
    [$fast_master getName] $count [$driver getName] [expr {$latest - $mean}]]
}

if {[llength $upsized]} {
  detailed_placement
}

# Delay early groups
# The tree builder balances each gate's small tree against the free branches only coarsely, and the gated registers
# of run R2 came up to 40 ps ahead of the free ones. A group whose earliest register lies more than the target ahead
# of the mean of all registers gets a buffer at its clock input, one per pass, while its latest register stays the
# target after the mean with the buffer's delay added. Bringing them in also saves hold repair between early and late
# registers, and between gated registers and the memories they write.
set balance_step $::env(HJE_BALANCE_STEP_PS)
set delay_master $::env(HJE_BALANCE_BUFFER)
set index 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_arrival $register_pins]
  set early {}
  foreach group $groups {
    lassign $group driver pin_name registers
    lassign [arrival_range $registers] earliest latest
    if {$earliest < $mean - $balance_target && $latest + $balance_step <= $mean + $balance_target} {
      lappend early [list $driver $pin_name]
    }
  }
  set delayed 0
  foreach entry $early {
    lassign $entry driver pin_name
    set clock_pin [$driver findITerm $pin_name]
    lassign [$clock_pin getAvgXY] found x y
    set pin [sta::find_pin [$driver getName]/$pin_name]
    insert_buffer -buffer_cell $delay_master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index
    [$clock_pin getNet] setSigType CLOCK
    incr index
    incr delayed
  }
  puts [format "Clock tree: balance pass %d, mean arrival %.1f ps, %d groups delayed by a buffer" $pass $mean $delayed]
  if {!$delayed} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
