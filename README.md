# Thornback-PIMC

Thornback-PIMC is a passive-intermodulation canceller for the receive paths of an FDD radio.
For each transmit sample it forms third- and fifth-order terms over three memory taps, looks up
the coefficients of the sample's envelope segment and subtracts the estimate from the aligned
receive sample. In the background it captures bursts, accumulates per-segment normal equations
in SRAM, solves them in binary32 and swaps the new coefficients in. One block serves two antenna
paths at 245.76 MS/s on ASAP7, with the core clock at 943 ps at the SS corner and twelve SRAM
macros.

![placed and routed block, cells coloured by unit](runs/release_1_2.png)

The routed base of run `release_1_2` (runs/release_1_2.rst), 158.1 x 237.1 um, before fill,
drawn by flow/scripts/place_image.py. Cells are coloured by unit (canceller red, accumulator
lane blue, solver green, capture and coefficient store purple, registers and control yellow,
logic that synthesis named without a unit grey), the macros are labelled by role, and the
signal pins show as red marks on the west (transmit), east (receive and cleaned output) and
south (bus, clocks, resets, scan) edges. The supply mesh is left out. runs/closure.png and
runs/kit_eco.png show release 1.0's base and successor in the same way, and
runs/release_1_1.png the metals of release 1.1's revision 1.1.

## Status

Release 1.2 carries the two RTL repairs of the estimate FIFO's pairing and of a write cut by
the bus reset, with the software abort of release 1.1 in the RTL itself, through a new
implementation: the base is synthesised, placed and routed again inside the outline fixed at
RTL freeze, and the kit-update successor is built from it as before. Run `release_1_2`
(runs/release_1_2.rst) built both in one clone from an empty build folder.

- Base: `signoff run signoff/thornback.toml --release` on run `release_1_2`'s final database
  gave "SIGNOFF PASS thornback: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults" at cc287b1 and again at 2259270. Of the own checks, scan shift (8 chains, 11,077 flops) and four-state passed,
  and `make targets` failed its utilisation band (56.2% of the core against 54% +-2 points,
  Open items). The base column below is that database's.
- Successor: its first detailed route, beside the base's second sign-off, was ended by the
  machine's memory limit (run record, Sign-off of the successor). It was routed again alone, and `signoff run signoff/thornback_eco.toml --record` on its
  final database at cc287b1 gave "SIGNOFF PASS thornback_eco: 30 passed; not applicable:
  antenna, rebuilt, levels, record" and wrote the successor's rows of runs/signoff.csv. Then
  `signoff run signoff/thornback_eco.toml --release` at 2259270 gave "SIGNOFF PASS
  thornback_eco: 31 passed; not applicable: antenna, rebuilt, levels", with every `[frozen]`
  item unchanged against the base and its fault case failing `make kit-eco-check` as it
  should. Of the own checks, `make kit-eco-check` and scan shift passed, and
  `flow/checks/targets.sh` on its final database passed with the utilisation reported (SLVT
  share 5.4%, 68.8% of the core).
- Release 1.2 is commit 2259270: both configurations have SIGNOFF PASS with `--release` at that
  commit, on the final databases of run `release_1_2`. One target of the project's own checks
  is unmet: the base's utilisation (Open items). The commits after 2259270 change only
  documents and run records.

Earlier releases, from the records named:

- Release 1.0 is commit bb48e0e: SIGNOFF PASS for the base (run `closure_6`, the layout of
  `closure_5`) and the successor (run `kit_eco_r6`, the layout of `kit_eco_c5`), and with
  `--release` in run `release_1_0` (runs/closure_6.rst, runs/eco.rst, runs/release_1_0.rst).
- Release 1.1 is commit 7929daa: the software abort as a gate-level ECO on release 1.0's
  successor (revision 1.1, runs/abort_eco.rst), with SIGNOFF PASS with `--release` for the base,
  the successor and revision 1.1 in run `release_1_1` (runs/release_1_1.rst).

