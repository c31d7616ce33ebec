===========================
Palermo-ZT depth-test slice
===========================

1 Design
========

Palermo-ZT is the depth-test slice of a desktop GPU. It accepts two 2x2-pixel
quads per clock from the raster engine, tests them against a cached depth
buffer and sends a pass mask for every quad to color blend. Quads whose final
depth is exported by the shader are held in a reorder buffer, so that depth
writes to every pixel still commit in primitive order. The slice is built on
ASAP7 for a core clock of 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The slice contains four identical depth pipes, each a hardened partition
(``zt_pipe``), and the top's own logic, the hub, which holds the
distributor, the reorder buffer, the notice and pass-mask outputs, the L2
arbiter and the registers. Tiles of 8x8 pixels (16 quads) are interleaved over
the pipes by a hash of the tile address, so all quads of one tile go to one
pipe.

Each pipe caches 16 tiles, the value of the sizing parameter ``TILES`` chosen
after trial synthesis (section 6.1). The depth data of a pipe (256 quads of
128 bits) is held in four ``fakeram7_128x64`` macros, which replace the
withdrawn ``fakeram_256x128`` macro of the previous design at the same
latencies.

2 Levels, clocks, resets and modes
==================================

The names below are used by the constraints and the sign-off limits.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Top level              ``zt_slice``, pipe instances ``u_pipe0`` (west) to ``u_pipe3``
Hardened partition     ``zt_pipe``
Core clock             ``clk``, 1000 ps
Control clock          ``ctl_clk``, 2000 ps, divided by 2 from ``clk`` outside the
                       slice, rising edges aligned with ``clk``
Core reset             ``rst_n``, active low, synchronous to ``clk``
Control reset          ``ctl_rst_n``, active low, synchronous to ``ctl_clk``
Modes                  ``func``, ``shift`` (10 ns on both clocks, ``scan_en`` = 1)
Scan                   ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]`` at the top,
                       ``scan_in[3:0]``, ``scan_out[3:0]`` at each pipe
=====================  ==========================================================

2.1 Clocks
----------

``ctl_clk`` is defined in the constraints as a clock generated from ``clk``
with a division of 2 on the ``ctl_clk`` port, so the two clocks form one
synchronous domain. Paths between them are timed, and the logic uses no
synchronizer between them. In the ``shift`` mode both ports carry the 10 ns
shift clock and ``ctl_clk`` is generated with a division of 1. The clock tree
balances the ``ctl_clk`` sinks to the ``clk`` insertion delay. The pipe sees
only ``clk``.

A command from the control domain to the core crosses as a toggle. The core
registers the toggle and takes one pulse from each change, so a command lasts
exactly one core cycle whatever the phase of ``ctl_clk``.

2.2 Resets
----------

Both resets are synchronous. ``rst_n`` is registered once in the hub, next to
its pin, and once more at the input of each pipe, because it must cross the
outline like any other bus. The hub therefore enters and leaves reset one
cycle after ``rst_n``, and the pipes two cycles after. ``ctl_rst_n`` is
registered once in the register block. Each reset must be held for at least
four cycles of its clock.

A core reset alone empties every quad in flight, the tile cache (dirty tiles
are lost, so software flushes first), the reorder buffer and the counters.
Registers keep their values, and the core adopts the programmed depth base at
once, because its cache is empty. Every valid and ready output of the core
ports (``qin_``, ``ntc_``, ``xdr_``, ``cb_``, ``l2_``) is low from the second
rising edge at which ``rst_n`` is sampled low through the second rising edge
at which it is sampled high again, and the ready outputs stay low for two
cycles more, so that no quad reaches a pipe that is still in reset. The AXI
ready outputs are low during that same time, because the flush and
counter-clear commands are carried out by the core.

A control reset alone returns the registers to their defaults, ends AXI
transactions in flight without a response, and holds every AXI ready and
valid output low. The core keeps running. The active depth base and the
counters are core state and do not change. The new control values take effect
in the next core cycle, which is a quad boundary because every quad samples
them in one stage only.

The L2 and the shader cluster share ``rst_n``. A shader return or an L2
response that arrives with nothing outstanding is dropped and counted.

2.3 Modes
---------

In the ``func`` mode ``scan_en`` is 0. In the ``shift`` mode ``scan_en`` is 1,
every flip-flop is a scan flip-flop on one of the chains, clock gates are open
through their test enable, and the SRAM chip and write enables are forced to 0
in their wrappers so that shifting never writes a macro. The state of the
slice is undefined after ``scan_en`` has been 1, until a core reset and a
control reset have both been applied.

3 Data flow and pipeline
========================

3.1 Distribution
----------------

The hub input register takes up to two quads a cycle from ``qin_``, lane 0
first. The pipe of each quad is selected from its tile address ``t`` as

    pipe = t[1:0] xor t[3:2] xor t[5:4]

so the four tiles of every aligned group of four tile addresses go to four
different pipes. Columns of tiles are not spread in general: at a screen width
of 64 tiles or more a column maps to one pipe. The pipe select is computed from the
``qin_quad`` port before the input register. Both lanes are driven from that
register onto one 384-bit distribution bus that reaches every pipe, with a pair
of valid bits for each pipe. The distributor also writes the pipe number of
every accepted quad, in acceptance order, into the order FIFO.

Each pipe has an input FIFO of 8 quads with credit flow control. The ready
condition is formed from registered credit counts only: quads accepted in the
current cycle are charged against every pipe, so ``qin_ready`` stays high
while every pipe holds at least three credits after one acceptance and four
after two. The tile address therefore never reaches ``qin_ready``.

3.2 Pipe stages
---------------

