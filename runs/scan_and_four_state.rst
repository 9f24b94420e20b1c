Scan shift and four-state simulations
=====================================

Two checks of our own stand beside sign-off, which traces no scan chain and
simulates in two states only. ``make scan-shift`` writes the netlist of a
database, traces each chain from ``scan_out[i]`` back to ``scan_in[i]``
through QN to SI (and any buffers or inverters that repair added), builds the
cell models from the kit's Liberty and shifts a pseudo-random stream through
every chain in Verilator with ``scan_en`` high. ``make four-state`` runs the
RTL in Icarus with both resets and every input at X before reset, and fails
when ``clean_tvalid``, ``ahb_hreadyout``, ``ahb_hresp`` or ``scan_out`` is
unknown from the third edge after reset.

Scan shift
----------

On a copy of the placement of run place_head with the scan tie net renamed,
as the stitch now does, and on a copy of the tree database of run cts_head:

=======  ========  =========  =================  =========
Chain    Length    Polarity   Bits compared      Mismatch
=======  ========  =========  =================  =========
0 to 6   1,502     true       1,534 each         0
7        103       inverted   2,933              0
=======  ========  =========  =================  =========

The chains hold all 10,617 scan flops. A run takes 145 to 182 s, of which the
Verilator build is about 125 s.

It failed on three bad inputs:

- The placement database of place_head as built, where the netlist drives
  ``scan_out[0]`` from a tie cell as well: ``FAIL (nets with two drivers in the
  netlist)``. That database led to the rename in the stitch script.
- Two flops' SI pins exchanged: ``chain 6 length 1065`` and ``FAIL (chains hold
  10180 of 10617 scan flops)``.
- One flop's SE tied low: ``chain 1: ... 787 mismatches`` and ``FAIL (shift)``.
  The trace passes here, so only the simulation catches it.

Four-state simulation
---------------------

Icarus 13 can't elaborate parts of the RTL as written (an unpacked localparam
array in ``fp_mul``, part- and member-selects of function results and members
of unpacked struct array elements in ``solver``, a part-select after a loop
index in ``basis``). The script therefore passes the RTL through the Yosys
front end (``read_slang --no-proc``, which keeps if and case with their
Verilog X semantics) and simulates that in Icarus, with Yosys's own model of
``$bwmux``. This is one step from a simulation of the RTL text itself, and it
is slightly more pessimistic on the 16 ``$bwmux`` cells.

The run passes in 37 s: no control output unknown after reset, 21 register
reads as the reset table gives them and two error responses as specified.
``clean_tdata`` is X on 52 samples while ``clean_tvalid`` is low, which the
specification allows, and is reported.

It failed with the core reset withheld (``clean_tdata`` X on 392 valid beats,
every read timed out) and with the bus reset withheld (``ahb_hreadyout`` held
at 0, reads timed out). A scratch copy of the bench that forced the bus state
register to X for one cycle failed on ``ahb_hreadyout x, ahb_hresp x``, which
is the only run that exercises the X test on the control outputs.

Not covered: scan shift on the final database until the first routed run, and
real four-state values in the netlist (an Icarus gate-level run took over 14
minutes and was stopped). The four-state run uses one order of reset release
and no reset in the middle of traffic.
