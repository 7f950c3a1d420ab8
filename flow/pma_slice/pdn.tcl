# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH FROM THE MACRO ROW
# The M5 pitch divides the pair pitch, so that one VDD and VSS strap pair runs down the middle of
# every channel, where the row segments are too narrow to meet a strap otherwise.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
}
set edges [lsort -integer -index 0 $edges]
set channel_lx [expr {[lindex $edges 0 1] / double($dbu)}]
set channel_ux [expr {[lindex $edges 1 0] / double($dbu)}]
set pair_pitch [expr {([lindex $edges 2 0] - [lindex $edges 0 0]) / double($dbu)}]
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {$pair_pitch / round($pair_pitch / 5.4)}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channel_mid [expr {($channel_lx + $channel_ux) / 2 - $core_lx}]
set m5_offset [expr {fmod($channel_mid - $m5_width - $m5_spacing / 2, $m5_pitch)}]
utl::info FLW 920 "M5 straps: pitch [format %.3f $m5_pitch] um, offset [format %.3f $m5_offset] um"

# CORE GRID
# Rails on M1 and M2 under the rows, M5 and M6 straps over rows and macros, supply pins on M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch [format %.3f $m5_pitch] -offset [format %.3f $m5_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' M4 supply bars are joined to the M5 straps above them.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name slots -voltage_domains CORE -macro -cells fakeram_256x128 -halo $halo
add_pdn_connect -grid slots -layers {M4 M5}
