set ::check slvt
source [file join [file dirname [info script]] read_layout.tcl]

set limit 32.0
set plan 20.0

set cells 0
set fast 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  incr cells
  if {![regexp {_([A-Z]+)$} [$master getName] -> flavor]} {
    cannot_run "cell [$inst getName] of [$master getName] names no threshold voltage"
  }
  dict incr flavors $flavor
  if {$flavor eq "SL"} {
    incr fast
  }
}
if {$cells == 0} {
  cannot_run "no logic cells in $level"
}

set share [expr {100.0 * $fast / $cells}]
set counts [join [lmap {flavor count} [lsort -stride 2 $flavors] {string cat "$flavor $count"}] ", "]
set text "$level SLVT [format %.1f $share]% ($fast of $cells cells; $counts), at most [format %.0f $limit]%"
if {$share <= $limit} {
  pass $text
} else {
  fail $text
}
# A0 keeps 12 points of room for the B0 rounds; above the plan's 20% is noted, not failed.
if {$share > $plan} {
  puts "NOTE $level SLVT above the A0 plan of [format %.0f $plan]%"
}
finish
