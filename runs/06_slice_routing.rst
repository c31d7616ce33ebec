=============================
Slice clock trees and routing
=============================

1 Flow
======

The slice was taken from synthesis to GDS against the routed pipe's views
(``make place-slice``, then the new targets ``cts-slice``, ``route-slice`` and
``final-slice``, with the pipe's files held by ``make -o``). The top's 7,852
flops were swapped for scan flops after the floorplan and stitched after a
first placement into the top's four chains. Chain 16 holds the 121 ``ctl_clk``
flops of ``u_regs`` alone, so no chain changes clock and no lockup latch is
needed.

===========  ========  =====  ==============
Chain        Clock     Flops  Wire (um)
===========  ========  =====  ==============
16           ctl_clk   121    248
17           clk       2,577  8,411
18           clk       2,577  6,066
19           clk       2,577  6,734
===========  ========  =====  ==============

The clock tree builder balanced each pipe's clock pin against the tree paths
of its view and left the pipes' registers about 40 ps ahead of the top's. One
or two buffers in front of each pipe's clock pin bring the pipe's mean
register arrival (pin arrival plus the pipe's own 209.5 ps) to within half a
buffer of the top's. The ROB macros hang on the register tree through a
buffer beside each macro. The ``ctl_clk`` tree, which serves only the
register block beside its pin, came out at about 63 ps against 470 ps for
``clk``, and 16 buffers in front of its root hold it to the ``clk``
insertion.

2 First route
=============

With the outline of run "Slice placement and the hub" (north and south strips
of 30 and 20 um, 701.46 x 143.10 um), global routing overflowed by 258,000
tracks, with 19% of the die above capacity and up to 335% along the north
strip over ``u_pipe2``. About 2,500 nets crossed the middle of ``u_pipe2``,
against the 1,420 bus wires that the strips were sized for: the bus
repeaters, the AND-OR gates of the shared buses and much of the top's own
logic also stand in the strips.

With strips of 40 and 28 um, 6 to 8% of the die stayed above capacity. The
distribution bus to ``u_pipe0`` detoured to 2.7 times its length, and setup
missed by 385 ps at global route and by 268 ps after repair there.

Three faults of the floorplan showed up on the way:

- The hub region held only the units' registers, and the placer keeps every
  cell out of a region that it does not belong to. Legalization moved
  repeaters up to 109 um, and with new cells joined to the region first, the
  ROB head path still zig-zagged 100 um between the strips (-108 ps after
  placement).
- The pipes stood on a 0.048 um grid, while the pipe's pins are now on M3
  (0.036 um pitch), so ``u_pipe1`` and ``u_pipe2`` had 1,488 pins off the
  tracks and the router stopped.
- The grid's via stacks on the outermost rails stood on the M5 pins of the
  north and south edges (104 router markers, all on M5).

3 Fix
=====

The strips were widened to 50 and 30 um, the hub region was dropped (the
register block keeps its region), the pipes stand on a 0.144 um grid, and the
core leaves one row free along the north and south edges. Cells that stand
inside the register region join it before each legalization. ``scan_en`` is
held constant during global placement, because its timing weight pulled every
flop towards its net, and in the later stages it is timed for hold only.

The table compares the run with the old strips and the final run. Setup is
at the slow corner (SS), hold at both corners.

==================================  ===============  ===============
Figure                              Strips 30, 20    Strips 50, 30
==================================  ===============  ===============
Die (um)                            701.46 x 143.10  691.25 x 173.07
Aspect ratio                        4.90             3.99
Setup WNS after placement (ps)      +7.0             +10.0
Setup WNS after the tree (ps)       +19.7            +46.6
Global route overflow (tracks)      258,000          1,490
Die above routing capacity          19%              3.0%
Setup WNS at global route (ps)      not repaired     -176.1, then +11.7
Router markers                      not routed       0
==================================  ===============  ===============

The final run gave the figures below after extraction.

==================================  ===============
Figure                              Value
==================================  ===============
Setup WNS, TNS at SS (ps)           +43.6, 0
Hold WNS at SS, FF (ps)             +26.0, +10.7
``clk`` insertion at SS, FF (ps)    482.5, 294.0
``ctl_clk`` insertion at SS, FF     475.5, 272.1
(ps)
``clk`` register spread at SS (ps)  97.9
Signal wire (um)                    1,439,010
Top cells, of them buffers          47,555, 20,046
Top cell area (um2)                 7,626
==================================  ===============

The extracted slack rests on the pipes' views and on the ROB macros' typical
views under a 10% derate, so it is an estimate. The ``clk`` register spread
comes from the ROB's gated branches, whose registers arrive up to about
55 ps after the mean, and from the ROB macros' clock pins.

4 Sign-off
==========

``signoff run signoff/zt_slice.toml`` on this layout gave SIGNOFF FAIL, with
21 checks passed: lock, size, design, equiv, coverage, bench, placement,
crossings, rtl, power, electrical, parasitics, slack, corners, exceptions,
clocks, constrained, sdc, macros, routing and goals. Its figures are below.

==================================  ===============
Figure                              Value
==================================  ===============
Setup slack, ``func`` at SS (ps)    +49.0
Hold slack at SS, FF (ps)           +23.5, +10.3
Setup slack, ``shift`` at SS (ps)   +4,316
``clk``, ``ctl_clk`` latency at SS  493.0, 473.6
(ps)
Same at FF (ps)                     303.6, 271.2
Clock skew, port skew (ps)          66.4, 41.1
Clock slew (ps)                     47.2
Router markers                      0
Power (mW)                          167.2
==================================  ===============

The failing checks are listed below.

===========  =========================================================
Check        Finding
===========  =========================================================
structure    ``axi_bresp`` and ``axi_rresp`` are constant, and
             ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` are unread, as
             the interface specification says, with no allowance listed
gatesim      the 12 runs on the synthesized netlist stop on the
             ``u_pipe2.u_pass_mask`` queue check, from all three random
             start states; the 12 runs on the final netlist pass
mutants      24 of 30 caught, 80% against 85%
lvs, drc     ``zt_pipe`` is not drawn as in its own GDS: the top and the
             pipe each have a via cell ``VIA_VIA45_1_2_58_58``, drawn
             differently, and the merge kept the top's in both, which
             also gave 2,964 M4 markers inside the pipes
grid, ir     no ``[power]`` sources in the configuration
levels       the pipe's own run says FAIL, and the RTL has changed since
record       no row for the slice in ``runs/signoff.csv``
===========  =========================================================

The GDS merge now renames the top's copy of a via cell that a pipe draws
differently. The GDS streamed again from the same DEF holds the pipe's 190
cells exactly as the pipe's own GDS, but drc and lvs were not run on it.

5 Open
======

The outline is 4.0:1 against the specified "about 5:1". The hub rows are
2.1% used, because the placer spreads the hub's logic along the strips west
of the ROB column, so a narrower hub or a region that holds all of the hub's
logic apart from the bus gates could give back part of the strips.

The floorplan check fails on chains 0 to 15, which pass through the pipes
and which it follows as if they had to hold flops of the top.
