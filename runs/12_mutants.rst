====================================
Mutant survivors and the bound tests
====================================

1 Cause
=======

The sign-off command draws 30 mutants over all modules of a level and 20 more
in its control logic, and runs the testbench's twelve runs against each. The
pipe's mutants are simulated in all four pipes of the slice. Both levels were
run with ``--only design,bench,mutants -j 4`` at commit ea5dabf, whose RTL is
the frozen RTL of commit 58c21ec. Each level lost 4 of the 30:

.. code-block:: text

   zt_pipe   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   zt_pipe   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   zt_slice  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   zt_slice  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note: survivors were not tried for differences that no output uses: the design is too large

Three of the pipe's survivors sit in the depth-key logic of the tile bound,
and the bench never brought them a case. The writers of the ``bounds`` run
set each edge of a bound with depths whose keys differ in byte 1, or by 1 to
60,000 steps at random, so byte 0 of a key compare seldom decided the quad's
minimum or maximum. The L2 model fills every tile with depths in
[0.5, 0.75), so no fill carried a NaN. The probes of a bound that a fill
alone sets (runs ``functions`` and ``registers``) stand at 0.25, 0.5, 0.75
and 0.9, where a fill range that is 2^19 steps (about 0.03) too high shows
only by chance.

2 Tests
=======

Both new tests are part of the ``bounds`` run, so the list of runs in the
design files is unchanged.

The edge tiles of that run grow from four to seven per pipe. The three new
tiles of each pipe take one of the 12 ordered pixel pairs, and their writers
put the extreme and the runner-up of the quad on that pair, 1 to 128 steps
apart in byte 0 with bytes 3 to 1 equal. The probes on and just inside each
edge are those of the first four tiles.

The fill range test loads 12 fresh tiles (three per pipe) with 0.625, except
for two quads. The quad at position 10 holds 0.375 beside a negative NaN and
the quad at position 5 holds 0.875 beside a positive NaN, on one ordered
pixel pair per tile. A quad that cannot write brings each tile in, and once
the fills are merged, each tile is probed at both edges:

- greater with a less-equal export at 0.375 must be rejected, and one step
  above must not,
- less with a greater-equal export at 0.875 must be rejected, and one step
  below must not.

``REJECTS`` must rise by exactly the 24 probes that the bound rejects. The
``bounds`` run passed on the design with 10 seeds, each from all-ones and from
random starts, and failed with each of pipe mutants 4, 6 and 10 at 8 seeds.

3 Survivors
===========

The survivors and their outcome are listed below. A mutant marked equivalent
was shown so by the logic argument in the table, not by a proof, because the
command's proof did not settle it in its time at the pipe and was not tried at
the slice.

=========  ===============================  ================================  ======================================
Mutant     Change                           Why it survived                   Outcome
=========  ===============================  ================================  ======================================
pipe 4     ``zt_key_range4`` of the fill    No fill carried a NaN.            Caught by the fill range test. A
           range, ``!use_key[j]`` stuck                                       positive NaN at pixel 0 beside the
           at 0 for the maximum (j = 0,                                       maximum at pixel 3 drops the maximum
           i = 3)                                                             (``pixels 1000 rejected early
                                                                              although the exact test can pass``).
pipe 6     ``zt_key_compare`` of pixels 0   Byte 0 never decided a compare    Caught by the byte 0 pairs. The
           and 3 in the tag stage's quad    between an extreme and its        maximum comes out at the runner-up
           range, ``byte_below[0]`` stuck   runner-up.                        (``early reject taken where the tile
           at 1                                                               bound allows a pass``).
pipe 10    ``zt_d32f_key`` of fill pixel    No probe stood at the edge of a   Caught by the fill range test. The
           2, key bit 19 of a positive      bound set by a fill.              minimum 0.375 at pixel 2 reads 2^19
           depth stuck at 1                                                   steps high (``pass mask 0000,
                                                                              expected 0100``).
pipe 17    ``zt_tile_tags``, bit 1 of the   No input reaches it.              Equivalent. The compare decides
           slot number inverted in the                                        ``bound_empty`` only in flush scan
           flush scan compare of                                              cycles. The scan starts from an idle
           ``bound_empty``                                                    pipe (no early-test quad, no merge,
                                                                              no fill outstanding) and holds the
                                                                              tag stage until it ends, so no slot
                                                                              widens and the flag holds either
                                                                              way.
