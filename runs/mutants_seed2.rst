Second mutant draw on revision 1.1 (mutants_seed2)
====================================================

Run ``so_s2`` is ``signoff run signoff/thornback_abort.toml --only design,bench,mutants --seed 2``
on the patched copy of commit b4d9f2e, pinned to four cores. It repeats the draw that the
revision 1.1 record left open, with the same result:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1442 s
           note: survivor 5 (all): rtl/fp_add.sv:175: u_solver.g_adder[0].adder.exp_n[4] stuck at 1 in 'exp_n + 10'sd1'
           note: survivor 10 (all): rtl/float_greater.sv:14: u_solver.pivot_compare.key_a[19] stuck at 0 in 'key_a > key_b'
           note: survivor 11 (all): rtl/update_ctrl.sv:142: u_update_ctrl.clear_addr[5] stuck at 0 in 'CAPTURE: begin'
           note: survivor 92 (control): rtl/canceller.sv:190: bit 0 of 's5_set[!active_bank] <= swap_s5' inverted (bit 13 of 64)
           note: survivor 93 (control): rtl/solver.sv:1195: 'state == PREPARE && prepare_count == 3'd0' inverted (u_solver.const_k)
           note: survivor 107 (control): rtl/solver.sv:1570: u_solver.out_dest[1] stuck at 0 in 'if (rst) begin'
           note: survivor 108 (control): rtl/basis.sv:451: g_lane[0].u_lane.basis_unit.t5_valid stuck at 1 ('if (t5_valid)')

That is 27 of 30 and 16 of 20 in the control draw. All seven survivors lie in RTL that revision
1.1 leaves as released, so each answer is a better run in the patched bench or a proof or reason
for the patched copy. The released tree is not touched: the bench changes and the new proof are
hunks of eco/abort/bench.patch.

============ ============================================= ==============================================
Survivor     Cause                                          Outcome
============ ============================================= ==============================================
92           SHIFT5 was the same in every update of every   caught by ``swap``: every other set moves
             run, so bit 13 of bank 0's shift set could     thresholds and SHIFT5 up by three segments
             load at the other bank's swap unseen
10           no PIVOT_FLOOR came within 2^-4 of a pivot     caught by ``singular``: the copy-edge update
                                                            puts the floor just under a first pivot
11           the clearing address is 0 in every state       proved (``s2-11`` in the patched copy's
             after CAPTURE, so bit 5 is 0 there anyway      mutant proofs)
93           const_k is read only while a segment's         equivalent by the reasoning below; the
             program issues, when both loads agree          solver proof was undecided
107          out_dest is read only while out_busy is set,   equivalent by the reasoning below
             which a reset clears
108          lane 0's basis history is read only by the     equivalent by the reasoning below
             sample right after a valid one
5            no addition of adder 0 rounded up with a      caught by ``swap``: update 2 rounds the
             carry at an exponent with bit 4 clear          first pivot of segment 7 up to the floor
============ ============================================= ==============================================

Mutant 101 in the earlier record
--------------------------------

Mutant 101 loads SINGULAR in every cycle except the end of the solve. The earlier record of the
draw came from two runs of the same command about 45 minutes apart. Only the second had the
check that SINGULAR keeps its old value while path 0 is solved, added by commit c04d59d
("Revision 1.1 testbench patch: SINGULAR held through an aborted update and through the solve").
That check catches the mutant in ``tone``::

    BENCH FAIL tone: update with an ABORT at F+4: SINGULAR reads 000000ff during the solve, 00000000 before it

The bench runs with fixed seeds (``+verilator+seed+1``), so a run on the same sources gives the
same verdict. Run ``so_s2`` and the run after the changes both list 101 as caught by ``tone``.

Mutant 92 and the swap run
--------------------------

The mutant inverts the select of bit 13 of the canceller's SHIFT5 set, which is bit 1 of
segment 3's shift in bank 0. Bank 0 then keeps that bit at its own swap and takes the new value
at bank 1's swap. No run changed SHIFT5 between updates, so both values were equal. Changing it
alone was not enough either. With the thresholds of the ``swap`` run, segment 3 holds envelopes
of 33 to 104, where t5 rounds to 0 and no shift shows. A scratch copy with SHIFT5 alternating
by 2 per segment passed on the mutant.

