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

The picture is the routed `pma_top` of its fifth full pass (built with the
flow of commit de96685, die 252.9 x 633.2 um): the west strip with the context
and mask macros, the column of four slices, and the fit engine at the north of
the east strip, drawn from their abstracts, with the top's power grid and its
M3 wiring in the strips and channels.

## Status

Every level has been taken to GDS and run through sign-off in full. Nothing is
signed off yet: each level ends in SIGNOFF OPEN or FAIL, and every open item
stands in `signoff/pending` with its figure.

- Slice (`runs/first_full_pass.rst`, rebuilt from the committed flow in the
  fifth top pass, `runs/top_fifth_pass.rst`): setup -62.8 ps at SS and hold
  -3.9 ps.
  Three different attempts at its setup are recorded in
  `runs/slice_tree_trials.rst`; none is in the flow, and the miss stays open.
- Fit engine (`runs/fit_second_pass.rst`): setup -11.3 ps.
- Top, fifth full pass (`runs/top_fifth_pass.rst`; flow of commit de96685:
  port registers held near their clock's mean at both corners in the tree
  step and the route ECO, shared delay buffers for the clock gates on one
  leaf, and a buffer at every output port far from its driver): port
  register skew and slew now pass in sign-off, routing and LVS clean, hold
  met at every corner and mode (+4.6 ps). Open: setup -1.0 ps at SS on one endpoint,
  static drop 4.56% on VDD and 3.83% on VSS at the slices' supply pins
  against 2% (the fourth pass's 1.69% and 2.19% left the partitions' power
  out, because its run had no partition run beside it), and the partitions.
  DRC (run apart) finds no marker in the rules that sign-off judges, on the
  333 of the die's 1,664 windows that it draws.
  Gate-level simulation, equivalence, crossings, coverage, mutants and the
  other checks pass. The earlier passes' records stay in `runs/`.
- Our own checks on the three routed levels (top of the fifth pass):
  channels, reserved M7 tracks, SLVT share, utilization, clock propagation
  and the scan flush of all 33 top chains (29,636 flops) pass; the timing
  across the levels fails: setup -60.5 ps at SS, worst on the slices' own
  path, and hold -18.5 ps at FF, only at the first flop of three top chains
  from their `scan_in` ports, whose input delay the flat session counts from
  the mean clock arrival over all three levels.

RTL freeze is declared at this commit: from here on an RTL change needs a
reason from a report, a review or a failing test. The outlines are frozen with
it (specification, section "Outlines at RTL freeze"):

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `pma_slice` | 120.474 x 149.070 | 118.314 x 146.880 | 17,959 |
| `pma_fit` | 69.444 x 133.920 | 67.284 x 131.760 | 9,300 |
| `pma_top` | 252.936 x 633.150 | 250.776 x 632.070 | 160,146 |

