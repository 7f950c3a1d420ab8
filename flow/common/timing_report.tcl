# Setup and hold of one stage's database at one core clock period, in a session of its own.
# Run by `make run` in the flow's environment with PMA_REPORT_SOURCE (a stem in RESULTS_DIR),
# PMA_REPORT_LABEL and, for a period other than the SDC's, PMA_REPORT_PERIOD (ps).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(PMA_REPORT_SOURCE)
set label $::env(PMA_REPORT_LABEL)
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS AT THE PERIOD
# The flow's SDC is read again rather than the stage's copy, so that the port budgets follow the
# period and, after the tree, count from the clock's mean arrival in this session.
set period ""
if {[env_var_exists_and_non_empty PMA_REPORT_PERIOD]} {
  set period $::env(PMA_REPORT_PERIOD)
}
set source [open $::env(PMA_SDC_FILE)]
set sdc $::env(OBJECTS_DIR)/timing_${stem}_$label.sdc
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {$period ne ""} {
    regsub {^(\s*create_clock\s.*-name core_clk\s.*-period )[0-9.]+} $line "\\1$period" line
  }
  puts $copy $line
}
close $source
close $copy
set ::clock_tree_built [expr {[string index $stem 0] >= 4}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The extracted SPEF goes to each corner by name: read once, it leaves fast-corner hold a few
# picoseconds off. ASAP7 has one set of extraction rules, so both corners read the same file.
set parasitics placement
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
  set parasitics extracted
} elseif {[string index $stem 0] == 5 && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "CELLS %s %s %d area %.0f" $label $stem $cells $area]

# SUMMARY
# Setup is judged at the slow corner and hold at the fast one; both corners are timed in each.
set setup [worst_slack -corner slow -max]
set total [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
puts [format "TIMING %s %s wns %.1f tns %.1f hold %.1f parasitics %s" $label $stem \
  [expr {min($setup, 0)}] $total $hold $parasitics]
puts [format "SLACK %s %s setup %.1f hold_slow %.1f" $label $stem $setup [worst_slack -corner slow -min]]

# Failing endpoints grouped by register bus, each with its worst path's start and logic depth.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  regsub -all {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]} key
  if {[dict exists $groups $key]} {
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
    continue
  }
  set levels 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  dict set groups $key [dict create count 1 slack [get_property $path slack] levels [expr {$levels - 1}] \
    start [get_full_name [get_property $path startpoint]]]
}
dict for {key group} $groups {
  puts [format "GROUP %s %7.1f %4d %3d %s from %s" $label [dict get $group slack] [dict get $group count] \
    [dict get $group levels] $key [dict get $group start]]
}

set report $::env(REPORTS_DIR)/timing_${stem}_$label.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
puts "TIMING DONE"
