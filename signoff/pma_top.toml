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
# Each rail is fed from 16 um bumps on its own 50 um grid, the VSS grid offset by 25 um in both
# directions. Every bump touches the M9 strap of its rail at three points along its 16 um.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0],
  ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0],
  ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0],
  ["M9", 225.0, 269.0], ["M9", 225.0, 275.0], ["M9", 225.0, 281.0],
  ["M9", 25.0, 319.0], ["M9", 25.0, 325.0], ["M9", 25.0, 331.0],
  ["M9", 75.0, 319.0], ["M9", 75.0, 325.0], ["M9", 75.0, 331.0],
  ["M9", 125.0, 319.0], ["M9", 125.0, 325.0], ["M9", 125.0, 331.0],
  ["M9", 175.0, 319.0], ["M9", 175.0, 325.0], ["M9", 175.0, 331.0],
  ["M9", 225.0, 319.0], ["M9", 225.0, 325.0], ["M9", 225.0, 331.0],
  ["M9", 25.0, 369.0], ["M9", 25.0, 375.0], ["M9", 25.0, 381.0],
  ["M9", 75.0, 369.0], ["M9", 75.0, 375.0], ["M9", 75.0, 381.0],
  ["M9", 125.0, 369.0], ["M9", 125.0, 375.0], ["M9", 125.0, 381.0],
  ["M9", 175.0, 369.0], ["M9", 175.0, 375.0], ["M9", 175.0, 381.0],
  ["M9", 225.0, 369.0], ["M9", 225.0, 375.0], ["M9", 225.0, 381.0],
  ["M9", 25.0, 419.0], ["M9", 25.0, 425.0], ["M9", 25.0, 431.0],
  ["M9", 75.0, 419.0], ["M9", 75.0, 425.0], ["M9", 75.0, 431.0],
  ["M9", 125.0, 419.0], ["M9", 125.0, 425.0], ["M9", 125.0, 431.0],
  ["M9", 175.0, 419.0], ["M9", 175.0, 425.0], ["M9", 175.0, 431.0],
  ["M9", 225.0, 419.0], ["M9", 225.0, 425.0], ["M9", 225.0, 431.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
  ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0],
  ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0],
  ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0],
  ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0],
  ["M9", 250.0, 194.0], ["M9", 250.0, 200.0], ["M9", 250.0, 206.0],
  ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0],
  ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0],
  ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0],
  ["M9", 200.0, 244.0], ["M9", 200.0, 250.0], ["M9", 200.0, 256.0],
  ["M9", 250.0, 244.0], ["M9", 250.0, 250.0], ["M9", 250.0, 256.0],
  ["M9", 50.0, 294.0], ["M9", 50.0, 300.0], ["M9", 50.0, 306.0],
  ["M9", 100.0, 294.0], ["M9", 100.0, 300.0], ["M9", 100.0, 306.0],
  ["M9", 150.0, 294.0], ["M9", 150.0, 300.0], ["M9", 150.0, 306.0],
  ["M9", 200.0, 294.0], ["M9", 200.0, 300.0], ["M9", 200.0, 306.0],
  ["M9", 250.0, 294.0], ["M9", 250.0, 300.0], ["M9", 250.0, 306.0],
  ["M9", 50.0, 344.0], ["M9", 50.0, 350.0], ["M9", 50.0, 356.0],
  ["M9", 100.0, 344.0], ["M9", 100.0, 350.0], ["M9", 100.0, 356.0],
  ["M9", 150.0, 344.0], ["M9", 150.0, 350.0], ["M9", 150.0, 356.0],
  ["M9", 200.0, 344.0], ["M9", 200.0, 350.0], ["M9", 200.0, 356.0],
  ["M9", 250.0, 344.0], ["M9", 250.0, 350.0], ["M9", 250.0, 356.0],
  ["M9", 50.0, 394.0], ["M9", 50.0, 400.0], ["M9", 50.0, 406.0],
  ["M9", 100.0, 394.0], ["M9", 100.0, 400.0], ["M9", 100.0, 406.0],
  ["M9", 150.0, 394.0], ["M9", 150.0, 400.0], ["M9", 150.0, 406.0],
  ["M9", 200.0, 394.0], ["M9", 200.0, 400.0], ["M9", 200.0, 406.0],
  ["M9", 250.0, 394.0], ["M9", 250.0, 400.0], ["M9", 250.0, 406.0],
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
from = ["u_front.u_rx_fifo.wr_gray_q"]
reason = "Gray-coded write pointer of the receive FIFO, whose bits reach the core synchronizers less than one write apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_rx_fifo.rd_gray_q"]
reason = "Gray-coded read pointer of the receive FIFO, whose bits reach the receive synchronizers less than one read apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_rx_fifo.request_q"]
reason = "flush request, a level that the receive side holds until the core side has acknowledged it"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_rx_fifo.ack_q", "u_front.u_rx_fifo.need_q", "u_front.u_rx_fifo.up_q", "u_front.u_core_reset_sync.stage2_q"]
reason = "acknowledge, reset request, running state and the synchronized core reset, levels that the receive side samples and waits on"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_rx_fifo.g_entry*"]
reason = "FIFO words, read by the core side only at entries that the synchronized write pointer shows written"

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
