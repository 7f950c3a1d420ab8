set ::check utilization
source [file join [file dirname [info script]] read_layout.tcl]

set targets {pma_slice 52 pma_fit 58}
# The placement check's band, on the placed database: the plan's figures are starting utilizations.
set band 3
if {![dict exists $targets $level]} {
  cannot_run "no utilization target for $level"
}
set target [dict get $targets $level]

# ROWS
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$row_area <= 0} {
  cannot_run "no rows in $level"
}

# CELLS
set cell_area 0.0
set cells 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    incr skipped
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}

set utilization [expr {100.0 * $cell_area / $row_area}]
set text "$level utilization over the rows [format %.1f $utilization]% ($cells cells of [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2 over [format %.1f [expr {$row_area / $dbu / $dbu}]] um2 of rows; $skipped macros, fillers, decaps and taps left out), plan $target% +-$band"
if {abs($utilization - $target) <= $band} {
  pass $text
} else {
  fail $text
}
finish
