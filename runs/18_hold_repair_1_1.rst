=================================
Hold repair and routing of 1.1
=================================

1 Purpose
=========

The layout of commit 9f61bff (run "Floorplan of release 1.1") ended at
+11.33 ps of setup at SS, against the release's 25 ps, with 48,163 placed
cells, against 45,000, and global routing left 162 tracks over the adjusted
capacity. Its worst setup paths started at input ports and carried hold
buffers. The runs below found where those buffers came from, and tried three
ways to take the overflow away.

2 Build
=======

Each run started from a copy of the build folder of commit 9f61bff, with the
routed pipe of release 1.0, and ran at 4 threads from the first stage that its
change touched to the GDS, or to global routing where the table says so. The
figures are the flow's own, on its extraction of the routed DEF (OpenROAD, as
sign-off extracts), not sign-off's. Cells are the top's placed cells without
taps and fillers.

3 Where the hold buffers came from
==================================

The router's hold repair pads ends that already meet its margin, unless it is
told to repair only the ends that miss. In the layout of commit 9f61bff every
stage added hold buffers far beyond the ends below the margin, as the stage
logs show:

.. code-block:: text

   4_cts.log:   Found 1133 endpoints with hold violations.  Inserted 1608 hold buffers.
   5_route.log: Found 1 endpoints with hold violations.     Inserted 2251 hold buffers.
   5_route.log: (second round, none below the margin)       Inserted 288 hold buffers.
   5_eco.log:   Found 181 endpoints with hold violations.   Inserted 1589 hold buffers.

On the final layout the input ports' hold buffers held by +58 ps (median) at
FF on ``qin_quad`` and ``l2_rsp_data``, against the repair's margin of
8 to 10 ps. ``qin_quad[5]`` had held by +45.9 ps after the tree behind one
HB4xp67, and the later stages added four BUFx2 to it. Hold repair was also
free to take a path's setup slack down to zero. The worst path of commit
9f61bff shows both:

.. code-block:: text

   Startpoint: ntc_ready (input port clocked by clk)
   Endpoint: u_notice.read_pointer[2]$_SDFFE_PP0P_
     26.92 1077.83 v input65594/Y (BUFx3_ASAP7_75t_L)
     39.91 1117.74 v hold68209/Y (BUFx4_ASAP7_75t_R)
     29.69 1147.43 v hold72027/Y (BUFx2_ASAP7_75t_R)
            11.33   slack (MET)

The repair stage had started from +28.7 ps of setup on extracted wires, and
``hold72027``, which it added, took the path to +11.33 ps.

Commit 88cbb4e (with 72d2673, the repair's option in the tools folder) has
every hold repair of the slice repair only the ends under its margin, and
keep each path's setup above the stage's setup margin (10 ps at the tree,
20 ps at global route). The repair after routing now keeps 30 ps of setup,
the release's 25 ps and the gap to sign-off's extraction, instead of 8 ps.

The table gives the runs. Run X changed only the repair after routing; run Y
is the flow of commit 88cbb4e.

==========================  ===========  ===========  ===========
Figure                      9f61bff      Run X        Run Y
==========================  ===========  ===========  ===========
Hold buffers added at the   1,608        1,608        1,277
tree
Hold buffers added at       2,251 + 288  2,251 + 288  8 + 0
global route (two rounds)
Setup before the repair     +28.7 ps     +28.7 ps     +40.5 ps
after routing
Hold buffers taken out and  657 and      657 and      31 and 315
added after routing         1,589        196
Setup at SS                 +11.33 ps    +25.30 ps    +40.51 ps
Hold at FF                  +5.56 ps     +8.32 ps     +8.28 ps
``clk`` insertion at SS     504.0 ps     503.9 ps     500.0 ps
Placed cells                48,163       46,770       44,653
Hold buffers in the layout  5,084        --           1,574
Detailed routing markers    0            0            0
==========================  ===========  ===========  ===========

``make cells-slice`` on run Y differs from 9f61bff only in its hold buffers,
5,084 down to 1,574. Every other class stands as before: logic from
synthesis 18,898, registers 8,264, bus repeaters 8,261, other repair buffers
5,567, port buffers 1,291, clock buffers and inverters 445.

4 Global routing overflow
=========================

Run Y's global route ended 121 tracks over the adjusted capacity (15% on M2
to M7), on 119 gcell edges, every one with physical tracks free, and the
route into detailed routing 120. Most of it stands at the north-east corner
of ``u_pipe3`` (x = 727 to 735 um, y = 110 to 122 um), where the north
strip's buses turn into the reorder buffer's column:

