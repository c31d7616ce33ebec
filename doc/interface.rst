==================================
Palermo-ZT interface specification
==================================

1 Ports
=======

Every interface is valid/ready. A transfer takes place on a rising edge of its
clock where valid and ready are both high. A valid output, once high, holds
its payload until the transfer. Ready outputs may change at any time and do not
depend combinationally on the valid inputs. All ports except ``axi_`` are on
``clk``.

The ports of ``zt_slice`` are listed below.

========================  ====  ===  =====  ==================================================
Port                      Bits  Dir  Edge   Function
========================  ====  ===  =====  ==================================================
``clk``                   1     in   north  core clock, 1000 ps, middle of the edge
``ctl_clk``               1     in   west   control clock, ``clk`` divided by 2
``rst_n``                 1     in   east   core reset, active low
``ctl_rst_n``             1     in   west   control reset, active low
``scan_en``               1     in   south  scan shift enable
``scan_in``               20    in   south  scan chain inputs
``scan_out``              20    out  south  scan chain outputs
``qin_valid``             2     in   north  quad valid, one bit per lane
``qin_quad``              384   in   north  lane 0 in [191:0], lane 1 in [383:192]
``qin_ready``             1     out  north  both lanes are taken
``ntc_valid``             1     out  north  early-pass notice
``ntc_data``              16    out  north  notice record
``ntc_ready``             1     in   north
``xdr_valid``             1     in   north  exported depth from the shaders
``xdr_data``              144   in   north  exported-depth record
``xdr_ready``             1     out  north
``cb_valid``              2     out  east   pass-mask record valid, one bit per lane
``cb_data``               48    out  east   lane 0 in [23:0], lane 1 in [47:24]
``cb_ready``              1     in   east   both lanes are taken
``l2_req_valid``          1     out  south  L2 request
``l2_req_write``          1     out  south  1 write beat, 0 tile fill
``l2_req_addr``           40    out  south  byte address
``l2_req_data``           256   out  south  write data
``l2_req_ready``          1     in   south
``l2_rsp_valid``          1     in   south  fill data beat
``l2_rsp_data``           256   in   south
``l2_rsp_ready``          1     out  south
``axi_awvalid``           1     in   west   AXI4-Lite write address, on ``ctl_clk``
``axi_awaddr``            12    in   west
``axi_awready``           1     out  west
``axi_wvalid``            1     in   west   write data
``axi_wdata``             32    in   west
``axi_wstrb``             4     in   west
``axi_wready``            1     out  west
``axi_bvalid``            1     out  west   write response
``axi_bresp``             2     out  west
``axi_bready``            1     in   west
``axi_arvalid``           1     in   west   read address
``axi_araddr``            12    in   west
``axi_arready``           1     out  west
``axi_rvalid``            1     out  west   read data
``axi_rdata``             32    out  west
``axi_rresp``             2     out  west
``axi_rready``            1     in   west
========================  ====  ===  =====  ==================================================

Outside delays in the ``func`` mode are 450 ps for ``qin_``, 500 ps for
``ntc_`` and ``xdr_``, 400 ps for ``l2_`` and ``cb_``, and 1000 ps of the
2000 ps period for ``axi_``. The core reset ``rst_n`` takes 500 ps, the
budget of the core interfaces, because the chip distributes it to 24 slices.
It is registered beside its pin, so the slice needs little of the cycle. The
control reset takes the AXI budget.

2 Records
=========

Bit positions count from bit 0 of the record.

The quad record has 192 bits.

=========  ====  ==================================================
Bits       Size  Field
=========  ====  ==================================================
[127:0]    128   depth of pixels 0 to 3, pixel i in [32i+31:32i], D32F
[157:128]  30    tile address
[177:158]  20    quad id
[181:178]  4     position of the quad in its tile, row-major, 4 x 4
[185:182]  4     coverage, bit i for pixel i
[188:186]  3     function (specification, section 4.1)
[189]      1     write enable
[191:190]  2     export mode: 0 none, 1 greater-equal, 2 less-equal, 3 any
=========  ====  ==================================================

A lane 1 quad without a lane 0 quad is allowed. When both are valid, lane 0 is
older. Pixel i of a quad is at x = i mod 2, y = i div 2 inside the quad.

The notice record has 16 bits.

=========  ====  ==================================================
Bits       Size  Field
=========  ====  ==================================================
[11:0]     12    reorder tag
[15:12]    4     early pass mask
=========  ====  ==================================================

The exported-depth record has 144 bits.

=========  ====  ==================================================
Bits       Size  Field
=========  ====  ==================================================
[11:0]     12    reorder tag
[15:12]    4     shader live mask
[143:16]   128   exported depth of pixels 0 to 3, pixel i in [32i+47:32i+16]
=========  ====  ==================================================

Each pass-mask lane carries 24 bits.

=========  ====  ==================================================
Bits       Size  Field
=========  ====  ==================================================
[19:0]     20    quad id
[23:20]    4     pass mask
=========  ====  ==================================================

3 Behaviour at the ports
========================

3.1 Quads, notices and pass masks
---------------------------------

``qin_ready`` is one signal for both lanes. Every accepted quad gets exactly
one pass-mask record on ``cb_``, and the order of records at ``cb_`` is free.
``cb_valid`` may have either lane set, or both. ``cb_data`` of a lane whose
valid bit is low is zero.

Every accepted quad whose export mode is not none gets exactly one notice, and
notices leave in acceptance order, so the shader scheduler pairs notices with
quads by order. A notice with a nonzero mask carries the reorder tag that the
shader must return. A notice with a zero mask means the quad was rejected early:
its tag is zero, no depth is returned for it, and its pass mask is zero.

3.2 Shader returns
------------------

