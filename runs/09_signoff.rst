=======================
Sign-off of both levels
=======================

1 Run
=====

``make signoff RECORD=1 THREADS=4`` ran once on a clean checkout of commit
645203c with an empty build folder. It rebuilt both levels from the RTL to
GDS, ran the sign-off command on the pipe and then on the slice (eight jobs
each), the project's own checks and the hand-off views, and took 174 minutes.
The layouts are the same bytes as those of the runs in "Slice outline at 5:1
and closure": the slice's GDS and final figures were compared and are equal.
The summary that the run wrote:

.. code-block:: text

   pass  final-pipe                  180 s
   pass  signoff-pipe               1523 s
   pass  pipe-views                   36 s
   pass  final-slice                 482 s
   FAIL  signoff-slice              8098 s
   pass  check-power-sources           5 s
   pass  check-floorplan-pipe          5 s
   pass  check-floorplan-slice         8 s
   pass  check-scan-pipe               3 s
   pass  check-scan-slice              7 s
   pass  check-reset-pipe              1 s
   pass  check-reset-slice             2 s
   pass  check-flat-timing            75 s
   pass  check-cell-figures            6 s
   pass  handoff                       9 s

2 Sign-off command
==================

The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS zt_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL zt_slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The slice's one failing check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 7691 s
           fail drop/VDD: 3.228 % (at most 2), 22.6 mV at u_pipe0 (86.391, 69.462)
           fail drop/VSS: 3.0091 % (at most 2), 21.1 mV at u_rob.u_header.u_macro (795.128, 24.864)

Record is not applicable because the run wrote its figures to
``runs/signoff.csv`` (``RECORD=1``). The main figures of the two runs are
below.

==============================  ===================  ===================
Figure                          zt_pipe              zt_slice
==============================  ===================  ===================
Setup slack, func SS            +26.5 ps             +18.3 ps
Hold slack, worst (func FF)     +6.4 ps              +11.1 ps
Setup slack, shift SS           +3,626 ps            +4,286 ps
Clock skew                      15.6 ps              56.8 ps
Port skew                       7.2 ps               25.9 ps
Clock slew (TT)                 49.2 ps              38.3 ps
Static IR drop                  0.665%               3.228% (fails)
Power on the workload (TT)      31.4 mW              167.0 mW
Die                             172.96 x 80.19 um    799.31 x 160.38 um
Core                            168.64 x 75.87 um    799.31 x 159.84 um
Utilization                     63.4%                51.7%
Placed cells                    37,463               57,515 (148,618 with
                                                     the four pipes)
Synthesized cells               30,283               27,527
Registers                       10,447               8,264
DRC and router markers          0                    0
Lines and branches covered      100%, 97.4%          100%, 98.0%
Mutants caught                  86.7%                86.7%
Quads per clock, workload       2.0                  2.0
Reorder share, workload         0.1408               0.1408
Notice latency, uncontended     6 cycles             6 cycles
==============================  ===================  ===================

3 IR drop
=========

The top's grid is fed at bumps of 16 um on a 25 um grid in three rows 50 um
apart, VDD and VSS in a checkerboard, each feeding the M9 straps of its net
under it at four points (188 VDD and 368 VSS points). The drop at the top is
3.23% against its 2% share, and with the pipe's own 0.665% the slice exceeds
the 3% of the specification.

The drop is not in the bump feed or the upper mesh. The analysis draws each
pipe's 31.4 mW (about 45 mA) at the middle of its pin straps, the 14 M6
straps per net that the pipe's grid brings out, 0.288 um wide and 5.4 um
apart. On the VDD strap at y = 70.81 um in ``u_pipe0``, 1.12 mA arrives from
the west and 1.68 mA from the east along the strap to the load point at
x = 86.48 um, fed by the M7 straps that cross it every 10.8 um. The pipes'
pins read 14.8 to 22.6 mV of drop on VDD and 15.7 to 20.3 mV on VSS, while
the clock buffers beside the pipes' south edges read 1.6 to 5.8 mV on VSS.
The ROB macros read 11.7 to 21.1 mV on VSS; the header macro, the worst,
stands at the east edge beyond the last bump column (x = 781.25 um).

The pipe's own run takes its pin straps as ideal, so this part of the drop
falls between the two analyses. Wider M6 pin straps in the pipe, M7 straps
at a finer pitch over the pipes, and a bump column over the ROB macros are
the changes to try, and each must be judged by a whole run. The miss stands
in ``signoff/pending``.

4 Own checks
============

Every own check passed. Their figures are in run "Own checks", section 3.
