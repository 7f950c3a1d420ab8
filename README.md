# Probe analyzer (pma)

The probe analyzer is the upstream OFDMA probe measurement engine of the CMTS
chip. It takes the probe symbols of all 32 upstream channels from the
receiver's FFTs, accumulates each modem's channel estimate and power per
subcarrier over 2 to 16 probes, and returns quarter-dB RxMER, a 2x16-bit
pre-equalizer adjustment per subcarrier, and a least-squares fit of group delay
and amplitude tilt on a 128-bit AXI4-Stream. It is built in ASAP7 in three
levels: `pma_top`, four copies of the hardened slice `pma_slice`, and one
hardened fit engine `pma_fit`. Revision A0 closes at 980 ps (1.02 GHz).
Revision B0 is to be made by timing ECO rounds on the A0 databases at 941 ps.

![Placed top](runs/pma_top_place.png)

The picture is the placed `pma_top` of the top's first route run (commit
ec8bd05, die 252.9 x 633.2 um): the west strip with the context and mask
macros, the column of four slices, and the fit engine at the north of the east
strip, with the top's power grid over them.

## Status

The RTL, testbench and flow are in place at every level. Both partitions have
been taken to GDS and run through sign-off in full: the slice in the first full
pass (`runs/first_full_pass.rst`, rebuilt from its committed flow in this pass
with the same layout) and the fit engine on its RTL with one adder a stage
(`runs/fit_second_pass.rst`). Each ends in SIGNOFF OPEN on setup slack alone
(slice -63.3 ps with hold -4.4 ps, fit engine -11.3 ps). The top's clock tree
now completes with a structure of its own (`runs/top_clock_tree.rst`) but
leaves hold misses of up to 90 ps, and the top has been placed and globally
routed without overflow (`runs/pma_top_first_route.rst`); its detailed route
stood at 41 violations after 17 passes and had not finished at this commit. The top has not been run
through sign-off, so nothing is signed off. Every open item stands in
`signoff/pending` with its figure. RTL freeze is not declared.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core cycles per probe symbol | at most 520 | 513 | testbench run `saturation` | b3b33ee |
| Context switch | at most 8 core cycles | 5 in every run | `tests/context_switch.sh` | b3b33ee |
| Testbench runs | all pass | 10 of 10 | `signoff run --only bench` | b3b33ee |
| Line and branch coverage | 90% | top 99.5% and 98.9%, slice 98.3% and 96.8%, fit engine 98.5% and 96.7% | `signoff run` coverage, in CI | b3b33ee |
| Mutants | sign-off's bars | pass at every level (90% killed); survivors written up in the verification notes | `signoff run` mutants | b3b33ee |
| Slice setup at 980 ps, placed | WNS no worse than -49 ps | -39.5 ps | first full pass | bee11a7 |
| Fit engine setup at 980 ps, placed | WNS no worse than -49 ps | -9.2 ps on the 58% outline after one adder a stage (-51.8 ps in the first full pass) | `runs/fit_second_pass.rst` | b3b33ee |
| Top setup at 980 ps, placed | WNS no worse than -49 ps | -49.3 ps on the routed partitions' views | `runs/pma_top_first_route.rst` | ec8bd05 |
| Slice sign-off, routed | SIGNOFF PASS | SIGNOFF OPEN: setup -63.3 ps, hold -4.4 ps; every other check passes, the gate-level run from all four starts | `signoff run signoff/pma_slice.toml` on the rebuilt slice | ec8bd05 |
| Fit engine sign-off, routed | SIGNOFF PASS | SIGNOFF OPEN: setup -11.3 ps, hold +12.7 ps; every other check passes, the gate-level run from all four starts | `signoff run signoff/pma_fit.toml`, `runs/fit_second_pass.rst` | b3b33ee |
| Setup at 941 ps (B0), routed | reported | slice -102.3 ps, fit engine -50.3 ps, top -107.9 ps after global route | first full pass, fit second pass, top first route | bee11a7, b3b33ee, ec8bd05 |
| Top setup at 980 ps | SIGNOFF PASS | -81.6 ps after global route, hold -73.2 ps at FF and -90.3 ps at SS; not routed in detail at this commit | `runs/pma_top_first_route.rst` | ec8bd05 |
| Top clock tree | balanced, hold met | completes; hold -70.1 ps at FF and -87.6 ps at SS after 10,911 hold buffers | `runs/top_clock_tree.rst`, `runs/pma_top_first_route.rst` | ec8bd05 |
| Slice utilization over the rows, placed | 52% | 52.0% | own utilization check, first full pass | bee11a7 |
| Fit engine utilization over the rows, placed | 58% | 58.5% | own utilization check, fit second pass | b3b33ee |
| Static IR drop | 1% per partition, 2% top | slice 0.68%, fit engine 0.31%; top not run | `signoff run` ir | b3b33ee |
| SLVT share | at most 32% (20% planned) | 0% in both partitions; top not routed | sign-off and own check | b3b33ee |
| DRC, LVS | clean | slice and fit engine clean; top not routed | `signoff run` drc, lvs | b3b33ee |

