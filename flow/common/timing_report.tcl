# Setup and hold of a placed database at the A0 period and again at the B0 period, with the
# placement's parasitic estimate. Run by `make run` in the flow's environment.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMA_REPORT_SOURCE).odb $::env(PMA_REPORT_SOURCE).sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/timing_$::env(PMA_REPORT_SOURCE).rpt

proc summary {label} {
  set setup [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "TIMING %s wns %.1f tns %.1f hold %.1f" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
}

# Failing endpoints grouped by register bus, each with its worst path's start and logic depth.
proc failing_groups {label} {
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    regsub -all {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]} key
    if {[dict exists $groups $key]} {
      dict set groups $key count [expr {[dict get $groups $key count] + 1}]
      continue
    }
    set levels 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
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
}

report_design_area
summary a0
failing_groups a0
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

# B0: the core clock at its later period, with the port delays as written for A0
foreach clock [all_clocks] {
  if {[get_name $clock] eq "core_clk"} {
    set sources [get_property $clock sources]
    create_clock -name core_clk -period $::env(PMA_B0_PERIOD) $sources
  }
}
summary b0
failing_groups b0
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
puts "TIMING DONE"
