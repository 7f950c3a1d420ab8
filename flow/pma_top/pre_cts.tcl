source $::env(PMA_FLOW)/common/pre_cts.tcl

# PARTITION CLOCK PINS OFF THE TREE
# The hardened partitions' clock pins come off the tree too, and post_cts.tcl feeds them from the
# clock port by a net of their own, so that the registers inside them arrive with the top's.
set ::pma_partition_clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $clock_ports} continue
    lappend ::pma_partition_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 971 "[llength $::pma_partition_clocks] partition clock pins taken off before the tree"


# OUTPUT PORT BUFFERS
# The top's chains end far from their scan_out ports, and placement left their last repair buffer
# up to 200 um from the port, with edges of 390 ps at SS there and 367 ps in sign-off of the fourth
# pass. Every output port whose driver stands more than 10 um away gets a buffer of the port kind
# at the port, so that the long wire becomes an inner net that the flow's repair buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set port_buffer ""
foreach inst [$block getInsts] {
  if {[string match output* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set port_buffer [[$inst getMaster] getName]
    break
  }
}
set die [$block getDieArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$bterm getFirstPinLocation] found port_x port_y
  lassign [$driver getAvgXY] found x y
  if {abs($x - $port_x) + abs($y - $port_y) <= $reach} continue
  set x [expr {min(max($port_x, [$die xMin] + 2 * $dbu), [$die xMax] - 2 * $dbu)}]
  set y [expr {min(max($port_y, [$die yMin] + 2 * $dbu), [$die yMax] - 2 * $dbu)}]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
    -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_[regsub -all {\W} [$bterm getName] _]
  incr buffered
}
utl::info FLW 977 "$buffered output ports more than 10 um from their driver buffered at the port with $port_buffer"