The pipe processes quads in arrival order, one a cycle, through the stages
below. Cycle 0 is the ``qin_`` transfer, and each row ends in a register.

=====  ======================  =================================================
Cycle  Place                   Stage
=====  ======================  =================================================
0      hub                     ``qin_`` transfer, pipe select, hub input register
1      bus, pipe               distribution bus, pipe input register
2      pipe                    FIFO bypass, tag match, route decision, pending
                               count, quad minimum and maximum
3      pipe                    early bound test, bound widening, decision register
4      bus, hub                decision bus, hub decision register
5      hub                     allocation in acceptance order, notice register
6      port                    ``ntc_valid`` high
=====  ======================  =================================================

The notice of an export quad therefore leaves 6 cycles after its quad was
accepted when nothing contends, against the required 8 at most.

The tag stage never waits for a fill. A miss takes a victim slot at once, the
new slot starts with early reject disabled, and the fill follows. The tag stage
stalls only when no slot can be a victim (section 5.3), when the early-test
stage is stalled, or when the quad needs a queue that is full.

3.3 Routes
----------

The early-test stage sends exactly one route decision per quad to the hub, in
the pipe's own order.

=========  =====================================================================
Decision   Meaning
=========  =====================================================================
direct     The quad enters the pipe's direct queue and is tested without the
           reorder buffer. Its pass mask leaves the pipe with its quad id.
reorder    The quad is held in the pipe's reorder queue until the hub allocates
           an entry and grants the reorder bus. Its final test runs when the
           entry commits.
reject     Every covered pixel fails by the early test. A pass mask of zero
           leaves the pipe at once with the quad id. No entry is allocated.
=========  =====================================================================

A quad takes the reorder path when its export mode is not none, or when its
tile's pending count is above zero, unless it is rejected early. An export
quad gets a notice in both the reorder and the reject case; the notice of a
rejected quad has a zero mask and a zero tag.

3.4 Hub
-------

The reorder buffer takes route decisions in acceptance order, up to two a
cycle, by reading the order FIFO and the head of each pipe's decision queue. It
allocates an entry only for a reorder decision. The reorder tag is the 12-bit
allocation sequence number, which starts at 0 after a core reset, and its low 8
bits are the entry. Every entry older than an undecided quad therefore already
has its notice out, so the head entry can always commit.

Allocations and return updates reach the entry state one cycle after the
decision, through registers that hold the decoded entry select. The head entry
and the one behind it are looked up a cycle ahead, so the commit only chooses
between two registered candidates.

An allocated entry of a pipe is filled by the next transfer of that pipe on the
shared reorder bus. Grants are given in allocation order. The reorder quad
carries its interpolated depths, which are written to the depth macros for a
quad without export. The depth of an export quad is written when the shader
returns it. A return whose tag is not waiting (never issued, already returned,
or committed) is dropped and counted.

The commit sequencer reads the header and depth macros of the head entry once
it is ready and sends the commit to its pipe on the commit bus. The quad id
read at commit is queued for that pipe in the pass-mask merge, which pairs it
with the pipe's next commit result.

The pass-mask merge takes up to two records a cycle from the four pipe lanes,
oldest lane first in a rotating order, and drives them on ``cb_``.

3.5 Final test
--------------

The final test takes work from two queues, the direct queue and the commit
queue. Each cycle it grants at most one of their heads, reads the addressed
quad word (tile slot and position) from its bank, registers the read after the
bank multiplexer, tests the quad in the next cycle and writes the merged word
in the cycle after. A granted quad whose word is still being written gets the
merged value by forwarding. In one cycle the final test can read one bank and
write another, so a pipe tests up to one quad a cycle when banks differ, and
at least one every two cycles.

A head is granted only when its tile slot is filled. A commit head is held
while its slot's waiting-direct count is above zero. When both heads can go,
the older in grant order alternates, so neither queue starves.

The counts are kept short in the tag stage: an increment is registered and
added one cycle later, and in the meantime it is ORed into the slot's
count-above-zero flag. That flag, not the count, feeds the route decision, the
victim choice and the commit hold, because a late increment would otherwise
let a slot with a quad in flight be taken as a victim. Decrements at a grant
and the undo of a rejected quad are also applied one cycle late, which only
makes the counts conservative. In one cycle each count takes one increment and
up to two decrements: pending (commit grant, undo), waiting-direct (direct
grant, undo) and busy (final write, undo).

Fill beats are written one quad a cycle, and write-back beats are read two
quads a cycle, through banks that the final test leaves idle. An L2 access
that has waited four cycles claims its banks, and new grants to those banks
wait until it has been served, so neither fills nor write-backs starve. When a
fill completes, its minimum, maximum and NaN flag are merged into the slot's
bound through the early-test stage, which holds for that cycle.

4 Depth test
============

4.1 Compare
-----------

Depths are IEEE 754 single precision (D32F). A pixel passes when
``function(source, stored)`` is true, where the source is the interpolated
depth, or the exported depth for an export quad. The compare follows IEEE 754:
+0 equals -0, infinities are ordered, denormals are compared as their values,
and any compare with a NaN is false except not-equal, which is true, and
always.

=====  =============  =====================
Code   Function       Passes when
=====  =============  =====================
0      never          never
1      less           source < stored
2      equal          source = stored
3      less-equal     source <= stored
4      greater        source > stored
5      not-equal      source != stored
6      greater-equal  source >= stored
7      always         always
=====  =============  =====================

A covered pixel that passes is written with the source depth when the quad's
write enable is set. The pass mask is the covered pixels that pass, ANDed with
the early mask and, for an export quad, with the shader's live mask.

