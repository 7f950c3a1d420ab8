# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# EDGE BANDS
# Along the west and east edges of every partition, where its pins are, the strip's M5 and M6
# straps stop 2 um short, so that the router can jog into the pins that lie in line with a strap.
# With the straps 0.14 um from the pins, 41 routing violations stayed there. The north and south
# edges have no pins and keep the straps, because the rows in the channels are fed only by them.
# pdn_stacks.tcl removes these blockages.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set band [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set ::pma_edge_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {pma_slice pma_fit}} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    foreach {x0 x1} [list [expr {[$box xMin] - $band}] [$box xMin] [$box xMax] [expr {[$box xMax] + $band}]] {
      lappend ::pma_edge_bands [odb::dbObstruction_create $block [$tech findLayer $layer] \
        $x0 [$box yMin] $x1 [$box yMax]]
    }
  }
}

# STRAP PHASES
# In sign-off's model a partition draws its current at the middle of its M6 supply pins, so the
# slices draw theirs along one line down the slice column. A VSS and a VDD strap on M9 straddle
# that line 1.5 um to either side. The strips' M5 straps are phased so that a pair ends 0.1 um
# short of the band along the slices' west edge, where the tree's buffers for the slice clock pins
# stand and would otherwise hang on up to 7 um of rail.
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set slice_box [[$block findInst u_slice0] getBBox]
set slice_middle [expr {([$slice_box xMin] + [$slice_box xMax]) / 2.0 / $dbu}]
set slice_west [expr {[$slice_box xMin] / double($dbu)}]
set m9_offset [expr {fmod($slice_middle - 1.5 - $core_x, 6.0)}]
set m5_offset [expr {fmod($slice_west - 2.0 - 0.1 - 0.252 - $core_x, 5.4)}]
utl::info FLW 993 [format "slice pins' middle at %.3f um, M9 offset %.3f um, M5 offset %.3f um" \
  $slice_middle $m9_offset $m5_offset]

# CHANNEL PAIRS
# The strip's phase leaves the channel's rows beside the slices 4.7 um from an M5 pair, and north
# of the strip the channel's M6 pieces met one pair only and were trimmed with their stacks (14 mV
# at the channel's north end on the eleventh full pass). So one more pair stands 0.1 um outside
# the band on either side of the channel.
set fit_west [expr {[[[$block findInst u_fit] getBBox] xMin] / double($dbu)}]
set slice_east [expr {[$slice_box xMax] / double($dbu)}]
set channel_offsets [list [expr {$slice_east + 2.0 + 0.1 + 0.06 - $core_x}] \
  [expr {$fit_west - 2.0 - 0.1 - 0.252 - $core_x}]]
utl::info FLW 995 [format "channel M5 pairs centred from %.3f um and %.3f um" \
  [expr {[lindex $channel_offsets 0] + $core_x}] [expr {[lindex $channel_offsets 1] + $core_x}]]

# CORE GRID
# The strips and channels have the partitions' grid: rails on M1 and M2, M5 and M6 straps.
# M8 and M9 carry power over the whole die and hold the supply pins; pdn_stacks.tcl joins them
# to every M6 strap, the partitions' supply pins included, off the reserved M7 tracks. M8 and M9
# are 2 um wide, the widest that the rules allow, M8 on a 10 um pitch for each rail and M9 on
# 6 um. Dense M9 gives every M6 pin more stacks and puts two or three straps under each bump;
# denser M8 would leave out the stacks under it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
foreach offset $channel_offsets {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset \
    -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORY MACROS
# Their M4 supply bars join the strip's M5 straps above them.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeram7_256x256} -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}
