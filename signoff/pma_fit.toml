include = "signoff/pma_fit.limits.toml"
design = "designs/pma_fit.json"

[files]
synth = "build/pma_fit/results/1_2_yosys.v"
odb = "build/pma_fit/results/6_final.odb"
gds = "build/pma_fit/results/6_final.gds"

[power]
workload = "test=workload"

# MACROS
# The slot and table macros stand in the testbench, which runs the whole analyzer.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/pma_fit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pma_fit_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "est_*"
input_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
input_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fit_*"
output_pct = [0.0, 60.0]
load_ff = 5

[[timing.port]]
name = "scan_in"
input_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out"
output_pct = [0.0, 60.0]
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partitions share one test port list; inside the fit engine the only reset is synchronous and the clock gate takes scan_en, so test_mode has no load"

[[allow]]
what = "constant_output"
names = ["fit_status[1]"]
reason = "the interface gives the fit status two bits, and the fit engine produces only codes 0 (fitted) and 1 (fewer than two included subcarriers)"
