===================
Clock slew of 1.1
===================

1 Purpose
=========

A partial sign-off run on the layout of commit a48501c (``signoff run
--only clocks,electrical``) passed the electrical check and failed the
clock check: 46 of the top's 8,264 register clock pins saw more than the
kit's 60 ps of slew at TT, the worst 63.6 ps at
``u_rob.return_pending[211]$_SDFFE_PP0P_/CLK``. Release 1.0 read 39.2 ps
there. The runs below found where the slew comes from and changed the
repair after routing so that it takes the slew down before its timing
repair.

2 Build
=======

Every run started from the routed slice of commit d662ef2, built from an
empty build folder at 4 threads (its layout equals that of a48501c), and
ran the repair after routing and the final stage. Slews at SS are the
flow's own, on its extraction of the final DEF. Slews at TT come from a
session with the typical libraries on the same extraction, which read
66.3 ps where sign-off's clock check read 63.2 ps on the layout of commit
a5edaf5, so it reads about 3 ps high. Macro clock pins are left out of
the counts, as sign-off leaves them out.

3 Cause
=======

The pins over the limit are the reorder buffer's entry registers in its
column at the east end, at x = 720 to 735 um, most of them in the corner
north-east of ``u_pipe3`` where the global route overflows (run "Hold repair
and routing of 1.1", section 4). The tree builder sized their leaves on
placement estimates, and each drives 25 to 28 registers in a box of about
5 x 7 um. On extracted wires the leaf's own output was not the problem:

.. code-block:: text

   net                   driver        sinks  input    output   worst sink (SS)
   clknet_leaf_152_clk   BUFx8_L       25     115.4    51.5     73
   clknet_leaf_153_clk   BUFx6f_L      28     115.9    58.4     73
   clknet_leaf_154_clk   BUFx12f_L     24     116.2    40.4     70

The wire of such a leaf carries 11.1 fF, against 4.6 fF for a leaf of the
same size elsewhere, and adds 15 to 20 ps to its driver's slew. A wire sets
the slew at every corner alike, so these pins keep most of their slew from
SS to TT: one BUFx16f leaf read 64.0 ps at SS and 59.9 ps at TT.

4 Changes
=========

Commit a5edaf5 sized each leaf whose registers saw more than 65 ps at SS,
on the extraction of the routed layout, to the smallest larger buffer that
brought it under, and routed the resized cells' nets again. It sized 15
leaves and the ROB macro branch's two end buffers, and left one leaf that
no size brought under. The leaves' new routes
through the congested corner were no better, and sign-off's clock check
still read 63.2 ps, now with 60 pins over the limit (partial run of
``clocks,electrical,slack``, the first two passed, the run stopped during
the clock check's audit; the figures are from its timing at TT). The same
commit routes again, in up to two rounds, the nets at any marker that
detailed routing leaves, which took away one end-of-line marker between a
clock leaf and a power rail.

Splitting a leaf in the same repair was tried first and dropped: the new
nets had no parasitics until routed, the timing repair that followed
worked on wrong clock arrivals, and hold at FF ended at +1.36 ps.

Commit 776565b repairs the clock nets in rounds of their own before the timing
repair. A leaf over the target is sized once, and a leaf that no size
brings under, or that is still over after its size, is split in two along
its longer side: the half of its registers further from the driver moves to
a copy of the driver at that half's centre, on the same input net, so that
every register keeps its depth in the tree. Each round routes the changed
nets, extracts the layout again and judges the nets again, for at most three
rounds, so the timing repair sees every new wire. The target at SS is the
limit itself, 60 ps, since these pins keep their slew at TT.

5 Results
=========

The table compares the routed layout before its repair after routing with
the final layouts of three repairs: the sizing of commit a5edaf5, a trial
of the rounds with the target at 65 ps, and the rounds of commit 776565b.
Slews at SS and TT are the flow's, on its own extraction, for the top's
8,264 register clock pins.

==============================  ===========  ===========  ===========  ===========
Figure                          Routed,      a5edaf5      Rounds at    776565b
                                before                    65 ps        (60 ps)
                                repair                    (trial)
==============================  ===========  ===========  ===========  ===========
Leaves sized, leaves split      --           15, 0        16, 6        30, 16
ROB macro end buffers sized     --           2            3            3
Pins over 60 ps at SS           762          662          531          0
Pins over 65 ps at SS           381          180          0            0
Worst pin at SS                 78.5 ps      73.5 ps      64.9 ps      59.7 ps
Worst pin at TT                 --           66.3 ps      59.9 ps      54.8 ps
ROB macro clock pin at SS       104.8 ps     88.4 ps      68.1 ps      59.8 ps
Setup at SS                     +40.51 ps    +42.51 ps    +43.00 ps    +32.78 ps
Hold at FF                      -10.33 ps    +7.54 ps     +8.27 ps     +8.10 ps
``clk`` insertion at SS         500.0 ps     500.5 ps     502.6 ps     502.0 ps
Placed cells                    --           44,669       44,653       44,651
Detailed routing markers        0            0            0            0
==============================  ===========  ===========  ===========  ===========

The trial at 65 ps left no pin over 60 ps at TT in the flow's reading, but
its worst, 59.9 ps under a BUFx24 leaf at ``u_rob.entry_pipe[181][0]``, read
64.0 ps at SS, so the target went down to the limit. The extra splits cost
setup on the reorder buffer's own paths: the worst is now
``u_rob.even_row[3]`` to ``u_rob.head_ready`` at +32.78 ps, above the
release's 25 ps, against +42.5 ps before. ``make cells-slice`` on the layout
of 776565b differs from run Y of run "Hold repair and routing of 1.1" in its
clock buffers (461 against 445, the 16 copies), its hold buffers (1,546
against 1,574) and its bus repeaters (8,271 against 8,261, the ten of the bus
segment repair). The global route of the routing stage is unchanged, 121
tracks over the adjusted capacity.

6 Not run, and left open
========================

The trial at 65 ps was not signed off. The partial sign-off run of a5edaf5
was stopped in the clock check's audit, after its timing had been written.
The ROB's ``u_depth_low`` macro clock pin, which sign-off does not count
among the registers, reads 59.8 ps at SS; its net has one load, so a split
cannot serve it, and it is left as it is. The splits add 16 clock buffers,
which the top's placed cells include.
