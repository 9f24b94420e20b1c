# Thornback-PIMC

Thornback-PIMC is a passive-intermodulation canceller for the receive paths of an FDD radio.
For each transmit sample it forms third- and fifth-order terms over three memory taps, looks up
the coefficients of the sample's envelope segment and subtracts the estimate from the aligned
receive sample. In the background it captures bursts, accumulates per-segment normal equations
in SRAM, solves them in binary32 and swaps the new coefficients in. One block serves two antenna
paths at 245.76 MS/s on ASAP7, with the core clock at 943 ps at the SS corner and twelve SRAM
macros.

![placed and routed block, cells coloured by unit](runs/closure.png)

The routed base of run `closure_5` (runs/closure_5.rst), 158.1 x 237.1 um, drawn by
flow/scripts/place_image.py. Cells are coloured by unit (canceller red, accumulator lane blue,
solver green, capture and coefficient store purple, registers and control yellow, logic that
synthesis named without a unit and the filler grey), the macros are labelled by role, and the
signal pins show as red marks on the west (transmit), east (receive and cleaned output) and
south (bus, clocks, resets, scan) edges. The supply mesh is left out. runs/kit_eco.png shows the
kit-update successor in the same way. runs/release_1_1.png shows the metals (M2 to M9) of revision 1.1's GDS from
run `release_1_1`, the database of release 1.1, drawn by flow/scripts/gds_image.py.

## Status

Release 1.0 is commit bb48e0e. Its clean-checkout `make signoff SIGNOFF_ARGS=--record` (run
`closure_6` for the base, `kit_eco_r6` for the kit-update successor, both in one clone built
from an empty build folder) gave "SIGNOFF PASS thornback: 28 passed" for the base and "SIGNOFF
PASS thornback_eco: 30 passed" for the successor on the updated kit, in both modes at every
corner, and the project's own checks (targets, scan shift, four-state, kit-eco-check) passed.
The figures below are that run's.

- Base: run `closure_6` built every stage from an empty folder in clone r6 (resumed at stage
  boundaries after its first two route stages were killed by the memory limit, with no stage
  stamp changed between 05e3106 and bb48e0e). Its final DEF is the same file as that of run
  `closure_5`, so runs/signoff.csv was rewritten unchanged (runs/closure_6.rst).
- Successor: run `kit_eco_r6`, built by the same `make signoff` from `closure_6`'s `6_eco.odb`.
  Its final DEF is the same file as that of run `kit_eco_c5` (runs/eco.rst).
- `signoff run --release`: run `release_1_0`, a second clean-checkout `make signoff` of
  bb48e0e with `SIGNOFF_ARGS=--release` on a replaced machine, built every stage again and
  judged the same base layout (the same final DEF): "SIGNOFF PASS thornback: 29 passed", and
  the own checks passed (runs/release_1_0.rst). On the successor's layout (run `kit_eco_c5`'s database, the same
  DEF, at commit 77c94bc) `--release` gave "SIGNOFF PASS thornback_eco: 31 passed"; run `release_1_0`'s
  `--release` of its own rebuilt successor (the same DEF) ended "SIGNOFF PASS thornback_eco: 31 passed; not applicable: antenna, rebuilt, levels".
- Revision 1.1 (software abort, runs `abort_eco` and `abort_eco_2`, runs/abort_eco.rst) is
  built from the released successor by a gate-level patch and a full reroute. The first
  database failed equiv and rtl, because the gate patch left the core reset out of the abort
  register's new term. The second, with the reset in a NOR3, passed both and failed only
  signoff's fanout limit (33 loads of 32 on the reset net that the NOR3 joined). Commit b4d9f2e
  takes the reset from another buffer of the same tree beside the gate.
