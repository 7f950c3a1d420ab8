set ::check reserved_m7
source [file join [file dirname [info script]] read_layout.tcl]

set step 3

# TRACKS
# Every third vertical M7 track of the die's grid, from the first, as the floorplan blocks them.
set m7 [$tech findLayer M7]
if {$m7 eq "NULL"} {
  cannot_run "no layer M7"
}
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  cannot_run "no M7 track grid"
}
set tracks [lsort -integer -unique [$grid getGridX]]
if {[llength $tracks] < $step} {
  cannot_run "the M7 grid has [llength $tracks] vertical tracks"
}
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $step} {
  lappend reserved [lindex $tracks $index]
}
set half [expr {[$m7 getWidth] / 2}]

set hits {}
set checked 0
# an M7 shape fails when it overlaps the width of a wire on a reserved track
proc judge {kind owner x_low x_high y_low y_high} {
  global reserved half hits checked
  incr checked
  set index [lsearch -sorted -integer -bisect $reserved [expr {$x_high + $half - 1}]]
  if {$index >= 0 && [lindex $reserved $index] > $x_low - $half} {
    dict lappend hits $kind [list $owner [lindex $reserved $index] $x_low $x_high $y_low $y_high]
  }
}

# the M7 boxes of a via placed at x y
proc via_boxes {kind owner via x y} {
  global m7
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      judge $kind $owner [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]
    }
  }
}

# SIGNAL WIRES
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          via_boxes "signal via" [$net getName] $via $x $y
        } elseif {[$shape getTechLayer] eq $m7} {
          judge "signal wire" [$net getName] [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]
        }
      }
    }
  }

  # SPECIAL WIRES
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        via_boxes "special via" [$net getName] $via $x $y
      } elseif {[$box getTechLayer] eq $m7} {
        judge "special wire" [$net getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      }
    }
  }
}

# FILL AND PINS
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set rect [odb::Rect]
    $fill getRect $rect
    judge fill fill [$rect xMin] [$rect xMax] [$rect yMin] [$rect yMax]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        judge pin [$bterm getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      }
    }
  }
}

# VERDICT
set text "[llength $reserved] of [llength $tracks] tracks reserved, $checked top-level M7 shapes checked"
if {[dict size $hits] == 0} {
  pass "$level: no top-level shape on a reserved M7 track ($text)"
} else {
  dict for {kind found} $hits {
    foreach item [lrange $found 0 4] {
      lassign $item owner track x_low x_high y_low y_high
      puts "INFO $kind of $owner at x [um $x_low] to [um $x_high], y [um $y_low] to [um $y_high] um, on the track at x [um $track] um"
    }
    fail "$level: [llength $found] $kind shapes on reserved M7 tracks ($text)"
  }
}
finish
