include = ["signoff/pma_top.limits.toml", "signoff/pma_top_bumps_$bumps.toml"]
design = "designs/pma_top.json"

# Each tool may take three times its usual time-out, because the benches simulate every slice at RTL.
patience = 3

[vars]
bumps = "x25y25"
slice_views = "build/pma_slice/results"
fit_views = "build/pma_fit/results"

[files]
synth = "build/pma_top/results/1_2_yosys.v"
odb = "build/pma_top/results/6_final.odb"
gds = "build/pma_top/results/6_final.gds"

# POWER
# Bump sources are generated for four phases of the chip's bump grid over the die
# (scripts/bump_sources.py): one column of each rail over the middle of the slices' supply pins,
# where sign-off draws the slices' current, and that grid moved 25 um in x, in y and in both. The
# variable bumps chooses one, and make pma_top-ir-phases solves the other three. The default is
# the phase with the largest drop, 25 um off in both.
[power]
workload = "test=workload"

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
