========================================
Cell classes and congestion of the slice
========================================

1 Build
=======

The figures below come from one build of the slice from an empty build
folder, made from the work tree at commit ea5dabf while it held uncommitted
changes, so the layout is not that of any commit. Its routed top holds
55,800 placed cells (taps, fillers and blocks left out, as in the sign-off
count), with setup at +14.9 ps (SS) and hold at +5.5 ps (FF) in the flow's
own figures. ``make cells-slice`` writes ``cell_classes.rpt`` from the
database after the repair stage (``5_eco.odb``), and ``make
congestion-slice`` writes ``zt_slice_congestion.png`` and
``congestion_map.rpt`` from the router's congestion report, all in
``build/zt_slice/reports``.

2 Cell classes
==============

Every instance falls in exactly one class, found from the names that the
flow and the repair steps give, the masters and the clock nets, and the
script stops on any instance outside them. The class table of
``cell_classes.rpt``:

============================  =========  ==========  ===========
Class                         Cells      Area (um2)  Share
============================  =========  ==========  ===========
Logic from synthesis          18,895     1,896.1     33.9%
Logic remapped by repair      280        30.2        0.5%
Registers                     8,264      3,036.5     14.8%
Clock gates                   84         57.2        0.2%
Clock buffers and inverters   386        77.2        0.7%
Bus repeaters                 12,264     1,860.2     22.0%
Hold buffers                  9,183      760.7       16.5%
Port buffers                  1,145      85.2        2.1%
Other repair buffers          5,293      535.9       9.5%
Tie cells                     6          0.3         0.0%
Placed cells                  55,800     8,339.5
Taps and end caps             6,067      176.9       not counted
Fillers                       1,915,072  55,572.5    not counted
Pipes and ROB macros          7          57,234.9    not counted
============================  =========  ==========  ===========

The placed cells leave out the same instances as the sign-off count, which
gave the 56,329 of the last sign-off run, and equal the flow's own figure
for this build. Logic, registers, gates and ties add up to 27,529 cells, within two of the
27,527 of synthesis. The other 28,271 cells are buffers added by layout.
A repair buffer counts as a bus repeater when its buffer tree reaches a bus
pin of a pipe. Repeaters behind the AND-OR gates of the shared buses
therefore count as other repair buffers. The bus repeaters serve
``dist_quad`` (3,643), ``wb_data`` (2,568), ``fill_data`` (2,367),
``rob_data`` (1,628) and ``cmt_data`` (1,267). Of them 9,612 carry the
name that repair gives a rebuffered net, 2,377 that of the slew limit and
275 that of the length limit. Of the other repair buffers, 547 stand in the
hub column, which holds almost no other logic.

The clock trees hold 386 buffers and 84 gates. ``clk`` has all the gates
and 362 buffers: 332 from the tree builder, 14 and 3 in front of the pipes'
clock pins (balance on placement estimates and on extracted wires) and 13
on the ROB macros' branch. ``ctl_clk`` has 24 buffers, 17 of them delay buffers
at its root.

The hold buffers were added in three steps: 2,837 remain from the clock
tree stage, the repair round at global route added 5,264, and the repair
stage after routing 1,082. At global route the estimate put the top's
``clk`` insertion at 575.4 ps and hold at FF at -29.5 ps, against 514.3 ps
and +9.2 ps on extracted wires before the last stage. Each hold buffer is
put down to the worst hold path through it, as listed below.

==============================  ======
Path of the hold buffer         Cells
==============================  ======
Input port to top register      4,075
Top register to top register    2,820
Pipe to top register            1,951
Top register to output port     281
Scan input to pipe              40
Pipe to scan output             16
Top register to pipe            0
==============================  ======

The input ports with the most are ``l2_rsp_data`` (2,353 on 256 bits),
``qin_quad`` (1,297 on 384 bits) and ``xdr_data`` (199 on 135 bits), and
``l2_rsp_valid`` has 33. Between the pipes and the top, 1,522 buffers sit
on ``u_pipe2/wb_data`` and 349 on ``l2q_tile`` of ``u_pipe1`` and
``u_pipe2``, while ``u_pipe0`` has 4 on its buses and ``u_pipe3`` none. The
1,024 write-back slot registers of ``u_l2_arb`` stand in the south strip at
x = 350 to 450 um, under the west half of ``u_pipe2``, so its write-back
paths are the shortest.

The same script on the routed pipe found 37,463 placed cells, as in the
pipe's sign-off, and no bus repeaters.

3 Congestion
============