The ``swap`` run now moves every other set's thresholds and SHIFT5 up by three segments, so
segment 3 holds envelopes of 2,068 to 5,193 with SHIFT5 8 in those sets and 33 to 104 with 15
in the others. Every swap rebins most beats and loads new threshold and shift values into the
bank that becomes active. A scratch copy of the RTL with the mutant then fails::

    BENCH FAIL swap: cleaned stream: swap 2 (window 42280..42318): 724 mismatches, first at at 42320: cleaned ffff0002ffff0001, expected 0002ffffffff0001

The unmutated run passes with a depth of 43.0 dB after the last update (48.6 dB before) and
ends at cycle 96,760 (95,897 before).

Mutant 10 and the pivot floor
-----------------------------

The pivot compare of the solver's program takes bit 19 of the pivot's key as 0, so a pivot
with that bit set compares lower. That only matters when PIVOT_FLOOR lies less than 2^19 units
of the last place below the pivot, within about 6%. The bench's floors are powers of two, and
the mutant passing every run shows that no pivot came that close to one with the bit set.

The first copy-edge update of the ``singular`` run chose the lowest power of two at which all
four pairs of old and new LAMBDA and floor give different SINGULAR words. It now chooses the
lowest floor of the form "G(0,0) of one segment with bits 19 to 0 set to 0x7FFFF", taken only
from segments whose binary32 G(0,0) has bit 19 set and which that floor leaves first valid in
their path, with the same four-pair condition. The first valid segment is solved without the
penalty, so its first pivot is G(0,0) itself. The bench converts the sum to binary32 with the
solver's rounding. On seed 1 the floor is 0x41F7FFFF, and the expected SINGULAR word moves from
dfdf to efdf. A scratch copy with the mutant reads::

    BENCH FAIL singular: copy edge: SINGULAR reads 0000dfdf, expected efdf for the LAMBDA and floor written by F + 6930

The lane-cycle figure from the same writes is unchanged (27.00). The run ends at cycle 70,783
(70,854 before).

Mutant 11, proved
-----------------

The mutant loads bit 5 of ``clear_addr`` as 0 in the states that leave the address alone. The
clearing starts at 0 in CAPTURE and ends only when the address wraps from 127 to 0, and an
abort returns to IDLE, so the address is 0 in ACCUMULATE, SOLVE, SWAP, GUARD and the unused
codes. Case ``s2-11`` of the patched copy's mutant proofs builds a miter of ``update_ctrl``
(``ACC_LANES`` = 1) against a copy that clears bit 5 in every state but IDLE and CAPTURE, with
every input free and every output compared. ABC's pdr proves it in 8 s (436 latches). Its
control clears bit 0 in every state but IDLE and fails in frame 2.

Mutants 93, 107 and 108, by reasoning
-------------------------------------

Mutant 93 loads ``const_k`` in every cycle except the first cycle of PREPARE. The register is
read only through ``constant()``, by the x and y operands of a program word that addresses
entry 66, and words issue from PREPARE count 6 until DRAIN ends. Its value depends on ``seg``
and the shifts. ``seg`` changes only on the edge into PREPARE, and the shifts are the update's
snapshot, which is loaded only while the update sequencer is idle, when the solver is idle too.
From PREPARE count 1 on, both copies therefore hold the value of the current segment, and they
can differ only in IDLE and in the first two cycles of PREPARE, when no word reads them. A read
can remain in the operand register in the cycle after a core reset, but the reset has cleared
every stage's valid bit. A shadow-register proof like that of mutant 109, with the shifts held
while the solver is busy, was undecided after 600 s of pdr (1,231 latches, 20,182 gates). Its
control, the shifts of SHIFT3 in place of SHIFT5, failed in frame 9.

