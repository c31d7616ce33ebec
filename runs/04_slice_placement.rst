===========================
Slice placement and the hub
===========================

1 First placement
=================

``make place-slice`` on commit db328d2 synthesized the top with the pipes as
hardened blocks (the 16-tile views of run "Pipe placement at 16 tiles"),
floorplanned it and placed the top's own logic.

===================================  ======================
Figure                               Value
===================================  ======================
Die                                  698.06 x 143.10 um, 4.88:1
Pipes and channels                   4 x 147.37 + 3 x 11.99 um
North and south strips               30.25 and 19.97 um
WNS, TNS at SS                       -179.1 ps, -5,494 ps
===================================  ======================

Every bus, the reset and the register-block crossings met the clock: the
distribution bus to ``u_pipe0`` at +50.5 ps, the commit bus at +140.2 ps,
the reorder bus at +222.4 ps, the fill broadcast at +118.3 ps and the reset to
the pipes at +175.0 ps. All 89 failing endpoints of the reorder buffer and the
16 of the L2 arbiter were inside the hub:

- ``u_rob``: the commit sequencer ran from ``head_seq`` through the 256:1 entry
  lookup into ``used``, ``id_count``, ``cmt_count`` and the macro enables,
  over 20 logic levels (-179.1 ps);
- ``u_dist``: ``qin_quad`` through the pipe hash and the credit select into
  ``qin_ready`` (-55.3 ps against the 450 ps input budget);
- ``u_l2_arb``: the arbitration into ``l2_req_addr`` (-42.3 ps).

In the functional mode ``scan_out[15]`` missed by 104.8 ps, because the scan
pins were on the west edge and the chain ended in ``u_pipe3``.

2 Fix
=====

The hub was pipelined (commit 88981aa). The head entry and the one behind it
are looked up a cycle ahead, allocations and return marks reach the entry
state through registers that hold the decoded entry select, the ready
condition uses registered credits only, and the L2 address is formed a cycle
after the grant. The scan pins of each pipe's chains moved to the south edge
under that pipe.

===================================  ==========  ==========
Figure                               Before      After
===================================  ==========  ==========
WNS at SS (ps)                       -179.1      +17.8
TNS at SS (ps)                       -5,494      0
``qin_quad`` to ``qin_ready`` (ps)   -55.3       +105.4
Worst ``scan_out`` in func (ps)      -104.8      +606.8
Top cells after synthesis            25,834      27,378
Hub utilization                      22.6%       23.4%
Throughput, ``test=workload``        2.0000      2.0000
Notice latency, ``test=latency``     6           6
===================================  ==========  ==========

After the fix the die is 701.46 x 143.10 um (4.90:1). The early sign-off of the
placed slice passed lock, taps, exceptions, constrained and sdc, and the
project's floorplan check passed with channels of 11.99 um.

3 Open
======

The margin is 17.8 ps before the clock tree and routing. About half of the
top's logic area lies in the strips over ``u_pipe3`` rather than in the hub
rows, which were 23.4% used, so the hub could be narrower. No clock tree,
routing or equivalence proof of the slice was run.