Timing rests on the SRAM macros' typical-only model with a 10% derate, so it
is an estimate. The slice's RTL and layout are those of the first full pass;
only the top's RTL, which its testbench runs include, changed since. The
partitions are built on four threads and the top on eight; a level's results
repeat only at its own count.

### Cell counts against the estimates

| Level | Estimate | Synthesized | Placed |
|---|---|---|---|
| `pma_slice` (each) | 21,000 | 29,655 | 32,700 |
| `pma_fit` | 20,000 | 36,254 | 36,137 |
| `pma_top` (own cells) | 12,000 | 26,632 | 27,499 |
| Total | 116,000 | 181,506 | 194,436 |

`NUM_SLOTS` is 6, the value in the accepted range of 6 to 12 that brings the
total nearest 116,000 cells, since every value gives more than the estimate.
There are therefore 26 SRAM macros (4 x 6 slot macros, the mask and the context
table), not the 34 of the 8-slot plan. The first synthesis at 8 slots and the
derivation are in the specification (section "Slots").

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `pkg`, `common` (wrappers of SRAMs, clock gates and synchronizers), `slice`, `fit`, `top` |
| `tb/`, `tests/` | the top-level testbench, the case generator and its cases, the four-state check and its bad input |
| `model/` | bit-exact reference models of the slice and fit arithmetic and of the stream |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks per level |
| `scripts/` | CI driver, floorplan check, scan shift simulation |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, verification notes |
| `runs/` | run records, layout pictures |

## Commands

The test command that CI runs is

    make ci

It runs the steps of `scripts/ci_steps.txt` in two lanes side by side and took
12.4 minutes on 15 cores: the reference model self-tests, the case check, the
four-state check and its bad input, the documents, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only lock,design` on the
partitions, the slice through global placement with the constraint, macro and
supply checks, the floorplan check on the placed slice, the scan shift
simulation of the slice and its bad input, the bad inputs of the CI and
floorplan checks, and `signoff run --early` on every level.

Other targets:

- `make <level>-place`, `-cts`, `-route`, `-final`, `-abstract` (and `make
  place`, `cts`, `route`, `final` for every level): the flow stage by stage,
  each redone only when the content of its inputs changed; `make
  <level>-outline` prints the outline that the placed area asks for.
- `make signoff`: every level to GDS, `signoff run` on each level into
  `build/signoff/<level>`, then `make signoff-checks`, the project's own checks
  (timing across the levels, clock tree, utilization, channels, SLVT share,
  reserved M7 tracks); `make test-signoff-checks` shows each of them failing on
  a bad input. It takes hours and runs outside CI.
- `make <level>-check-floorplan`: the floorplan and scan targets on the placed level.
- `make <level>-scan-shift`: flushes every chain of a level at gate level.
- `make docs`: builds the documents into `build/doc`.
- `scripts/record_signoff.py <level>`: copies a level's main figures from its
  last sign-off report into `runs/signoff.csv`, which the sign-off's record
  check compares with the next run.

`build/` holds every result and is never committed.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 with docutils, GNU make and bash.
