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

The picture is the routed `pma_top` of its eleventh full pass (built with the
flow of commit 2329855, die 252.9 x 633.2 um): the west strip with the context
and mask macros, the column of four slices, and the fit engine at the north of
the east strip, drawn from their abstracts, with the top's power grid and its
M3 wiring in the strips and channels.

## Status

Every level has been taken to GDS and run through sign-off in full. The fit
engine and the slice, built with the flow of commit 7202b99, are signed off
with SIGNOFF PASS;
the top is not, and every open item stands in `signoff/pending` with its figure.

- Partitions (flow of commit 845e5a7, `runs/partition_slvt.rst`): SLVT is
  loaded for every repair after synthesis, which still maps to LVT and RVT,
  and both partitions end their route stage with the ECO. Built again in the
  main build folder and signed off with `--record`: the fit engine gives
  SIGNOFF PASS (setup +0.6 ps, hold +16.8 ps, 2.4% SLVT); the slice gave
  SIGNOFF OPEN, setup -1.8 ps on 8 input port paths, hold +14.1 ps, 4.5% SLVT.
- Slice input port paths (`runs/slice_input_paths.rst`): the input port
  registers sat on free-tree leaves 60 to 81 ps behind their parent at FF, so
  their paths carried hold buffers that setup then missed by. Five attempts
  failed; the sixth is the slice's flow now. The top's port register step runs
  in the slice too, the slice's inputs take a minimum delay of 18 ps (below
  the launching register's clock to output at FF), and each input port's
  buffer and register are placed next to the port after global placement.
  Signed off with `--record`: SIGNOFF PASS, setup +11.4 ps, hold +12.7 ps,
  4.6% SLVT, 38,490 cells.
- Top, fifth full pass (`runs/top_fifth_pass.rst`; flow of commit de96685),
  on the partitions before SLVT, signed off with `--record`: routing, LVS,
  port register skew and slew pass, hold met (+4.6 ps); open: setup -1.0 ps
  at SS on one endpoint, static drop 4.56% on VDD and 3.83% on VSS at the
  slices' supply pins against 2%, and the partitions. DRC (run apart) finds
  no marker in the rules that sign-off judges, on the 333 of the die's 1,664
  windows that it draws.
- Top power grid (commit 554c041, `runs/top_grid_trials.rst`): M8 and M9 are
  2 um wide on a 10 um pitch, one bump column of each rail stands on the line
  where sign-off draws the slices' current, and the strip's M5 straps are
  phased beside the slices' west edge. Trials on the fifth pass's database
  read 1.15% and 1.34% against 4.20% and 3.55%; the IR analysis on the sixth
  pass's routed database read 1.15% and 1.35% (not a sign-off run).
- Top, sixth full pass (`runs/top_sixth_pass.rst`; flow of commit 554c041)
  stopped in the route stage's ECO, killed by the kernel for memory while two
  partition builds ran beside it. After routing, port registers of `core_clk`
  stood up to 58.2 ps after the mean, against sign-off's 49 ps.
- Top, seventh full pass (`runs/top_seventh_pass.rst`; flow of commit
  31fb180, partitions of commit 845e5a7): the port register step now moves a
  late register with no good leaf near it earlier with its whole branch, and
  at the clock tree the farthest port register went from 76.7 ps to 24.3 ps.
  The pass stopped at the global route: a tree net from the west strip to the
  east strip found no horizontal layer over the slices, went 80 um out of its
  way to a channel, and the east strip's flops were clocked 450 ps late
  (setup -579 ps, hold -476 ps). Commit 0f52222 cuts such nets with two tree
  buffers at the ends of the nearest channel. On the same placement the global
  route then read setup -4.5 ps, hold +7.1 ps and no overflow; its detailed
  routing was stopped at the end of the session.
- Top, eighth full pass (`runs/top_eighth_pass.rst`; flow of commit
  1642190): after detailed routing setup read +23.2 ps and hold -38.4 ps, with
  no router violation. The route ECO's port register round took out the far
  buffer of a slice column crossing, and the session crashed after the hold
  repair. Commit 06b9775 lets the ECO move leaves only. The route stage, run
  again from the same tree database, passed that point, and the ECO's first
  round read setup -1.8 ps and hold -47.4 ps, one endpoint each. Its second
  round was stopped by the end of the session.