The top's figures come from its fifth full pass, built with the flow of
commit de96685 at eight threads and signed off with the configuration of that
commit; its pending list was brought up to date by the commit that records
the run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core cycles per probe symbol | at most 520 | 513 | testbench run `saturation` | b3b33ee |
| Context switch | at most 8 core cycles | 5 in every run | `tests/context_switch.sh` | b3b33ee |
| Testbench runs | all pass | 10 of 10 | `signoff run --only bench` | b3b33ee |
| Line and branch coverage | 90% | top 99.5% and 98.9%, slice 98.3% and 96.8%, fit engine 98.5% and 96.7% | `signoff run` coverage, in CI | b3b33ee |
| Mutants | sign-off's bars | pass at every level (90% killed); survivors written up in the verification notes | `signoff run` mutants | b3b33ee |
| Slice sign-off, routed | SIGNOFF PASS | SIGNOFF OPEN: setup -62.8 ps, hold -3.9 ps; every other check passes | `signoff run signoff/pma_slice.toml` on the slice rebuilt for the top's fifth pass | 8cda84a |
| Fit engine sign-off, routed | SIGNOFF PASS | SIGNOFF OPEN: setup -11.3 ps, hold +12.7 ps; every other check passes | `signoff run signoff/pma_fit.toml`, `runs/fit_second_pass.rst`, the same on the fit engine rebuilt for the top's fifth pass | b3b33ee, 8cda84a |
| Top sign-off, routed | SIGNOFF PASS | SIGNOFF FAIL on slack (setup -1.0 ps at SS, one endpoint, since listed as pending) and on the removed rows for port skew and slew, which no longer fail; open: IR, partitions; hold met; 23 checks pass | `signoff run signoff/pma_top.toml --record` (every check but DRC), `runs/top_fifth_pass.rst` | de96685 |
| Top clock tree | balanced, hold met | hold +9.9 ps at FF after the tree and global route, -7.8 ps after routing, +10.0 ps after the ECO; 7 + 553 balancing buffers; port registers within the limit at every corner in sign-off | `runs/top_fifth_pass.rst` | de96685 |
| Setup at 941 ps (B0), routed | reported | slice -102.3 ps, fit engine -50.3 ps, top -40.0 ps (TNS -111.4 ps) | first full pass, fit second pass, top fifth full pass | bee11a7, b3b33ee, de96685 |
| Timing across the levels | met in both modes | setup -60.5 ps (the slices' own path), hold -18.5 ps at FF at three top chains' first flops from `scan_in` | `make signoff-checks` | de96685 |
| Slice utilization over the rows, placed | 52% | 52.0% | own utilization check | bee11a7 |
| Fit engine utilization over the rows, placed | 58% | 58.5% | own utilization check | b3b33ee |
| Channels between partitions | at most 12 um | 11.83 to 11.96 um | own channel check on the routed top | de96685 |
| Reserved M7 tracks | no top shape | none on 1,318 reserved tracks | own check on the routed top | de96685 |
| Static IR drop | 1% per partition, 2% top | slice 0.68%, fit engine 0.31%, top 4.56% on VDD and 3.83% on VSS at the slices' supply pins | `signoff run` ir | b3b33ee, de96685 |
| SLVT share | at most 32% (20% planned) | 0% at every level | own check | de96685 |
| Scan chains | every chain flushes | 33 top chains, 29,636 flops, at the routed netlists | `make pma_top-scan-shift SCAN_SOURCE=6_final` | de96685 |
| DRC, LVS | clean | slice and fit engine clean; top: LVS clean, DRC clean in the judged rules on 333 of 1,664 windows (104,233 markers in 19 unjudged stock rules) | `signoff run` drc, lvs | b3b33ee, de96685 |

Timing rests on the SRAM macros' typical-only model with a 10% derate, so it
is an estimate. The slice's RTL and layout are those of the first full pass;
only the top's RTL, which its testbench runs include, changed since. The
partitions are built on four threads and the top on eight; a level's results
repeat only at its own count.

### Cell counts against the estimates

| Level | Estimate | Synthesized | Placed |
|---|---|---|---|
| `pma_slice` (each) | 21,000 | 29,655 | 32,670 |
| `pma_fit` | 20,000 | 36,254 | 36,137 |
| `pma_top` (own cells) | 12,000 | 26,722 | 28,064 |
| Total | 116,000 | 181,596 | 194,881 |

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
  <level>-outline` prints the outline that the placed area asks for. The
  top's route stage ends with an ECO on the routed database
  (`flow/common/route_eco.tcl`; its log lines `ECO before`, `ECO first` and,
  where hold still misses after one round, `ECO second`).
- `make signoff`: every level to GDS, `signoff run` on each level into
  `build/signoff/<level>`, then `make signoff-checks`, the project's own checks
  (timing across the levels, clock tree, utilization, channels, SLVT share,
  reserved M7 tracks); `make test-signoff-checks` shows each of them failing on
  a bad input. It takes hours and runs outside CI.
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
