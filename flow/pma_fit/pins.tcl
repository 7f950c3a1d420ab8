source $::env(PMA_FLOW)/common/pin_util.tcl

# PORTS
# Estimates enter on the west edge, facing the slice column, lane 0 (slice 0, northmost) at the top.
# The fit result leaves on the south edge towards the formatter at the south of the east strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lo [expr {[$core yMin] / double($dbu)}]
set hi [expr {[$core yMax] / double($dbu)}]

set inputs {core_clk core_rst_n scan_en test_mode scan_in est_valid est_first est_last}
for {set lane 3} {$lane >= 0} {incr lane -1} {
  lappend inputs "est_incl\[$lane\]"
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend inputs "est_re\[[expr {16 * $lane + $bit}]\]" "est_im\[[expr {16 * $lane + $bit}]\]"
  }
}
pma_place_edge_pins west $inputs $lo $hi {M4 M6}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getName]
  }
}
pma_place_edge_pins south $outputs [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] {M5}
