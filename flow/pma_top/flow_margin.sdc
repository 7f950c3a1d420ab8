# PARTITION OCV
# Appended to the top's flow constraints only. The partitions' timing views hold their inner
# delays without the 5% OCV (write_timing_model does not apply set_timing_derate), so an input's
# check reads 0.05 (D + C) less than the flat netlist. For the longest inputs of the slice and the
# fit engine, D + C is about 440 ps and 480 ps at the slow corner and, by the ratio of the views'
# clock insertion delays, 60% to 70% of that at the fast corner. So the top is closed with 25 ps
# more setup and 15 ps more hold uncertainty at the partitions' clock pins, which the views'
# input checks read.
set partition_clock_pins [get_pins {u_slice0/core_clk u_slice1/core_clk u_slice2/core_clk \
  u_slice3/core_clk u_fit/core_clk}]
set_clock_uncertainty -setup 55 $partition_clock_pins
set_clock_uncertainty -hold 23 $partition_clock_pins
