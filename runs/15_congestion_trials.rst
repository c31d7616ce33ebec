=====================================
Congestion trials in the north strip
=====================================

1 Purpose
=========

The slice's global route ends 1,996 tracks over the capacity that the 15%
layer adjustment leaves (run "Closure of both levels", section 5). The
overflow stands in the north strip between x = 375 and 475 um, on the
horizontal layers, and the detailed router leaves no marker there. Four
trials looked for the cause and for a placement that removes it. None was
applied to the design, so the release layout is that of the closing run.

2 Build
=======

Each trial ran on a copy of the build folder of commit db3f300, with one
scratch change to the slice's placement, floorplan or routing script, from
the changed stage to global routing at 4 threads. The overflow is the
router's own count of tracks over the adjusted capacity at each global
route of the routing stage: the first route, the route after the first repair round, and the
route after the second round, which is the one that the detailed router
takes. Slack is the flow's own figure at SS on the global routes.

3 Results
=========

The table compares the trials with the closing run's layout.

====================================  =========  =========  ==========  =============  =============
Trial                                 First      After      Into        Setup before   Setup after
                                      route      round 1    detailed    repair (ps)    repair (ps)
                                                            route
====================================  =========  =========  ==========  =============  =============
Closing run's layout                  2,129      2,370      1,996       -184.7         +51.1
A: placement density at most 40%      1,147      1,120      1,106       -176.9         +19.1
over the north strip, x = 340 to
500 um
B: at most 45%, x = 300 to 620 um     605        1,811      1,811       -196.6         +23.9
C: closing run's placement, a full    2,129      2,370      2,402       -184.7         +49.4
global route after the repair
D: north and south bus pins over      1,528      1,582      1,346       -233.2         +5.8
355 um of the edge instead of 71 um
====================================  =========  =========  ==========  =============  =============

The density limit was a partial placement blockage that global placement
obeyed and that was removed before legalization, because the legalizer
treats it as a hard blockage over the fixed edge cells. In trial A the
overflow moved to the blockage's east edge (x = 500 to 550 um, 654 tracks)
and to the south strip under the middle pipes (x = 350 to 400 um, 231
tracks). Trial A went on through detailed routing with no violation, and
its timing after extraction was not measured. In trial B the first route
fell to 605 tracks, and the repair on the global routes then added the
overflow back with its buffers. In trial C a fresh route of the repaired
placement ended with more overflow than the incremental one. In trial D
978 of the north strip's 981 tracks stayed between x = 350 and 500 um,
over the hub's logic, and the setup margin after repair fell to
+5.8 ps.

4 Diagnosis
===========

The overflow follows the hub's logic, which placement gathers in the north
strip over the middle pipes, and not the pins: spreading the pins five
times wider left it in place. Limiting the density there halves it, moves
the cluster to the limit's edge, and costs 27 to 32 ps of the setup margin
at global route. Every edge of every trial kept free physical tracks, and
the closing run's detailed route left no marker. None of the trials gives
a layout that is better on both counts, so the design keeps the closing
run's placement. A fix that removes the overflow needs the hub's units to
be placed in their own regions along the strip, which is a change of the
floorplan to be judged in a run of its own.
