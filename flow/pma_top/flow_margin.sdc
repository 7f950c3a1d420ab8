# FLOW MARGIN AT THE PARTITIONS
# Appended by flow/flow.mk to the top's flow constraints only; sign-off and the flat timing read
# the top's constraints without it.
#
# The partitions' timing views leave out two things that the flat netlist has:
# - the 5% OCV inside the partition: write_timing_model does not apply set_timing_derate, so an
#   input's setup arc holds D - C at nominal delay, where the flat check sees 1.05 D - 0.95 C,
#   0.05 (D + C) more; on the slice's longest input (D about 196 ps through six hold buffers,
#   C about 243 ps at the slow corner) that is 22 ps;
# - the top's input slew: the arcs are written for a sharp input edge, and the first cell behind
#   the pin (a hold buffer on the path below) is slower behind the top's real edge.
# Measured gap between the top timed on the views and the flat netlist, setup at the slow corner,
# on the views that the flat session's partitions were written with: ninth full pass,
# u_slice3/ctl_gain[2], +41.3 ps on the views against -19.3 ps flat (60.6 ps). So the top is
# closed with 60 ps more setup uncertainty at the partitions' clock pins, which the views' setup
# checks at the partitions' inputs read. On the tenth pass's database and the partitions' current
# views this leaves 6 endpoints short, all scan inputs of the fit engine, the worst by 28.2 ps;
# the tenth pass's worst flat path (scan_in[18] into u_fit, -29.3 ps) reads +48.3 ps there, but
# its flat figure came from the partitions' earlier build, so that gap is not measured.
set pma_partition_clock_pins [get_pins {u_slice0/core_clk u_slice1/core_clk u_slice2/core_clk \
  u_slice3/core_clk u_fit/core_clk}]
set_clock_uncertainty -setup 90 $pma_partition_clock_pins
set_clock_uncertainty -hold 8 $pma_partition_clock_pins