4.2 Export modes and the declared bound
---------------------------------------

=====  =============  ==============================================
Code   Export mode    Exported depth of pixel i, z = interpolated
=====  =============  ==============================================
0      none           no export, the source is z
1      greater-equal  exported >= z
2      less-equal     exported <= z
3      any            unbounded
=====  =============  ==============================================

An exported depth that breaks its declared bound is used as returned. The
early test then may have rejected pixels that the exact test would pass, and
the slice makes no promise for those pixels.

4.3 Tile bound
--------------

Each tile slot holds a conservative minimum and maximum of its stored depths
and a flag that a stored depth may be NaN. The bound is widened in the
early-test cycle by every quad that can write (write enable set, at least one
covered pixel), using its covered pixels only. The function gives the side and
the export mode gives the value.

====================  =======================================================
Function              Side widened
====================  =======================================================
less, less-equal      minimum
greater, greater-eq.  maximum
not-equal, always     both
equal, never          none
====================  =======================================================

====================  =====================================================
Export mode           Value range written by the quad
====================  =====================================================
none                  [min z, max z] of its covered pixels
greater-equal         [min z, +inf]
less-equal            [-inf, max z]
any                   [-inf, +inf]
====================  =====================================================

The NaN flag is set by a not-equal or always quad that can write and either
has a NaN interpolated depth on a covered pixel or has an export mode other
than none. NaN depths take no part in the minimum and maximum.

A new slot starts with an empty bound (minimum +inf, maximum -inf, flag clear)
and with early reject disabled. Quads that hit the slot before its fill
completes widen that bound. When the fill completes, the bound is widened by
the minimum, maximum and NaN flag of the filled data, and early reject is
enabled for the slot. The bound never narrows while the tile stays cached, and
it is never wider than these rules give: after a fill it is exactly the
filled data's minimum and maximum widened by the quads since the miss.

4.4 Early test
--------------

A covered pixel is rejected early only when, for every stored value in the
tile bound and every source value allowed by the export mode, the exact test
fails. With ``lo`` and ``hi`` the lowest and highest source value allowed
(``lo`` = z for none and greater-equal, -inf otherwise; ``hi`` = z for none
and less-equal, +inf otherwise), the rules are:

==============  ===============================================================
Function        Pixel rejected when
==============  ===============================================================
never           always
less            lo >= maximum, or z is NaN with export none
less-equal      lo > maximum, or z is NaN with export none
greater         hi <= minimum, or z is NaN with export none
greater-equal   hi < minimum, or z is NaN with export none
equal           hi < minimum or lo > maximum, or z is NaN with export none
not-equal       export none, z not NaN, minimum = maximum = z, flag clear
always          never
==============  ===============================================================

No pixel is rejected while early reject is disabled for the slot, or while the
``early_enable`` control bit is 0, except by the function never. The early
mask is the covered pixels that are not rejected. A quad whose early mask is
zero is rejected.

5 Ordering
==========

5.1 Rules
---------

- Per pixel, depth writes commit in primitive order, which is the order in
  which quads were accepted at ``qin_``.
- An early reject is taken only when the declared bound proves that the exact
  test fails.
- Once a tile holds pending export quads, later quads to that tile take the
  reorder path as well.

5.2 Counts per tile slot
------------------------

Each tile slot holds three counts of 9 bits in flip-flops.

================  ===================================  ==========================
Count             Incremented                          Decremented
================  ===================================  ==========================
pending           tag stage, quad on the reorder path  commit granted into the
                                                       final test, or the quad
                                                       rejected in cycle 3
waiting-direct    tag stage, quad on the direct path   direct quad granted, or
                                                       the quad rejected in
                                                       cycle 3
busy              tag stage, every quad                final write of the quad,
                                                       or its rejection
================  ===================================  ==========================

The pending count routes later quads. A commit to a slot is held while its
waiting-direct count is above zero, so a younger reorder quad can't overtake an
older direct quad to the same pixel. A slot can be a victim only when its
pending and busy counts are zero and it is not being filled or written back.
The route decision is taken at the tag stage, before the early test, so the
increment is made there and undone when the quad is rejected one cycle later.

5.3 Replacement
---------------

A miss takes a free slot if there is one, else a slot that can be a victim. Two
candidates are prepared in the cycle before, in round-robin order from the last
victim, and the second is taken when the quad of that cycle hit or allocated
the first. If no slot can be a victim, the tag stage stalls until a count
falls. The tags hold tile address bits [29:2]; bits [1:0] follow from the pipe
number and the hash, and the pipe learns its number from the quads that it
receives. A tile is dirty once a pixel of it has been written since its fill. A
dirty victim's write-back, and the new tile's fill behind it, enter the pipe's
single L2 request stream in the miss cycle. The stream keeps its order to the
L2 and holds later requests until the write-back beats have been read. A fill
of a tile therefore always follows the write-back of the same tile, from any
slot. The L2 keeps request order for each address.

5.4 Flush and depth base
------------------------

A flush command stops ``qin_``, waits until every accepted quad has been
tested and written (shader returns included), writes back every dirty tile,
invalidates every slot, and reports completion once the L2 has accepted the
last write-back beat. The core then adopts the programmed depth base. The
depth base therefore changes only at a flush or a core reset, and a tile is
always written back to the buffer that it was filled from.

6 Memories
==========

The macro map below compares the old banking, drawn for 32 tiles per pipe,
with the new one at the planned 32 tiles and at the chosen 16 tiles.

