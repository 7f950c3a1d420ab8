source $::env(PMA_FLOW)/common/pin_util.tcl

# PORTS
# Ingress at the middle of the west edge, between the context and mask macros, with the receive
# FIFO behind it; clocks, resets and test inputs just below. The result stream leaves at the south
# of the east edge next to the formatter, the scan outputs above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {[$die yMax] / double($dbu) / 2}]

# scan ports of the partitions' chains, beside the partition that they serve
set slice_chains $::env(PMA_SLICE_CHAINS)
set fit_chains $::env(PMA_FIT_CHAINS)
set partition_scan [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind bit]} continue
  if {$bit < 4 * $slice_chains} {
    dict lappend partition_scan "slice[expr {$bit / $slice_chains}] $kind" [$bterm getName]
  } elseif {$bit < 4 * $slice_chains + $fit_chains} {
    dict lappend partition_scan "fit $kind" [$bterm getName]
  }
}

set ingress {}
set west_other {}
set result {}
set east_other {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^scan_} $name] && [lsearch -exact [concat {*}[dict values $partition_scan]] $name] >= 0} {
    continue
  } elseif {[string match ing_* $name]} {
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

# PARTITION SCAN PORTS
# A slice's scan inputs are on the west edge and its scan outputs on the east edge, at the middle
# of the slice. The fit engine's scan ports are on the east edge, its inputs just south of it and
# its outputs at its own middle. From the west edge its inputs crossed the slice column through a
# channel and reached it with up to 571 ps of slew (eleventh full pass, global route). M6 only,
# because the memories stand against the west edge and block M4.
lassign $::env(PMA_SLICE_SIZE) slice_width slice_height
lassign $::env(PMA_FIT_SIZE) fit_width fit_height
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set pitch [expr {floor(($slice_height + $::env(PMA_CHANNEL)) / 0.192) * 0.192}]
for {set index 0} {$index < 4} {incr index} {
  set centre [expr {$core_top - $slice_height / 2 - $index * $pitch}]
  pma_place_edge_pins west [dict get $partition_scan "slice$index in"] [expr {$centre - 4}] [expr {$centre + 4}] {M6}
  pma_place_edge_pins east [dict get $partition_scan "slice$index out"] [expr {$centre - 4}] [expr {$centre + 4}] {M6}
}
set fit_bottom [expr {$core_top - $fit_height}]
pma_place_edge_pins east [dict get $partition_scan "fit in"] [expr {$fit_bottom - 10}] [expr {$fit_bottom - 2}] {M6}
set centre [expr {$core_top - $fit_height / 2}]
pma_place_edge_pins east [dict get $partition_scan "fit out"] [expr {$centre + 6}] [expr {$centre + 14}] {M6}