pipe 91    ``zt_quad_range``,               No input reaches it.              Equivalent. A quad that cannot write
           ``can_write`` stuck at 1 in                                        widens with +inf and -inf. NaNs are
           ``widen``                                                          left out of every range, so no bound
                                                                              key lies outside them and the bound
                                                                              is rewritten as it was read. An
                                                                              empty slot then holds exactly the
                                                                              values that an empty slot reads,
                                                                              and ``bound_empty`` is read nowhere
                                                                              else.
pipe 96    ``zt_fill``, ``wb_slot``         A hub grants no earlier than      Equivalent under the partition
           loaded in every cycle except     the third cycle of a request.     interface. Beat 0 is read from the
           the write-back grant                                               previous request's slot only when
                                                                              the grant comes in the first cycle
                                                                              of ``l2q_valid`` together with a
                                                                              credit (section 3.1).
pipe 108   ``zt_tile_tags``,                No input reaches it while         Equivalent with ``scan_en`` at 0.
           ``pipe_number`` loaded without   ``scan_en`` is 0.                 Outside reset every load of the
           ``quad_valid``                                                     head register leaves
                                                                              ``quad_valid`` at 1, so both
                                                                              versions take the same quads
                                                                              (section 3.1).
slice 8    ``zt_sram_256x32`` of the ROB    No input reaches it.              Equivalent. A commit now also writes
           header, write enable stuck                                         the head entry, but the macro returns
           at 1                                                               the old word, and the entry's reorder
                                                                              bus transfer writes it again before
                                                                              its next commit.
slice 22   ``zt_clock_gate``, test enable   It shows only with ``scan_en``    Not testable in the ``func`` mode.
           of ``u_pipe1`` reorder queue     at 1.                             With ``scan_en`` at 1 the design
           entry 6 stuck at 0                                                 reloads every gated register, live
                                                                              queue entries included, and the
                                                                              mutant keeps one entry. The state
                                                                              after a shift is not specified
                                                                              (section 3.2).
slice 25   ``zt_pass_mask`` of              No input reaches it.              Equivalent within the slice with
           ``u_pipe2``, ``pm_qid`` bit 16                                     ``scan_en`` at 0. The pass-mask merge
           high between records                                               loads a lane only while its
                                                                              ``pm_valid`` is high.
slice 26   ``zt_sram_256x64`` of the ROB    It shows only with ``scan_en``    Not testable in the ``func`` mode.
           depth (high), ``~scan_en``       at 1.                             The mutant also reads the macro
           stuck at 1 in the chip enable                                      during shift. Its write enable is
                                                                              still forced low, so only the read
                                                                              data differs, which is not
                                                                              specified after a shift
                                                                              (section 3.2).
=========  ===============================  ================================  ======================================

3.1 Pipe survivors at the pipe's ports
--------------------------------------

A testbench of the pipe alone was not written, because neither pipe mutant
shows at the pipe's ports under the partition interface (specification,
section 7).

Mutant 108 differs from the design only while the head register holds a
quad that was never valid. Every load of the head register leaves
``quad_valid`` at 1 in the next cycle, except during reset, when
``quad_valid`` is held low. A reset also empties the tag store, and no slot
can be written back before the next valid quad has loaded the pipe number
again. A quad of another pipe's hash is valid when it is loaded, so both
versions take its hash.

Mutant 96 leaves ``wb_slot`` at the previous request's slot in the cycle
after a write-back grant, and the slot is read in that cycle only if a
credit arrived together with the grant. The old slot differs from the
granted one only if the grant comes in the first cycle of ``l2q_valid``.
Every signal at the partition is registered at its source and at its
destination, so a hub sees a request one cycle after it rises and can
grant it one cycle after that. The slice's hub raises ``l2q_grant`` in the
third cycle of a request at the earliest and its first credit one cycle
after the grant. A pipe testbench that granted in the first cycle would
model a hub that the interface does not allow.

3.2 Slice survivors with ``scan_en`` at 1
-----------------------------------------

The RTL has no scan multiplexers, so with ``scan_en`` at 1 every gated
register loads its functional input at each clock edge, and the wrappers
hold the macros' chip and write enables low. The specification describes
the ``shift`` mode (section 2.3) but not what the slice holds or drives
after ``scan_en`` returns to 0. A copy of the testbench with ``scan_en``
driven from the bench was run outside the repository. It raised
``scan_en`` for 40 cycles during the ``order_storm`` run (seed 3) and then
let the traffic continue. The results for the design and both mutants are
listed below.

