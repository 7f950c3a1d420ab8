# Timing model and abstract LEF of a partition for the top, one corner per session, from an SDC
# without set_driving_cell: write_timing_model counts the driving cell of the clock port into
# every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(PMA_ABSTRACT_CORNER)
set stem $::env(PMA_ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

set source [open $::env(PMA_SDC_FILE)]
set sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  puts $copy $line
}
close $source
close $copy
set ::clock_tree_built [expr {[string index $stem 0] >= 4}]
read_sdc $sdc

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "ABSTRACT DONE $corner"
