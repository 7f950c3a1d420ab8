# VIA STACKS FROM M9 TO M6
# Where an M9 strap crosses an M6 strap of its net (the top's own, or a partition's supply pin),
# stacks of V6, V7 and V8 join them through an M7 pad of one wire's width and an M8 pad. The M7
# pads stand only on the M7 tracks left to the top, one in each pair between two reserved tracks,
# so that the V6 and V7 cuts of neighbouring stacks keep their spacing. Cut pitches: 78 nm for V6
# and V7, 114 nm for V8.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach obstruction $::pma_edge_bands {
  odb::dbObstruction_destroy $obstruction
}
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set via89 [$tech findVia VIA89]
proc pma_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set half7 [expr {[$m7 getWidth] / 2}]
set cut67 [pma_dbu 0.078]
set cut89 [pma_dbu 0.114]
set m8_clearance [pma_dbu 0.1]

# free M7 tracks: m7_tracks.tcl reserved every third one from the first
set tracks [[$block findTrackGrid $m7] getGridX]
set free {}
for {set index 1} {$index < [llength $tracks]} {incr index 3} {
  lappend free [lindex $tracks $index]
}

proc pma_shapes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# supply pin shapes of the partitions on M6, in die coordinates (partitions stand in R0)
proc pma_block_pins {net layer} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK" || [string match fakeram* [[$inst getMaster] getName]]} continue
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 990 "partition [$inst getName] is not in R0"
    }
    lassign [$inst getLocation] x y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $found
}

set stacks 0
set skipped 0
set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
  set others {}
  foreach other $nets {
    if {$other ne $net} {
      set others [pma_shapes $other $m8]
    }
  }
  set own [pma_shapes $net $m8]
  set swire [odb::dbSWire_create $net ROUTED]
  set straps [concat [pma_shapes $net $m6] [pma_block_pins $net $m6]]
  foreach top [pma_shapes $net $m9] {
    lassign $top tx0 ty0 tx1 ty1
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set x0 [expr {max($tx0, $sx0)}]
      set x1 [expr {min($tx1, $sx1)}]
      if {$x1 - $x0 < 2 * $half7 || $sy0 < $ty0 || $sy1 > $ty1} continue

      # the M8 pad must keep clear of the other net's M8 straps
      set px0 $x0
      set px1 $x1
      set py0 [expr {$sy0 - [pma_dbu 0.004]}]
      set py1 [expr {$sy1 + [pma_dbu 0.004]}]
      set clash 0
      foreach shape $others {
        lassign $shape ox0 oy0 ox1 oy1
        if {$ox0 < $px1 + $m8_clearance && $px0 < $ox1 + $m8_clearance &&
            $oy0 < $py1 + $m8_clearance && $py0 < $oy1 + $m8_clearance} {
          set clash 1
          break
        }
      }
      if {$clash} {
        incr skipped
        continue
      }

      # Under an M8 strap of its own net the stack ends on that strap, which the grid's own vias
      # join to M9; a pad and V8 cuts of its own there broke the V8 spacing and width rules.
      # A pad that would stand apart from an own strap but closer than the clearance is left out
      # too, because two such pads 39 nm below a VSS strap broke M8.S.1.
      set on_strap 0
      foreach shape $own {
        lassign $shape ox0 oy0 ox1 oy1
        if {$ox0 < $px1 && $px0 < $ox1 && $oy0 < $py1 && $py0 < $oy1} {
          set on_strap [expr {$ox0 <= $px0 && $px1 <= $ox1 && $oy0 <= $py0 && $py1 <= $oy1 ? 1 : -1}]
          break
        }
      }
      foreach shape $own {
        lassign $shape ox0 oy0 ox1 oy1
        if {!$on_strap && $ox0 < $px1 + $m8_clearance && $px0 < $ox1 + $m8_clearance &&
            $oy0 < $py1 + $m8_clearance && $py0 < $oy1 + $m8_clearance} {
          set on_strap -1
        }
      }
      if {$on_strap < 0} {
        incr skipped
        continue
      }

      set columns {}
      foreach track $free {
        if {$track - $half7 - [pma_dbu 0.011] >= $x0 && $track + $half7 + [pma_dbu 0.011] <= $x1} {
          lappend columns $track
        }
      }
      if {$columns eq ""} continue
      if {!$on_strap} {
        odb::dbSBox_create $swire $m8 $px0 $py0 $px1 $py1 STRIPE
      }
      for {set y [expr {$sy0 + [pma_dbu 0.016]}]} {$y + [pma_dbu 0.016] <= $sy1} {incr y $cut67} {
        foreach track $columns {
          odb::dbSBox_create $swire $via67 $track $y STRIPE
          odb::dbSBox_create $swire $via78 $track $y STRIPE
        }
        set last $y
      }
      foreach track $columns {
        odb::dbSBox_create $swire $m7 [expr {$track - $half7}] [expr {$sy0 - [pma_dbu 0.011]}] \
          [expr {$track + $half7}] [expr {$last + [pma_dbu 0.027]}] STRIPE
      }
      for {set y [expr {$py0 + [pma_dbu 0.02]}]} {!$on_strap && $y + [pma_dbu 0.02] <= $py1} {incr y $cut89} {
        for {set x [expr {$px0 + [pma_dbu 0.02]}]} {$x + [pma_dbu 0.02] <= $px1} {incr x $cut89} {
          odb::dbSBox_create $swire $via89 $x $y STRIPE
        }
      }
      incr stacks [llength $columns]
    }
  }
}
utl::info FLW 991 "$stacks via stacks from M9 to M6, $skipped crossings left out at an M8 strap"
