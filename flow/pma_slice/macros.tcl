# SLOT MACROS
# One row along the north edge in mirrored pairs: the west macro of a pair is mirrored (MY), so
# that its pins face east into the channel it shares with the east macro (R0, pins west).
# Pairs abut back to back, so the four channels carry all pins and the rows between.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {g_slot\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend slots [list $index $inst]
  }
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] % 2 != 0 || [llength $slots] == 0} {
  utl::error FLW 901 "expected an even number of slot macros, found [llength $slots]"
}

set master [[lindex $slots 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pairs [expr {[llength $slots] / 2}]
set channel [expr {($core_ux - $core_lx - 2 * $pairs * $width) / $pairs}]
# y on the 48 nm M4 grid of the macro pins, below the core's top edge
set y [expr {floor(($core_uy - $height) / 0.048) * 0.048}]
utl::info FLW 902 "slot macros: $pairs pairs, channel [format %.3f $channel] um"

for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {round(($core_lx + $pair * (2 * $width + $channel)) * 1000) / 1000.0}]
  set east [expr {round(($core_lx + (2 * $pair + 2) * $width + ($pair + 1) * $channel) * 1000) / 1000.0 - $width}]
  place_macro -macro_name [[lindex $slots [expr {2 * $pair}] 1] getName] \
    -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [[lindex $slots [expr {2 * $pair + 1}] 1] getName] \
    -location [list $east $y] -orientation R0 -exact
}