Returns arrive in any order. A return is matched by its 12-bit tag. A return
whose tag is not waiting is dropped and counted in ``RET_DROPS``: a tag that
was never issued, one that was already returned, and one whose quad has
committed. A dropped return is taken like any other. The port takes at most one
return every two cycles. The pass mask of the quad is its early mask ANDed with
the live mask and with the exact test of each pixel against the exported depth.

3.3 L2
------

A tile is 256 bytes at ``base + 256 * tile`` modulo 2^40, where ``base`` is the
active depth base. A fill is one request beat with ``l2_req_write`` = 0 and the
tile's address, answered by eight beats on ``l2_rsp_`` in address order, pixels
packed as in the quad record: beat k holds the quads at positions 2k (bits
[127:0]) and 2k+1 (bits [255:128]). Fills are answered in request order. A
write-back is eight beats with ``l2_req_write`` = 1, in order, each with the
address of its 32-byte beat. The L2 must keep request order for each address,
so a fill that follows a write-back of the same tile returns the written data.
A response beat that arrives with no fill outstanding is taken, dropped and
counted in ``L2_DROPS``.

3.4 Reset and ready
-------------------

Let E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled low
and E1 the first at which it is sampled high again. ``ntc_valid``,
``cb_valid`` and ``l2_req_valid`` are low after the edge that follows E0 and
stay low until at least the edge that follows E1. ``qin_ready``,
``xdr_ready`` and ``l2_rsp_ready`` are low over the same span and for two more
``clk`` cycles. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
registered on ``ctl_clk``, so they are low from the first ``ctl_clk`` edge at
or after the edge that follows E0 until the ready outputs of the core ports
rise again. Every AXI valid and ready output is low from the ``ctl_clk`` edge that
follows the first edge at which ``ctl_rst_n`` is sampled low until the edge
that follows the first edge at which it is sampled high again. The first
cycle after either reset ends can carry a transfer once its ready is high.

4 Registers
===========

The registers are on ``ctl_clk`` at the AXI4-Lite port. The address is a byte
address, and bits [1:0] are ignored. A write to a read-only register or to an
unlisted address is taken and ignored, with an OKAY response. A read of an
unlisted address returns zero. Bits that the table does not list read 0 and
ignore writes. Byte strobes apply to the read-write registers. Write address
and data may come in either order. A write address and its data are taken
while the previous write response is due, and a read address only after the
previous read data has been taken.

======  ================  ====  ===========  ================================================
Offset  Name              Type  Reset        Content
======  ================  ====  ===========  ================================================
0x000   ``ID``            RO    0x5A540100   identification
0x004   ``CTRL``          RW    0x1          bit 0 ``early_enable``
0x008   ``BASE_LO``       RW    0x0          depth base bits [31:8] in [31:8], [7:0] read 0
0x00C   ``BASE_HI``       RW    0x0          depth base bits [39:32] in [7:0]
0x010   ``CMD``           WO    --           bit 0 flush, bit 1 clear counters; read 0
0x014   ``STATUS``        RO    --           bit 0 flush busy, bit 1 core in reset
0x018   ``ACTIVE_LO``     RO    --           active depth base bits [31:0]
0x01C   ``ACTIVE_HI``     RO    --           active depth base bits [39:32]
0x020   ``QUADS``         RO    0            quads accepted
0x024   ``REJECTS``       RO    0            quads rejected early
0x028   ``REORDERS``      RO    0            quads that took the reorder path
0x02C   ``RET_DROPS``     RO    0            shader returns dropped
0x030   ``L2_DROPS``      RO    0            L2 response beats dropped
0x034   ``FILLS``         RO    0            tile fills requested
0x038   ``WRITEBACKS``    RO    0            tile write-backs requested
======  ================  ====  ===========  ================================================

STATUS bit 1 is seen only by a read taken at the ``ctl_clk`` edge at which the
AXI ready outputs fall for a core reset.

The counters are 32 bits, wrap, and are cleared by a core reset or by the
clear-counters command. They count in the core domain and are read as they
stand at the ``ctl_clk`` edge of the read.

5 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=====================================  ==========================================================
Case                                   Outcome
=====================================  ==========================================================
Two quads to one tile in one cycle     Lane 0 passes the tag stage first, and lane 1 sees its
                                       pending count and widened bound.
Two quads to one pixel                 Writes commit in acceptance order, whatever the route.
A commit and a direct quad to one      The commit waits until every older direct quad of that
tile                                   tile has been granted.
A return and an allocation on one      An entry is reallocated only after its commit, so a
entry                                  return with the old tag is dropped.
A return that races its own commit     Cannot happen: an export entry commits only after its
                                       return.
A flush and quad traffic               ``qin_ready`` is low from the flush command until the
                                       flush is done. Quads accepted before the command,
                                       shader returns included, are written before the
                                       write-back.
A flush command during a flush         The second command is taken and merged with the first.
An AXI write of ``BASE`` and traffic   The written value is applied by the next flush or core
                                       reset. Until then tiles use the active base. A write
                                       while a flush is busy is applied at the end of that
                                       flush or of the next.
A clear-counters command and an        The counter is loaded with the increment of that cycle,
increment in one cycle                 so no later event is lost.
A counter read and an increment        The read returns the value before the increment.
A fill and a test on one bank          The final test has priority. Fill and write-back beats
                                       use banks that the final test leaves idle, and a beat
                                       waits otherwise.
A fill of a tile and a write-back of   The pipe's L2 requests keep their order, and the
the same tile                          write-back is requested first.
An AXI command during a core reset     Refused: the AXI ready outputs are low.
Control reset during an AXI write      The transaction ends without a response. A write whose
                                       address and data were both taken may or may not have
                                       taken effect.
=====================================  ==========================================================