- Release 1.1 is commit 7929daa. Its clean-checkout `make signoff SIGNOFF_ARGS=--release`
  (run `release_1_1`, fourth attempt, runs/release_1_1.rst) built every stage from an empty
  folder in 4 h 26 min: the base with release 1.0's final DEF (md5 7a817a6c), the successor
  with release 1.0's (e714a959), and revision 1.1 from the successor's routed database. It gave
  "SIGNOFF PASS thornback: 29 passed", "SIGNOFF PASS thornback_eco: 31 passed" and "SIGNOFF
  PASS thornback_abort: 31 passed", and the own checks of all three passed (targets, scan
  shift, four-state, kit-eco-check, and revision 1.1's kit check, function checks on its
  patched copy, targets and scan shift). The revision 1.1 column below is that run's, and
  `signoff run signoff/thornback_abort.toml --record` on its database renewed revision 1.1's
  rows of runs/signoff.csv.
- Open: the items under Open items below.

| Target | Specification | Base (`closure_6` at bb48e0e, same layout as `closure_5`) | Successor (`kit_eco_r6` at bb48e0e, same layout as `kit_eco_c5`) | Revision 1.1 (`release_1_1` at 7929daa, release 1.1) |
|---|---|---|---|---|
| core clock at SS, setup after routing | 943 ps | met, worst +1.7 ps at SS (rx_tdata[59] into its port register); +97.7 ps at TT, +143.2 ps at FF; shift mode +414.1 ps at SS | met, worst +12.1 ps at SS (solver phase register into accumulator bank write data); +133.5 ps at TT, +170.0 ps at FF; shift mode +411.4 ps at SS | met, worst +14.9 ps at SS (into a solver word register); +132.8 ps at TT, +169.4 ps at FF; shift mode +411.8 ps at SS |
| hold, every corner and mode | at least 0 | met, worst +3.8 ps at FF | met, worst +2.2 ps at FF | met, worst +3.0 ps at FF |
| slew, capacitance, fanout | Liberty's limits, fanout 32 | met, worst slew 0.3133 ns against 0.32 | met, worst slew 0.3195 ns against 0.32 | met, worst slew 0.316 ns against 0.32; fanout 32 of 32 at most |
| port registers | edge banks within 30 ps of the mean arrival (plan); signoff's limit 47.2 ps | 30.4 ps at most, one south-bank clk register at SS, 0.4 ps over the plan's figure; east within 8.5 ps, west within 28.1 ps; spread inside each bank 29.1 ps at most (`make targets`) | 30.9 ps at most at SS, 0.9 ps over the plan's figure; signoff clocks passes | 30.5 ps at most at SS, 0.5 ps over the plan's figure; signoff clocks passes; `make targets` bounds pass (abort-checks) |
| update, START to swap | at most 21,167 cycles with one lane | 18,329 worst case (bench `worstcase`), 17,370 workload | same RTL and bench: 18,329 and 17,370 | same bench figures, 17,370 workload |
| cycles per cleaned sample | at most 2.0 | 2.00 (bench `workload`) | 2.00 | 2.00 |
| transmit sample to estimate | at most 12 cycles | 12 | 12 | 12 |
| receive in to cleaned out | at most 4 cycles | 2 | 2 | 2 |
| lane cycles per path and sample | 27 in the specification's update budget | 27.00 (bench, `tests/lane_order.sh`) | 27.00 | 27.00 |
| cancellation depth after one update | at least 25 dB | 39.4 / 41.2 dB (bench, lower bound); 37.3 dB worst of 16 model realisations (model test `test_update_depth_on_the_workload`) | same RTL; the netlist is proved equal to the synthesised one | 39.4 dB across an abort (bench `continuity`) |
| size | about 50,000 cells planned, synthesis at most 150,000 | 106,190 synthesised, 106,082 placed | 123,823 placed | 106,193 synthesised (patched copy), 123,830 placed |
| SLVT share | at most 35% | 4.1% (`make targets`) | 4.3% | 4.3% |
| banned cells after the kit update | none | 76,749 of 106,080 barred | 0 (`make kit-eco-check`) | 0 (`make abort-kit-check`) |
| die area | 37,130 to 37,830 um2 (54% of the freeze area at 1.5:1) | 37,482 um2, 158.112 x 237.060 um | unchanged (signoff frozen: outline, ports, pins, pin order, M8 and M9) | unchanged (signoff frozen: outline, ports, pins, pin order, placement, M8 and M9) |
| utilisation | 54% on a 1.5:1 outline, fixed at RTL freeze | 54.2% of the core, die 1.4993:1 (`make targets`) | 66.0% of the same core, the kit update's growth | 66.0%, reported |
| static IR drop | 3% per rail | 2.62% VDD, 2.35% VSS | 2.62% VDD, 2.36% VSS | 2.62% VDD, 2.36% VSS |
| power at TT, workload | reported | 121.3 mW (estimate; macros 91.6 mW) | 128.6 mW (estimate; macros 91.6 mW) | 128.6 mW (estimate) |
| DRC | no marker beyond a stock block's | none beyond a stock block's | none beyond a stock block's | none beyond a stock block's |
| routing | no router marker, no open or short | none | none | none |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20); survivors 0, 7, 19 and, in control, 98, 109, each with a proof or reason in runs/mutant_survivors.rst | 90%, 90% | 90% (27 of 30), 90% (18 of 20); the same five survivors |
| coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches, no exclusion | 99.6%, 98.3% | 99.6% of lines, 98.6% of branches |
| scan | every chain shifts | 8 chains, 10,622 flops, no mismatch (`make scan-shift`) | 8 chains, 10,622 flops, no mismatch (`tests/scan_shift.sh` on its final database) | 8 chains, 10,622 flops, no mismatch; the stop register is not on a chain |
| four-state after reset | no control output unknown | pass (`make four-state`, RTL) | same RTL | pass on the patched copy |

