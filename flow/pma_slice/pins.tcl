source $::env(PMA_FLOW)/common/pin_util.tcl

# PORTS
# Inputs on the west edge and outputs on the east edge, both along the south band of rows,
# which holds the logic behind them; the macro row above has no pins on its outer edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set lo [expr {[$core yMin] / double($dbu)}]
set hi [expr {[$core yMax] / double($dbu) - $macro_height - $::env(MACRO_ROWS_HALO_Y)}]

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  } else {
    lappend outputs [$bterm getName]
  }
}
pma_place_edge_pins west $inputs $lo $hi {M4 M6}
pma_place_edge_pins east $outputs $lo $hi {M4 M6}
