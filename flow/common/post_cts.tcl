# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin joins the leaf clock net whose driver is nearest to it, so that it sees
# the registers' insertion delay.
set block [ord::get_db_block]
set leaves {}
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
}
utl::info FLW 961 "[llength $::pma_macro_clocks] macro clock pins hung on the register tree"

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
