# PARTITIONS AND MEMORIES
# The slices stand in one column east of the west strip, slice 0 at the north, with 12 um
# channels between them. The fit engine stands 12 um east of the column at the north. The context
# macro (north) and the mask macro (south) stand at the west edge around the ingress pins at the
# middle of the edge, both mirrored so that their pins face east, towards the logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]

proc pma_find_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc pma_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Partition pins sit on the partitions' own M4, M5 and M6 tracks, which repeat every 0.192 um in y
# and 0.048 um in x; the partitions go on those steps, so their pins stay on the top's tracks.
proc pma_snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set slices [pma_find_master pma_slice]
if {[llength $slices] != 4} {
  utl::error FLW 988 "expected four slices, found [llength $slices]"
}
lassign [pma_size [lindex $slices 0]] slice_width slice_height
set slice_x [pma_snap $::env(PMA_WEST_STRIP) 0.048]
set pitch [pma_snap [expr {$slice_height + $::env(PMA_CHANNEL)}] 0.192]
set top_y [pma_snap [expr {[$core yMax] / double($dbu) - $slice_height}] 0.192]
set index 0
foreach slice $slices {
  set y [expr {$top_y - $index * $pitch}]
  place_macro -macro_name [$slice getName] -location [list $slice_x $y] -orientation R0 -exact
  incr index
}

set fit [pma_find_master pma_fit]
lassign [pma_size $fit] fit_width fit_height
set fit_x [pma_snap [expr {$slice_x + $slice_width + $::env(PMA_CHANNEL)}] 0.048]
if {$fit_x - $slice_x - $slice_width > $::env(PMA_CHANNEL)} {
  set fit_x [expr {$fit_x - 0.048}]
}
place_macro -macro_name [$fit getName] \
  -location [list $fit_x [pma_snap [expr {[$core yMax] / double($dbu) - $fit_height}] 0.192]] -orientation R0 -exact

# memories: pins on M4 at the 48 nm grid in y
set middle [expr {$die_height / 2}]
set gap 42.0
set context [pma_find_master fakeram7_2048x39]
place_macro -macro_name [$context getName] \
  -location [list $core_lx [pma_snap [expr {$middle + $gap}] 0.048]] -orientation MY -exact
set mask [pma_find_master fakeram7_256x256]
lassign [pma_size $mask] mask_width mask_height
place_macro -macro_name [$mask getName] \
  -location [list $core_lx [pma_snap [expr {$middle - $gap - $mask_height}] 0.048]] -orientation MY -exact
