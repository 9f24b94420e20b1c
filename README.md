# Thornback-PIMC

Thornback-PIMC is a passive-intermodulation canceller for the receive paths of an FDD radio.
For each transmit sample it forms third- and fifth-order terms over three memory taps, looks up
the coefficients of the sample's envelope segment and subtracts the estimate from the aligned
receive sample. In the background it captures bursts, accumulates per-segment normal equations
in SRAM, solves them in binary32 and swaps the new coefficients in. One block serves two antenna
paths at 245.76 MS/s on ASAP7, with the core clock at 943 ps at the SS corner and twelve SRAM
macros.

![placed layout](runs/place.png)

The placed block from run `place_head` (runs/place_head.rst): accumulator banks along the
north edge, coefficient banks in the centre, capture buffers at the north-west and north-east
corners, the canceller (red) below and the solver (green) above the coefficient banks.

## Status

The design is not signed off. It has been taken through global placement; clock tree,
routing, GDS and the full `signoff` run are still to come.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, placed setup | 943 ps, WNS no worse than -47 ps before the tree | WNS -11.8 ps, TNS -88.4 ps | `place_head` |
| update, capture start to swap | at most 13,999 cycles (assumes two lanes) | 19,404 cycles with one lane (open) | bench `workload` |
| cycles per cleaned sample | at most 2.0 | 2.00 | bench `workload` |
| transmit sample to estimate | at most 12 cycles | 12 | bench `workload` |
| receive in to cleaned out | at most 4 cycles | 2 | bench `workload` |
| cancellation depth after one update | at least 25 dB | 39.4 / 41.2 dB (bench, lower bound); 37.3 dB worst of 16 model realisations | bench `workload`, model test `test_update_depth_on_the_workload` |
| size | about 50,000 cells planned | 98,226 cells at the first synthesis (one lane) | `runs/synthesis_lane_count.rst` |
| SLVT share | at most 35% | 1.8% | `place_head` |
| utilisation | 54% on a 1.5:1 outline, fixed at RTL freeze | 45.1% after placement, before tree and hold repair | `place_head` |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 18 of 20 (open) | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.5% and 98.1% | `signoff --only coverage` |
| static IR drop | 3% per rail | not run | |

Closed so far: the RTL of every unit with all twelve macros at full size, the bit-exact
reference model, the testbench (eleven runs, all passing on RTL), coverage of 99.5% of lines
and 98.1% of branches (`signoff --only coverage`), and placed timing at SS within 5% of the period.

Open, each listed in `signoff/pending` or below:

- `ACC_LANES` is 1, chosen from the first synthesis count, so the update takes about 19,400
  cycles against the specification's 13,999, which assumes two lanes.
- The cell count is about twice the plan's, mostly multipliers.
- Mutants: 24 of 30 caught against 26 needed.
- Clock tree, routing, GDS, IR drop, gate-level simulation and every layout and timing check of
  `signoff` have not been run on this design yet, and the outline is not yet frozen.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our behavioural models of the SRAM macros |
| `model/` | bit-exact Python reference model and the generator of the bench's vectors |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests; `tests/cases/` holds generated vectors |
| `tools/solver_program/` | generator of the solver's program table in `rtl/solver.sv` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys script, OpenROAD Tcl library and stage scripts, settings, floorplan checker |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs `signoff`, the machine's sign-off command, which judges every check, plus
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 kit under
`$PDK_ROOT` with the flow platform under `$FLOW_HOME`. Python 3 with numpy and pytest runs the
model tests; `.ci/run` installs them in a virtual environment under `build/`.

## Building and testing

The test command is

    make ci

It runs the model tests, the random-start check of the clock gates, the four-state simulation,
`signoff run signoff/thornback.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with the floorplan checker, and `signoff run --early` on the placed database.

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
