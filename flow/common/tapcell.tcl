# STOCK TAPS AND ENDCAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROW SEGMENTS
# tapcell leaves row segments beside macros without a tap when they are shorter than about
# 14 um, which is every row of a pin channel. Each such segment gets one tap at its west end;
# a segment is short enough that every site lies within reach of it.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus FIRM
  incr added
}
utl::info FLW 930 "taps added to $added short row segments"