Mutant 107 acts on the multiplexer of the reset branch. Outside reset ``out_dest`` takes the
values of its else branch, and forcing bit 1 of those would address every coefficient word
wrongly, which every run would catch. The stuck input is the held value, so the mutant clears
bit 1 of ``out_dest`` while the core reset is asserted. Every reader of ``out_dest`` counts only
while ``out_busy`` is set: the increment and the end test are under ``out_busy``, and the word
address and the shift offset enter the output pipeline in the same cycle as its valid and last
flags, which are ``out_busy`` terms. The reset clears ``out_busy``, and only ``out_request`` sets
it again, on the same edge that loads ``out_dest``. The stale write after a reset (the
specification's reset section) takes the address that travelled beside its ``out_last`` bit
before the reset, not ``out_dest``.

Mutant 108 loads lane 0's first fifth-order history in every cycle, valid or not. The history
is read through ``t5_last`` into the next history and into the delayed terms of ``phi_b``. A
lane streams its passes back to back, so ``t5_valid`` is high for one unbroken stretch per lane
start, and its first sample is sample 0 of a pass, where ``t5_clear`` replaces the history by 0.
A valid sample with ``t5_clear`` low therefore always follows a valid sample, whose load is the
same in both copies. The terms that an invalid cycle forms enter no accumulation, because bank
writes and forwards are issued only for samples tagged with ``tag_use``. At most they reach the
bank's write data pins while the write enable is low.

Mutant 5 and the rounded first pivot
------------------------------------

The mutant sets bit 4 of ``exp_n`` in ``exp_n + 1``, which is used only when rounding carries
out of the 24-bit significand. The result is then 2^16 times too large when the exponent of the
unrounded sum has bit 4 clear (biased 128 to 143 or 160 to 175). Adder 0 forms the real part of
every solver operation, and the one sum that a port shows directly is the penalised first
pivot G(0,0) + (LAMBDA w0) w0, which SINGULAR compares with PIVOT_FLOOR. With a negative
LAMBDA that pivot can be rounded up to a power of two with a carry, and with the floor at that
power of two the segment is singular by the rounding alone. The mutant's pivot is 2^16 times
larger and passes.

The case needs a segment after the first valid one with G(0,0) in (2^E, 1.5 x 2^E), E from 2
to 17, so that a binary32 LAMBDA can put the exact sum within half a unit under 2^E. We listed
G(0,0) of all 22 updates of the bench. Only the last update of ``swap`` had such a segment, by
chance, and that update sets the depth that the run measures. The ``singular`` run cannot hold
the case: in its main update every G(0,0) that is not 0 lies above 2^22, and in the copy-edge
updates G(0,0) grows with the segment, so no later segment lies just above a power of two that
an earlier valid segment exceeds. Its floors are also fixed by the checks of the copy edge and
of mutant 10.

Update 2 of ``swap`` has segments 6 and 7 above the multitone's envelope and writes LAMBDA during
its capture, so it can take the case without adding an update. THR6 of the raised sets is now
16,384 in place of 18,000, which with SHIFT3 1 for segment 7 makes w0 = 1. One beat of path 0,
128 beats into the capture (I = 24,000, Q = 0, envelope 17,578), is the only sample of segment
7, with G(0,0) = 161,880. When the capture is in, the bench writes LAMBDA = -(161,880 - 2^17 +
2^-8) = -30,808.00390625 (c6f0b002) and PIVOT_FLOOR = 2^17 (48000000), in the accumulation and
far ahead of the solver's copy. The exact pivot is 2^17 - 2^-8, half a unit in the last place
under 2^17, so round to nearest even gives 2^17 with a carry at biased exponent 143.

The bench predicts SINGULAR for any LAMBDA and floor (``pivot_singular``), rounding each product
and the sum as the solver does, and it checks the carried coefficients of every singular
segment. Before the RTL run the case was tried on the bit-exact model, with random data in
segments 3 to 5 and the same beat in segment 7: SINGULAR of that path is e7 from the model and
67 when the model's adder forms the mutant's result. In the bench the update reads::

    swap: segment 7 of path 0 has G(0,0) 161880, w0 1.000000, LAMBDA c6f0b002
    swap: update 2 SINGULAR 0000c7c7, expected c7c7

A scratch copy of the RTL with the mutant in ``g_adder[0]`` alone fails::

    BENCH FAIL swap: swap: update 2 SINGULAR reads 0000c747, expected c7c7 with the first pivot of path 0 segment 7 rounded up to the floor
    BENCH FAIL swap: swap, update 2: path 0 segment 7 term 0 re reads 0, segment 6 carried gives -14144.0

Update 2 used LAMBDA 1000 and a floor of 16 before. With segments 1, 2, 6 and 7 of both paths
singular it solves faster (16,237 cycles against 17,000), so the run ends at cycle 96,016
(96,760 before) and the beats after it move. The PIM of update 4 is drawn from the random
sequence at a different point, and the depth after the last update reads 35.3 dB (43.0 dB
before), above the 25 dB that the run requires.

Results
-------

Run ``so_s2b`` repeats the seed-2 command with the changes for 10 and 92, and ``so_s1`` is
``signoff run signoff/thornback_abort.toml --only design,bench,coverage,mutants``. Runs
``so_s2c`` and ``so_s1c`` repeat both with the case for mutant 5.

=========================== ================ ================ ================ ================ ================
Figure                      ``so_s2``        ``so_s2b``       ``so_s1``        ``so_s2c``       ``so_s1c``
=========================== ================ ================ ================ ================ ================
draw                        ``--seed 2``     ``--seed 2``     default          ``--seed 2``     default
mutants caught              27 of 30 (90%)   28 of 30 (93.3%) 27 of 30 (90%)   29 of 30 (96.7%) 27 of 30 (90%)
control draw caught         16 of 20         17 of 20         18 of 20         17 of 20         18 of 20
survivors                   5, 10, 11, 92,   5, 11, 93, 107,  0, 7, 19, 98,    11, 93, 107,     0, 7, 19, 98,
                            93, 107, 108     108              109              108              109
mutants check, wall time    1,442 s          1,261 s          1,415 s          1,242 s          1,466 s
bench                       16 of 16 items   16 of 16 items   16 of 16 items   16 of 16 items   16 of 16 items
coverage, lines             not run          not run          99.6%            not run          99.6%
coverage, branches          not run          not run          98.3%            not run          98.6%
=========================== ================ ================ ================ ================ ================

The default draw keeps the five survivors of the released design, each with its proof or reason
in run record mutant_survivors. In ``so_s2c`` mutant 5 is caught by ``swap``, and 10, 92 and
101 are still caught by ``singular``, ``swap`` and ``tone``. The case adds one branch to the
coverage (687 of 697 branches, 2,312 of 2,321 lines). ``make abort-function`` passed in the
patched copy for the changes to 10 and 92: 47 model tests, random starts (6 of 6), lane order
of ``workload``, ``worstcase`` and ``singular`` (27.00 lane cycles per path and sample), the
four-state run, and the mutant proofs with ``s2-11`` proved and its control failing.

Bench run times from signoff's bench logs, on four cores beside other work, so the CPU times
move by a second or more from load alone. The simulated cycles are the better measure.

============== ========= ========== ========= ========== ========== ===============================
Run            ``so_s2`` ``so_s2b`` ``so_s1`` ``so_s2c`` ``so_s1c`` cycles
============== ========= ========== ========= ========== ========== ===============================
continuity     4.5 s     5.6 s      4.5 s     6.3 s      5.4 s      unchanged
core_reset     1.2 s     0.9 s      1.3 s     1.3 s      1.1 s      unchanged
grid           0.5 s     0.6 s      0.7 s     1.0 s      0.7 s      unchanged
recapture      1.9 s     1.5 s      2.5 s     2.3 s      2.4 s      unchanged
registers      4.7 s     3.7 s      4.0 s     6.7 s      6.1 s      182,388 in each
reset_ahb      2.6 s     2.4 s      1.9 s     2.2 s      2.5 s      unchanged
singular       2.4 s     3.2 s      2.1 s     3.2 s      2.8 s      70,854, then 70,783
stream         3.3 s     3.3 s      3.5 s     3.4 s      4.1 s      unchanged
swap           4.2 s     4.0 s      4.4 s     5.0 s      3.9 s      95,897, 96,760, then 96,016
tone           3.8 s     4.0 s      2.2 s     3.4 s      3.1 s      unchanged
workload       0.9 s     0.9 s      1.1 s     1.0 s      0.8 s      unchanged
worstcase      5.7 s     3.7 s      3.8 s     5.3 s      5.4 s      unchanged
total          35.8 s    33.7 s     32.0 s    41.3 s     38.3 s
============== ========= ========== ========= ========== ========== ===============================

In ``so_s1`` the runs' wall times added up to 40.6 s (``swap`` 8.1 s against 4.4 s of CPU),
because the model tests and the Verilator builds of ``make abort-function`` shared the same four
cores at the time. The bench check passed there too.

In ``so_s2c`` the bench check passed with a note::

    note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Every run was slower there, ``registers`` by 2 s with the same cycles, so the machine's load
moved the total and not the case. Two benches built with the same options from the sources
before and after the case, run in turn on one core, took 3.77 s and 3.47 s before and 3.72 s
and 3.66 s after for ``swap``.

Not run: gate simulation, equivalence and the flow, since neither the RTL nor the gate patch
changed, and the released configuration's checks, since no released file changed. The solver
proof of mutant 93 was tried and left out of the proofs after it stayed undecided. After the
case for mutant 5, ``make abort-function`` was not run again. None of its steps runs ``swap``.

Second draw on release 1.2's RTL (mut_seed2)
--------------------------------------------

Run ``mut_seed2`` is ``signoff run signoff/thornback.toml --only mutants --seed 2`` at commit
2259270, whose RTL and bench hold revision 1.1's abort and the two repairs of release 1.2,
pinned to three cores (``-j 3``) beside the successor's ``--release`` run. It took 1,149 s and
ended::

   PASS  mutants      2 of 2 items passed, 1149 s
           note: survivor 11 (all): rtl/update_ctrl.sv:142: u_update_ctrl.clear_addr[5] stuck at 0 in 'CAPTURE: begin', in the logic of u_update_ctrl.clear_addr (Yosys's $pmux, pin A, bit 5 of 7)
           note: survivor 93 (control): rtl/solver.sv:1195: 'state == PREPARE && prepare_count == 3'd0' inverted as the condition of 'if (state == PREPARE && prepare_count == 3'd0) begin', in the logic of u_solver.const_k
           note: survivor 107 (control): rtl/solver.sv:1570: u_solver.out_dest[1] stuck at 0 in 'if (rst) begin', in the logic of u_solver.out_dest (Yosys's $mux, pin A, bit 1 of 3)
           note: survivor 108 (control): rtl/basis.sv:451: g_lane[0].u_lane.basis_unit.t5_valid stuck at 1 as the condition of 'if (t5_valid) begin', in the logic of g_lane[0].u_lane.basis_unit.t5_history_first

Its items read "29 of 30 caught (2 others proved equivalent)" (96.7%) and, in the control draw,
"17 of 20 caught" (85%). Mutants 5, 10 and 92 are the same changes as on revision 1.1, and the run's
mutants.csv lists them caught by ``swap``, ``singular`` and ``swap``, the runs that the table
above names, which the tree now holds. The four survivors are the same changes as the table's. ``tests/mutant_proofs.py`` run for ``s2-11`` and
``s2-11-control`` on the same tree gave ``proved`` for the survivor and a counterexample in
frame 2 for its control. The reasons for 93, 107 and 108 above were read against the same lines
of the present RTL (rtl/solver.sv lines 1195 and 1570, rtl/basis.sv line 451); both files are
unchanged since 7929daa (``git diff 7929daa 2259270 -- rtl/`` lists neither). No proof of the
three was run.