The successor's column comes from `signoff run signoff/thornback_eco.toml` and the ECO's own
stage lines. Its behaviour figures are those of the bench on the same RTL, which signoff ran
again for it; its gate-level runs use the synthesised netlist, to which signoff's equivalence
check proved the successor equal with scan_en at 0.

Figures on paths through the SRAMs rest on their typical-only timing views under a 10% derate,
and their power on the kit's placeholder Liberty, so they are estimates.

`eco/abort/` holds revision 1.1, the software abort (CTRL.ABORT), as an ECO on the successor:
the RTL patch (`rtl.patch`), the model change and its test (`model.patch`), the bench's new
cases and a mutant proof of the patched copy (`bench.patch`), and the gate-level patch of the
successor's routed database (`gates.tcl`). make applies the patches to a copy in `build/thornback_abort/src/` and never
edits `rtl/`, `tb/`, `model/` or `tests/`, so revision 1.0, the base and the successor still
build from the unpatched tree. The kit update itself changes no RTL and no test.

### Open items

- The hand-off views are not judged by `signoff`, which does not compare a block's Liberty
  with its layout; `make views` reads each view back and checks that it is complete and
  consistent (doc/integration.rst), not that the model's figures are right.
- Hold at FF in the successor is thin, +2.2 ps. The swap stage now fails when a hold session
  leaves an endpoint under 0 ps at its corner, or when SS setup, slew or capacitance fail with
  every swap in place, and it writes the released successor unchanged. A TT swap is not timed
  at FF again (runs/eco.rst).
- The worst port register sits 30.4 ps from its bank's mean arrival in the base, 0.4 ps over
  the architecture plan's 30 ps, and 30.9 ps in the successor; signoff's limit of 47.2 ps is
  met.
- Detailed placement is not repeatable bit for bit: with the same inputs it mirrored one cell
  fewer in run `closure_6` than in run `c5` (runs/closure_6.rst); the tree stage evened it out.
