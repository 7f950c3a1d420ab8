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

# INPUT SLEW
# The arcs hold the delay behind one input slew only. The slow and typical views are written at
# the slew that the top must keep at every data input (the max_transition added below), because
# behind a sharp edge the view read 61 ps of setup more than the flat netlist on a pin that the
# top drove at 267 ps (tenth full pass, u_fit/scan_in[2]). The fast view keeps the sharp edge,
# the early side for hold.
set input_slew 80
if {$corner ne "fast"} {
  set_input_transition $input_slew [all_inputs -no_clocks]
}
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib_file

set channel [open $lib_file]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $lib_file w]
set limited 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  puts -nonewline $channel "$line[expr {$index < [llength $lines] - 1 ? "\n" : ""}]"
  if {[regexp {^(\s*)direction : input;} $line -> indent]
      && ![regexp {clock : true} [lindex $lines [expr {$index + 1}]]]} {
    puts $channel "${indent}max_transition : $input_slew;"
    incr limited
  }
}
close $channel
if {$limited == 0} {
  utl::error FLW 994 "no data input found in $lib_file for its slew limit"
}
puts "ABSTRACT input slew $input_slew ps, limit on $limited data inputs"
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "ABSTRACT DONE $corner"
