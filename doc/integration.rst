==================================
Palermo-ZT slice integration notes
==================================

1 Slice
=======

``zt_slice`` is a hard macro of 799.31 x 160.38 um that the chip places 24
times. It holds four hardened depth pipes (``zt_pipe``) in a row, the hub
logic in strips along them and three ROB macros at the east end. It runs
``clk`` at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and ``ctl_clk`` at
half that rate. ``make handoff`` gathers the views of both levels in
``build/handoff``, as listed below for the slice.

=====================  ==============================================================
View                   Content
=====================  ==============================================================
GDS                    routed slice, merged with the pipes' and the cells' GDS
LEF                    abstract, every layer blocked over the outline, pins and grid
Liberty                one view a corner (slow, typical, fast), written without
                       port drivers and with ``scan_en`` free
Netlist                routed netlist, without taps, fillers and decaps
SPEF                   the top's own nets, one file a corner, all three extracted
                       by OpenROAD from the routed DEF with the single set of
                       ASAP7 extraction rules (each pipe takes the pipe's SPEF)
SDC                    one file a mode (``func``, ``shift``) and corner, with every
                       port budget resolved to a plain number (section 5)
=====================  ==============================================================

``MANIFEST.txt`` in that folder names the stage that wrote each view and the
commit. The views of release 1.0 come from the release run at commit db3f300
(run "Release 1.0"), which signed off both levels under the release bars.
Each figure below names the run that it comes from. The flow figures are
read from the flow's reports of the run "Closure of both levels" at commit
fffa706, whose GDS the release run rebuilt byte for byte.

2 Outline, pins and layers
==========================

2.1 Outline
-----------

The sizes below are derived in the specification, section 8.

=====================  ===================  ====================================
Item                   Size (um)            Place
=====================  ===================  ====================================
Slice                  799.31 x 160.38      origin at the south-west corner
Pipe                   172.96 x 80.19       four in a row, ``u_pipe0`` at x = 0,
                                            bottom edge at y = 29.95
Channels               3 x 11.93            between the pipes
North strip            50.24                top's logic and the long buses
South strip            29.95                top's logic, L2 and AXI nets
Hub column             71.66                east end, ROB macros flush with the
                                            east edge
=====================  ===================  ====================================

2.2 Pins
--------

Every signal pin is a 0.024 x 0.084 um rectangle on the die edge, on M5 along
the north and south edges and on M4 along the east and west edges. Pins stand
on the kit's tracks of those layers (0.048 um pitch, 0.012 um offset). The
floorplan fixes a region for each group and placement fixes each pin inside
it. The table gives the span of each group in the routed DEF of the run
"Closure of both levels".

=========  ===================================================  ======================
Edge       Pins                                                 Span (um)
=========  ===================================================  ======================
North      ``clk``                                              x = 401.58
North      ``qin_``, ``ntc_``, ``xdr_``                         x = 363.85 to 435.47
South      ``l2_``                                              x = 363.85 to 424.52
South      ``scan_en``, top chains (``scan_in``, ``scan_out``   x = 721.74 to 727.60
           bits 19 to 16)
South      pipe chains (bits 15 to 0), in four groups of        x = 82.86 to 638.99
           1.44 um under the pipes' own scan pins
East       ``cb_``, ``rst_n``                                   y = 133.16 to 138.06
West       ``axi_``, ``ctl_clk``, ``ctl_rst_n``                 y = 0.78 to 23.92
=========  ===================================================  ======================

2.3 Layers
----------

The layers are used as listed below.

=========  ================================================================
Layer      Use
=========  ================================================================
M1 to M6   pipes' own routing and grid (pipe supply pins are M5 and M6 straps)
M2 to M7   top's signal routing, clock trees on M4 to M7
M7         top's supply straps, crossing the pipes' M6 pin straps
M8, M9     supply mesh only
=========  ================================================================

The abstract blocks M1 to M9 over the whole outline, so the chip routes no
wire across a slice and reaches every pin from outside the edge.

3 Power
=======

3.1 Grid
--------

The top layers of the slice grid are listed below (``flow/zt_slice/pdn.tcl``).

=====  ==========  ===========  ============  ================================
Layer  Direction   Width (um)   Pitch a net   VDD to VSS
=====  ==========  ===========  ============  ================================
M7     vertical    0.544        5.4 um        2.7 um
M8     horizontal  1.6          6.0 um        3.0 um
M9     vertical    1.6          12.5 um       6.25 um
=====  ==========  ===========  ============  ================================

The supply pins ``VDD`` and ``VSS`` of the abstract carry the whole grid, M1
rails to M9 straps with their vias, which makes the LEF about 19 MB. The chip
connects to the M9 straps.

3.2 Bumps
---------

The grid was analysed with bumps of 16 um on a 25 um grid, feeding the M9
straps of their net under them at four points each (188 VDD and 368 VSS
points, ``signoff/zt_slice.power.toml``). The bumps stand in three rows, VDD
and VSS in a checkerboard, as below.

==========  ========================================  ========================================
Row (y)     VDD bumps (x)                             VSS bumps (x)
==========  ========================================  ========================================
30.19 um    31.25 to 781.25 um every 50 um (16)       56.25 to 756.25 um every 50 um (15)
80.19 um    56.25 to 756.25 um every 50 um (15)       31.25 to 781.25 um every 50 um (16)
130.19 um   31.25 to 781.25 um every 50 um (16)       56.25 to 756.25 um every 50 um (15)
==========  ========================================  ========================================

A chip bump plan that differs from this one needs the slice's IR analysis
to be run again with its feed points.

3.3 Static IR drop
------------------

The specification (section 9) gives the slice 3% of static drop, 1% inside a
pipe and 2% in the top, counted from the bump feed points. The analysis
takes every feed point at the nominal supply, so the drop ahead of the
bumps, in the package and the chip's bump network, is the chip's own and is
not part of the 3%.

==========  =======  ==============================  ========================================
Share       Limit    Measured                        Run
==========  =======  ==============================  ========================================
Pipe        1%       0.665%                          "ROB macro clock branch and sign-off",
                                                     pipe sign-off
Top         2%       1.757% (VDD), 1.558% (VSS)      same, slice sign-off
Slice       3%       2.42% worst, 0.58% unused       sum of the two rows above
==========  =======  ==============================  ========================================

The SRAMs were drawn at 3 mW per ``fakeram7_128x64``, 5 mW per
``fakeram_256x64`` and 3 mW per ``fakeram7_256x32``. Only the static drop is
analysed.

4 Clocks
========

4.1 Ports
---------

``clk`` enters at the middle of the north edge and ``ctl_clk`` on the west
edge. ``ctl_clk`` is ``clk`` divided by 2 outside the slice, and the
constraints define it as a clock generated from the ``clk`` port, so the
slice takes their rising edges to be aligned at its two ports. In the
``shift`` mode both ports carry the same 10 ns shift clock.

4.2 Insertion delay
-------------------

Each clock is a balanced tree from its port, and the ``ctl_clk`` tree is
delayed at its root to the ``clk`` insertion, at the clock tree stage and
again after routing on extracted wires. The mean insertion delays to the
slice's registers, midway between early and late, are listed below.

=============  ============  ============  ==========================================
Clock          SS            FF            Run
=============  ============  ============  ==========================================
``clk``        522.1 ps      321.9 ps      flow figures of the run "Closure of
                                           both levels"
``ctl_clk``    523.8 ps      301.7 ps      same
=============  ============  ============  ==========================================

The slice sign-off of the run "Closure of both levels" gives a ``clk``
latency of 523.8 ps at SS, and the own flat timing check of that run puts the
top's registers at 522.05 ps at SS and 321.88 ps at FF.

The ``ctl_clk`` delay is set at SS, so ``ctl_clk`` stands 1.8 ps after
``clk`` at SS and 20.2 ps before it at FF. The pipes' registers are balanced
to the top's. Each pipe's own tree takes 183.8 ps at SS and 106.1 ps at FF
from its clock pin. After routing, the buffers in front of each pipe's clock
pin are sized to the least offset over SS and FF (specification, section 9).
The pipes' mean register arrival, the arrival at the clock pin plus the
pipe's own tree, then stands 6.6 to 12.9 ps after the top's mean at SS and
1.2 to 8.9 ps before it at FF (flow figures of the run "Closure of both
levels").

4.3 What the chip's tree must hold
----------------------------------

The chip's tree must meet three conditions at every slice.

- The rising edges of ``clk`` and ``ctl_clk`` arrive together at the slice's
  two ports. Timed with the project's constraints on the routed layout of
  the run "Closure of both levels", the crossing paths between the two
  clocks kept 45.2 ps of hold at FF from ``clk`` to ``ctl_clk`` and 97.7 ps
  from ``ctl_clk`` to ``clk``, and at least 246.7 ps of setup at SS.
  ``ctl_clk`` may therefore arrive at most 45 ps after ``clk`` and 97 ps
  before it, and any such skew is taken from those margins.
- The chip's registers at the other end of the port paths are clocked at the
  slice's reference point, the edge at the slice's port plus the insertion
  delay of section 4.2. Any skew between them and that point comes out of
  the port budgets of section 5.
- The edge at each clock port is at least as sharp as that of a
  ``BUFx4_ASAP7_75t_R``, which the constraints put on every input, clocks
  included. The Liberty views leave the driver out, so the chip times its
  own driver and wire.

The Liberty views carry the insertion delay in every arc, so a chip tree
balanced against those views meets the second condition.

5 Port budgets
==============

5.1 Budgets
-----------

Each budget is the share of the cycle that the chip takes outside the
slice: for an input the time from the reference point to the pin, and for
an output the time from the pin to the chip's capturing register. The slice
keeps the rest, less 30 ps of setup uncertainty. Every minimum is 0, and the
slice closed hold inside with that. After routing, the hold of the core
inputs is also repaired against the mean arrival over the registers of both
levels, which stood 5.6 ps before the top's mean at FF in the run "Closure
of both levels". The budgets of ``sdc/zt_slice.func.sdc``
and ``sdc/zt_slice.shift.sdc`` are listed below.

===============  ===============================================  ===========  =======  ========
Interface        Ports                                            Clock        func     shift
===============  ===============================================  ===========  =======  ========
Quads            ``qin_valid``, ``qin_quad`` in, ``qin_ready``    ``clk``      450 ps   4500 ps
                 out
Notices          ``ntc_valid``, ``ntc_data`` out, ``ntc_ready``   ``clk``      500 ps   5000 ps
                 in
Shader returns   ``xdr_valid``, ``xdr_data`` in, ``xdr_ready``    ``clk``      500 ps   5000 ps
                 out
Pass masks       ``cb_valid``, ``cb_data`` out, ``cb_ready`` in   ``clk``      400 ps   4000 ps
L2               ``l2_req_*``, ``l2_rsp_ready`` out,              ``clk``      400 ps   4000 ps
                 ``l2_rsp_valid``, ``l2_rsp_data`` in
Core reset       ``rst_n`` in                                     ``clk``      500 ps   5000 ps
Scan data        ``scan_in`` in, ``scan_out`` out                 ``clk``      100 ps   5000 ps
Registers        ``axi_*``, ``ctl_rst_n``                         ``ctl_clk``  1000 ps  5000 ps
===============  ===============================================  ===========  =======  ========

The budgets assume the following.

- The quad, notice, return, pass-mask and L2 budgets are those of the
  interface specification, section 1. The AXI budget is half of the
  2000 ps ``ctl_clk`` period.
- ``rst_n`` takes the budget of the core interfaces, because the chip
  distributes it to 24 slices. It ends in registers beside its pin.
- The scan pins of each chain stand on the south edge beside the pipe or
  hub that holds the chain, so the register outside is taken to stand at
  the edge. In the ``shift`` mode every port keeps its share of the 10 ns
  period, and the reset and scan ports take half of it.
- Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each pin carries
  5 fF.
- ``scan_en`` has no budget. It is held at 0 in ``func`` and at 1 in
  ``shift`` (section 8.2).

5.2 Reference point
-------------------

Every budget counts from the clock's rising edge at the slice's port plus
the clock's mean insertion delay to the slice's registers, measured on the
routed layout at each corner. The project's constraints take that point
from the register nearest the mean. The hand-off SDC files carry it as
plain numbers, the mean late arrival for every maximum and the mean early
arrival for every minimum, as the timer of sign-off counts them. The values
at the three corners are listed below.

=============  =======================  =======================  =======================
Clock          SS, early / late         TT, early / late         FF, early / late
=============  =======================  =======================  =======================
``clk``        486.89 / 557.21 ps       367.45 / 419.33 ps       301.10 / 342.67 ps
``ctl_clk``    491.58 / 556.01 ps       360.85 / 407.21 ps       283.81 / 319.54 ps
=============  =======================  =======================  =======================

The values are those that the hand-off constraints step writes from the
routed layout of the run "Closure of both levels", the same in both modes.
An input maximum of 450 ps at SS therefore reads 1007.21 ps in
``zt_slice.func.slow.sdc``, and an output maximum of 450 ps reads
-107.21 ps. The hand-off SDC files source no other file and propagate
the clocks, so they are read with the routed netlist and its SPEF. Read so
in OpenSTA on the routed layout of the run "Closure of both levels", they
gave the worst slack from the inputs and to the outputs within 2.1 ps of the
project's constraints, for the slice in both modes and for the pipe in the
``func`` mode, at SS and FF.

6 Resets and control
====================

6.1 Core reset
--------------

``rst_n`` is synchronous to ``clk`` and active low, and must be held low for
at least four ``clk`` cycles. It is registered once beside its pin and once
more at the input of each pipe, so the hub enters and leaves reset one cycle
after ``rst_n`` and the pipes two cycles after. A core reset empties every
quad in flight, the tile cache, the reorder buffer and the counters. Dirty
tiles are lost, so software flushes first (section 6.3). Registers keep
their values, and the core adopts the programmed depth base.

With E0 the first rising edge of ``clk`` at which ``rst_n`` is sampled low
and E1 the first at which it is sampled high again, the outputs behave as
listed below (interface specification, section 3.4).

=================================================  ============================================
Outputs                                            Low
=================================================  ============================================
``ntc_valid``, ``cb_valid``, ``l2_req_valid``      from the edge after E0 until at least the
                                                   edge after E1
``qin_ready``, ``xdr_ready``, ``l2_rsp_ready``     the same span and two more ``clk`` cycles
``axi_awready``, ``axi_wready``, ``axi_arready``   from the first ``ctl_clk`` edge at or after
                                                   the edge after E0 until the core ready
                                                   outputs rise again
=================================================  ============================================

An AXI command during a core reset is therefore refused, and a flush or
counter-clear command can only be given once the AXI ready outputs are high
again. The L2 and the shader cluster share ``rst_n`` with the slice.

6.2 Control reset
-----------------

``ctl_rst_n`` is synchronous to ``ctl_clk`` and active low, and must be held
low for at least four ``ctl_clk`` cycles. It is registered once in the
register block. A control reset alone returns the registers to their
defaults, ends AXI transactions in flight without a response and holds every
AXI valid and ready output low, from the ``ctl_clk`` edge after the first
edge at which ``ctl_rst_n`` is sampled low until the edge after the first at
which it is sampled high again. The core keeps running, and the active depth
base and the counters do not change. The first cycle after either reset can
carry a transfer once its ready is high.

6.3 Depth base change
---------------------

A new depth base is applied only at the end of a flush or at a core reset,
so a tile is always written back to the buffer that it was filled from. The
sequence is as follows.

#. Write the new base to ``BASE_LO`` (0x008) and ``BASE_HI`` (0x00C).
#. Write 1 to bit 0 of ``CMD`` (0x010). ``qin_ready`` falls and stays low
   until the flush is done. Quads accepted before the command, shader
   returns included, are tested and written, every dirty tile is written
   back, and every slot is invalidated.
#. Poll ``STATUS`` (0x014) until bit 0 (flush busy) reads 0. The flush ends
   once the L2 has taken the last write-back beat.
#. ``ACTIVE_LO`` and ``ACTIVE_HI`` (0x018, 0x01C) then read the new base.

A second flush command during a flush is merged with the first.

7 L2 interface
==============

The L2 must keep request order for each address, so that a fill that follows
a write-back of the same tile returns the written data. Each pipe puts a
dirty victim's write-back into its single request stream ahead of the new
tile's fill, and the slice's ordering rests on the L2 keeping that order.
Fills are answered in request order, with eight beats a tile in address
order. A response beat that arrives with no fill outstanding is taken,
dropped and counted in ``L2_DROPS``.

8 Scan
======

8.1 Chains
----------

The slice has 20 chains, as listed below. Each pipe's four chains run
straight from the slice's pins through the pipe.

================  ===========  ===================  ====================================
Chains            Clock        Flops                Run
================  ===========  ===================  ====================================
0 to 15, four a   ``clk``      2,611 to 2,612       chain report of the pipe in the run
pipe from                                           "Closure of both levels", the same
``u_pipe0``                                         lengths as in run "Own checks"
16                ``ctl_clk``  121                  chain report of the slice, same run
17, 18, 19        ``clk``      2,714, 2,714, 2,715  chain report of the slice, same run
================  ===========  ===================  ====================================

The chains shift at 100 MHz (10 ns) with both clock ports carrying the
shift clock. The longest chain takes 2,715 shift cycles, 27.15 us. No chain
changes clock, so none needs a lockup latch. The scan flop has only an
inverted output, so a chain may invert its data, and each chain's inversion
follows from the netlist. The own scan check shifted every chain exactly at
10 ns in the sign-off run of commit fffa706 (run "Closure of both
levels").

8.2 Scan enable
---------------

Sign-off holds ``scan_en`` constant in each mode, so no path from it is timed
for setup. The layout times it for hold only, with a minimum of 0 from the
reference point of section 5.2. With ``scan_en`` released at SS on the
routed layout of the run "Closure of both levels", it reached the
``scan_en`` pin of ``u_pipe0`` 0.92 ns after the port and the farthest top
register (in the register region at the west end) 1.26 ns after it.

The chip must therefore switch ``scan_en`` only while both clocks are
stopped, or in a cycle of the 10 ns shift clock, no earlier than the
reference point after one rising edge and at least 2 ns before the next.
The 2 ns leave 0.74 ns over the slowest branch for the register's setup and
the spread of the clock arrivals. ``scan_en`` stays at 0 through every
functional cycle, since no 1 ns cycle holds that window.

The state of the slice is undefined after ``scan_en`` has been 1
(specification, section 2.3). Before functional operation resumes, the chip
must apply both a core reset and a control reset (section 6).

9 Power consumption
===================

The power on the sustained workload (``test=workload``, two quads a clock)
is listed below. It is taken at TT, and each pipe counts with its own run's
power.

=================  ============  ==========================================
Item               Power         Run
=================  ============  ==========================================
Pipe               31.4 mW       "Closure of both levels", pipe sign-off
Slice, four pipes  166.8 mW      same, slice sign-off
included
24 slices          4.00 W        the slice's figure times 24
=================  ============  ==========================================

10 Estimates
============

The SRAM macros ship a typical Liberty view only: ``fakeram7_128x64`` in the
pipes, and ``fakeram_256x64`` and ``fakeram7_256x32`` in the ROB. The
constraints derate them by 10% in place of 5% to cover the slow and fast
corners. The figures below rest on those views and are estimates.

- Every setup and hold slack of a path into or out of a macro, at both
  levels, at SS and FF.
- The arcs of both levels' slow and fast Liberty views that pass through a
  macro.

The SRAM currents of the IR analysis are set values, not measured ones
(section 3.3).

11 Not signed off
=================

The items below are not covered by a passing sign-off.

- The slice's LEF and Liberty views and the hand-off SDC files. Sign-off
  does not compare a Liberty view with its layout, and flat timing across
  the pipe boundary is an own check only.
- Antennas at the chip's wires into the slice. The abstracts carry no
  antenna values.
- Dynamic IR drop and electromigration. Only the static drop is analysed,
  and the ASAP7 kit gives no current limits.
- The flow figures and the timing read on the routed layout in sections 4,
  5 and 8, which come from the flow's own timer and not from sign-off.

12 Changes in release 1.1
=========================

Release 1.1 redesigns the top's floorplan (specification, section 8). The
function, the ports, the port budgets, the pipe partition and its views stay
as in release 1.0. What the chip sees differently is listed below, from the
layout of commit 82a89de (run "Sign-off of 1.1"). Until release 1.1 is
made, release 1.0 and the sections above stay the product.

12.1 Outline
------------

The outline shrinks from 799.31 x 160.38 um (128,193 um2) to 779.81 x
154.17 um (120,224 um2, 5.06:1). The pipes keep their row, their 11.93 um
channels and their bottom edge at y = 29.95 um. The table compares the parts.

=====================  ===================  ===================
Item                   Release 1.0 (um)     Release 1.1 (um)
=====================  ===================  ===================
Slice                  799.31 x 160.38      779.81 x 154.17
North strip            50.24                44.03
South strip            29.95                29.95
East end               71.66 (hub column)   52.16 (reorder
                                            buffer column and
                                            its macros)
=====================  ===================  ===================

12.2 Pins
---------

Every pin keeps its edge, layer and shape. The groups move along their
edges as below, in the routed DEF of the layout of commit 82a89de.

=========  ===================================================  ======================
Edge       Pins                                                 Span (um)
=========  ===================================================  ======================
North      ``clk``                                              x = 388.04
North      ``qin_``                                             x = 370.19 to 407.34
North      ``ntc_``                                             x = 729.71 to 731.34
North      ``xdr_``                                             x = 746.51 to 761.29
South      ``l2_``                                              x = 283.02 to 400.24
South      ``scan_en``, top chains (``scan_in``, ``scan_out``   x = 721.74 to 727.40
           bits 19 to 16)
South      pipe chains (bits 15 to 0), under the pipes' own     x = 82.86 to 638.99
           scan pins
East       ``cb_``, ``rst_n``                                   y = 137.20 to 142.09
West       ``axi_``, ``ctl_clk``, ``ctl_rst_n``                 y = 0.78 to 25.36
=========  ===================================================  ======================

12.3 Bumps
----------

The bumps keep their size, pitch and checkerboard, and the three rows stand
50 um apart about the new outline's middle, at y = 27.09, 77.09 and 127.09
um. The columns are centred on the new outline, 18.75 um from its west edge
and 11.06 um from its east edge, and VDD keeps both ends of the outer rows,
as in release 1.0. The table gives the bumps of each row.

==========  ========================================  ========================================
Row (y)     VDD bumps (x)                             VSS bumps (x)
==========  ========================================  ========================================
27.09 um    18.75 to 768.75 um every 50 um (16)       43.75 to 743.75 um every 50 um (15)
77.09 um    43.75 to 743.75 um every 50 um (15)       18.75 to 768.75 um every 50 um (16)
127.09 um   18.75 to 768.75 um every 50 um (16)       43.75 to 743.75 um every 50 um (15)
==========  ========================================  ========================================

The feed points are 188 for VDD and 368 for VSS, as in release 1.0
(``signoff/zt_slice.power.toml``). With the columns started 6.25 um from
the west edge, as first drawn for release 1.1, the last column stood 23.6 um
from the east edge with VDD only in its middle row, and the drop by the
reorder buffer's macros reached 2.61% on VDD (run "Sign-off of 1.1").

12.4 Insertion delay
--------------------

The mean insertion delays to the top's registers on the flow's extracted
wires are listed below.

=============  ============  ============  ============  ============
Clock          1.0, SS       1.0, FF       1.1, SS       1.1, FF
=============  ============  ============  ============  ============
``clk``        522.1 ps      321.9 ps      502.0 ps      312.8 ps
``ctl_clk``    523.8 ps      301.7 ps      504.1 ps      289.8 ps
=============  ============  ============  ============  ============

The three conditions of section 4.3 hold unchanged. A chip tree balanced
against release 1.1's Liberty views takes the new insertion from them.
