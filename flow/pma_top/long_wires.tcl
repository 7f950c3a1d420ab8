# LONG WIRES
# Wires are split to at most 100 um before the setup repair, because the global route's estimate
# read 179 ps on a 193 um piece of an estimate bus on M3 that read 325 ps routed (eleventh full pass).
estimate_parasitics -placement
repair_design -max_wire_length 100 -verbose
source $::env(PMA_FLOW)/common/place_repair.tcl
