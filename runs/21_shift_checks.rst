=========================
Checks in the shift mode
=========================

1 Purpose
=========

The RTL's simulation-only checks were armed by one four-cycle reset after
time zero and never disarmed. In the ``shift`` mode the state of the slice is
undefined until a core reset and a control reset (specification, section
2.3), yet the checks went on judging it. This change set disarms them while
``scan_en`` is 1, adds a testbench that shows the fault and its repair, and
tightens two floorplan checks and two comments in the pipe's constraints.
The gates must not change, and the layouts were rebuilt and signed off
again.

2 Recovery from shift
=====================

The new testbench (``make check-shift-slice``) runs the RTL slice through
400 cycles of traffic on both lanes over 8 tiles, then 40 to 100 shift
cycles (``scan_en`` 1, ``ctl_clk`` divided by 1, random ``scan_in``), then a
core reset of 13 cycles with a control reset of 5 ``ctl_clk`` cycles inside
it, then 2,000 cycles of traffic and a flush. A second slice, held in both
resets from time zero until the same edges, takes the same inputs, and its
outputs are compared every cycle. At commit 706ac2d, before the repair, the
first check fired on the fifth shift edge:

.. code-block:: text

   step: shift for 99 cycles at cycle 431
   ERROR: rtl/zt_final_test.sv:463: [ProcAssertFail] immediate assertion failed
          Time: 435500  Scope: shift_recovery_slice_tb.u_shifted.u_pipe2.u_final_test

Over seeds 1 to 10 the first failure was always in the shifted slice, in the
final test's commit-queue check of one of the four pipes or, for seed 6, in
the reorder buffer's check that the bus mask equals the decision mask. A run
that went on past the first error logged about 10,600 failures from ten
modules, among them the tile tags' busy count decremented at zero, until the
reset reached them.

At commit 0fbc436 the arming counter of each of the fourteen modules with
checks is cleared while ``scan_en`` is 1, and the checks skip those cycles.
``zt_ctl_core`` and ``zt_pass_mask`` take ``scan_en`` as a new input for this.
The testbench then passed on seeds 1 to 8. For seed 1:

.. code-block:: text

   step: resets at cycle 530
   step: checked traffic at cycle 543
   drain: 519 cycles with the flush
   checked: 1065 quads accepted, 242 notices, 1065 pass masks, 8 fills, 8 write-backs
   shift_recovery_slice_tb: PASS, 2555 cycles compared

The bench's self-test leaves one reset out after the shift. Without the
control reset the comparison failed at cycle 556 (``l2_req_addr`` of the
shifted slice 133900, of the reference 10500, since the base written before
the shift survived). Without the core reset it failed at cycle 544 on an
unknown ``qin_ready``.

3 Netlists
==========

The changed code lies inside ``ifndef SYNTHESIS``, so synthesis sees only the
two new inputs, which it drops. A build of 563d19b, the commit whose layout
was last signed off, and the build of the sign-off run of section 5 at
873a088 were made on the same machine at 4 threads. Their synthesized and
routed netlists, routed DEFs and GDS of both levels, and the pipe's LEF and
three Liberty views, were byte for byte equal. ``make equiv-base`` then
proved each level's synthesized and routed netlist of 873a088 equal to those
of 563d19b, register by register from the first frame, with the pipes and
macros as boxes:

=========================  ==========  ====================
Netlist                    Result      Boxes compared
=========================  ==========  ====================
pipe, synthesized          equivalent  4 macros
pipe, routed               equivalent  4 macros
slice, synthesized         equivalent  4 pipes, 3 macros
slice, routed              equivalent  4 pipes, 3 macros
=========================  ==========  ====================

With one AND2 of the base's routed slice turned into an OR2, the slice's
routed proof failed (739 points differ) and the target stopped with an
error.

4 Floorplan checks
==================

The floorplan check of the pipe looked for ``set utilization <number>``,
which the frozen floorplan script no longer has, so it judged the 52% start
at neither level. It now reads the floorplan stage's log line, recomputes
the start from its area sums, and fails when the sums disagree with the
logged percentage, when the line or the log is missing, or when the start is
off 52% by more than 1 point. On the layout of 563d19b it read 0.5199. A log
edited to 6,000 um2 of cells failed:

.. code-block:: text

   FAIL  starting utilization 0.5818 off 0.52 by more than 0.01
   FLOORPLAN CHECK FAIL (1 failures)

The slice's floorplan script stopped only above 47% in the reorder buffer's
column while its message and the outline's derivation (specification,
section 8.1) say 45%. It now stops above 45%. The netlist fills the column to
44.97%, so the outline stays. The guard was not run on a netlist that
passes 45%.

5 Sign-off
==========

``make signoff RECORD=1`` at commit 873a088, from a clean checkout with an
empty build folder, at 4 threads for the layout and 8 jobs for the sign-off
command, took 99 minutes:

.. code-block:: text

   pass  final-pipe                  103 s
   pass  signoff-pipe                884 s
   pass  pipe-views                   15 s
   pass  final-slice                 764 s
   pass  signoff-slice              4085 s
   pass  check-power-sources           1 s
   pass  check-floorplan-pipe          3 s
   pass  check-floorplan-slice         2 s
   pass  check-scan-pipe               3 s
   pass  check-scan-slice              4 s
   pass  check-reset-pipe              1 s
   pass  check-reset-slice             1 s
   pass  check-shift-slice             1 s
   pass  check-flat-timing            35 s
   pass  check-cell-figures            2 s
   pass  handoff                      65 s

   SIGNOFF PASS zt_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures in ``runs/signoff.csv`` came out equal to those of the
run at 82a89de (run "Sign-off of 1.1"), so the file did not change. The
slice's figures are listed below.

==================================  ==============================================
Figure                              Run at 873a088
==================================  ==============================================
Setup at SS, hold at FF             +32.8 ps, +8.2 ps
Flat setup (SS), hold (FF)          +32.78 ps, +6.41 ps
Clock slew at TT                    54.74 ps, 0 of 8,264 pins over 60 ps
Static IR drop, VDD and VSS         1.906%, 1.7194%
Power on the workload (TT)          165.3 mW
Mutants caught, slice and pipe      26 of 30 and 29 of 30
Notice latency, throughput,         6 cycles, 2.0, 0.1408
reorder share
==================================  ==============================================

The pipe's starting utilization read 0.5199 in the floorplan check, and the
reorder buffer's column 45.0% in the slice's floorplan log.

6 Not covered
=============

The RTL has no scan chains, which are stitched in the layout, so in the RTL
test shifting opens the clock gates and holds the SRAM enables low but does
not load ``scan_in`` into the registers. The shift does not scramble the state
as it does in silicon. The routed netlists, which have the chains, are
shifted by the scan shift check, but no gate-level run follows a shift with
both resets and checked traffic. The comparison with a second slice cannot
see a fault that both share. The traffic uses 8 tiles with every output
ready, so write-backs come from the flush alone, and ``scan_out`` is not
compared.