The routing stage's global route ended with 1,998 tracks of overflow on
1,995 gcell edges and, after its repair round, with 2,579 tracks on 2,564
edges. The last sign-off run recorded 2,757. No edge was short of physical
tracks. The first route's congestion table in ``logs/5_route.log`` gives
the overflow by layer, all of it on the horizontal layers but 55 tracks on
M3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             2252115        699920           31.08%             2 /  0 / 277
   M4             1984670        741792           37.38%             1 /  0 / 665
   M6             1294792        426003           32.90%             1 /  0 / 1001

The router named the tightest area at (460.6, 109.4) to (462.8, 111.7) um,
113% of what detailed routing can fill, with 3.3% of the die above
capacity.

The repair round's report (``reports/route_congestion_repair_1.rpt``) lists
each gcell edge, for example:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:18 usage:22 congestion:4
   	bbox = (466.2600, 117.4200) - (466.8300, 117.9900) on Layer -

The overflow by place, from ``congestion_map.rpt``, is given below. The
channels, the hub column and the area over the pipes have none.

===================  ==========  ==========  ============
Place                Horizontal  Vertical    x range (um)
===================  ==========  ==========  ============
North strip          1,713       52          375 to 475
South strip          779         35          375 to 425
===================  ==========  ==========  ============

The picture ``runs/zt_slice_congestion.png`` shows each 4 um tile by its
overflow, from blue (one track) to red (42 tracks, the worst tile, at
x = 404 um on the south edge). Nine tenths of the north strip's overflow
lie within 26 um of the pipes' north edge, over the west half of
``u_pipe2``. The south strip's lies under the ``l2_`` pins, and 38 tracks
stand at the register block on the west edge.

.. image:: zt_slice_congestion.png
   :width: 800
   :alt: Overflow tiles of the slice over the outline of its pipes and macros

The causes, each with its evidence:

- The hub's units gather in the north strip between x = 300 and 550 um,
  which holds 26,000 of its 35,700 cells (3,057 of the 3,503 registers of
  ``u_rob`` stand at 350 to 500 um), while the hub column is 1.2% used.
  Every strip bus of the four pipes ends in this cluster. Of the net
  crossings on the overflowing edges of the north strip, 82% belong to the
  buses (``dist_quad`` 36%, ``rob_data`` 30%, ``cmt_data`` 15%), counted
  with their repeater segments.
- Horizontal tracks are short only. The strips route east and west on M2,
  M4 and M6, because M7 is vertical and M8 and M9 carry the supply.
- The pins add to the same spot. ``qin_quad`` and ``xdr_data`` stand at
  x = 364 to 436 um on the north edge, and the ``l2_`` buses at 364 to
  425 um on the south edge. The south strip's overflow grew from 180 to
  814 tracks in the repair round, which put hold buffers on the
  ``l2_rsp_data`` paths and on ``u_pipe2/wb_data``. Nets with hold
  buffers make 17% of the net crossings on its overflowing edges, and
  ``wb_data`` and ``fill_data`` with their repeaters 60%.
- The strips' height is not the limit. The north strip's upper 24 um carry
  a tenth of its overflow.

4 Proposed changes
==================

The floorplan and placement scripts were not changed. Three changes follow
from the figures above, each to be judged by a layout run:

- A placement blockage with a density limit (``create_blockage -region
  -max_density``) over x = 360 to 480 um and the lower 25 um of the north
  strip, and one over the same x range of the south strip, so that the
  cluster spreads into the upper strip and leaves M2 to the buses.
- The ``qin_``, ``xdr_`` and ``l2_`` pins spread over the whole width of
  ``u_pipe2`` (173 um) instead of about 70 um each.
- A region for ``u_rob`` in the east column beside its macros, which would
  take the reorder bus out of the cluster. The bus from ``u_pipe0`` would
  then run about 700 um, and the distribution bus missed setup by up to
  96 ps when it ran 730 um from pins at the east end.

Hold repair on the global-route estimate, which reads the top's tree 61 ps
later than extraction, may also add more hold buffers to the south strip
than the extracted timing needs. That was not tried.

5 Open
======

The last sign-off run's 2,757 tracks were not reproduced, because that
layout's database was not at hand. The repair stage after routing rewrites
its congestion report with the routing stage's markers, so the overflow of
its incremental route is unknown and the map reads the routing stage's last
report. A global route of the routed DEF by OpenROAD,
for its own heat map, was stopped after 20 minutes without finishing, and
OpenROAD in batch mode draws no markers, so the map is drawn by the script.
The hold attribution rests on placement estimates of the routed database,
and a buffer shared by several paths counts for the worst one only.
``make cells-slice`` and ``make congestion-slice`` were checked through
their report targets in a copy of the build folder, not from an empty one.