- Top, ninth full pass (`runs/top_ninth_pass.rst`; flow of commit c5482b6,
  on the signed-off partitions) was built from synthesis and
  signed off with `--record` (DRC run apart). The tree stage's port register
  step had stopped on EST-0104 after taking out a branch, fixed in commit
  c5482b6. Routing ended with no violation, the route ECO's two rounds left
  setup at -0.8 ps on one endpoint and hold at +9.7 ps (+0.6 ps in sign-off),
  and the new power
  grid reads 1.14% on VDD and 1.42% on VSS against 2% in sign-off. Open:
  setup -0.8 ps at SS on one endpoint; port register skew 56.2 ps against
  49 ps (46 result registers clocked through the slice column crossing, which
  routing made later than the tree stage's estimate); clock slew 157.3 ps at
  one register pin 133 um from its tree buffer; DRC, run apart, finds 4
  markers of M8 spacing in the grid's straps. Routing, LVS, IR, the own
  layout checks and the scan flush of all 33 chains pass.
- Partitions built again (`runs/partitions_current_flow.rst`): both were
  built again from the tree stage on the flow of commit 7202b99, whose tree
  stage names its buffers the same way in every run, and signed off with
  `--record`: the slice SIGNOFF PASS, setup +12.8 ps, hold +17.1 ps; the fit
  engine SIGNOFF PASS, setup +0.7 ps, hold +16.8 ps. The slice's timing views
  moved by up to 21 ps on `scan_en` and 5 ps on `in_i`, so the top must be
  built again on them.
- Top, tenth full pass (`runs/top_tenth_pass.rst`; flow of commit 71ee017)
  was built in a separate folder from the ninth pass's
  synthesis on the partition views that the ninth pass used (slice of commit
  12374e1, fit engine of commit 845e5a7), and signed off there with
  `--record` (DRC run apart). Three fixes: the grid leaves out a via stack's
  M8 pad beside an M8 strap of its own net (commit 556eb9c), the tree stage
  moves a register far from its leaf buffer, and it holds the port registers
  to 12 ps of the mean, since routing moved them up to 32 ps (commit 71ee017).
  Sign-off: setup +29.0 ps, hold +2.8 ps, port register skew 43.5 ps and
  clock slew 33.6 ps pass, DRC finds no judged marker on its 333 windows,
  IR reads 1.09% and 1.40%, and routing, LVS and the levels pass; the
  pending rows for slack, clocks and DRC are removed. Open: one pin's data
  slew, 322.1 ps against 320 ps. At 941 ps the top reads -10.0 ps.
- Top, eleventh full pass (`runs/top_eleventh_pass.rst`; flow of commit
  2329855) is the latest top, the first on the partitions of the current
  flow, built from synthesis in the main build folder at twelve threads and
  signed off there with `--record` (DRC run apart). The partitions' views are
  now written at an 80 ps input slew with that slew as each data input's
  limit, the top's flow takes the OCV inside the partitions as clock
  uncertainty at their pins, the fit engine's scan inputs moved to the east
  edge, and the route ECO repairs a slew left after its first round. The slew
  miss and the flat hold misses are gone, and views and flat timing differ by
  2.9 ps on the worst path. Open: setup -21.6 ps at SS on 3 paths of the
  estimate bus from the southern slice to the fit engine, whose 193 um
  segment in the channel east of the slice column read 325 ps after routing;
  the ECO repairs setup by sizing only.
- Timing across the levels: the top's SDCs take their port reference among
  the top's own registers when the partitions' netlists are read too, as the
  constraints specify (commit 554c041). On the ninth pass with the signed-off
  partitions, setup reads -19.3 ps at SS on 4 endpoints (a slice input path
  from the top's dispatch register, with six hold buffers inside the slice)
  and hold -0.3 ps at FF in func and -0.8 ps in shift (-60.5 ps of setup on
  the fifth pass). On the tenth pass: setup -29.3 ps (a scan input path into
  the fit engine), hold -6.4 ps in func and -8.4 ps in shift, every miss on a
  path across a partition boundary. The partitions' timing views leave out
  the 5% OCV inside them, about 22 ps of the 60 ps by which the views read
  better than the flat netlist on the ninth pass's worst path. On the
  eleventh pass: setup -24.5 ps at SS on the same 3 estimate bus paths that
  the top's sign-off finds short, hold +9.7 ps in func and +10.0 ps in shift.

RTL freeze was declared at commit c14c453: from then on an RTL change needs a
reason from a report, a review or a failing test. The outlines are frozen with
it (specification, section "Outlines at RTL freeze"):

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `pma_slice` | 120.474 x 149.070 | 118.314 x 146.880 | 17,959 |
| `pma_fit` | 69.444 x 133.920 | 67.284 x 131.760 | 9,300 |
| `pma_top` | 252.936 x 633.150 | 250.776 x 632.070 | 160,146 |

The top's figures come from its eleventh full pass, built with the flow of
commit 2329855 at twelve threads in the main build folder on the partitions'
current views, and signed off there with `--record` at that commit. The
partitions' figures come from their builds with the flow of commit 7202b99 at
four threads, signed off with `--record` at commit fde45f7; their views were
written again with the flow of commit 851ec9e, from the same databases. The
sixth, seventh and eighth top passes (commits 554c041, 31fb180 and 1642190)
stopped before their final databases.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core cycles per probe symbol | at most 520 | 513 | testbench run `saturation` | b3b33ee |
| Context switch | at most 8 core cycles | 5 in every run | `tests/context_switch.sh` | b3b33ee |
| Testbench runs | all pass | 10 of 10 | `signoff run --only bench` | b3b33ee |
| Line and branch coverage | 90% | top 99.5% and 98.9%, slice 98.3% and 96.8%, fit engine 98.5% and 96.7% | `signoff run` coverage, in CI | b3b33ee |
| Mutants | sign-off's bars | pass at every level (90% killed); survivors written up in the verification notes | `signoff run` mutants | b3b33ee |
| Slice sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: setup +12.8 ps, hold +17.1 ps, 27 checks pass, the rest not applicable | `signoff run signoff/pma_slice.toml --record`, `runs/partitions_current_flow.rst` | 7202b99 |
| Fit engine sign-off, routed | SIGNOFF PASS | SIGNOFF PASS: setup +0.7 ps, hold +16.8 ps, 26 checks pass, the rest not applicable | `signoff run signoff/pma_fit.toml --record`, `runs/partitions_current_flow.rst` | 7202b99 |
| Top sign-off, routed | SIGNOFF PASS | SIGNOFF FAIL on slack (setup -21.6 ps at SS on 3 estimate bus paths into the fit engine), ir (2.002% on VSS) and electrical (only its pending row, since removed); hold +9.7 ps; 25 checks pass, and DRC, run apart, passes | `signoff run signoff/pma_top.toml --record` (every check but DRC), `runs/top_eleventh_pass.rst` | 2329855 |
| Top clock tree | balanced, hold met | hold +9.9 ps at FF after the tree, +9.6 ps after the global route, -16.6 ps after routing, +10.0 ps after the ECO (flow); port registers within 24.6 ps of the mean in sign-off (limit 49 ps); clock slew 31.3 ps at TT (limit 60 ps); `core_clk` insertion 700.9 to 789.3 ps at SS | `runs/top_eleventh_pass.rst`, own skew check | 2329855 |
| Setup at 941 ps (B0), routed | reported | slice -26.2 ps, fit engine -25.4 ps (flow, extracted); top -85.6 ps (TNS -1,156 ps) on the flow's constraints, which carry 25 ps more setup uncertainty at the partitions' clock pins | slice and fit engine of `runs/partitions_current_flow.rst`, top of `runs/top_eleventh_pass.rst` | 7202b99, 7202b99, 2329855 |
| Timing across the levels | met in both modes | setup -24.5 ps at SS (3 endpoints, the estimate bus paths that the top's sign-off finds short); hold +9.7 ps at FF in func and +10.0 ps in shift; listed as pending | `make check-flat-timing-pma_top` on the eleventh pass and the partitions it was built on | 2329855 |
| Slice utilization over the rows, placed | 52% | 51.2% | own utilization check | 7202b99 |
| Fit engine utilization over the rows, placed | 58% | 58.3% | own utilization check | 7202b99 |
| Channels between partitions | at most 12 um | 11.83 to 11.96 um | own channel check on the routed top | 2329855 |
| Reserved M7 tracks | no top shape | none on 1,318 reserved tracks | own check on the routed top | 2329855 |
| Static IR drop | 1% per partition, 2% top | slice and fit engine pass (`signoff run` ir); top 1.925% on VDD and 2.002% on VSS (eleventh pass, sign-off, bump sources of the plan; VSS listed as pending) | `signoff run` ir | 7202b99, 7202b99, 2329855 |
| SLVT share | at most 32% (20% planned) | slice 4.6%, fit engine 2.4%, top 0% | own check | 7202b99, 7202b99, 2329855 |
| Scan chains | every chain flushes | 33 top chains, 29,636 flops, at the routed netlists | `make pma_top-scan-shift SCAN_SOURCE=6_final` | 2329855 |
| DRC, LVS | clean | slice and fit engine clean; top: LVS clean, DRC no judged marker on the 333 of 1,664 windows that the deck draws (120,109 markers in 20 unjudged stock rules) | `signoff run` drc, lvs (DRC run apart) | 7202b99, 7202b99, 2329855 |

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
  <level>-outline` prints the outline that the placed area asks for. Every
  level's route stage ends with an ECO on the routed database
  (`flow/common/route_eco.tcl`; its log lines `ECO before`, `ECO first` and,
  where hold, slew or capacitance still misses after one round, `ECO second`).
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