========================  ========================  ========================  ========================
Store                     Old, 32 tiles             New, 32 tiles             New, 16 tiles (built)
========================  ========================  ========================  ========================
Pipe depth                2 x ``fakeram_256x128``   8 x ``fakeram7_128x64``   4 x ``fakeram7_128x64``
                          512 quads                 512 quads, 4 banks        256 quads, 2 banks
ROB depth, 256 x 128      2 x ``fakeram_256x64``    unchanged                 unchanged
ROB headers, 256 x 32     1 x ``fakeram7_256x32``   unchanged                 unchanged
Slice total               11                        35                        19
========================  ========================  ========================  ========================

The ``fakeram_256x128`` macro is 16.72 x 84.0 um and ``fakeram7_128x64`` is
16.72 x 21.6 um.

The word address of a quad is its tile slot (4 bits) and position (4 bits).
With 16 tiles there are two banks: the bank is position bit 0, and the macro
address within the bank is the slot and position bits [3:1]. At 32 tiles there
are four banks, the bank is position bits [1:0], and the macro address is the
slot and position bits [3:2]. A quad word spans the low macro (pixels 0 and 1)
and the high macro (pixels 2 and 3) of one bank. A tile's 16 quads spread over
all banks, and one fill or write-back beat (two quads, positions 2k and 2k+1)
touches two banks.

The old banking read a quad word from one ``fakeram_256x128`` and the new
one reads it from the low and high macros of one bank, with the bank
multiplexer in the same cycle. In both the read data is registered one cycle
after the read, and the exact test runs in the next cycle, so the SRAM read
latency is one cycle in both and the pipeline of section 3 is unchanged.

The table below gives the measured latency and throughput of the new banking
against the old design, whose notice latency the requirements give (at most 8
core cycles, unchanged) and whose throughput is two quads per clock. The old
banking is not built. The figures come from the sign-off runs of the run
"Closure of both levels" at commit fffa706, whose testbench runs
(``test=latency`` and ``test=workload``) also run on the synthesized and the
routed netlist of each level, from four starting states each.

============================  ============  ===========================================
Figure                        Old design    New banking, measured
============================  ============  ===========================================
Notice latency, uncontended   at most 8     6 cycles (RTL, and both netlists of each
                                            level)
Sustained throughput          2 quads per   2.0 quads per clock when each pipe receives
                              clock         one quad every two cycles (RTL, and both
                                            netlists of each level)
Reorder share of that load    one in eight  0.1408 (RTL, and both netlists of each
                                            level)
SRAM read latency             1 cycle       1 cycle
Bank read path, setup at SS   --            +424.9 ps, macro read data through the bank
                                            multiplexer into the read register of the
                                            final test
============================  ============  ===========================================

The bank read path was timed in a session of the project's on the pipe
sign-off run's own database and parasitics, with the macro's typical-only
view under the 10% derate, so that figure is an estimate.

The release run at commit db3f300 (run "Release 1.0") measured the same
latency, throughput and reorder share on the RTL and on both netlists of
each level, and both levels signed off in it with those figures, so the
notice latency and the throughput of the old design are kept.

6.1 Sizing
----------

The tiles cached per pipe may be 16 to 32, with four macros per 16 tiles, and
throughput does not depend on the figure. Trial synthesis of the pipe gave the
counts below (run record "Trial synthesis and sizing"), and the size nearest
the estimate of 25,000 instances was taken. The planned size of the pipe is
corrected to about 30,000 instances.

=====  ========  =========  ======
Tiles  Cells     Registers  Macros
=====  ========  =========  ======
32     36,465    12,476     8
16     29,380    10,242     4
=====  ========  =========  ======

At 16 tiles the routed pipe holds 37,463 cells, with its clock tree and the
buffers of timing repair. The top's own logic synthesizes to 27,527 cells
(8,264 registers) against the estimate of 14,000 instances, because the ROB
entry state, the hub's queues and the L2 beat buffers are all flip-flops, and
it places at 57,515 cells with the bus repeaters and the clock and hold
buffers (run "Sign-off of both levels"). In the release run it synthesizes
to 27,466 cells and places at 52,521 (run "Release 1.0"). The planned size of the top is
corrected to about 28,000 synthesized instances.

The ROB header macro holds the quad id (20 bits), position (4), tile slot (5,
the top bit zero at 16 tiles) and function (3). The entry's state (2 bits), pipe (2), write enable (1) and
mask (4) are flip-flops. The depth pair holds the interpolated depths of a
quad without export, written when the reorder bus delivers it, or the exported
depths, written on return. Each macro is single-port, so the commit rate is
one a cycle only while nothing is written, and one every two cycles with
allocation running.

The wrappers ``zt_sram_128x64``, ``zt_sram_256x64`` and ``zt_sram_256x32``
force the chip and write enables to 0 while ``scan_en`` is 1. Read data is
valid in the cycle after a read and is undefined after a cycle without one.
The kit ships no behavioural model for ``fakeram7_128x64``, and the models of
the other two OR the written data into the old word, so the project keeps its
own models of all three under ``sim/``.

7 Partition interface
=====================

The pipe's ports are listed below. Every signal is registered at its source and
at its destination. The shared buses from the pipes to the hub are AND-OR trees
in the top: each pipe drives zeros except in its own cycle, which the hub
grants. Credit signals return one credit per cycle in which they are high.

==================  ====  =====  ============================================
Port                Bits  Dir    Function
==================  ====  =====  ============================================
``clk``             1     in     core clock
``rst_n``           1     in     core reset
``scan_en``         1     in     scan shift enable
``scan_in``         4     in     scan chain inputs
``scan_out``        4     out    scan chain outputs
``dist_valid``      2     in     lane valid for this pipe
``dist_quad``       384   in     both lanes of the distribution bus
``dist_credit``     1     out    one input FIFO entry freed
``dec_valid``       1     out    route decision
``dec_kind``        2     out    0 direct, 1 reorder, 2 reject
``dec_mask``        4     out    early mask
``dec_credit``      1     in     one hub decision queue entry freed
``rob_grant``       1     in     send the oldest reorder quad; data on the
                                 bus two cycles after the grant
