# Slice constraints with two faults that CI must catch: an input delay on a port that does not
# exist, and no output delays, which leaves every output an unconstrained endpoint.
create_clock -name core_clk -period 980 [get_ports core_clk]
set_input_delay -clock core_clk 300 [get_ports {core_rst_n in_* ctl_* scan_in* scan_en test_mode}]
set_input_delay -clock core_clk 300 [get_ports in_sample]
