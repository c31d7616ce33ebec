================
Slice power grid
================

1 Cause
=======

The slice's sign-off in run "Sign-off of both levels" failed only the static
IR drop of the top's grid: 3.23% on VDD and 3.01% on VSS against the top's
2% share. Section 3 of that record traces the drop to the pipes' pin straps
and the ROB macros: the analysis draws each pipe's 45 mA at the middle of its
0.288 um M6 pin straps, fed by the top's M7 straps that cross them every
10.8 um, while cells beside the pipes read under 6 mV.

2 Change
========

Commit 968b06b halves the pitch of the top's M7 straps (10.8 to 5.4 um per
net, still 0.544 um wide) and of its M8 straps (12 to 6 um per net, 1.6 um
wide). Twice as many M7 straps now cross each pipe strap, and twice as many
M8 straps reach them. M9 and the bump feed points are unchanged, so the
committed feed points still equal those of the grid.

The slice was rebuilt from an empty build folder (``make final-slice``) and
judged by ``signoff run signoff/zt_slice.toml --only grid,power,ir``, not by
a whole run:

=====================  ===================  ===================
Figure                 Commit 645203c       Commit 968b06b
=====================  ===================  ===================
Grid                   pass                 pass
Power (TT, workload)   167.0 mW             167.1 mW
IR drop, VDD           3.23% (u_pipe0)      1.76% (u_pipe1)
IR drop, VSS           3.01% (ROB header)   1.56% (u_pipe0)
=====================  ===================  ===================

With the pipe's own 0.665%, the slice's drop is now within the 3% of the
specification. The run's ir check also failed its pending item, because
nothing failed under the row ``zt_slice:ir``; the row stays until a whole
run of the new layout.

3 Side effects
==============

The denser straps take twice the M7 and M8 tracks, and the rebuilt slice
differs in placement and routing from the signed-off one. The flow's own
figures after routing and repair:

==========================  ===================  ===================
Figure (flow's extraction)  Commit 645203c       Commit 968b06b
==========================  ===================  ===================
Setup at SS                 +4.8 ps              +38.1 ps
Hold at FF                  +11.2 ps             +10.4 ps
Clock spread at SS          67.5 ps              106.6 ps
Clock off the mean at SS    38.5 ps              90.8 ps
Cells                       57,515               55,235
Router markers              0                    0
==========================  ===================  ===================

The clock tree spread grew by 39 ps. A further run of the slack and clocks
checks alone on this layout passed slack at every mode and corner (36 of 36
items; setup +46.7 ps at SS, hold +12.6 ps at FF and +33.1 ps at SS, func
mode). The clocks check, which allows port registers 50 ps from the mean,
had not finished when this record was written, and the port skew between
the levels, which had 6 ps to spare, has not been measured again. DRC, LVS
and the own checks have not been run on this layout.
