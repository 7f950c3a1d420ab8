source $::env(PMA_FLOW)/common/pin_util.tcl

# PORTS
# Ingress at the middle of the west edge, between the context and mask macros, with the receive
# FIFO behind it; clocks, resets and test inputs just below. The result stream leaves at the south
# of the east edge next to the formatter, the scan outputs above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {[$die yMax] / double($dbu) / 2}]

set ingress {}
set west_other {}
set result {}
set east_other {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match ing_* $name]} {
    lappend ingress $name
  } elseif {[string match res_* $name]} {
    lappend result $name
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend west_other $name
  } else {
    lappend east_other $name
  }
}
pma_place_edge_pins west $ingress [expr {$middle - 20}] [expr {$middle + 20}] {M4 M6}
pma_place_edge_pins west $west_other [expr {$middle - 34}] [expr {$middle - 21}] {M4 M6}
pma_place_edge_pins east $result 4 40 {M4 M6}
pma_place_edge_pins east $east_other 41 52 {M4 M6}
