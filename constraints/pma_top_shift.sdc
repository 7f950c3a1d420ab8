# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The context and mask macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST MODE
# Scan shift: chains selected, clock gates held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# FIT ENGINE STATUS
# The fit engine ties the upper bit of its status low, since it reports only the codes for a fit
# and for too few positions. Its timing view has no arc on that pin, so the formatter's flop behind
# it is held constant here as it would be in a flat netlist.
set_case_analysis 0 [get_pins {u_fit/fit_status[1]}]

# NEIGHBOURS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# PARTITION PINS
# The partitions' timing views are written for a sharp input edge and set no slew limit on their
# pins, so nothing else holds the top's long nets into them to the library's 320 ps. Set on the
# design, the limit reaches those pins too.
set_max_transition 320 [current_design]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the top's own registers. A session that reads
# the partitions' netlists as well (the flat timing) sees their registers too: they are left out
# of the mean, and the reference register is chosen among the top's own as at_mean_arrival does.
source /opt/signoff/sdc.tcl
proc pma_outside {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set own [dict filter $pins script {pin corners} {
    expr {![string match {u_slice[0-3]/*} [sta::get_full_name $pin]] && ![string match {u_fit/*} [sta::get_full_name $pin]]}
  }]
  if {![dict size $means] || [dict size $own] == [dict size $pins]} {
    return [at_mean_arrival $clock]
  }
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set values [dict get $times $corner]
      set off [expr {max($off, abs($time - [tcl::mathop::+ {*}$values] / [llength $values]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts "INFO port reference of $name: [lindex $chosen 1], [format %.1f [expr {[lindex $chosen 0] * 1e12}]] ps from the mean of [dict size $own] own registers"
  return [list -clock $name -reference_pin [lindex $chosen 2]]
}
set core_outside [pma_outside core_clk]
set rx_outside [pma_outside rx_clk]
set core_period [get_property [get_clocks core_clk] period]
set rx_period [get_property [get_clocks rx_clk] period]

# INGRESS
set ingress [get_ports {ing_valid ing_data* ing_chan* ing_modem* ing_pos* ing_type*}]
set_input_delay {*}$rx_outside -max 550 $ingress
set_input_delay {*}$rx_outside -min 0 $ingress
set_output_delay {*}$rx_outside -max 550 [get_ports ing_ready]
set_output_delay {*}$rx_outside -min 0 [get_ports ing_ready]

# RESULT STREAM
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set result [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $result
set_output_delay {*}$core_outside -min 0 $result

# SCAN
# Chains 0 to 29 (slices, fit engine, top core) shift on core_clk and chains 30 to 32 on rx_clk.
# Their ends are timed in both modes at 40% of the period, so that no exception is needed on them.
set core_scan_in [get_ports {scan_in[0:29]}]
set core_scan_out [get_ports {scan_out[0:29]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set rx_scan_in [get_ports {scan_in[30:32]}]
set rx_scan_out [get_ports {scan_out[30:32]}]
set_input_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] $rx_scan_in
set_input_delay {*}$rx_outside -min 0 $rx_scan_in
set_output_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] $rx_scan_out
set_output_delay {*}$rx_outside -min 0 $rx_scan_out

# RESETS
# Both resets assert asynchronously and are released by their reset synchronizers. Two core periods
# bound the wire from each pin to the clears of its synchronizer, and hold is cut on the same paths.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# RECEIVE FIFO CROSSINGS
# Every bound is one core period from the launching clock pin. That is no longer than any write or
# read interval while the rx_clk period is longer than the core period.
set fifo u_front.u_rx_fifo

# Gray write pointer into the core synchronizers. Its bits arrive less than one write apart, so the
# synchronized pointer is always the old or the new value.
set first_stages [get_cells $fifo.g_pointer_sync*u_wr_sync*stage1_q*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to $first_stages
set_false_path -hold -from [get_clocks rx_clk] -to $first_stages

# Gray read pointer into the receive synchronizers, bounded for the same reason.
set first_stages [get_cells $fifo.g_pointer_sync*u_rd_sync*stage1_q*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# FIFO words, which synthesis names after the entry array. The core side reads an entry only after
# its synchronized write pointer has been copied, at least three core edges after the write. It
# reads the entry two core cycles after its pop, and the writer can rewrite it four rx_clk edges
# after the pop, so the read comes first only while two core periods are shorter than four
# receive periods. One core period holds within that ratio.
set words [get_cells $fifo.entry*]
set_max_delay -ignore_clock_latency $core_period -from $words -to [get_clocks core_clk]
set_false_path -hold -from $words -to [get_clocks core_clk]

# Flush request from the receive side, a level held until the core side acknowledges it.
set first_stages [get_cells $fifo.u_request_sync*stage1_q*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to $first_stages
set_false_path -hold -from [get_clocks rx_clk] -to $first_stages

# Acknowledge, reset request, running state and the core reset itself, levels from the core side
# that the receive side only samples.
set first_stages [get_cells [list $fifo.u_ack_sync*stage1_q* $fifo.u_need_sync*stage1_q* \
  $fifo.u_up_sync*stage1_q* $fifo.u_core_live_sync*stage1_q*]]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