- `.ci/run` is over its 20-minute aim: 20 min 19 s on the whole machine in run ci_check
  (runs/ci_side_by_side.rst), 1,556 s (26 min) for the landing that added revision 1.1's
  model test and bench to the function checks, with other runs on the machine, and 28 min 20 s
  for a clean clone of 7929daa beside the release run's second attempt (function part
  1,692 s, flow part 927 s; runs/release_1_1.rst). The function checks now run in three parts side by side,
  and a clean clone of 65f9cf9 passed in 21 min 8 s on seven cores beside the release run's
  fourth attempt; signoff's function groups, about 17 to 21 minutes of it, set the length
  (runs/ci_function_parts.rst).
- Paths through the SRAMs and their power are estimates (above).
- A clean-checkout release run is long and machine-bound. Run `release_1_1` needed four
  attempts (runs/release_1_1.rst): a stop of the machine or session ends a run, and a replaced
  machine starts again from an empty folder. The fourth passed in 4 h 26 min; the third, on a
  slower machine, took 4 h 15 min to the base's final DEF alone, and by its stage times a whole
  run there needs about nine and a half hours, more than a session. Memory keeps the four
  detailed routes and three sign-off runs one after the other. The base's route stage (147.7,
  68.1, 116.0 and 54.4 min in the four attempts) and 6_eco's reroute of every net (120.3, 53.6,
  98.9 and 38.1 min) dominate; a working incremental route for 6_eco and for revision 1.1 is the
  first candidate to cut it (runs/abort_eco.rst, runs/release_1_1.rst).
- The successor's repair stopped once, in the first attempt of run `release_1_1`, with GRT-0228
  (a usage underflow in the incremental global route of `eco_kit_repair.tcl`) and went through
  on the same inputs when run again; it did not recur in the third and fourth attempts. The
  cause was not found, and the stage has no retry.
- Revision 1.1's route keeps no wire of the successor. Two routes of the touched nets alone
  stopped on a pin without an access point (DRT-1231) on nets that the patch had not touched,
  so the stage routes every signal net again on the kept guides (runs/abort_eco.rst).
- Revision 1.1's stop register is not on a scan chain, and the revision cannot be read at the
  ports (doc/interface.rst).
- A second mutant draw (`--seed 2`) on the patched design left survivors 5, 10, 11, 92, 93,
  107 and 108 in the released RTL. The patched bench now catches 5, 10 and 92, 11 is proved,
  and 93, 107 and 108 are equivalent by written reasons, so the draw catches 29 of 30 and 17
  of 20 (run record mutants_seed2).
- The patched bench's twelve runs together took 38.5 s in run `abort_eco_2`'s sign-off with
  the views written beside it and 41 s in run `so_s2c` (run record mutants_seed2), where
  signoff noted that over 40 s slows gatesim and mutants. Its `registers` run uses about 91%
  of its watchdog.

### RTL freeze

The RTL is frozen at commit 98ecbe2 ("Solve path 0 while the lane accumulates path 1; abort an
update whose capture missed the receive window"), merged at f8d2b81. It is the last RTL change
after the first freeze at 95ed01a: the worst-case update measured 21,507 cycles against the
limit of 21,167, and a receive stream leading transmit hung the capture. Synthesis grew by 46
cells and 5.6 um2 (0.05%, 106,156 to 106,202 cells). After routing the block holds 19,358 um2
of cells, taps and macros against the 19,331 um2 measured at the first freeze, which set the
outline: a die of 158.112 x 237.060 um (37,482 um2) with a core of 153.792 x 232.740 um, derived
in the specification's core size section.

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
| `eco/` | revision 1.1's ECO (patches to the RTL, model and bench and to the successor's netlist), which runs at commit 7929daa |
| `signoff/` | sign-off configurations of the base and the successor, revision 1.1's (run at 7929daa), the specification's limits and the open items |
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
(`make ci-function`) run in two parts side by side, each printed when it ends: the model tests,
the random-start check of the clock gates, the lane-order assertion bound into the bench
(`tests/lane_order.sh`), the four-state simulation and the equivalence proofs of the surviving
mutants (`make ci-function-tests`), and
`signoff run signoff/thornback.toml --only lock,design,bench,coverage,mutants`
(`make ci-function-signoff`). The flow check
(`make ci-flow`) runs the flow through global placement with the floorplan checker and
`signoff run --early` on the placed database. `.ci/run` pins the flow to two fifths of the
cores that it may use, with as many threads, and the function checks to the rest.

