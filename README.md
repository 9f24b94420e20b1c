# Thornback-PIMC

Thornback-PIMC is a passive-intermodulation canceller for the receive paths of an FDD radio.
For each transmit sample it forms third- and fifth-order terms over three memory taps, looks up
the coefficients of the sample's envelope segment and subtracts the estimate from the aligned
receive sample. In the background it captures bursts, accumulates per-segment normal equations
in SRAM, solves them in binary32 and swaps the new coefficients in. One block serves two antenna
paths at 245.76 MS/s on ASAP7, with the core clock at 943 ps at the SS corner and twelve SRAM
macros.

![placed layout](runs/place.png)

The placed block (run `PLACE_RUN`): accumulator banks along the north edge, coefficient banks in
the centre, capture buffers at the north-west and north-east corners.

## Status

RESULTS_TABLE

STATUS_TEXT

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

It runs the model tests, `signoff run signoff/thornback.toml --only lock,design,bench,mutants`,
the flow through global placement with the floorplan checker, and `signoff run --early` on the
placed database. `make place` alone runs synthesis, floorplan, power grid and placement into
`build/thornback/`, saving a database after each stage.
