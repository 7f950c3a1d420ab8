include = "signoff/pma_slice.limits.toml"
design = "designs/pma_slice.json"

[files]
synth = "build/pma_slice/results/1_2_yosys.v"
odb = "build/pma_slice/results/6_final.odb"
gds = "build/pma_slice/results/6_final.gds"

[power]
workload = "test=workload"

# MACROS
# The top's two tables stand in the testbench, which runs the whole analyzer.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/pma_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pma_slice_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
input_pct = [2.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ctl_*"
input_pct = [2.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
input_pct = [2.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "res_*"
output_pct = [0.0, 60.0]
load_ff = 5

[[timing.port]]
name = "est_*"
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
reason = "the partitions share one test port list; inside the slice the only reset is synchronous and the clock gates take scan_en, so test_mode has no load"
