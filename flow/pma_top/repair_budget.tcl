# Hold repair at the top needs more buffers than the stock budget (a fifth of the instances), and
# stopped there in every clock structure tried, so the flow's helper is given half.
if {[info commands pma_stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper pma_stock_repair_timing_helper
  proc repair_timing_helper {args} {
    pma_stock_repair_timing_helper -max_buffer_percent 50 {*}$args
  }
}