.. code-block:: text

   Tightest area (729.6, 118.6) (731.9, 120.8) um: 112% of what detailed routing can fill
   violation type: Horizontal congestion  capacity:17 usage:22 congestion:5
       bbox = (727.3200, 110.0100) - (727.8900, 110.5800)

Of the nets named at that corner, 578 entries are bus segments, 312 repair
buffers' nets and 173 the reorder buffer's own. The routed wires that cross
x = 731 um in the north strip run at 131 a 4 um band at y = 112 to 120 um,
against 57 to 115 above y = 124 um. Three changes were tried:

======  ==========================================  ===========  ======================
Run     Change                                      Overflow     Result
======  ==========================================  ===========  ======================
A       A soft placement blockage at the corner,    3,123        global route ended
        10 x 14 um north of ``u_pipe3``                          its rounds early
B       Routability-driven global placement         2,354        as A
C       A and B, and 50 rounds of global routing    1,398        as A, 1,259 into
        asked for                                                detailed routing, 0
                                                                 markers
D       Run Y's tree, 100 rounds asked for          121          as run Y
E       Run Y's tree, nets routed without timing    83           not built further
        weights
======  ==========================================  ===========  ======================

In runs A to C the router ended its rounds at the sixth or seventh, once no
gcell edge was short of physical tracks, with the overflow spread along the
north strip (x = 300 to 700 um), where run Y's rounds had gone on to the
27th. Asking for 50 or 100 rounds did not change where the rounds end. Runs D
and E ran global routing alone on run Y's database. None reached 0, so the
overflow of 120 tracks stands in ``signoff/pending`` with the layout of
commit 88cbb4e, whose detailed routing leaves no marker.

5 Slew on the bus segments
==========================

A partial sign-off run on run Y's layout (``signoff run --only
slack,electrical,clocks,power,ir``, stopped before its clock check) passed
every setup and hold item and failed the electrical check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 3 pins over; worst bus_repeater59299/A 0.3474 ns (at most 0.32),
          u_pipe1/fill_data[69] 0.337 ns (at most 0.3198)

The flow's own report of the layout of commit 9f61bff had shown the same
pins at up to 416 ps, and no stage acted on them, because the nets between
planned repeaters are kept from repair. The slowest segment was the first of
a ``fill_data`` bit: its repeater stands at the L2 arbiter's driver and feeds
both sides, 374 um of wire to the repeaters 130 um west and east and to two
pipe pins, from a BUFx24.

Commit a48501c has the repair after routing give each bus segment whose
loads see more than 300 ps a BUFx12f for each side beside its driver, or one
halfway to its farthest load when all its loads lie on one side. A first try
released those segments and ran the router's slew repair with 7% in hand
over the whole die: it added 530 buffers on 500 nets and resized 700 cells,
so it was dropped. A second put one buffer at the middle of the loads, which
for a two-sided segment stands beside the driver, and the worst pin rose to
354 ps. The third, committed, split five segments with ten buffers. On run Y's
routed layout it left no slew, capacitance or fanout violator in the flow's
report, with setup +40.51 ps, hold +8.28 ps and 44,663 placed cells.

6 Not run
=========

Runs A and B were stopped in their repair on the global routes. Run C was
routed in detail with no marker (+38.4 ps of setup and -6.8 ps of hold on
extracted wires before its repair) and stopped in the repair after routing.
Runs X and Y were not signed off in whole. Power, IR drop, flat timing and
the testbench on the new netlists come from the recorded sign-off run.