``rob_data``        165   out    reorder bus, zero when not granted
``cmt_valid``       1     in     commit for this pipe
``cmt_we``          1     in     commit write enable
``cmt_data``        144   in     commit bus
``cmt_credit``      1     out    one commit queue entry freed
``pm_valid``        1     out    pass-mask record
``pm_commit``       1     out    record is a commit result (quad id in hub)
``pm_qid``          20    out    quad id of a direct or rejected quad
``pm_mask``         4     out    pass mask
``pm_credit``       1     in     one hub pass-mask entry freed
``l2q_valid``       1     out    L2 request at the head of the stream
``l2q_write``       1     out    1 write-back, 0 fill
``l2q_tile``        30    out    tile address
``l2q_grant``       1     in     request taken by the hub
``wb_valid``        1     out    write-back beat
``wb_data``         256   out    write-back bus, zero when not valid
``wb_credit``       1     in     one write-back beat credit for the granted
                                 write-back
``fill_valid``      1     in     fill beat for this pipe
``fill_data``       256   in     fill broadcast bus
``fill_credit``     1     out    one pipe fill buffer entry freed
``early_enable``    1     in     control bit
``flush_req``       1     in     flush request (level)
``flush_ack``       1     out    flush done (level, until the request falls)
==================  ====  =====  ============================================

The records on these buses use the same field order as the external records
(the interface specification, section 2), with the tile address replaced by
the 5-bit tile slot where a slot is carried.

========================  =========================================================
Record                    Fields, from bit 0
========================  =========================================================
reorder bus, 165 bits     depth 128, quad id 20, position 4, tile slot 5,
                          function 3, mask 4, write enable 1
commit bus, 144 bits      depth 128, tile slot 5, position 4, mask 4, function 3
========================  =========================================================

The sizes of the credit pools are the receiving queue depths: the pipe input
FIFO holds 8 quads, the hub decision queue 8 decisions, the pipe commit queue 4
commits, the hub pass-mask queue 8 records and the pipe fill buffer 4 beats.
Write-back credits are given per write-back. The pipe's count restarts at zero
when its write-back request is granted, and the hub then sends one credit for
each entry of its 4-beat buffer that is free and not yet promised, eight for
the write-back. Each pipe's own pass-mask queue holds 16 records. It absorbs
the burst of commit results that follows a commit sequencer held by macro
writes, because at two quads a cycle ``cb_`` has no spare slot to drain a
backlog; with 8 records such bursts stopped the early test and then
``qin_ready`` on 13 of 30 workload seeds.

8 Floorplan
===========

