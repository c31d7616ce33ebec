=================
Sign-off of 1.1
=================

1 Purpose
=========

These are the whole ``make signoff RECORD=1`` runs of the release 1.1
layout, each from a clean checkout with an empty build folder, at 4 threads
for the layout and 8 jobs for the sign-off command. Both levels were rebuilt
from synthesis to GDS, signed off, and checked by the project's own scripts.

2 Run at commit 5bd865d
=======================

The summary of the run is below.

.. code-block:: text

   pass  final-pipe                   98 s
   pass  signoff-pipe                959 s
   pass  pipe-views                   18 s
   pass  final-slice                 766 s
   FAIL  signoff-slice              3683 s
   pass  check-power-sources           1 s
   pass  check-floorplan-pipe          3 s
   pass  check-floorplan-slice         3 s
   pass  check-scan-pipe               3 s
   pass  check-scan-slice              5 s
   pass  check-reset-pipe              1 s
   pass  check-reset-slice             1 s
   pass  check-flat-timing            43 s
   pass  check-cell-figures            3 s
   pass  handoff                      52 s

   SIGNOFF PASS zt_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL zt_slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The pipe's GDS, LEF, netlist, routed DEF and its three Liberty views were
byte for byte those that the tag ``v1.0`` builds on the same machine (its
SPEF differs only in the date line). The slice passed every check but the
static IR drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
     fail drop/VDD: 2.6094 % (at most 2), 18.3 mV at clkbuf_leaf_128_clk (774.09, 42.12)
     pass drop/VSS: 1.5314 % (at most 2), 10.7 mV at u_pipe0 (86.257, 69.335)
   PASS  clocks       16 of 16 items passed
     slew/func/TT: 54.74 ps (at most 60), u_rob.entry_mask[188][0]$_DFFE_PP_/CLK; 0 of 8264 pins over

The clock check, which failed on the layouts of commits a48501c and a5edaf5
(run "Clock slew of 1.1"), passed.

3 Static IR drop
================

The worst VDD point stood by the reorder buffer's macros at the east end.
The bump columns started 6.25 um from the west edge, as in release 1.0,
whose outline was 19.5 um wider, so on the new outline the last column stood
23.6 um from the east edge and carried VDD only in its middle row. The
nearest VDD bumps were 39 um and 45 um from the worst point. Commit 82a89de
centres the columns on the outline, on the M9 strap grid (x = 18.75 to
768.75 um), and starts the checkerboard with VDD at both ends of the outer
rows, as release 1.0 had it, because a VDD bump covers one M9 strap of its
net and a VSS bump two. The grid's database did not change, only its feed
points (VDD 180 to 188, VSS 360 to 368). Sign-off's IR check alone on the
same layout (``signoff run --only ir``) then read:

.. code-block:: text

   PASS  ir           2 of 2 items passed
     drop/VDD: 1.906 % (at most 2), 13.3 mV at u_pipe2 (456.183, 69.462)
     drop/VSS: 1.7194 % (at most 2), 12 mV at u_pipe0 (86.257, 69.335)

4 Run at commit 82a89de
=======================

The run at commit 82a89de, again from a clean checkout and an empty build
folder, signed off both levels, and every own check passed:

.. code-block:: text

   pass  final-pipe                   89 s
   pass  signoff-pipe                835 s
   pass  pipe-views                   16 s
   pass  final-slice                 772 s
   pass  signoff-slice              4076 s
   pass  check-power-sources           2 s
   pass  check-floorplan-pipe          2 s
   pass  check-floorplan-slice         3 s
   pass  check-scan-pipe               2 s
   pass  check-scan-slice              5 s
   pass  check-reset-pipe              1 s
   pass  check-reset-slice             1 s
   pass  check-flat-timing            38 s
   pass  check-cell-figures            3 s
   pass  handoff                      49 s

   SIGNOFF PASS zt_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pipe's GDS, LEF, netlist, routed DEF and three Liberty views were byte
for byte those that the tag ``v1.0`` builds on the same machine, and the
slice's routed DEF equals that of the flow of commit 776565b. It renewed
``runs/signoff.csv``.

5 Figures
=========

The table compares the slice's figures with release 1.0 (run "Release 1.0").
Both runs of release 1.1 share their layout, and differ only in the IR drop.

==================================  ==================  ==================
Figure                              Release 1.0         82a89de
==================================  ==================  ==================
Outline                             128,193 um2         120,224 um2
Top's placed cells                  52,521              44,651
Setup at SS, hold at FF             +47.0, +10.5 ps     +32.8, +8.2 ps
Flat setup (SS), hold (FF)          +38.25, +6.41 ps    +32.78, +6.41 ps
Port registers from the mean        23.43 ps            31.47 ps (SS)
``clk`` latency at SS               523.8 ps            504.1 ps
Clock slew at TT                    39.2 ps             54.74 ps
Power on the workload (TT)          166.8 mW            165.3 mW
Top's share (less four pipes)       41.1 mW             39.6 mW
Static IR drop, VDD and VSS         1.76%, 1.56%        1.91%, 1.72%
DRC, LVS                            pass, pass          pass, pass
Notice latency, throughput,         6, 2.0, 0.1408      6, 2.0, 0.1408
reorder share
Mutants caught, slice               86.7%               86.7%
==================================  ==================  ==================

The pipe's figures are those of release 1.0: setup +26.5 ps, hold +6.4 ps at
FF, IR drop 0.665%, 31.41 mW, 37,463 cells. Of the slice's 165.3 mW, the
macros and the hardened pipes take 147.2 mW. The picture shows the layout.

.. image:: zt_slice_1_1_record.png
   :width: 800
   :alt: Routed slice of release 1.1, four pipes in a row, the reorder buffer's column and macros at the east end

6 Not run, and left open
========================

The release run (``make signoff RELEASE=1``) was not made, and no tag v1.1
was set. The global route of the layout ends 121 tracks over the adjusted
capacity, against the release's 0, and that row stays in
``signoff/pending`` (run "Hold repair and routing of 1.1"). The slice's VSS
drop rose from 1.53% to 1.72% with the new bump phase.
