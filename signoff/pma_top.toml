include = "signoff/pma_top.limits.toml"
design = "designs/pma_top.json"

# Each tool may take three times its usual time-out, because the benches simulate every slice at RTL.
patience = 3

[vars]
slice_views = "build/pma_slice/results"
fit_views = "build/pma_fit/results"

[files]
synth = "build/pma_top/results/1_2_yosys.v"
odb = "build/pma_top/results/6_final.odb"
gds = "build/pma_top/results/6_final.gds"

# POWER
# Each rail is fed from 16 um bumps on its own 50 um grid over the die, the VSS grid 25 um further
# north. One column of each rail stands over the middle of the slices' supply pins, where sign-off
# draws the slices' current, on the M9 straps that pdn.tcl puts 1.5 um to either side of it. Every
# bump touches its strap at three points along its 16 um.
[power]
workload = "test=workload"
# Written by scripts/bump_sources.py 252.936 633.150 105.213
sources.VDD = [
  ["M9", 6.713, 19.0], ["M9", 6.713, 25.0], ["M9", 6.713, 31.0],
  ["M9", 56.713, 19.0], ["M9", 56.713, 25.0], ["M9", 56.713, 31.0],
  ["M9", 106.713, 19.0], ["M9", 106.713, 25.0], ["M9", 106.713, 31.0],
  ["M9", 156.713, 19.0], ["M9", 156.713, 25.0], ["M9", 156.713, 31.0],
  ["M9", 206.713, 19.0], ["M9", 206.713, 25.0], ["M9", 206.713, 31.0],
  ["M9", 6.713, 69.0], ["M9", 6.713, 75.0], ["M9", 6.713, 81.0],
  ["M9", 56.713, 69.0], ["M9", 56.713, 75.0], ["M9", 56.713, 81.0],
  ["M9", 106.713, 69.0], ["M9", 106.713, 75.0], ["M9", 106.713, 81.0],
  ["M9", 156.713, 69.0], ["M9", 156.713, 75.0], ["M9", 156.713, 81.0],
  ["M9", 206.713, 69.0], ["M9", 206.713, 75.0], ["M9", 206.713, 81.0],
  ["M9", 6.713, 119.0], ["M9", 6.713, 125.0], ["M9", 6.713, 131.0],
  ["M9", 56.713, 119.0], ["M9", 56.713, 125.0], ["M9", 56.713, 131.0],
  ["M9", 106.713, 119.0], ["M9", 106.713, 125.0], ["M9", 106.713, 131.0],
  ["M9", 156.713, 119.0], ["M9", 156.713, 125.0], ["M9", 156.713, 131.0],
  ["M9", 206.713, 119.0], ["M9", 206.713, 125.0], ["M9", 206.713, 131.0],
  ["M9", 6.713, 169.0], ["M9", 6.713, 175.0], ["M9", 6.713, 181.0],
  ["M9", 56.713, 169.0], ["M9", 56.713, 175.0], ["M9", 56.713, 181.0],
  ["M9", 106.713, 169.0], ["M9", 106.713, 175.0], ["M9", 106.713, 181.0],
  ["M9", 156.713, 169.0], ["M9", 156.713, 175.0], ["M9", 156.713, 181.0],
  ["M9", 206.713, 169.0], ["M9", 206.713, 175.0], ["M9", 206.713, 181.0],
  ["M9", 6.713, 219.0], ["M9", 6.713, 225.0], ["M9", 6.713, 231.0],
  ["M9", 56.713, 219.0], ["M9", 56.713, 225.0], ["M9", 56.713, 231.0],
  ["M9", 106.713, 219.0], ["M9", 106.713, 225.0], ["M9", 106.713, 231.0],
  ["M9", 156.713, 219.0], ["M9", 156.713, 225.0], ["M9", 156.713, 231.0],
  ["M9", 206.713, 219.0], ["M9", 206.713, 225.0], ["M9", 206.713, 231.0],
  ["M9", 6.713, 269.0], ["M9", 6.713, 275.0], ["M9", 6.713, 281.0],
  ["M9", 56.713, 269.0], ["M9", 56.713, 275.0], ["M9", 56.713, 281.0],
  ["M9", 106.713, 269.0], ["M9", 106.713, 275.0], ["M9", 106.713, 281.0],
  ["M9", 156.713, 269.0], ["M9", 156.713, 275.0], ["M9", 156.713, 281.0],
  ["M9", 206.713, 269.0], ["M9", 206.713, 275.0], ["M9", 206.713, 281.0],
  ["M9", 6.713, 319.0], ["M9", 6.713, 325.0], ["M9", 6.713, 331.0],
  ["M9", 56.713, 319.0], ["M9", 56.713, 325.0], ["M9", 56.713, 331.0],
  ["M9", 106.713, 319.0], ["M9", 106.713, 325.0], ["M9", 106.713, 331.0],
  ["M9", 156.713, 319.0], ["M9", 156.713, 325.0], ["M9", 156.713, 331.0],
  ["M9", 206.713, 319.0], ["M9", 206.713, 325.0], ["M9", 206.713, 331.0],
  ["M9", 6.713, 369.0], ["M9", 6.713, 375.0], ["M9", 6.713, 381.0],
  ["M9", 56.713, 369.0], ["M9", 56.713, 375.0], ["M9", 56.713, 381.0],
  ["M9", 106.713, 369.0], ["M9", 106.713, 375.0], ["M9", 106.713, 381.0],
  ["M9", 156.713, 369.0], ["M9", 156.713, 375.0], ["M9", 156.713, 381.0],
  ["M9", 206.713, 369.0], ["M9", 206.713, 375.0], ["M9", 206.713, 381.0],
  ["M9", 6.713, 419.0], ["M9", 6.713, 425.0], ["M9", 6.713, 431.0],
  ["M9", 56.713, 419.0], ["M9", 56.713, 425.0], ["M9", 56.713, 431.0],
  ["M9", 106.713, 419.0], ["M9", 106.713, 425.0], ["M9", 106.713, 431.0],
  ["M9", 156.713, 419.0], ["M9", 156.713, 425.0], ["M9", 156.713, 431.0],
  ["M9", 206.713, 419.0], ["M9", 206.713, 425.0], ["M9", 206.713, 431.0],
  ["M9", 6.713, 469.0], ["M9", 6.713, 475.0], ["M9", 6.713, 481.0],
  ["M9", 56.713, 469.0], ["M9", 56.713, 475.0], ["M9", 56.713, 481.0],
  ["M9", 106.713, 469.0], ["M9", 106.713, 475.0], ["M9", 106.713, 481.0],
  ["M9", 156.713, 469.0], ["M9", 156.713, 475.0], ["M9", 156.713, 481.0],
  ["M9", 206.713, 469.0], ["M9", 206.713, 475.0], ["M9", 206.713, 481.0],
  ["M9", 6.713, 519.0], ["M9", 6.713, 525.0], ["M9", 6.713, 531.0],
  ["M9", 56.713, 519.0], ["M9", 56.713, 525.0], ["M9", 56.713, 531.0],
  ["M9", 106.713, 519.0], ["M9", 106.713, 525.0], ["M9", 106.713, 531.0],
  ["M9", 156.713, 519.0], ["M9", 156.713, 525.0], ["M9", 156.713, 531.0],
  ["M9", 206.713, 519.0], ["M9", 206.713, 525.0], ["M9", 206.713, 531.0],
  ["M9", 6.713, 569.0], ["M9", 6.713, 575.0], ["M9", 6.713, 581.0],
  ["M9", 56.713, 569.0], ["M9", 56.713, 575.0], ["M9", 56.713, 581.0],
  ["M9", 106.713, 569.0], ["M9", 106.713, 575.0], ["M9", 106.713, 581.0],
  ["M9", 156.713, 569.0], ["M9", 156.713, 575.0], ["M9", 156.713, 581.0],
  ["M9", 206.713, 569.0], ["M9", 206.713, 575.0], ["M9", 206.713, 581.0],
  ["M9", 6.713, 619.0], ["M9", 6.713, 625.0], ["M9", 6.713, 631.0],
  ["M9", 56.713, 619.0], ["M9", 56.713, 625.0], ["M9", 56.713, 631.0],
  ["M9", 106.713, 619.0], ["M9", 106.713, 625.0], ["M9", 106.713, 631.0],
  ["M9", 156.713, 619.0], ["M9", 156.713, 625.0], ["M9", 156.713, 631.0],
  ["M9", 206.713, 619.0], ["M9", 206.713, 625.0], ["M9", 206.713, 631.0],
]
sources.VSS = [
  ["M9", 3.713, 44.0], ["M9", 3.713, 50.0], ["M9", 3.713, 56.0],
  ["M9", 53.713, 44.0], ["M9", 53.713, 50.0], ["M9", 53.713, 56.0],
  ["M9", 103.713, 44.0], ["M9", 103.713, 50.0], ["M9", 103.713, 56.0],
  ["M9", 153.713, 44.0], ["M9", 153.713, 50.0], ["M9", 153.713, 56.0],
  ["M9", 203.713, 44.0], ["M9", 203.713, 50.0], ["M9", 203.713, 56.0],
  ["M9", 3.713, 94.0], ["M9", 3.713, 100.0], ["M9", 3.713, 106.0],
  ["M9", 53.713, 94.0], ["M9", 53.713, 100.0], ["M9", 53.713, 106.0],
  ["M9", 103.713, 94.0], ["M9", 103.713, 100.0], ["M9", 103.713, 106.0],
  ["M9", 153.713, 94.0], ["M9", 153.713, 100.0], ["M9", 153.713, 106.0],
  ["M9", 203.713, 94.0], ["M9", 203.713, 100.0], ["M9", 203.713, 106.0],
  ["M9", 3.713, 144.0], ["M9", 3.713, 150.0], ["M9", 3.713, 156.0],
  ["M9", 53.713, 144.0], ["M9", 53.713, 150.0], ["M9", 53.713, 156.0],
  ["M9", 103.713, 144.0], ["M9", 103.713, 150.0], ["M9", 103.713, 156.0],
  ["M9", 153.713, 144.0], ["M9", 153.713, 150.0], ["M9", 153.713, 156.0],
  ["M9", 203.713, 144.0], ["M9", 203.713, 150.0], ["M9", 203.713, 156.0],
  ["M9", 3.713, 194.0], ["M9", 3.713, 200.0], ["M9", 3.713, 206.0],
  ["M9", 53.713, 194.0], ["M9", 53.713, 200.0], ["M9", 53.713, 206.0],
  ["M9", 103.713, 194.0], ["M9", 103.713, 200.0], ["M9", 103.713, 206.0],
  ["M9", 153.713, 194.0], ["M9", 153.713, 200.0], ["M9", 153.713, 206.0],
  ["M9", 203.713, 194.0], ["M9", 203.713, 200.0], ["M9", 203.713, 206.0],
  ["M9", 3.713, 244.0], ["M9", 3.713, 250.0], ["M9", 3.713, 256.0],
  ["M9", 53.713, 244.0], ["M9", 53.713, 250.0], ["M9", 53.713, 256.0],
  ["M9", 103.713, 244.0], ["M9", 103.713, 250.0], ["M9", 103.713, 256.0],
  ["M9", 153.713, 244.0], ["M9", 153.713, 250.0], ["M9", 153.713, 256.0],
  ["M9", 203.713, 244.0], ["M9", 203.713, 250.0], ["M9", 203.713, 256.0],
  ["M9", 3.713, 294.0], ["M9", 3.713, 300.0], ["M9", 3.713, 306.0],
  ["M9", 53.713, 294.0], ["M9", 53.713, 300.0], ["M9", 53.713, 306.0],
  ["M9", 103.713, 294.0], ["M9", 103.713, 300.0], ["M9", 103.713, 306.0],
  ["M9", 153.713, 294.0], ["M9", 153.713, 300.0], ["M9", 153.713, 306.0],
  ["M9", 203.713, 294.0], ["M9", 203.713, 300.0], ["M9", 203.713, 306.0],
  ["M9", 3.713, 344.0], ["M9", 3.713, 350.0], ["M9", 3.713, 356.0],
  ["M9", 53.713, 344.0], ["M9", 53.713, 350.0], ["M9", 53.713, 356.0],
  ["M9", 103.713, 344.0], ["M9", 103.713, 350.0], ["M9", 103.713, 356.0],
  ["M9", 153.713, 344.0], ["M9", 153.713, 350.0], ["M9", 153.713, 356.0],
  ["M9", 203.713, 344.0], ["M9", 203.713, 350.0], ["M9", 203.713, 356.0],
  ["M9", 3.713, 394.0], ["M9", 3.713, 400.0], ["M9", 3.713, 406.0],
  ["M9", 53.713, 394.0], ["M9", 53.713, 400.0], ["M9", 53.713, 406.0],
  ["M9", 103.713, 394.0], ["M9", 103.713, 400.0], ["M9", 103.713, 406.0],
  ["M9", 153.713, 394.0], ["M9", 153.713, 400.0], ["M9", 153.713, 406.0],
  ["M9", 203.713, 394.0], ["M9", 203.713, 400.0], ["M9", 203.713, 406.0],
  ["M9", 3.713, 444.0], ["M9", 3.713, 450.0], ["M9", 3.713, 456.0],
  ["M9", 53.713, 444.0], ["M9", 53.713, 450.0], ["M9", 53.713, 456.0],
  ["M9", 103.713, 444.0], ["M9", 103.713, 450.0], ["M9", 103.713, 456.0],
  ["M9", 153.713, 444.0], ["M9", 153.713, 450.0], ["M9", 153.713, 456.0],
  ["M9", 203.713, 444.0], ["M9", 203.713, 450.0], ["M9", 203.713, 456.0],
  ["M9", 3.713, 494.0], ["M9", 3.713, 500.0], ["M9", 3.713, 506.0],
  ["M9", 53.713, 494.0], ["M9", 53.713, 500.0], ["M9", 53.713, 506.0],
  ["M9", 103.713, 494.0], ["M9", 103.713, 500.0], ["M9", 103.713, 506.0],
  ["M9", 153.713, 494.0], ["M9", 153.713, 500.0], ["M9", 153.713, 506.0],
  ["M9", 203.713, 494.0], ["M9", 203.713, 500.0], ["M9", 203.713, 506.0],
  ["M9", 3.713, 544.0], ["M9", 3.713, 550.0], ["M9", 3.713, 556.0],
  ["M9", 53.713, 544.0], ["M9", 53.713, 550.0], ["M9", 53.713, 556.0],
  ["M9", 103.713, 544.0], ["M9", 103.713, 550.0], ["M9", 103.713, 556.0],
  ["M9", 153.713, 544.0], ["M9", 153.713, 550.0], ["M9", 153.713, 556.0],
  ["M9", 203.713, 544.0], ["M9", 203.713, 550.0], ["M9", 203.713, 556.0],
  ["M9", 3.713, 594.0], ["M9", 3.713, 600.0], ["M9", 3.713, 606.0],
  ["M9", 53.713, 594.0], ["M9", 53.713, 600.0], ["M9", 53.713, 606.0],
  ["M9", 103.713, 594.0], ["M9", 103.713, 600.0], ["M9", 103.713, 606.0],
  ["M9", 153.713, 594.0], ["M9", 153.713, 600.0], ["M9", 153.713, 606.0],
  ["M9", 203.713, 594.0], ["M9", 203.713, 600.0], ["M9", 203.713, 606.0],
]

