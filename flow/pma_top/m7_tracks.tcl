# RESERVED M7 TRACKS
# Every third M7 track over the whole die is left to the chip's receiver buses: each gets a
# routing blockage of one wire's width along the full height of the die.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set half [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr reserved
}
utl::info FLW 989 "$reserved of [llength $tracks] M7 tracks reserved"
