==========================
Outline trial of the slice
==========================

1 Result
========

The slice was floorplanned and placed with the abstract of the placed 32-tile
pipe of run 1 (commit ff31fd3). The pipe was 221.94 x 90.18 um wide after its
first floorplan, so the slice came out at 1009.96 x 140.40 um, 7.2:1 against
the required 5:1, and the distribution bus ran 920 um.

===================================  =============
Figure                               Value
===================================  =============
Die                                  1009.96 x 140.40 um
Channels                             11.96 um
North and south strips               30.25 and 19.97 um
WNS, TNS at SS                       -767.7 ps, -510,163 ps
Failing endpoints                    3,659 of 12,387
===================================  =============

The failing paths fell into three groups:

- ``rst_n`` ran unregistered from the west edge to every pipe and the hub
  (-767.7 ps at ``u_pipe0``);
- AXI reads of the core counters crossed the whole outline from the hub at the
  east end to the register block at the west end (-580 ps);
- the distribution and reorder buses to ``u_pipe0`` (-60.8 and -66.4 ps),
  only because the outline was too long.

2 Fix
=====

The sizing parameter was set to 16 tiles (run record "Trial synthesis and
sizing"), and the pipe outline is now solved from the cell area so that the
slice comes out 5:1. The reset is registered once in the hub and once in each
pipe. Signals between the register block and the hub are registered at both
ends, so the counters are read where they are kept.
