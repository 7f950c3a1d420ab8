# Spreads the named ports evenly along one die edge between lo and hi (um), cycling through
# the given layers, each pin on a routing track of its layer. Names are bus bits or buses.
proc pma_place_edge_pins {side names lo hi layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set bterms {}
  foreach name $names {
    set found [$block findBTerm $name]
    if {$found ne "NULL"} {
      lappend bterms $found
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    if {$bits eq ""} {
      utl::error FLW 910 "no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend bterms [lindex $bit 1]
    }
  }

  set count [llength $bterms]
  set pitch [expr {($hi - $lo) / double($count)}]
  set used {}
  set index 0
  foreach bterm $bterms {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set depth [expr {4 * $width}]
    set along [expr {$lo + ($index + 0.5) * $pitch}]
    if {$side in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }

    # nearest track of this layer not yet taken
    set best ""
    foreach track $tracks {
      set position [expr {$track / double($dbu)}]
      if {[dict exists $used $layer $track]} continue
      if {$best eq "" || abs($position - $along) < abs($best_position - $along)} {
        set best $track
        set best_position $position
      }
    }
    dict set used $layer $best 1

    switch $side {
      west  {set x [expr {[$die xMin] / double($dbu) + $depth / 2}]; set y $best_position}
      east  {set x [expr {[$die xMax] / double($dbu) - $depth / 2}]; set y $best_position}
      south {set x $best_position; set y [expr {[$die yMin] / double($dbu) + $depth / 2}]}
      north {set x $best_position; set y [expr {[$die yMax] / double($dbu) - $depth / 2}]}
    }
    if {$side in {west east}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
    incr index
  }
  return $count
}
