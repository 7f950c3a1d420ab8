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

![Routed top](runs/pma_top_final.png)

The picture is the routed `pma_top` of its sixteenth full pass (built with the
flow of commit a668e14, die 252.9 x 633.2 um): the west strip with the context
and mask macros, the column of four slices, and the fit engine at the north of
the east strip, drawn from their abstracts, with the top's power grid and its
M3 wiring in the strips and channels.

## Status

Every level has been taken to GDS and run through sign-off in full, and
each has a whole sign-off run with SIGNOFF PASS: the slice, the fit engine
and, from its sixteenth full pass, the top. The project's own checks pass on
that top and its partitions. These runs were made level by level on one build
folder; a single `make signoff` from a clean checkout has not been run since
the grid change. Revision B0 (941 ps) has not been made.

- Top, sixteenth full pass (`runs/top_sixteenth_pass.rst`; flow of commit
  a668e14, twelve threads) is the latest top run through sign-off. Its grid
  has M9 straps on a 6 um pitch for each rail. A whole sign-off run with
  `--record` (sign-off configuration of commit aaa6e67) gave SIGNOFF PASS:
  29 checks pass. Setup +24.6 ps at SS, hold +9.8 ps at FF, port registers of
  `core_clk` within 30.0 ps of the mean; electrical, DRC, LVS, the clocks and
  the levels pass. Timing across the levels passes in both modes (setup
  +13.6 ps, hold +9.8 ps).
- Top static drop at the four bump phases (the bumps on the slices' pin line,
  and both bump grids 25 um off in x, in y and in both): 1.12%, 1.14%, 1.72%
  and 1.78% on VSS, and 0.95%, 1.00%, 1.53% and 1.54% on VDD, all within the
  top's 2% share. Sign-off solves the worst phase, 25 um off in both, by
  default, and `make pma_top-ir-phases` solves the other three.
- Partitions (`runs/partition_slvt.rst`, `runs/slice_input_paths.rst`,
  `runs/partitions_current_flow.rst`): SLVT serves every repair after
  synthesis, both route stages end with the ECO, and the slice's input port
  registers are placed next to their ports. Their views are written at an
  80 ps input slew with that slew as each data input's limit. Signed off with
  `--record`: the slice SIGNOFF PASS, setup +12.8 ps, hold +17.1 ps; the fit
  engine SIGNOFF PASS, setup +0.6 ps, hold +16.8 ps. Both have been built again
  from synthesis on each new build machine and signed off there with
  `--record`: SIGNOFF PASS every time, the slice with the same figures and the
  fit engine with the same cells and hold and setup between +0.4 and +0.7 ps
  (latest run from the checkout of commit d6cb1f3, under the fifteenth and
  sixteenth top passes).

Earlier top passes, each with its record in `runs/`:

| Pass | Flow commit | Outcome |
|---|---|---|
| fifth | de96685 | setup -1.0 ps, IR 4.56% on VDD |
| sixth | 554c041 | new grid (IR 1.15% and 1.35%); stopped in the ECO (memory) |
| seventh | 31fb180 | stopped at the global route: a tree net detoured round the slices (cut in channels since) |
| eighth | 1642190 | stopped in the ECO: its port register round took out a crossing buffer |
| ninth | c5482b6 | setup -0.8 ps, port register skew 56.2 ps, clock slew 157.3 ps, 4 DRC markers |
| tenth | 71ee017 | setup +29.0 ps, hold +2.8 ps, DRC clean; one data slew 322.1 ps against 320 ps |
| eleventh | 2329855 | setup -21.6 ps on 3 estimate bus paths (a 193 um segment at 325 ps), VSS drop 2.002% |
| twelfth | 3ec00b7 | setup -4.0 ps on 2 estimate bus paths, IR 1.42% with the bumps on the pin line only |
| thirteenth, fourteenth | fa33159, 4ed7a06 | SLVT in the top's repairs; each stopped before sign-off by the end of a session |
| fifteenth | 4ed7a06 | SIGNOFF OPEN: setup +17.1 ps, static drop 2.11% on VSS at the worst bump phase with M9 on a 10 um pitch |

