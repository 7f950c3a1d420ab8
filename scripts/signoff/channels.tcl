set ::check channels
source [file join [file dirname [info script]] read_layout.tcl]

set limit 12.0
set copies {pma_slice 4 pma_fit 1}

# PARTITIONS
set partitions {}
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $copies $master]} {
    if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
      cannot_run "partition [$inst getName] is not placed"
    }
    lappend partitions $inst
    dict incr found $master
  }
}
dict for {master count} $copies {
  set placed [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$placed != $count} {
    cannot_run "$level holds $placed copies of $master, the plan has $count"
  }
}

proc span {box axis} {
  return [expr {$axis eq "x" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
}

# the partition that stands in the gap between low and high along axis, inside the shared span across it
proc blocked {axis low high across_low across_high skip} {
  set other [expr {$axis eq "x" ? "y" : "x"}]
  foreach inst $::partitions {
    if {$inst in $skip} continue
    lassign [span [$inst getBBox] $axis] a b
    lassign [span [$inst getBBox] $other] c d
    if {$a < $high && $b > $low && $c < $across_high && $d > $across_low} {
      return 1
    }
  }
  return 0
}

# PAIRS
# Two partitions face each other across a channel when their outlines overlap in one direction and
# no other partition stands between them.
set channels 0
for {set i 0} {$i < [llength $partitions]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
    set first [lindex $partitions $i]
    set second [lindex $partitions $j]
    set one [$first getBBox]
    set two [$second getBBox]
    set overlap_x [expr {min([$one xMax], [$two xMax]) - max([$one xMin], [$two xMin])}]
    set overlap_y [expr {min([$one yMax], [$two yMax]) - max([$one yMin], [$two yMin])}]
    set names "[$first getName] and [$second getName]"
    if {$overlap_x > 0 && $overlap_y > 0} {
      fail "$names overlap"
      continue
    }
    if {$overlap_y > 0} {
      set axis x
      set low [expr {min([$one xMax], [$two xMax])}]
      set high [expr {max([$one xMin], [$two xMin])}]
      set across [list [expr {max([$one yMin], [$two yMin])}] [expr {min([$one yMax], [$two yMax])}]]
    } elseif {$overlap_x > 0} {
      set axis y
      set low [expr {min([$one yMax], [$two yMax])}]
      set high [expr {max([$one yMin], [$two yMin])}]
      set across [list [expr {max([$one xMin], [$two xMin])}] [expr {min([$one xMax], [$two xMax])}]]
    } else {
      continue
    }
    if {[blocked $axis $low $high {*}$across [list $first $second]]} continue
    incr channels
    set width [expr {($high - $low) / double($dbu)}]
    set text "channel between $names, [expr {$axis eq "x" ? "east-west" : "north-south"}], [format %.3f $width] um, at most [format %.0f $limit] um"
    if {$width <= $limit} {
      pass $text
    } else {
      fail $text
    }
  }
}
if {$channels == 0} {
  cannot_run "no two partitions face each other"
}
finish
