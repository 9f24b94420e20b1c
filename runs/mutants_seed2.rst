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
5            a rounding carry in adder 0 at an exponent     survives: no run forms such a sum
             with bit 4 clear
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

Mutant 5, left alive
--------------------

The mutant sets bit 4 of ``exp_n`` in ``exp_n + 1``, which is used only when rounding carries
out of the 24-bit significand. The result is then 2^16 times too large when the exponent of the
unrounded sum has bit 4 clear (biased 128 to 143 or 160 to 175, for example sums from 2 to
2^17). It would change the coefficients, so a test can catch it. It needs a sum in adder 0
whose 25 leading bits are all ones (for example G(0,0) = 65,535 plus a penalty term of
1 - 2^-9). Random data gives such a carry about once in 2^24 additions, and no run forms one.
We have not built a case that steers a chosen addition of adder 0 onto it, so mutant 5 stays a
survivor.

Results
-------

Run ``so_s2b`` repeats the seed-2 command with the changes, and ``so_s1`` is
``signoff run signoff/thornback_abort.toml --only design,bench,coverage,mutants``.

===================================== ===================== ===================== =====================
Figure                                ``so_s2`` (before)    ``so_s2b`` (after)    ``so_s1`` (after)
===================================== ===================== ===================== =====================
draw                                  ``--seed 2``          ``--seed 2``          default
mutants caught                        27 of 30 (90%)        28 of 30 (93.3%)      27 of 30 (90%)
control draw caught                   16 of 20              17 of 20              18 of 20
survivors                             5, 10, 11, 92, 93,    5, 11, 93, 107, 108   0, 7, 19, 98, 109
                                      107, 108
mutants check, wall time              1,442 s               1,261 s               1,415 s
bench                                 16 of 16 items        16 of 16 items        16 of 16 items
coverage                              not run               not run               99.6% of lines,
                                                                                  98.3% of branches
===================================== ===================== ===================== =====================

The default draw keeps the five survivors of the released design, each with its proof or reason
in run record mutant_survivors. ``make abort-function`` passed in the patched copy: 47 model
tests, random starts (6 of 6), lane order of ``workload``, ``worstcase`` and ``singular`` (27.00
lane cycles per path and sample), the four-state run, and the mutant proofs with ``s2-11``
proved and its control failing.

Bench run times from signoff's bench logs, on four cores beside other work, so the wall times
move by about a second from load alone. The simulated cycles are the better measure.

============== ============== ============== ============== ==================================
Run            ``so_s2`` CPU  ``so_s2b`` CPU ``so_s1`` CPU  cycles, before and after
============== ============== ============== ============== ==================================
continuity     4.5 s          5.6 s          4.5 s          unchanged
core_reset     1.2 s          0.9 s          1.3 s          unchanged
grid           0.5 s          0.6 s          0.7 s          unchanged
recapture      1.9 s          1.5 s          2.5 s          unchanged
registers      4.7 s          3.7 s          4.0 s          182,388 both
reset_ahb      2.6 s          2.4 s          1.9 s          unchanged
singular       2.4 s          3.2 s          2.1 s          70,854 and 70,783
stream         3.3 s          3.3 s          3.5 s          unchanged
swap           4.2 s          4.0 s          4.4 s          95,897 and 96,760
tone           3.8 s          4.0 s          2.2 s          unchanged
workload       0.9 s          0.9 s          1.1 s          unchanged
worstcase      5.7 s          3.7 s          3.8 s          unchanged
total          35.8 s         33.7 s         32.0 s
============== ============== ============== ============== ==================================

In ``so_s1`` the runs' wall times added up to 40.6 s (``swap`` 8.1 s against 4.4 s of CPU),
because the model tests and the Verilator builds of ``make abort-function`` shared the same four
cores at the time. The bench check passed there too.

Not run: gate simulation, equivalence and the flow, since neither the RTL nor the gate patch
changed, and the released configuration's checks, since no released file changed. The solver
proof of mutant 93 was tried and left out of the proofs after it stayed undecided. No case was
built for mutant 5.
