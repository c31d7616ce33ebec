=====================================
ROB macro clock branch and sign-off
=====================================

1 Cause
=======

After the grid change of run "Slice power grid" the flow's clock spread at
SS grew from 67.5 to 106.6 ps. A trace of the routed database of commit
968b06b found the registers within 34 ps of each other (524.5 to 558.6 ps)
and the three ROB macros 83 to 91 ps after their mean:

.. code-block:: text

   u_rob_u_header_u_macro_clock67623/Y   BUFx4_ASAP7_75t_L    at 787.5  44.3  arr 628.0
   clkbuf_leaf_11_clk/Y                  BUFx12f_ASAP7_75t_L  at 586.7 137.2  arr 481.3

The macros stand in the east column, and the nearest leaf buffer of the
register tree was 200 um away. The clock tree stage joined each macro to it
through one BUFx4 beside the clock pin, so the whole 200 um stood in one
unrepeated wire (about 145 ps at SS, buffer included). The stage moved the
buffer's input two levels up the tree and stopped, because the drivers
higher up stand no nearer. At commit 645203c the same method had gone four
levels up and left the macros 10 to 19 ps after the registers' mean.

2 Change
========

Commit 665d974 gives the macros a repeated branch of their own. Each clock
pin has a BUFx4 beside it, one BUFx12f fan-out buffer stands in front of the
column, and BUFx8 repeaters every 50 um run back to a buffer of the
ungated tree. That tree buffer is chosen as the one whose arrival plus the
branch's estimated delay comes nearest the registers' mean without passing
it, and the estimate of a stage's delay is corrected from each try. Delay
buffers in front of the fan-out buffer make up the rest. The clock tree
stage printed:

.. code-block:: text

   cts: ROB macros from clknet_5_2_0_clk (314.5 ps, 245 um) through 4 repeaters at 571.0 ps, estimate 464.5, registers 526.6
   cts: ROB macros from clknet_3_1_0_clk (251.5 ps, 217 um) through 4 repeaters at 490.9 ps, estimate 508.0, registers 526.6
   cts: u_rob.u_header.u_macro/clk at 517.9 ps after 1 delay buffers, registers at 526.6 ps

The first try was 44 ps late, since a stage takes about 43 ps rather than
the first estimate of 25, and its branch was taken out again.

3 Figures
=========

The layout of commit 665d974 was built twice, by ``make final-slice`` in a
development folder and by the ``make signoff`` run of section 4, and both
gave the same GDS bytes. The flow's own figures after routing and repair:

==========================  ===================  ===================
Figure (flow's extraction)  Commit 968b06b       Commit 665d974
==========================  ===================  ===================
Setup at SS                 +38.1 ps             +8.5 ps
Hold at FF                  +10.4 ps             +10.8 ps
Clock spread at SS          106.6 ps             74.8 ps
Clock off the mean at SS    90.8 ps              40.0 ps
Cells                       55,235               56,329
Global route overflow       3,116                2,757
Router markers              0                    0
==========================  ===================  ===================

The worst setup path is now the input ``l2_rsp_valid`` into the fill credit
counters of ``u_l2_arb``. It carries five hold buffers (about 170 ps at SS)
on the stem that the port shares with hold-critical branches, and the
flow's repair after routing did not take them off. At commit 968b06b the
worst path started at the output register of ``ntc_data``; why the input
path above lost slack between the two layouts was not traced.

A run of the sign-off command's slack and clocks checks alone on this
layout passed both:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2394 s
   PASS  clocks       16 of 16 items passed, 4891 s
   setup/func/SS 0.010428 ns (at least 0), l2_rsp_valid to u_l2_arb.fill_credit_count[3][0]$_SDFF_PP0_/D
   hold/func/FF 0.010578 ns (at least 0), axi_wdata[27] to u_regs.write_data[27]$_DFFE_PP_/D
   port_skew/func/SS/clk 0.03386 ns (at most 0.05), u_ctl_core.count[3][29]$_DFFE_PP_/CLK at 0.5367, mean 0.5706; 0 of 1324 port registers over
   slew/func/TT 37.626 ps (at most 60), u_l2_arb.wb_credit[3]$_SDFF_PP0_/CLK; 0 of 8264 pins over

4 Whole run
===========

``make signoff RECORD=1`` ran on a clean checkout of commit 665d974 with an
empty build folder and rebuilt both levels to GDS. It was stopped during the
slice's IR check: the tool's own IR log already read 1.76% on VDD, and the
sign-off command fails a pending row under which nothing fails, so the row
``zt_slice:ir`` would have failed the run. Commit 4f37f1c removed the row,
and ``make signoff RECORD=1`` ran again in the same checkout and build
folder. Every layout stage found its inputs unchanged, so the run signed off
the layouts that the first run had built. Its summary:

.. code-block:: text

   pass  final-pipe                    4 s
   pass  signoff-pipe               1539 s
   pass  pipe-views                    4 s
   pass  final-slice                  13 s
   pass  signoff-slice              6857 s
   pass  check-power-sources           3 s
   pass  check-floorplan-pipe          5 s
   pass  check-floorplan-slice         6 s
   pass  check-scan-pipe               3 s
   pass  check-scan-slice              6 s
   pass  check-reset-pipe              1 s
   pass  check-reset-slice             1 s
   FAIL  check-flat-timing            57 s
   pass  check-cell-figures            4 s
   pass  handoff                      13 s

The sign-off command passed both levels:

.. code-block:: text

   SIGNOFF PASS zt_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS zt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir drop/VDD 1.7574 % (at most 2), 12.3 mV at u_pipe1 (271.287, 69.462)
   ir drop/VSS 1.558 % (at most 2), 10.9 mV at u_pipe0 (86.257, 69.335)

The figures of the slice against the run "Sign-off of both levels" at
commit 645203c (the pipe's are unchanged):

==============================  ===================  ===================
Figure (sign-off command)       Commit 645203c       Commit 4f37f1c
==============================  ===================  ===================
Setup slack, func SS            +18.3 ps             +10.4 ps
Hold slack, worst (func FF)     +11.1 ps             +10.6 ps
Clock skew                      56.8 ps              73.2 ps
Port skew                       25.9 ps              33.9 ps
Clock slew (TT)                 38.3 ps              37.6 ps
Clock latency (SS)              522.9 ps             570.6 ps
Static IR drop                  3.228% (fails)       1.757%
Power on the workload (TT)      167.0 mW             167.5 mW
Placed cells                    57,515               56,329
DRC and router markers          0                    0
==============================  ===================  ===================

5 Own checks
============

Every own check passed except flat timing, which failed twice:

.. code-block:: text

   FAIL  u_pipe0: 5 port registers lie over 50.0 ps from the boundary mean, worst 60.06 ps at u_rob.bus_quad[129]$_DFF_P_
   FAIL  u_pipe1: 5 port registers lie over 50.0 ps from the boundary mean, worst 57.22 ps at u_rob.bus_quad[129]$_DFF_P_
   FAIL  u_pipe2: 4 port registers lie over 50.0 ps from the boundary mean, worst 53.88 ps at u_rob.bus_quad[129]$_DFF_P_
   FAIL  u_pipe3: 5 port registers lie over 50.0 ps from the boundary mean, worst 56.53 ps at u_rob.bus_quad[129]$_DFF_P_
   FAIL  hold slack -11.08 ps at 15 endpoints        (func and shift at FF)

Both come from one cause. The mean register arrivals that the check read
are below, with those of commit 645203c:

==========================  ===================  ===================
Mean clk arrival            Commit 645203c       Commit 4f37f1c
==========================  ===================  ===================
Top's registers, SS         523.1 ps             570.7 ps
Pipes' registers, SS        495.3 to 506.7 ps    532.6 to 542.5 ps
Top's registers, FF         326.1 ps             360.8 ps
Pipes' registers, FF        295.2 to 311.1 ps    324.7 to 337.5 ps
==========================  ===================  ===================

The clock tree stage balances the pipes' clock pins against the top's
registers with placement parasitics. For this layout it put the top's mean
at 526.6 ps and the pipes' at 516.8 to 529.8 ps; extraction then added
44 ps to the top's tree and 13 to 16 ps to the pipes'. The top's
registers therefore stand 28 to 38 ps after the pipes' at SS, and the
latest of them that face the pipes (``u_rob.bus_quad``, 607.7 ps) leave the
50 ps window. At FF the input budgets count from the flat mean arrival
(336.6 ps), which the pipes pull 24 ps ahead of the top's registers, and
the short paths from ``qin_quad`` into ``u_dist.dist_quad`` miss hold by
up to 11.08 ps. The sign-off command, which times the pipes by their views
and counts from the top's own registers, saw neither miss.

Both misses stand in ``signoff/pending``. The fix is to balance the pipes'
clock pins again after routing, on extracted parasitics, as a scripted ECO
on the routed database, and it must be judged by a whole run.

6 Balance after routing
=======================

Commit 533b3f0 makes the repair stage after routing measure each pipe on
extracted wires and put BUFx4 buffers in front of its clock pin until the
pipe's mean register arrival is within half a buffer of the top's, ahead of
the stage's timing repair and incremental routing. On the layout of section 3 it
added one buffer a pipe:

.. code-block:: text

   eco: u_pipe0 clock pin behind 1 more buffers, registers at 548.8 ps against 547.2 ps
   eco: u_pipe3 clock pin behind 1 more buffers, registers at 545.0 ps against 547.2 ps
   eco: 1312 cells changed, 2320 nets to route again

The routed result was exported and extracted by the sign-off command's
parasitics check alone (``--only parasitics``), and the own flat timing
check then passed in both modes at both corners:

==============================  ===================  ===================
Figure (own flat timing)        Commit 4f37f1c       Commit 533b3f0
==============================  ===================  ===================
Pipes' mean arrival, SS         532.6 to 542.5 ps    557.5 to 567.9 ps
Top's mean arrival, SS          570.7 ps             570.7 ps
Port skew between levels, SS    60.06 ps (fails)     44.91 ps
Setup, func SS                  +37.7 ps             +16.2 ps
Hold, func FF                   -11.08 ps (fails)    +0.78 ps
==============================  ===================  ===================

The flow's own figures after the stage were setup +9.5 ps at SS and hold
+10.8 ps at FF, with no router marker. The hold margin of the flat check at
FF is under 1 ps on the ``qin_quad`` inputs, and the whole sign-off run of
this layout has not been made, so the two rows stay in ``signoff/pending``
until it is.