| Target | Specification | Base (`release_1_2`) | Successor (`release_1_2`, release 1.2) |
|---|---|---|---|
| core clock at SS, setup after routing | 943 ps | met, worst +2.4 ps at SS (coefficient read enable into a coefficient bank's address); +114.0 ps at TT, +156.5 ps at FF; shift mode +442.5 ps at SS | met, worst +10.1 ps at SS (a set register into an accumulator bank's write data); +135.9 ps at TT, +172.7 ps at FF; shift mode +403.5 ps at SS |
| hold, every corner and mode | at least 0 | met, worst +6.7 ps at FF | met, worst +3.0 ps at FF |
| slew, capacitance, fanout | Liberty's limits, fanout 32 | met, worst slew 0.3179 ns against 0.32; fanout 32 of 32 at most | met, worst slew 0.3184 ns against 0.32; fanout 32 of 32 at most |
| port registers | edge banks within 30 ps of the mean arrival (plan); signoff's limit 47.2 ps | 30.0 ps at most at SS, 31.5 ps at FF (a west-bank transmit register); signoff clocks passes | 28.7 ps at most at SS, 30.3 ps at FF; signoff clocks passes |
| update, START to swap | at most 21,167 cycles with one lane | 18,334 worst case (bench `worstcase`), 17,376 workload | same RTL and bench |
| cycles per cleaned sample | at most 2.0 | 2.00 (bench `workload`) | 2.00 |
| transmit sample to estimate | at most 12 cycles | 12 | 12 |
| receive in to cleaned out | at most 4 cycles | 2 | 2 |
| lane cycles per path and sample | 27 in the specification's update budget | 27.00 (bench, `tests/lane_order.sh`) | 27.00 |
| cancellation depth after one update | at least 25 dB on the workload signal | 39.4 / 41.2 dB (bench, lower bound); 37.3 dB worst of 16 model realisations (model test `test_update_depth_on_the_workload`); 39.4 dB across an abort (bench `continuity`) | same RTL; the netlist is proved equal to the synthesised one |
| size | about 50,000 cells planned, synthesis at most 150,000 | 112,299 synthesised, 112,834 placed | 132,229 placed |
| SLVT share | at most 35% | 4.5% (`make targets`) | 5.4%, 7,118 of 132,229 cells (`flow/checks/targets.sh` on its final database) |
| banned cells after the kit update | none | barred cells in use (the base is on the old kit) | 0 (`make kit-eco-check`) |
| die area | 37,130 to 37,830 um2 (54% of the freeze area at 1.5:1) | 37,482 um2, 158.112 x 237.060 um, the outline fixed at RTL freeze | unchanged (signoff frozen: outline, ports, pins, pin order, M8 and M9) |
| utilisation | 54% on a 1.5:1 outline, fixed at RTL freeze | 56.2% of the core; `make targets` fails its band of 54% +-2 points (Open items) | 68.8% of the same core, the kit update's growth, reported |
| static IR drop | 3% per rail | 2.09% VDD, 2.35% VSS | 2.09% VDD, 2.36% VSS |
| power at TT, workload | reported | 122.3 mW (estimate; macros 91.6 mW) | 129.7 mW (estimate; macros 91.6 mW) |
| DRC | no marker beyond a stock block's | none beyond a stock block's | none beyond a stock block's |
| routing | no router marker, no open or short | none | none |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20); survivors 0, 8, 19 and, in control, 98, 109, the five of runs/mutant_survivors.rst (there the fp_to_fixed survivor is number 7); a second draw (`--seed 2`, run `mut_seed2`) 96.7% (29 of 30), 85% (17 of 20), survivors 11 (proved) and 93, 107, 108 (runs/mutants_seed2.rst) | same RTL; its `--release` run drew the same five survivors |
| coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches, no exclusion | same RTL |
| scan | every chain shifts | 8 chains, 11,077 flops, no mismatch (`make scan-shift`) | 8 chains, 11,077 flops, no mismatch (`tests/scan_shift.sh` on its final database) |
| four-state after reset | no control output unknown | pass (`make four-state`, RTL) | same RTL |

The successor's column comes from `signoff run signoff/thornback_eco.toml` and the ECO's own
stage lines. Its behaviour figures are those of the bench on the same RTL, which signoff ran
again for it; its gate-level runs use the synthesised netlist, to which signoff's equivalence
check proved the successor equal with scan_en at 0.

Figures on paths through the SRAMs rest on their typical-only timing views under a 10% derate,
and their power on the kit's placeholder Liberty, so they are estimates.

`eco/abort/` holds revision 1.1's ECO on release 1.0's successor: the RTL patch (`rtl.patch`),
the model change and its test (`model.patch`), the bench's cases and a mutant proof
(`bench.patch`), and the gate-level patch of the successor's routed database (`gates.tcl`),
with its rules in `flow/abort.mk`, its scripts `flow/scripts/eco_abort_*.tcl` and
`flow/scripts/patched_design.py`, and its sign-off configuration `signoff/thornback_abort.toml`.
They run at commit 7929daa. The tree now holds the abort in `rtl/`, `tb/`, `model/` and `tests/`,
so the patches no longer apply, and neither the build nor CI uses these files. The kit update
itself changes no RTL and no test.

### Open items