This section gives the floorplan of release 1.1. Release 1.0 (run "Release
1.0") used the first floorplan, which section 8.7 summarizes with the figures
that led to this one.

The slice outline is 779.81 x 154.17 um (120,224 um2), an aspect ratio of
5.06 to 1. The four pipes stand in a row, ``u_pipe0`` at the west end, with
channels of 11.93 um between them. The top owns a north strip and a south
strip along the pipes, and a column at the east end that holds the reorder
buffer's logic and, flush with the east edge, its three macros. M7, the only
layer free over a pipe, is vertical and the long buses are horizontal, so the
buses run in the strips. No top logic stands in the channels.

8.1 Outline
-----------

The outline is derived from the pipe's frozen outline, the strips' wiring and
the reorder buffer's cell area, as listed below.

=====================  ===================  ==============================================
Item                   Size (um)            Derivation
=====================  ===================  ==============================================
Pipe die               172.962 x 80.19      frozen with the RTL (section 8.6)
Pipes and channels     727.65               4 x 172.962 + 3 x 11.934
North strip            44.028               bus tracks of section 8.4, the distributor and
                                            the pass-mask merge
South strip            29.952               bus tracks of section 8.4 and the L2 arbiter
ROB column             31.44 x 153.63       2,172 um2 of cells at 45%, over the core height
Halos                  2 x 2.0              between u_pipe3, the ROB column and the macros
ROB macros             16.72                ``fakeram_256x64`` width, at the east edge
Slice die              779.814 x 154.17     14,441 sites by 571 rows, 5.06 to 1
=====================  ===================  ==============================================

The pipes stand on the top's track grid: their x origins are multiples of
0.144 um, the common pitch of M3 and M5 where their pins are, which makes the
channels 11.934 um, and their south edge stands at 29.952 um, on the 0.192 um
common pitch of M4 and M6. Rows that a pipe or its halo covers in part are
cut. The ROB column's width follows the reorder buffer's cells, which
synthesis names by their unit (14,441 cells, 2,172 um2), at 45% over the core
height of 153.63 um. The outline is frozen with these values in the floorplan
script, which stops when the pipe's view or the reorder buffer's area moves
it.

8.2 Hub units
-------------

Each hub unit stands where its wires pull it, and the one that is dense in
both directions gets a region of its own, as listed below.

===============  ==============================  ===================================================
Unit             Place                           Reason
===============  ==============================  ===================================================
``zt_dist``      north strip, about x = 335 um   Its 384-bit bus goes to all four pipes, so its
                                                 wire is least anywhere between the dist pins of
                                                 ``u_pipe1`` and ``u_pipe2``. The ``qin_`` pins
                                                 stand over it.
``zt_rob``,      ROB column, region of its own   Its 256 entries of state and their multiplexers
commit                                           are dense in wires both ways. In the north strip
sequencer                                        (50 um) they overflowed the horizontal tracks by
                                                 2,000 to 3,000 and the head path lost up to 245 ps
                                                 to detours at global route. The column gives it
                                                 154 um of height, and its macros stand beside it.
                                                 The ``xdr_`` and ``ntc_`` pins stand over it.
``zt_notice``    with the reorder buffer         It takes its allocations from the reorder buffer.
``zt_cb_merge``  north strip, east end           Its pass-mask lanes come from all pipes, its quad
                                                 ids from the commit sequencer and its outputs go
                                                 to the ``cb_`` pins on the east edge.
``zt_l2_arb``    south strip, about x = 355 um   Its fill and write-back buses serve all four
                                                 pipes, so it stands between the middle pipes,
                                                 with the ``l2_`` pins under it.
``zt_regs``      south strip, west end, region   Beside the AXI pins, as in release 1.0.
===============  ==============================  ===================================================

The regions are exclusive: cells that belong to no region are kept out of
them, and repair buffers that placement puts inside join the region before
each legalization.

8.3 ROB macros
--------------

The two ``fakeram_256x64`` macros (16.72 x 42.0 um) and the
``fakeram7_256x32`` macro (8.36 x 42.0 um) stand in one column at the east
edge, their west edges in one line, so that every macro pin (M4, west edge)
faces the reorder buffer's logic 2 um away. The north strip, 44 um high, cannot take a macro 42 um high without
closing M2 to M4 over it where the buses run, and the south strip is only
30 um high.

8.4 Buses
---------

The long buses are planned rather than left to timing repair. Each bus net
gets repeaters at fixed spacing along its strip, from its driver towards its
loads, and the net between two repeaters is kept from repair, which may still
size the repeaters. Each net's repeaters stand at one height in its strip.
The heights step by 1.89 um in the order of the pipes' pins and wrap at the
top of the strip with a new offset each time, so the buses fill the strip's
height instead of running along the pipes' edge, where their pins are and
where every Steiner tree would put them. The north
buses route on M4 to M7 and the south buses on M2 to M7.

The spacing follows from the layers and the repeater. For a BUFx6f (RVT) at
SS, with 0.99 kohm of output resistance, 1.12 fF of input capacitance and
26.5 ps of intrinsic delay at a 20 ps input slew, a stage of length ``L`` on
a layer with ``r`` and ``c`` per um takes about ``26.5 + 0.99 (c L + 1.12) +
r L (0.38 c L + 0.77)`` ps. The table below gives the spacing of least delay
per um and the delay at 130 um. The slew that a stage passes on adds about a
quarter to these figures.

=====  ===========  ===========  ============  =============  =============
Layer  r (ohm/um)   c (fF/um)    Best spacing  ps/um at best  ps/um at 130
                                 (um)
=====  ===========  ===========  ============  =============  =============
M2     46.2         0.185        92            0.82           0.85
M4     20.3         0.189        138           0.60           0.61
M6     11.9         0.176        187           0.48           0.50
=====  ===========  ===========  ============  =============  =============

Buses whose farthest load lies within 400 um of the driver get a BUFx6f
(RVT) every 130 um. The reorder, commit, decision and pass-mask buses of
``u_pipe0`` and ``u_pipe1`` run up to 640 um to the ROB column, where routed
segments came out 1.4 times the spacing, and they get a BUFx12f (LVT) every
110 um. A net whose loads all lie within 1.25 spacings of its driver is left
to repair, and a load stays on the last repeater before it while it lies
within 1.25 spacings of it. The buses and their planned repeaters are listed
below.

===========  ====  =====  ==================================  ===========  ===========  ============
Bus          Bits  Strip  Run                                 Longest      Repeaters    Repeaters
                                                              (um)         per bit      (total)
===========  ====  =====  ==================================  ===========  ===========  ============
dist_quad    384   north  distributor to all pipes            280          3            1,152
cmt_data     144   north  commit sequencer to all pipes       610          6            864
rob_data     165   north  each pipe to the reorder buffer     640          12           1,980
dec          8     north  each pipe to the reorder buffer     650          13           104
pm           27    north  each pipe to the pass-mask merge    550          10           270
fill_data    256   south  L2 arbiter to all pipes             300          4            1,024
wb_data      256   south  each pipe to the L2 arbiter         305          5            1,280
l2q          33    south  each pipe to the L2 arbiter         350          7            231
Total                                                                                   6,905
===========  ====  =====  ==================================  ===========  ===========  ============

8.5 Pins
--------

Each unit's pins stand over the place where its wires pull it. ``qin_``
stands on the north edge over the distributor, centred on the mean x of the
pipes' dist pins (335.4 um), over 144 um. ``xdr_`` and ``ntc_`` stand on the
north edge over the ROB column. ``l2_`` stands on the south edge under the L2
arbiter, centred on the mean x of the pipes' fill, write-back and request
pins (354.4 um), over 144 um. ``cb_`` and ``rst_n`` are on the east edge
above the ROB macros, and ``axi_`` on the west edge beside the register
block, with ``ctl_clk`` and ``ctl_rst_n``. ``clk`` enters in the middle of
the north edge. Each pipe's scan
chains enter and leave on the south edge under the pipe's own scan pins, and
the top's chains and ``scan_en`` beside the east end of ``u_pipe3``.

8.6 Pipe
--------

The pipe's outline, 172.96 x 80.19 um, is frozen with the RTL and is that of
release 1.0, and so are its GDS and views. Each pipe's four macros stand in
two columns of two on its west and east edges, with their pins (M4, left
edge) facing the logic between them. The low halves stand mirrored in the
west column and the high halves upright in the east column, so a bank's two
halves share a height. The pipe's distribution, decision, reorder, commit and
pass-mask pins are on its north edge, and its write-back, fill and L2 request
pins on its south edge, with clock, reset, scan and control in the middle.
Pipes route on M2 to M6 over M1 rails, the top on M2 to M7, and M8 and M9
carry power only. The pipe's core holds its cells and macros at the 52%
starting utilization, and its shape was chosen for the first slice outline::

    4w + 3 x 12 + 70 = 5 (h + 50 + 30)
    (w - 4.32) (h - 4.32) = (5,207.5 + 1,444.6) / 0.52 = 12,792 um2

8.7 Release 1.0
---------------

Release 1.0 had an outline of 799.31 x 160.38 um (128,193 um2, 4.98 to 1),
with a north strip of 50.24 um and a hub column of 71.66 um at the east end
that held the ROB macros. Placement gathered the hub's units in the north
strip over ``u_pipe2``, 26,000 of its 35,700 cells between x = 300 and
550 um, and left the hub column 1.2% used. Global routing ended 1,996 tracks
over the adjusted capacity there, and timing repair added 12,132 bus
repeaters and 6,111 hold buffers (runs "Cell classes and congestion of the
slice" and "Release 1.0"). The trials that led to the floorplan above are
in run "Floorplan of release 1.1".

9 Clock, scan and power
=======================

Both clocks are built as balanced trees from their ports, with ``ctl_clk``
held to the ``clk`` insertion delay. Clock gates are ``ICGx1_ASAP7_75t_R``
behind ``zt_clock_gate``, with the test enable tied to ``scan_en``. Flops are
swapped for scan flops after the floorplan and stitched by location after
global placement. Each pipe has four chains and the top has four of its own.
No chain mixes clocks without a lockup latch. Both resets are synchronous, so
no flop needs an asynchronous pin.

The ``clk`` tree reaches each pipe's clock pin early enough that the pipe's
registers meet the top's registers at their mean arrival. The pipe's own run
gives its tree delay from the cells at its clock pin to its registers' mean,
without the driving cell that its constraints put at that pin, and buffers
in front of each pipe's clock pin make up the rest, first on placement
estimates and again after routing on extracted wires. After routing the
buffer that drives each pipe's pin is sized, among the tree's buffers, to the
least offset over the slow and fast corners, because the pipe's tree is a
smaller share of its insertion than the top's and the two scale differently
between the corners.

The ``ctl_clk`` tree serves only the register block and is delayed at its
root to the ``clk`` insertion, at the tree and again after routing. The ROB
macros stand beside the reorder buffer's logic but off the tree, because the
tree builder would clock them on a tree of their own well ahead of the
registers. Their clock pins hang on a branch of their own: a buffer beside
each pin, a fan-out buffer in front of the column, and repeaters every 50 um
back to a tree buffer that is early enough. Delay buffers in front of the
fan-out buffer bring the macros to 60 ps before the registers' mean arrival
at SS. Their inputs need 50 ps of hold at every corner, while their read
data has about 650 ps of setup slack, so the early clock spares the hold
buffers that about 190 macro inputs would otherwise need.

The upper half of the ``clk`` tree gets the wide, spaced wires of the
non-default rule. Its trunk runs along the south strip to the pipes' clock
pins, and without the rule extraction put the tree 40 ps later than it was
built, and the south strip's registers up to 90 ps after the north strip's.
The tree builder keeps the skew between any two of the top's registers under
25 ps where it can, against 40 ps in release 1.0, where the routed tree's
registers spread over 41 ps at SS and the top's own register-to-register
hold paths took 2,820 hold buffers (run "Cell classes and congestion of the
slice").

The tree builder sizes the leaves on placement estimates. In the reorder
buffer's column a leaf drives 25 to 28 registers in a box of about 5 x 7 um,
and there its wire carries more than twice the capacitance of a leaf
elsewhere and adds 15 to 20 ps to its driver's slew, so the registers' clock
slew reached 63 ps at TT against the kit's 60 ps (run "Clock slew of 1.1").
After routing, before any timing repair, each leaf whose registers see more
than 60 ps at SS is sized up once, and a leaf that stays over is split in
two: the half of its registers further from the driver moves to a copy of
the driver on the same input net, so every register keeps its depth in the
tree. The changed nets are routed and extracted again before they are judged
again, in up to three rounds. The target at SS is the limit at TT, because
the wire sets these leaves' slew at every corner alike.

At global route the clock nets are timed on their placement estimates and
every other net on its global route. The global routes priced the tree 40 to
80 ps later than it was built and with twice its spread, while extraction of
the routed tree in release 1.0 came within 20 ps of the placement estimate
with the same spread, so repair at global route added hold buffers for skews
that the routed tree does not have (run "Floorplan of release 1.1"). Repair
after routing times both on extracted wires.

Hold is repaired with the kit's two slowest hold buffers, HB3xp67 and
HB4xp67, which are barred from every other repair because they drive
weakly. One HB4xp67 delays about 40 ps at FF, against about 17 ps for a
BUFx2, so a path short of 35 ps takes one cell instead of three. An input
register at the mean arrival is short by about that much at FF: the port
budget counts from a reference register whose clock is derated early by 5%,
the capture register's clock is derated late by 5% (31 ps over a tree of
310 ps), and the 8 ps uncertainty, the flop's 7 ps hold time and the 10 ps
margin of repair come on top, less the port buffer's 20 ps.

Repair pads no end that already meets its hold margin, and no hold buffer
takes a path's setup slack under the stage's setup margin (10 ps at the tree,
20 ps at global route, 30 ps after routing). With padding, repair at global
route added 2,251 hold buffers for a single end under the margin, and a hold
buffer on the ``ntc_ready`` branch cost that path 17 ps of setup (run "Hold
repair and routing of 1.1").

The routed layouts are extracted by OpenROAD from their DEF, as sign-off
extracts them, with the platform's via resistance. The router's own
extractor gave the slice's clock trunks up to 13% less capacitance, which
put the top's registers 16 ps earlier than sign-off saw them, so the balance
after routing aimed at the wrong arrival.

The input budgets count from the registers' mean arrival with no outside
delay at hold. The net from each input port to its buffer, and during hold
repair the buffer itself, are kept from timing repair, so hold delay goes
only on the branches behind the buffer that need it, and a setup-critical
branch carries none. After routing the inputs' hold is repaired against the
earlier of two references: the top's register mean, which the slice's
constraints use, and the mean of every register of both levels, which flat
timing across the hierarchy uses. Before that repair, hold buffers that the
extracted wires do not need are taken out: buffers that touch one another
form a group, which gives up buffers while the sum of their delays at FF,
taken high, stays within the group's least hold slack less the 8 ps margin
and 7 ps for the changed wires.

The pipe grid runs from M1 rails to straps on M5 and M6, which are its supply
pins. The top grid adds M7 straps and an M8 and M9 mesh fed at bump points.
Each net has an M7 strap every 5.4 um, an M8 strap every 6 um and an M9 strap
every 12.5 um, so that twice as many M7 straps cross each pipe's M6 pin
straps as at first.
Bumps of 16 um stand on a 25 um grid in three rows 50 um apart, VDD and VSS in
a checkerboard, and each feeds the M9 straps of its net under it at four
points. The columns are centred on the outline, on the M9 strap grid, and
VDD stands at both ends of the outer rows, because a VDD bump covers one
strap of its net and a VSS bump two, and the east end holds the reorder
buffer's macros. With the columns started at the west edge instead, the last
stood 23.6 um from the east edge and the drop there reached 2.61% on VDD
(run "Sign-off of 1.1"). The power grid stage writes these points for
sign-off. The
3% static drop is shared out as 1% inside a pipe and 2% in the top. For the IR
analysis the SRAMs draw 3 mW per ``fakeram7_128x64``, 5 mW per
``fakeram_256x64`` and 3 mW per ``fakeram7_256x32``. At most 32% of the cells
are SLVT.

10 Verification
===============

The specification is matched by a Python reference model and by two Murphi
models of the ordering protocol, which ``make model`` runs outside CI.

========================  ==================================================  ============
Model                     Size                                                States
========================  ==================================================  ============
Message model             2 pipes, 3 tiles, 1 slot per pipe, 4 quads, ROB     3,522,809
                          of 2 entries, tags modulo 4
Pipeline model            2 slots, 3 tiles, 4 quads, 1 word, queues of 2      6,775,147
Pipeline model, banks     3 quads, 2 words in 2 banks                         2,547,463
========================  ==================================================  ============

They check ownership (no victim with a quad in flight), data (a fill returns
the last write-back, forwarding gives the last written value), order (per-pixel
writes in acceptance order) and deadlock. The message model leaves out depth
values, cycles, lanes, the final-test pipeline, flush, resets and tag wrap. The
pipeline model leaves out the FIFO bypass, the hub and L2 timing (they act on
start-of-cycle state) and pass-mask credits, and its liveness rests on
stuttering detection. Each planted fault of the models (7 in the message
model, 12 in the pipeline model) is caught.

The models found the rules below, which the sections above now state.

==========================================  ==============================================
Finding                                     Rule
==========================================  ==============================================
A fill overtakes the write-back of the      Write-back and fill enter the L2 stream in the
same tile from another slot                 miss cycle, in that order (section 5.3)
A victim candidate misses a registered      The count-above-zero flag feeds the victim
increment                                   choice (section 3.5)
A candidate hit in the same cycle counts    "Used" means hit or allocated (section 5.3)
as free
A fill merge and a quad widen the bound     The early-test stage holds for the merge
in one cycle                                (section 3.5)
Several count updates in one cycle          One increment and two decrements per count
                                            (section 3.5)
Allocation out of acceptance order          Allocation strictly in acceptance order
deadlocks with a full ROB                   (section 3.4, review finding R1)
A stale return matched by entry index       The full 12-bit tag is checked against the
                                            allocation window (section 3.4)
==========================================  ==============================================

Each finding has a directed case in ``tests/cases/`` (files ``cex_*.txt``),
which gives the quad sequence and the expected outcome. The testbench's
``order_storm`` run replays every case from a core reset, with every L2 pixel
at 1.0, twice (fills of 2 to 6 cycles and of 12 to 30 cycles), and checks
each pass mask and final depth against the case and the golden model. A
return delay of d cycles makes the return due d cycles after the notice is
taken, and a duplicate return is sent after the real one has been taken. The self-checking
testbench is written from this specification and the interface
specification. Its runs and what they cover are listed in the design review.

The RTL's own checks run in simulation only. They wait for a reset of four
cycles, and ``scan_en`` disarms them until the next such reset, because
shifting leaves the state undefined (section 2.3). Recovery from shift has a
testbench of its own (``make check-shift-slice``, run in CI): traffic, 40 to
100 shift cycles with random scan data, a core reset and a control reset,
then traffic with a flush. A second slice, held in both resets until the
same edges, takes the same inputs, and every valid and ready output is
compared each cycle and every data output while its valid is high.