===========  =================================================================  ==============
Pulse start  Design                                                             Mutants 22, 26
===========  =================================================================  ==============
cycle 3000   ``BENCH PASS``                                                     same
cycle 7000   ``quad 261: pixels 1111 rejected early although the exact test     same
             can pass``
cycle 12000  ``L2 request at 09567f3600 for a tile that no quad has used``      same
cycle 20000  ``flush did not finish``                                           same
===========  =================================================================  ==============

The design itself loses state in a shift, so a test that expects the
results of a run without the pulse fails on the design, and no test derived
from the specification can tell the mutants apart from it. The
specification would need one sentence in section 2.3 to settle the case:
"The state of the slice is undefined after ``scan_en`` has been 1, until a
core reset and a control reset have both been applied." With that sentence
both mutants are untestable in the ``func`` mode by definition. The gate of
mutant 22 is checked where the fault would matter, by the scan shift
simulation through every chain of the netlists, in which a gate that stays
closed in shift breaks its chain. No check looks at the chip enable of
mutant 26, which would only cost read power during shift.

4 Figures
=========

Both levels were run again with the new tests. Of the 30 mutants drawn over
all modules, the pipe now loses only mutant 17:

.. code-block:: text

   zt_pipe   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   4,all,caught,"test=bounds,seed=5","rtl/zt_key_range4.sv:47: '!use_key[j]' stuck at 0, in the logic of u_fill.u_range.is_max"
   figures: bench_quads_per_cycle=2 bench_reorder_share=0.1408 bench_early_reject_share=0.1531 bench_notice_latency_cycles=6

The counts and the bench figures of the runs are compared below. The
survivor review of section 3 added no test, and its runs used the testbench
of the second column, which commit 457f242 holds.

============================  ===================  ===================  ===================
Figure                        Commit ea5dabf       ea5dabf with the     Survivor review
                                                   new tests
============================  ===================  ===================  ===================
Pipe, all mutants             26 of 30 (86.7%)     29 of 30 (96.7%)     29 of 30 (96.7%)
Pipe, control mutants         17 of 20 (85%)       17 of 20 (85%)       17 of 20 (85%)
Slice, all mutants            26 of 30 (86.7%)     26 of 30 (86.7%)     26 of 30 (86.7%)
Slice, control mutants        20 of 20 (100%)      20 of 20 (100%)      20 of 20 (100%)
Pipe survivors equivalent     1 of 4, 3 of 3       1 of 1, 3 of 3       1 of 1, 3 of 3
(all, control)
Slice survivors equivalent    4 of 4               4 of 4               4 of 4
Quads per cycle               2.0                  2.0                  2.0
Reorder share                 0.1408               0.1408               0.1408
Notice latency                6 cycles             6 cycles             6 cycles
``bounds`` run                2,299 cycles         3,091 cycles         3,091 cycles
RTL simulation, pipe          7.05 s               7.56 s               not measured
RTL simulation, slice         7.83 s               7.02 s               not measured
============================  ===================  ===================  ===================

The simulation times are the sums of the 12 runs, which vary with the load
of the machine more than with the 792 added cycles.

The slice's count cannot rise with tests, because all four of its survivors
are equivalent in the ``func`` mode. With the new tests, ``--only
design,bench`` passed at both levels with the figures above, and coverage
reached 100% of lines and 97.4% of branches (336 of 345) at the pipe and
100% of lines and 98.0% of branches (725 of 740) at the slice. The gate-level
simulation was not run with the new tests.

In the survivor review both levels were run with ``--only
design,bench,mutants -j 4`` and with ``--only design,bench,coverage -j 4``.
Every group passed, and the survivors were the same mutants as before:

.. code-block:: text

   zt_pipe   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   zt_pipe   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   zt_slice  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   zt_slice  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   zt_pipe   branches 97.391 % (at least 90), 336 of 345 covered
   zt_slice  branches 97.973 % (at least 90), 725 of 740 covered
   figures: bench_quads_per_cycle=2 bench_reorder_share=0.1408 bench_early_reject_share=0.1531 bench_notice_latency_cycles=6

The equivalence of the pipe's four survivors rests on the arguments of
section 3 and was not proved. The testbench copy of section 3.2 ran only
``order_storm`` with seed 3 and four pulse starts.
