# Thornback-PIMC

Thornback-PIMC is a passive-intermodulation canceller for the receive paths of an FDD radio.
For each transmit sample it forms third- and fifth-order terms over three memory taps, looks up
the coefficients of the sample's envelope segment and subtracts the estimate from the aligned
receive sample. In the background it captures bursts, accumulates per-segment normal equations
in SRAM, solves them in binary32 and swaps the new coefficients in. One block serves two antenna
paths at 245.76 MS/s on ASAP7, with the core clock at 943 ps at the SS corner and twelve SRAM
macros.

![routed layout](runs/final.png)

The routed block from run `full_head` (runs/signoff_full_head.rst), metals M2 to M9 of its GDS:
the M8 and M9 supply mesh over the whole core, accumulator banks along the north edge,
coefficient banks in the centre and capture buffers at the north-west and north-east corners.

## Status

The design is not signed off. One `make signoff` from a clean checkout (run `full_head`) has
built the GDS and run every check of `signoff` in both modes and at every corner, and the
project's own checks. `signoff` passes 22 checks and fails five. Four of them (IR drop, DRC, hold and slew) and the
open update-cycle goal stand in `signoff/pending` with their figures; the fifth, the run record,
has since been written to `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, setup after routing | 943 ps | +3.6 ps of slack (extracted, both modes) | `full_head` |
| hold, every corner | at least 0 | -21.3 ps at SS, two scan-input paths (open) | `full_head` |
| slew | Liberty's 0.32 ns | 148 pins over, up to 0.511 ns, one net of 178 loads (open) | `full_head` |
| port registers | within 30 ps of the clock's mean | 20.2 ps | `full_head` |
| update, capture start to swap | at most 13,999 cycles (assumes two lanes) | 19,404 cycles with one lane (open) | bench `workload` |
| cycles per cleaned sample | at most 2.0 | 2.00 | bench `workload` |
| transmit sample to estimate | at most 12 cycles | 12 | bench `workload` |
| receive in to cleaned out | at most 4 cycles | 2 | bench `workload` |
| cancellation depth after one update | at least 25 dB | 39.4 / 41.2 dB (bench, lower bound); 37.3 dB worst of 16 model realisations | bench `workload`, model test `test_update_depth_on_the_workload` |
| size | about 50,000 cells planned, synthesis at most 150,000 | 106,144 synthesised, 104,949 placed | `full_head` |
| SLVT share | at most 35% | 3.8% | `full_head`, `make targets` |
| utilisation | 54% on a 1.5:1 outline, fixed at RTL freeze | 46.1% on a 167.2 x 250.8 um core (open) | `full_head`, `make targets` |
| static IR drop | 3% per rail | 5.30% VSS, 3.96% VDD at 13 and 23 pins (open) | `full_head` |
| DRC | no marker beyond a stock block's | 29 V1.S.3 markers (open) | `full_head` |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 90% | `full_head` |
| coverage | 90% of lines and branches | 99.5% of lines, 98.1% of branches, no exclusion | `full_head` |
| scan | every chain shifts | 8 chains, 10,617 flops, no mismatch | `full_head`, `make scan-shift` |

Figures on paths through the SRAMs rest on their typical-only timing views under a 10% derate,
and their power on the kit's placeholder Liberty, so they are estimates.

### RTL freeze

The RTL is frozen at commit 95ed01a ("Register the receive count enable at the input edge"):
nothing under `rtl/` or `tools/solver_program/` has changed since, and run `full_head` was
built from it. At freeze the standard cells take 12,395 um2 (without fill, decap and taps),
the taps 172 um2 and the macros 6,764 um2, 19,331 um2 in all. At 54% utilisation on a core 1.5
times as tall as wide, that gives a core of 154.5 x 231.7 um and, with the present 2.16 um
core margin, a die of 158.8 x 236.0 um (37,485 um2). The floorplan still uses the larger core
of the trial (growth allowance 1.40) until the outline is set from these figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our behavioural models of the SRAM macros |
| `model/` | bit-exact Python reference model and the generator of the bench's vectors |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, the random-start, scan shift and four-state checks; `tests/cases/` holds generated vectors |
| `tools/solver_program/` | generator of the solver's program table in `rtl/solver.sv` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys script, OpenROAD Tcl library and stage scripts, settings, floorplan checker |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review and chip integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs `signoff`, the machine's sign-off command, which judges every check, plus
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 kit under
`$PDK_ROOT` with the flow platform under `$FLOW_HOME`. Python 3 with numpy and pytest runs the
model tests; `.ci/run` installs them in a virtual environment under `build/`.

## Building and testing

The test command is

    make ci

It runs two parts side by side, each into its own log under `build/thornback/ci/`, and prints
both logs once both have ended. It fails when either part fails. The function checks
(`make ci-function`) are the model tests, the random-start check of the clock gates, the
four-state simulation and
`signoff run signoff/thornback.toml --only lock,design,bench,coverage,mutants`. The flow check
(`make ci-flow`) runs the flow through global placement with the floorplan checker and
`signoff run --early` on the placed database. `.ci/run` pins the flow to two fifths of the
cores that it may use, with as many threads, and the function checks to the rest.

`make place`, `make cts`, `make route` and `make finish` run the flow stage by stage into
`build/thornback/`, saving a database after each stage (`4_place.odb`, `5_cts.odb`,
`6_route.odb`, `7_final.odb` with its DEF and GDS). A stage is redone only when the content of
its inputs or settings changes.

    make signoff

builds everything to the GDS and runs every check of `signoff run signoff/thornback.toml`, in both
modes and at every corner, and then the project's own checks, which cover what `signoff` does not
judge:

| Target | Check |
|---|---|
| `make scan-shift` | shifts a pseudo-random stream through all eight scan chains of the final database and compares every bit |
| `make four-state` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make targets` | SLVT share, utilisation and outline aspect of the final database, and insertion and spread of the port flop banks |

Each of these was seen to fail on a bad input (runs/scan_and_four_state.rst,
runs/targets_check.rst). Detailed routing runs on eight threads and every other stage on four.

    make views

writes the hand-off views of the final database into `build/views/thornback/` (the GDS, an
abstract LEF, Liberty and SPEF at SS, TT and FF, the netlist with and without physical cells,
and the SDC of each mode) and reads each back in a fresh session. `VIEWS_DB` names another
database, such as the ECO successor. The chip integration notes describe the views.
