=================================
Slice outline at 5:1 and closure
=================================

1 Pipe reshaped
===============

With the strips widened to 50 and 30 um (run "Slice clock trees and
routing"), the 147.37 x 92.88 um pipe gave a slice of 691.25 x 173.07 um, an
aspect ratio of 3.99. The pipe's floorplan now solves its outline for the
strips that routing needed and a hub column of about 70 um, so that the
slice comes to 5:1 at the same 52% starting utilization:

====================  ==================  ==================
Figure                Before              After (commit 779ed08)
====================  ==================  ==================
Pipe die (um)         147.37 x 92.88      172.96 x 80.19
Pipe core (um)        143.05 x 88.56      168.64 x 75.87
Start utilization     52.0%               52.0%
Slice die (um)        691.25 x 173.07     799.31 x 160.38
Aspect ratio          3.99                4.98
====================  ==================  ==================

The pipe routed as before. Its flow reached GDS in 4 min 20 s on four
threads, with no router marker and these figures from its final report:

==========================  ===========
Figure                      Value
==========================  ===========
Setup at SS                 +29.0 ps
Hold at SS / FF             +17.0 / +6.7 ps
Clock insertion at SS       208.1 ps, spread 17.1 ps
Cells                       37,463
Utilization after routing   63.4%
==========================  ===========

A whole sign-off run of this pipe (``signoff run signoff/zt_pipe.toml``,
outside ``make signoff``) passed every check but ``record``, whose committed
figures came from the old outline: setup +26.5 ps, hold +6.4 ps, port skew
7.2 ps, clock slew 49.2 ps, IR drop 0.665%, power 31.4 mW, coverage 100% of
lines and 97.4% of branches, mutants 86.7%.

2 Bus pins at the east end
==========================

The slice was first rebuilt on the new pipe with the quad, notice, return and
L2 pins over the east column, as before. Setup was +17.2 ps after the clock
tree and -96.0 ps after two rounds of repair at global route, so the route
stage stopped before the detailed route::

    Startpoint: l2_rsp_valid (input port clocked by clk)
    Endpoint: u_l2_arb.beats_expected[6]$_SDFFE_PP0P_
             -95.99   slack (VIOLATED)
    Startpoint: u_dist.dist_quad[114]$_DFF_P_
    Endpoint: u_pipe0 (rising edge-triggered flip-flop clocked by clk)
             -75.71   slack (VIOLATED)

Placement gathers the hub's logic in the north strip above ``u_pipe2`` and
``u_pipe3``, where it is nearest to all four pipes, and the distribution
registers followed the quad pins 730 um away from ``u_pipe0``. Of the gcell
edges over their adjusted capacity, nearly all lay in the north strip between
x = 400 and 500 um, over the hub logic.

3 Bus pins in the middle
========================

The ``qin_``, ``ntc_``, ``xdr_`` and ``l2_`` pins now stand in the middle of
the north and south edges, over 72 um each. The repair at global route then
reached +2.8 ps, and the detailed route ended at -2.3 ps on the L2 response
(``l2_rsp_valid`` to ``u_l2_arb.fill_credit_count``), with hold +6.0 ps at FF
and no router marker.

A flat timing session of both levels (section 4 of run "Own checks")
showed on the earlier layout that the pipes' registers were clocked 40 to
55 ps ahead of the top's registers at the other end of their ports. The
slice's tree balanced each pipe by the pipe's full insertion of 208 ps, which
includes the delay of the SDC's driving cell at the pipe's clock pin. The
pipe now reports its tree from the cells at its clock pin on (184.7 ps at
SS), and the slice balances by that figure: each pipe's clock pin is now
behind three or four buffers, with the pipes' registers at 488.7 to 501.1 ps
against 488.7 ps for the top's.

The repair at global route keeps 20 ps of setup in hand, up from 5 ps, since
the L2 paths came out 5 ps worse after extraction than at global route. Two
rounds reached +3.4 ps, and the routed slice +0.35 ps of setup and +3.3 ps of
hold at FF.

4 Repair on the routed slice
============================

A new stage (``flow/zt_slice/eco.tcl``) extracts the routed slice, repairs
setup and hold with 8 ps in hand, routes the nets of every resized, moved or
added cell again, and fills. It changed 769 cells and 1,515 nets, and the
router left no marker.

==========================  ==========  ==========
Figure (flow's extraction)  Before      After
==========================  ==========  ==========
Setup at SS                 +0.35 ps    +4.81 ps
Hold at SS                  +17.4 ps    +32.6 ps
Hold at FF                  +3.26 ps    +11.16 ps
Clock spread at SS          67.4 ps     67.5 ps
Cells                       56,806      57,515
Router markers              0           0
==========================  ==========  ==========

Setup did not reach the 8 ps margin: the worst path is still an L2 input
(``l2_req_ready`` to ``u_l2_arb.beats_expected[7]``), whose 400 ps budget
leaves about 540 ps for the pin buffer, the wire to the arbiter and the
count's logic. The global routes still exceed their adjusted capacity by
2,048 tracks on 2,035 gcell edges, most of them in the north strip over
``u_pipe2``, but every one of them has free tracks, and the detailed route
leaves no marker.
