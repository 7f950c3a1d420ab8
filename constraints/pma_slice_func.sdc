# CLOCKS
create_clock -name core_clk -period 980 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The slot macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST MODE
# Functional operation: no shift, clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# NEIGHBOURS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

# DISPATCH, RESULT PASS CONTROL AND RESET
# Every one of these inputs is launched by a register at the top, and 18 ps stays below the
# fastest one's clock to output at FF (LVT scan flop, 25 ps after the early derate).
set inputs [get_ports {core_rst_n in_* ctl_*}]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $inputs
set_input_delay {*}$outside -min 18 $inputs

# RESULTS AND ESTIMATES
set outputs [get_ports {res_* est_*}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN
# Chain ends are timed in both modes, so that no exception is needed on them.
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
