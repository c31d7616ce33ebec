=======================================
Pipe clock tree, routing and sign-off
=======================================

1 Result
========

``make cts-pipe route-pipe final-pipe`` took the placed 16-tile pipe of run
"Pipe placement at 16 tiles" through the clock tree, routing, fill,
extraction and GDS, with the slow (SS) and fast (FF) Liberty loaded together
in every stage. On six threads the three stages took 25 s, 26 s and 36 s, and
the timing views 38 s. Sign-off was then run on the final DEF and GDS.

The table below gives the figures of each stage. Setup slack is at SS and
hold slack at SS and FF, in ps. Clock figures are the registers' arrivals
(macros left out), midway between early and late. The tree and global-route
columns use estimated wires, and the final column the extracted SPEF.

==================================  =========  =========  =========  =========
Figure                              Tree       Global     Global,    Final
                                               route      repaired
==================================  =========  =========  =========  =========
Setup WNS at SS                     +18.8      +3.7       +17.2      +14.3
Setup TNS at SS                     0          0          0          0
Hold WNS at SS                      +14.1      +15.1      +20.5      +17.4
Hold WNS at FF                      +10.0      +3.5       +11.4      +7.0
Insertion delay at SS / FF          221 / 127  224 / 127  224 / 127  210 / 119
Register spread at SS / FF          17 / 23    22 / 22    22 / 22    19 / 16
Cells (no macros, taps, fillers)    37,014     37,014     37,882     37,882
Buffers                             5,488      5,488      6,356      6,356
Cell area (um2)                     6,473.3    6,473.3    6,554.7    6,554.7
Utilization, macros and taps        62.8%      62.8%      63.5%      63.5%
SLVT share                          0%         0%         0%         0%
==================================  =========  =========  =========  =========

Global routing on M2 to M6 (clock nets on M4 to M6) ended with no overflow
after four extra rounds, at 29.0% of the resources, with the tightest gcell at
99% of what detailed routing can fill. The detailed route closed with no
violation, 261,893 um of wire and 400,318 vias, and no wire on M7. The antenna
check found nothing, as ASAP7 has no antenna rules.

2 Clock tree
============

The tree is built from ``BUFx12f`` at the root and LVT buffers down to 380
leaf buffers (446 in all, depth 5 to 6), with the clock wire estimate taken
from M5 in place of the platform's 51 ohm/um. The builder reported a latency
of 209.9 to 225.2 ps and 15.4 ps of skew. The four depth macros leave the
clock net before the tree, and after it each is driven by a ``BUFx4`` of its
own, placed beside the driver of the nearest ungated leaf net (5 to 49 um
from the macro's pin).

3 Repairs and decisions
=======================

Buffers were put on every port (755 inputs and 495 outputs), because the
sign-off electrical check wants one between each switching port and the
logic, and the ports of the pipe go straight to registers.

The first tree run kept 15 ps of hold in hand at both corners. It inserted
5,056 hold buffers, nearly one on every scan link, and took the cells from
32,701 to 39,174. With 10 ps in hand the count fell to 2,362. That still
leaves more than the 4 to 6 ps that flat timing at the top is expected to
lose inside a block.

At global route the setup WNS fell to +3.7 ps and FF hold to +3.5 ps, under
the margins of 5 and 10 ps, so timing was repaired on the global routes
(sizing and 874 hold buffers) before detailed routing. The stage starts
detailed routing only when setup and hold are both above -10 ps.

The first routing run stopped at fill (DPL-0050, no filler for the LVT
implant). Fillers of both Vt in use are now placed. Only plain fillers are
used, because decaps placed after routing can break spacing to the wires.

4 Sign-off
==========

The first sign-off run failed the clock slew at the typical corner:

::

    fail slew/func/TT: 68.571 ps (at most 60), u_fill.wb_data[48]$_DFF_P_/CLK; 41 of 10243 pins over

The 41 registers all hung on ``clknet_leaf_77_clk``, the leaf net on which the
macro ``u_bank0_lo`` had been put, 41 um from the leaf driver. The macro's pin
and wire slowed the edge of the whole leaf. With a buffer of its own for each
macro the worst register clock slew at TT fell to 45.9 ps. This cost 544 more
hold buffers at the tree, mostly into the macros, whose clock now comes one
buffer later.

===================================  ===============  ===============
Sign-off figure                      First run        Second run
===================================  ===============  ===============
Clock slew at TT                     68.6 ps (fail)   45.9 ps
Clock skew                           34.9 ps          18.5 ps
Port skew                            24.3 ps          10.4 ps
Setup slack, func at SS              +30.2 ps         +23.0 ps
Hold slack, func at SS               +17.7 ps         +16.9 ps
Hold slack, func and shift at FF     +6.7 ps          +7.1 ps
Placed cells                         37,359           37,882
Utilization                          63.0%            63.5%
Wire length                          264,241 um       261,893 um
Static IR drop                       0.66%            0.66%
Power (workload)                     31.48 mW         31.49 mW
DRC markers judged                   0                0
===================================  ===============  ===============

The second run gave SIGNOFF FAIL with two checks failing, neither of them in
the layout:

- ``structure``: ``cmt_data[132]`` is an unread input. It is the top bit of the
  5-bit tile slot on the commit bus, which is zero at 16 tiles.
- ``gatesim``: all 24 runs (synthesized and final netlist) fail when every
  register starts at one, at the first edge (1 ns), on the assertion
  ``quad id queue of pipe 0 overflow`` in ``zt_cb_merge``. The hub's
  registered reset starts high in that run, so the assertion judges the
  queue count before the reset has reached it. The runs from random start
  states pass.

Every other check passed or had nothing to judge, among them slack (36
items), clocks, electrical, routing, drc (17,271 markers in the 11 rules that
stock blocks break too), lvs, ir, equiv and mutants (86.7%). The second run
was made with ``--record``, which wrote the pipe's figures to
``runs/signoff.csv``.

5 Answer
========

Both failures are answered in commit 2b5645f: the unread bit is listed under
``[[allow]]`` with its reason, and every assertion block of the RTL now waits
for the first reset, which a Verilator run of the testbench from all ones
(``+verilator+rand+reset+1``) then passed. No whole sign-off run has been made
since.

6 Not done
==========

The fakeram timing views are typical only, so slack on paths through the
depth macros is an estimate. No ECO round was needed. Flat timing of the pipe
inside the slice was not run.
