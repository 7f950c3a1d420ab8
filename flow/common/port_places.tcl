# INPUT PORT REGISTERS AT THEIR PORTS
# The buffer of each input and the one register behind it stand next to the port, so that a long
# wire lies on the register's output, inside its full cycle. With a slice register placed 120 um
# from its port, the route ECO's hold repair put its buffers along the input wire and that path
# missed setup by 80 ps in sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {10 * $dbu}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[regexp {^(scan_|test_mode)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers [$output getITerms]
  if {[llength $registers] != 2} continue
  set register ""
  foreach iterm $registers {
    if {[$iterm getInst] ne $buffer && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} continue

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lassign [$register getLocation] register_x register_y
  if {abs($register_x - $x) + abs($register_y - $y) <= $reach} continue

  # inward from the edge that the port is on
  set step_x 0
  set step_y 0
  if {$x == [$core xMin]} { set step_x 1 } elseif {$x == [$core xMax]} { set step_x -1 }
  if {$y == [$core yMin]} { set step_y 1 } elseif {$y == [$core yMax]} { set step_y -1 }
  foreach {inst depth} [list $buffer 1 $register 3] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inst_x [expr {$x + $step_x * $depth * $dbu - ($step_x < 0 ? $width : 0)}]
    set inst_y [expr {$y + $step_y * $depth * $dbu - ($step_y < 0 ? $height : 0)}]
    $inst setLocation [expr {int(min(max($inst_x, [$core xMin]), [$core xMax] - $width))}] \
      [expr {int(min(max($inst_y - $height / 2, [$core yMin]), [$core yMax] - $height))}]
    $inst setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 985 "$moved input port registers moved next to their ports with their buffers"

source $::env(PMA_FLOW)/common/scan_stitch.tcl