# MACROS
[[macro]]
name = "pma_slice"
lef = "$slice_views/pma_slice.lef"
gds = "build/pma_slice/results/6_final.gds"
lib = { slow = "$slice_views/pma_slice_slow.lib", typical = "$slice_views/pma_slice_typical.lib", fast = "$slice_views/pma_slice_fast.lib" }

[[macro]]
name = "pma_fit"
lef = "$fit_views/pma_fit.lef"
gds = "build/pma_fit/results/6_final.gds"
lib = { slow = "$fit_views/pma_fit_slow.lib", typical = "$fit_views/pma_fit_typical.lib", fast = "$fit_views/pma_fit_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pma_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pma_top_shift.sdc"]

# PORT BUDGETS
# The locked budgets hold in func. Shift keeps the same budgets, so that one set of pin constraints
# serves both modes.
[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "res_tready"
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ing_ready"
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_in"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rx_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_rx_fifo.wr_gray_q", "u_front.u_rx_fifo.wr_bin_q[4]"]
reason = "Gray-coded write pointer of the receive FIFO, whose bits reach the core synchronizers less than one write apart; its top bit equals the binary pointer's, so synthesis keeps one flop under the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_rx_fifo.rd_gray_q", "u_front.u_rx_fifo.release_q[4]"]
reason = "Gray-coded read pointer of the receive FIFO, whose bits reach the receive synchronizers less than one read apart; its top bit equals the binary release pointer's, so synthesis keeps one flop under the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_rx_fifo.request_q"]
reason = "flush request, a level that the receive side holds until the core side has acknowledged it"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_rx_fifo.ack_q", "u_front.u_rx_fifo.need_q", "u_front.u_rx_fifo.up_q", "u_front.u_core_reset_sync.rst_n"]
reason = "acknowledge, reset request, running state and the synchronized core reset, levels that the receive side samples and waits on"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_rx_fifo.entry*"]
reason = "FIFO words, read by the core side only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "static"
from = ["u_fit.fit_status[1]"]
reason = "tied low inside the fit engine, which reports only the codes for a fit and for too few positions"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
to = ["u_front.u_rx_fifo.ing_ready"]
reason = "ing_ready falls at once with the receive reset pin; the synchronized reset holds its input low for two edges after the pin releases, so the release is never sampled against a change"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n"]
reason = "both resets assert asynchronously and reach only their reset synchronizers, which release them on each clock"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n", "rx_rst_n"]
reason = "the reset synchronizers are kept off the chains and have no test bypass, so shift sees the same structure as functional operation"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains are stitched after global placement"