Timing across the levels is measured by the project's own flat check on the
final netlists and SPEF of all levels. The partitions' views leave out the
OCV inside them, so the top's flow takes it as clock uncertainty at their
clock pins (25 ps setup, 15 ps hold); since then views and flat timing have
differed by about 3 ps on the worst path.

RTL freeze was declared at commit c14c453: from then on an RTL change needs a
reason from a report, a review or a failing test. The outlines are frozen with
it (specification, section "Outlines at RTL freeze"):

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `pma_slice` | 120.474 x 149.070 | 118.314 x 146.880 | 17,959 |
| `pma_fit` | 69.444 x 133.920 | 67.284 x 131.760 | 9,300 |
| `pma_top` | 252.936 x 633.150 | 250.776 x 632.070 | 160,146 |

The top's figures come from its sixteenth full pass, built with the flow of
commit a668e14 at twelve threads from the floorplan on, over the synthesis of
the fifteenth pass and partitions built on the same machine from the checkout
of commit d6cb1f3, and run through sign-off with `--record` with the
configuration of commit aaa6e67. The partitions' figures come from their builds with the flow of commit
7202b99 at four threads, signed off with `--record` at commit fde45f7; their
views were written again with the flow of commit 851ec9e, from the same
databases, and both have since been built again from synthesis on three new
build machines (checkouts of commits 4ea93db, 05cb8b2 and d6cb1f3) and signed
off there. Every figure repeated but the fit engine's setup (+0.7, +0.6, +0.4
and +0.6 ps).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core cycles per probe symbol | at most 520 | 513 | testbench run `saturation` | b3b33ee |
| Context switch | at most 8 core cycles | 5 in every run | `tests/context_switch.sh` | b3b33ee |
| Testbench runs | all pass | 10 of 10 | `signoff run --only bench` | b3b33ee |
| Line and branch coverage | 90% | top 99.5% and 98.9%, slice 98.3% and 96.8%, fit engine 98.5% and 96.7% | `signoff run` coverage, in CI | b3b33ee |
| Mutants | sign-off's bars | pass at every level (90% killed); survivors written up in the verification notes | `signoff run` mutants | b3b33ee |
| Slice sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: setup +12.8 ps, hold +17.1 ps, 27 checks pass, the rest not applicable; the same on each new build machine | `signoff run signoff/pma_slice.toml --record`, `runs/partitions_current_flow.rst` | 7202b99 |
| Fit engine sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: setup +0.6 ps (+0.7, +0.6 and +0.4 ps on the earlier build machines), hold +16.8 ps, 26 checks pass, the rest not applicable | `signoff run signoff/pma_fit.toml --record`, `runs/partitions_current_flow.rst` | 7202b99 |
| Top sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, the rest not applicable; setup +24.6 ps at SS, hold +9.8 ps at FF | `signoff run signoff/pma_top.toml --record`, `runs/top_sixteenth_pass.rst` | a668e14 (flow), aaa6e67 (sign-off) |
| Top clock tree | balanced, hold met | hold +7.6 ps at FF after the tree, +9.3 ps after the global route, +0.2 ps after routing, +8.6 ps after the ECO (flow); port registers of `core_clk` within 30.0 ps of the mean in sign-off; sign-off's clock and port register checks pass | `runs/top_sixteenth_pass.rst` | a668e14 |
| Setup at 941 ps (B0), routed | reported | slice -26.2 ps, fit engine -25.4 ps (flow, extracted); top -26.7 ps (TNS -217.8 ps) on the flow's constraints, which carry 25 ps more setup uncertainty at the partitions' clock pins | slice and fit engine of `runs/partitions_current_flow.rst`, top of `runs/top_sixteenth_pass.rst` | 7202b99, 7202b99, a668e14 |
| Timing across the levels | met in both modes | setup +13.6 ps at SS; hold +9.8 ps at FF in func and +10.2 ps in shift | `make check-flat-timing-pma_top` on the sixteenth pass and the partitions it was built on | a668e14 |
| Slice utilization over the rows, placed | 52% | 51.2% | own utilization check | 7202b99 |
| Fit engine utilization over the rows, placed | 58% | 58.3% | own utilization check | 7202b99 |
| Channels between partitions | at most 12 um | 11.83 to 11.96 um | own channel check on the routed top | a668e14 |
| Reserved M7 tracks | no top shape | none on the reserved tracks | own check on the routed top | a668e14 |
| Static IR drop | 1% per partition, 2% top at the worst bump phase | slice and fit engine pass (`signoff run` ir); top 1.78% on VSS and 1.54% on VDD with both bump grids 25 um off the slices' pin line, the worst of four phases (1.12% on VSS with the bumps on the line) | `signoff run` ir, `make pma_top-ir-phases` | 7202b99, 7202b99, a668e14 |
| SLVT share | at most 32% (20% planned) | slice 4.6%, fit engine 2.4%, top 0.4% | own check | 7202b99, 7202b99, a668e14 |
| Scan chains | every chain flushes | 33 top chains, 29,636 flops, at the routed netlists | `make pma_top-scan-shift SCAN_SOURCE=6_final` | a668e14 |
| DRC, LVS | clean | slice and fit engine clean; top: LVS clean, DRC no judged marker on the 333 of 1,664 windows that the deck draws (147,190 markers in 20 unjudged stock rules) | `signoff run` drc, lvs | 7202b99, 7202b99, a668e14 |