- `make targets` fails on the base's utilisation: 56.2% of the core against its band of 54%
  +-2 points. The outline was fixed at RTL freeze from the measured area at 54%, and the
  repairs of release 1.2 added about 6,100 cells inside it. The design review's row on the kit
  update ECO treats a layout on the frozen outline in the same way (its utilisation is reported
  and not bound), but the check was left as it is and its miss stands in signoff/pending. The
  target can be met only by a new outline, which would change the block's footprint at the chip,
  or by taking back area that the repairs need; neither was done.
- The worst port register sits 31.5 ps from its bank's mean at FF in the base and 30.3 ps in
  the successor, 1.5 and 0.3 ps over the architecture plan's 30 ps; signoff's limit of 47.2 ps
  is met in both.
- The bench's `swap` run checks the specification's 25 dB after its fourth update, on a random
  multitone and a random PIM set with its thresholds moved at every update, which is not the
  workload signal that the specification's figure covers. With the stimulus drawn from the
  run's seed, +seed=5 and +seed=24 gave 24.4 and 19.1 dB of 24 seeds tried. For one such burst
  the model solved the captured beats to the coefficient words that the block read back.
- The `singular` run's copy-edge test needs a burst that tells four LAMBDA and floor pairs
  apart, and takes up to four captures for each of its two updates. From 2 of 60 random starts
  (+verilator+seed 10 and 46 with +verilator+rand+reset+2) no capture after the copy did, and
  the run fails there.
- The hand-off views are not judged by `signoff`, which does not compare a block's Liberty
  with its layout; `make views` reads each view back and checks that it is complete and
  consistent (doc/integration.rst), not that the model's figures are right.
- Detailed placement is not repeatable bit for bit: with the same inputs it mirrored one cell
  fewer in run `closure_6` than in run `c5` (runs/closure_6.rst); the tree stage evened it out.
- `.ci/run` on commit 2259270 passed in 1,176 s in the CI run of that commit's landing, and
  in 863 s (14 min 23 s) in a clean clone of fd838e3, whose tree differs from 2259270 only in
  documents and run records, with an empty HOME and the machine otherwise idle on 2026-12-27.
  Both are under the 20-minute aim; neither was taken on a loaded machine.
- Paths through the SRAMs and their power are estimates (above).
- A clean-checkout release run is long and machine-bound (runs/release_1_1.rst,
  runs/release_1_2.rst): a stop of the machine or session ends a run, and a replaced machine
  starts again from an empty folder. The base's route stage and 6_eco's reroute of every net
  dominate; a working incremental route for 6_eco is the first candidate to cut it.
- The successor's repair stopped once, in the first attempt of run `release_1_1`, with GRT-0228
  (a usage underflow in the incremental global route of `eco_kit_repair.tcl`) and went through
  on the same inputs when run again; it has not recurred since. The cause was not found, and
  the stage has no retry.
- The second mutant draw (`--seed 2`), run on release 1.2's RTL in run `mut_seed2`, leaves
  survivors 11, 93, 107 and 108: 11 is proved equivalent (`tests/mutant_proofs.py`), and 93,
  107 and 108 rest on written reasons only, with no proof (run record mutants_seed2).
- The bench's `registers` run uses about 91% of its watchdog.

### RTL freeze

The RTL is frozen at commit 98ecbe2 ("Solve path 0 while the lane accumulates path 1; abort an
update whose capture missed the receive window"), merged at f8d2b81. It is the last RTL change
after the first freeze at 95ed01a: the worst-case update measured 21,507 cycles against the
limit of 21,167, and a receive stream leading transmit hung the capture. Synthesis grew by 46
cells and 5.6 um2 (0.05%, 106,156 to 106,202 cells). After routing the block holds 19,358 um2
of cells, taps and macros against the 19,331 um2 measured at the first freeze, which set the
outline: a die of 158.112 x 237.060 um (37,482 um2) with a core of 153.792 x 232.740 um, derived
in the specification's core size section.

The RTL changed after that freeze for the repairs of release 1.2, on the same outline: the
software abort of revision 1.1, the estimate FIFO's 16-bit beat numbers and the write data held
until the bus reset is known. Synthesis grew from 106,193 to 112,299 cells, and the placed
base fills 56.2% of the core with cells, taps and macros (`make targets`).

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
content of its inputs or settings changes. The tree stage puts three buffers in series ahead of the clock
pins of the solver's word registers and issue flag, so that they capture the accumulator banks'
read data later (useful skew, runs/closure_5.rst, runs/release_1_2.rst). Stage 6_eco repairs on the flow's own extraction of the routed wires,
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
