# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin joins the leaf clock net whose driver is nearest to it, so that it sees
# the registers' insertion delay.
set block [ord::get_db_block]
set leaves {}
set hung {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] isPlaced] && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    lappend leaves [list $net {*}[$driver getAvgXY]]
  }
}
foreach item $::pma_macro_clocks {
  lassign $item iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net ok lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root]
  }
  $iterm connect $best
  lappend hung [list $iterm $best]
}
utl::info FLW 961 "[llength $::pma_macro_clocks] macro clock pins hung on the register tree"

# A macro clock pin loads its leaf as much as a dozen registers, and on the slice two of them on
# one leaf slowed its register clock edges past the slew limit. Each macro pin therefore gets a
# buffer of the leaf driver's kind of its own, beside the pin.
set dbu [$block getDbUnitsPerMicron]
set count 0
estimate_parasitics -placement
# sorted by name, so that the buffers' names repeat from run to run
foreach item [lsort -unique -command {apply {{a b} {string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]}}} $hung] {
  lassign $item iterm net
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set buffer [[[$candidate getInst] getMaster] getName]
    }
  }
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[sta::sta_to_db_pin $pin] ne $iterm} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_macro_$count -net_name clknet_macro_$count
    incr count
  }
}
utl::info FLW 966 "$count macro clock pins behind a buffer of their own"

# FREE AND GATED TREES
# The tree builder balances each clock net on its own, so the registers behind the clock gates and
# those on the free register tree arrive apart, and the macro read captures (gated) feeding the
# write data (free) lost 68 ps of setup on the slice. Buffers of the tree's own kind go at the root
# of the free tree while its mean arrival at the slow corner is earlier than the gated registers'
# mean, and stop once the gap left is under half the delay of the last one added.
proc pma_clock_sinks {block} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set gated 0
    set root ""
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} break
      set cell [[$driver getMaster] getName]
      if {[string match ICG* $cell]} {
        set gated 1
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set input [$driver findITerm A]
      } else {
        break
      }
      set root $net
      set net [$input getNet]
    }
    lappend sinks [list $pin $gated $root]
  }
  return $sinks
}

proc pma_mean_arrivals {sinks} {
  sta::worst_slack_cmd max
  array set sum {0 0.0 1 0.0}
  array set count {0 0 1 0}
  foreach sink $sinks {
    lassign $sink pin gated
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum($gated) [expr {$sum($gated) + $arrival}]
    incr count($gated)
  }
  if {$count(0) == 0 || $count(1) == 0} {
    return {}
  }
  return [list [expr {$sum(0) / $count(0)}] [expr {$sum(1) / $count(1)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sinks [pma_clock_sinks $block]
set roots {}
foreach sink $sinks {
  lassign $sink pin gated root
  if {!$gated && $root ne ""} {
    dict incr roots [$root getName]
  }
}
set means [pma_mean_arrivals $sinks]
if {[llength $means] == 2 && [dict size $roots] == 1} {
  lassign $means free gated
  set root [lindex [dict keys $roots] 0]
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [[$driver getMaster] getName]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  utl::info FLW 962 [format "free tree at %.1f ps, gated trees at %.1f ps" $free $gated]

  set step 0.0
  set added 0
  while {$added < 8 && $gated - $free > $step / 2} {
    insert_buffer -buffer_cell $buffer -net $root -location $location \
      -buffer_name clkbuf_balance_$added -net_name clknet_balance_$added
    estimate_parasitics -placement
    set later [lindex [pma_mean_arrivals $sinks] 0]
    set step [expr {$later - $free}]
    set free $later
    incr added
  }
  utl::info FLW 963 [format "%d %s at the free tree's root, which now arrives at %.1f ps" $added $buffer $free]
} else {
  utl::info FLW 964 "no single free tree beside gated trees, nothing balanced"
}

# PORT REGISTERS
# A level listed in FLOW_PORT_LEVELS (flow/flow.mk) keeps its port registers near the clock's mean
# at every corner, once the free and gated trees are balanced; the top does it in its own tree
# script. On the slice of commit 845e5a7 the input port registers hung on free-tree leaves 60 to
# 81 ps behind their parent at FF, and the hold buffers that their input paths then needed cost
# those paths their setup at SS.
if {[env_var_equals PMA_PORT_REGISTERS 1] && ![info exists ::pma_port_registers_done]} {
  source $::env(PMA_FLOW)/common/port_registers.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  pma_balance_port_registers $block 25e-12 4
}

# TIMING AFTER THE TREE
# The SDC is read again with the tree built, so that port budgets count from the clock's mean
# arrival at the registers; the flow's own repair then follows.
set ::clock_tree_built 1
source $::env(PMA_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
