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

The picture is the placed `pma_top` (255.5 x 633.2 um): the west strip with
the context and mask macros, the column of four slices, and the fit engine at
the north of the east strip, with the top's power grid over them.

## Status

The RTL, testbench and flow through placement are in place at every level.
Nothing is signed off yet: clock trees, routing, GDS and the sign-off runs are
the next work, and every open sign-off item is listed in `signoff/pending`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core cycles per probe symbol | at most 520 | 513 | testbench run `saturation` | 4a4aa86 |
| Testbench runs | all pass | 10 of 10 (14 of 14 items with the partitions) | `signoff run --only bench` | 4a4aa86 |
| Line and branch coverage | 90% | passes the bar | `signoff run --only coverage` in CI | 4a4aa86 |
| Mutants | signoff's bars | pass, 5 survivors (3 shown equivalent, 2 under study) | `signoff run --only mutants` in CI | 4a4aa86 |
| Slice setup at 980 ps, placed | WNS no worse than -49 ps | -9.0 ps (TNS -16.8 ps) | slice placement on the derived outline | 4a4aa86 |
| Slice setup at 941 ps, placed | reported | -48.0 ps | same run | 4a4aa86 |
| Fit engine setup at 980 ps, placed | WNS no worse than -49 ps | -1.3 ps (TNS -1.5 ps) | `runs/fit_pipelining.rst` | 6387d8d |
| Fit engine setup at 941 ps, placed | reported | -40.3 ps | same run | 6387d8d |
| Top setup at 980 ps, placed | WNS no worse than -49 ps | 0.0 ps (TNS 0) | `runs/top_first_placement.rst` | 4a4aa86 |
| Top setup at 941 ps, placed | reported | -2.4 ps | same run | 4a4aa86 |
| Slice utilization over the rows | 52% | 51.9% | floorplan check, CI | 4a4aa86 |
| Fit engine utilization over the rows | 58% | 54% (outline not yet derived again) | `runs/fit_pipelining.rst` | 6387d8d |
| SLVT share | at most 32% (20% planned) | 0% at every placed level | placement reports | 4a4aa86 |
| Sign-off | SIGNOFF PASS at every level | not run | | |

All timing above is at the slow corner with ideal clocks and placement
parasitics, and rests on the SRAM macros' typical-only model with a 10%
derate, so it is an estimate.

### Cell counts against the estimates

| Level | Estimate | Synthesized | Placed |
|---|---|---|---|
| `pma_slice` (each) | 21,000 | 29,655 | 32,700 |
| `pma_fit` | 20,000 | 36,605 | 36,948 |
| `pma_top` (own cells) | 12,000 | 26,632 | 27,499 |
| Total | 116,000 | 181,857 | 195,247 |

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

- `make <level>-place`, `make place`: the flow through detailed placement;
  `make <level>-outline` prints the outline that the placed area asks for.
- `make <level>-check-floorplan`: the floorplan and scan targets on the placed level.
- `make <level>-scan-shift`: flushes every chain of a level at gate level.
- `make docs`: builds the documents into `build/doc`.

`build/` holds every result and is never committed.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 with docutils, GNU make and bash.
