set ::check flat_timing
source [file join [file dirname [info script]] flat_session.tcl]

# CLOCKS
foreach clock [all_clocks] {
  puts "INFO $top $mode $corner clock [get_name $clock] period [format %.3f [get_property $clock period]] ps"
}
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  cannot_run "no timed endpoint"
}

# SLACK
# The limit is the SDC's own: each clock's period less its uncertainty.
set failures 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    cannot_run "no $check path"
  }
  set total [total_negative_slack -$side]
  set missed [sta::endpoint_violation_count $side]
  set text "$check $top $mode $corner: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, $missed of $endpoints endpoints below 0"
  if {$worst < 0} {
    puts "FAIL $text"
    incr failures
  } else {
    puts "PASS $text"
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

puts "END flat_timing $top $mode $corner: $failures failed, [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0 ? 1 : 0}]