Timing rests on the SRAM macros' typical-only model with a 10% derate, so it
is an estimate. The slice's RTL is that of the first full pass; only the
top's RTL, which its testbench runs include, changed since. The
partitions are built on four threads and the top on twelve (eight up to its
tenth pass); a level's results
repeat only at its own count, and from commit 7202b99 on also in the names
that the tree stage gives its buffers (`runs/top_ninth_pass.rst`).

### Cell counts against the estimates

| Level | Estimate | Synthesized | Placed |
|---|---|---|---|
| `pma_slice` (each) | 21,000 | 29,869 | 31,978 |
| `pma_fit` | 20,000 | 35,824 | 36,054 |
| `pma_top` (own cells) | 12,000 | 26,722 | 28,007 |
| Total | 116,000 | 182,022 | 191,973 |

The partitions' counts come from their builds with the flow of commit 7202b99
(the same as with the flows of commits 12374e1 and 845e5a7),
the top's from its ninth and tenth full passes, which share synthesis and
placement.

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
| `signoff/` | sign-off configurations, locked limits and the top's bump sources |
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
  <level>-outline` prints the outline that the placed area asks for. Every
  level's route stage ends with an ECO on the routed database
  (`flow/common/route_eco.tcl`; its log lines `ECO before`, `ECO first` and,
  where hold, slew or capacitance still misses after one round, `ECO second`).
- `make signoff`: every level to GDS, `signoff run` on each level into
  `build/signoff/<level>`, then `make pma_top-ir-phases`, then `make
  signoff-checks`, the project's own checks
  (timing across the levels, clock tree, utilization, channels, SLVT share,
  reserved M7 tracks); `make test-signoff-checks` shows each of them failing on
  a bad input. It takes hours and runs outside CI.
- `make pma_top-ir-phases`: the top's power and static IR checks of `signoff
  run` at each phase of the chip's bump grid other than the configuration's
  default (`bumps` in `signoff/pma_top.toml`), each into
  `build/signoff/pma_top_ir_<phase>`. The bump sources of each phase are
  written by `scripts/bump_sources.py`.
- `make lane-errors`: the fit engine's phase and level errors over every
  16-bit estimate (about 6 minutes on four threads).
- `make <level>-check-floorplan`: the floorplan and scan targets on the placed level.
- `make <level>-scan-shift`: flushes every chain of a level at gate level.
- `make docs`: builds the documents into `build/doc`.
- `signoff run signoff/<level>.toml --record`: a whole sign-off run that also
  writes the level's main figures into `runs/signoff.csv`, which the record
  check compares with the next run.

`build/` holds every result and is never committed.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 with docutils, GNU make and bash.
