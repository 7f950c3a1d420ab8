# Derives a partition's outline from the standard-cell area of a placed database (scan flops,
# repair buffers and all, taps left out) at the plan's utilization over the rows.
#   pma_slice: the macro row fixes the width and the channels; the south band takes the rest.
#   pma_fit:   rows only, at the plan's aspect of 46 x 90 um.
# Run by `make run` in the flow's environment with PMA_OUTLINE_SOURCE (a stem in RESULTS_DIR).
# Prints the DIE_AREA and CORE_AREA lines for flow/<level>/floorplan.mk.
read_db $::env(RESULTS_DIR)/$::env(PMA_OUTLINE_SOURCE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site_width 0.054
set row_height 0.27
set margin 1.08

set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

switch $::env(DESIGN_NAME) {
  pma_slice {
    set utilization 0.52
    set core [$block getCoreArea]
    set width [expr {[$core dx] / $dbu}]
    set macro_height 0.0
    set channel_rows 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro_height [expr {[[$inst getMaster] getHeight] / $dbu}]
        set macro_bottom [expr {[[$inst getBBox] yMin] / $dbu}]
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] / $dbu >= $macro_bottom} {
        set channel_rows [expr {$channel_rows + [$box dx] * [$box dy] / $dbu / $dbu}]
      }
    }
    set rows [expr {$cells / $utilization}]
    set band [expr {($rows - $channel_rows) / $width}]
    set band_rows [expr {int(ceil(($band + $::env(MACRO_ROWS_HALO_Y)) / $row_height))}]
    set height [expr {$band_rows * $row_height + $macro_height}]
    puts [format "OUTLINE cells %.0f um2, rows needed %.0f um2, channel rows %.0f um2, band %.2f um" \
      $cells $rows $channel_rows $band]
  }
  pma_fit {
    set utilization 0.58
    set rows [expr {$cells / $utilization}]
    set width [expr {ceil(sqrt($rows * 46.0 / 90.0) / $site_width) * $site_width}]
    set height [expr {ceil($rows / $width / $row_height) * $row_height}]
    puts [format "OUTLINE cells %.0f um2, rows needed %.0f um2" $cells $rows]
  }
  default {
    error "no outline rule for $::env(DESIGN_NAME)"
  }
}
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
puts [format "OUTLINE core %.3f x %.3f um" $width $height]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_x $die_y]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
