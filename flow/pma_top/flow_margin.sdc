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

# PARTITION OUTPUTS
# Hold into the top's registers behind the partitions' outputs read 10 ps to 11 ps less in the flat
# netlist than on the views (tenth full pass, u_formatter.in_peq_q[109] and [104] from
# u_slice3), so those registers get 12 ps more hold uncertainty. A pin's uncertainty replaces the
# clock's for both checks, so the setup figure is repeated.
# The partitions' own inputs are endpoints too, and keep the figures above.
set partitions [get_cells {u_slice* u_fit}]
set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
}
set partition_outputs [get_pins -of_objects $partitions -filter "direction==output"]
set result_register_clocks {}
foreach endpoint [get_fanout -from $partition_outputs -endpoints_only -flat] {
  set register [get_cells -quiet -of_objects $endpoint]
  if {$register ne "" && [get_full_name $register] ni $partition_names} {
    lappend result_register_clocks {*}[get_pins -of_objects $register -filter "is_register_clock==1"]
  }
}
set_clock_uncertainty -setup 30 $result_register_clocks
set_clock_uncertainty -hold 20 $result_register_clocks