`make place`, `make cts`, `make route`, `make eco` and `make finish` run the flow stage by
stage into `build/thornback/`, saving a database after each stage (`4_place.odb`, `5_cts.odb`,
`6_route.odb`, `6_eco.odb`, `7_final.odb` with its DEF and GDS). A stage is redone only when the
content of its inputs or settings changes. The tree stage puts one buffer ahead of the solver
word registers' clock pins, so that they capture the accumulator banks' read data later (useful
skew, runs/closure_5.rst). Stage 6_eco repairs on the flow's own extraction of the routed wires,
one session a corner (SS for slew, setup and hold, FF and TT for hold), then legalises what
changed, routes the nets of the changed cells globally by increments, and routes every signal
net again on the route stage's guides with these new ones. A detailed route on top of the old
wires failed (runs/closure_2.rst), and one on a new global route of the whole block moved the
solver's paths by 14 to 17 ps (runs/closure_4.rst). `make timing-report` times the final database in each mode and
corner on the flow's extraction, one session each, for comparison with `signoff`.

    make signoff

builds everything to the GDS and runs every check of `signoff run signoff/thornback.toml`, in both
modes and at every corner, and then the project's own checks. While the base is judged, the
kit-update successor is built from the base's `6_eco.odb` (`make kit-eco`, log in
`build/thornback_eco/make.log`), and then `signoff run signoff/thornback_eco.toml` and
`make kit-eco-check` judge it. The target fails if any part fails. Each step's length and peak memory, and the machine's memory every 20 s, go to
`build/run/`, and the run ends with a table of them (`build/run/stage_report.txt`). The own
checks cover what `signoff` does not judge:

| Target | Check |
|---|---|
| `make scan-shift` | shifts a pseudo-random stream through all eight scan chains of the final database and compares every bit |
| `make four-state` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make targets` | SLVT share, utilisation and outline aspect of the final database, and insertion and spread of the port flop banks |

Each of these was seen to fail on a bad input (runs/scan_and_four_state.rst,
runs/targets_check.rst). Detailed routing runs on ROUTE_THREADS threads (eight by default; runs
`closure_2` to `closure_4` gave it ten), the successor's on KIT_ROUTE_THREADS (eleven), and
every other stage on THREADS (four by default). A detailed route needs about 25 GB, so two of
them, or one beside a sign-off run, do not fit in 48 GB: `make signoff` holds a lock file
(ROUTE_LOCK, or `build/thornback/signoff.lock` without it) for the base's sign-off run, and the
successor's detailed route waits for that lock. Other jobs that share the machine can take
ROUTE_LOCK too.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv, as a run of record must.

    make kit-eco

builds the kit-update successor in `build/thornback_eco/` from the base's `6_eco.odb`: the
exclusion list and the scaled layer RC and extraction rules are derived from the installed kit
at build time (flow/tech/), every barred instance is replaced, the block is repaired one corner
a session at the updated RC and routed again, and the last hold and slew misses on the routed
wires are mended by threshold swaps that keep every wire (runs/eco.rst). The swap stage fails
when a hold miss is left at FF or TT, or when SS setup, slew or capacitance fail after the
swaps. `make kit-eco-check`
holds it to the kit update's own targets (no barred instance, macros, pins and supply wires as
in the base), and `signoff/thornback_eco.toml` signs it off.

    make views

writes the hand-off views of the base into `build/views/thornback/` and those of the successor
into `build/views/thornback_eco/` (the GDS, an abstract LEF, Liberty and SPEF at SS, TT and FF,
the netlist with and without physical cells, and the SDC of each mode at each corner), and
reads each back in a fresh session. `make views-db VIEWS_DB=...` writes the views of one
database. The chip integration notes describe the views, and the change to the kit's clock
gate Liberty that timing in the shift mode needs.
