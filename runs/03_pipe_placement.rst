==========================
Pipe placement at 16 tiles
==========================

1 Result
========

``make place-pipe`` on commit 51883ef synthesized the pipe at 16 tiles,
floorplanned it from the cell area (two columns of two macros, pins facing the
logic), swapped the flops for scan flops, stitched four chains by location
after a first global placement, placed it again and legalized it.

==================================  ==================
Figure                              Value
==================================  ==================
Die                                 147.37 x 92.88 um
Cells (no macros, taps)             32,701
Scan flops                          10,243 on 4 chains
Utilization, macros counted         59.42%
SLVT share                          0.00%
WNS, TNS at SS                      +45.7 ps, 0
Worst hold at SS (ideal clocks)     +23.1 ps
==================================  ==================

The worst paths at SS are listed below.

=================================================  =========  ==========================
Path                                               Slack      Note
=================================================  =========  ==========================
``u_tile_tags.bound_empty[4]`` to                  +45.7 ps   early-test cycle, 25 levels
``u_early_test.undo_onehot[13]``
``u_tile_tags.busy[8][5]`` to                      +56.8 ps   tag stage, victim choice
``u_tile_tags.second_index[0]``
``dist_valid[0]`` to ``u_pipe_in.quad[44]``        +54.9 ps   600 ps outside the pipe
macro ``rd_out[63]`` to                            +533.4 ps  bank multiplexer, 3 levels
``u_final_test.ts_stored[127]``
=================================================  =========  ==========================

The tag stage of the review's case R8 (match, route and count in one cycle)
meets the clock with 57 ps to spare after the bound test was moved to the next
cycle, and the bank read path has more than half a cycle to spare.

2 Checks
========

- ``scripts/check_floorplan.py`` passed: pins on their edges, macros with
  their pins toward the logic, no cell within 1 um of a macro, four chains of
  2,560 to 2,561 flops, every scan enable driven from ``scan_en``.
  Before legalization was added it failed with eight cells on top of macros,
  which was a real fault. On a copy of the DEF with one pin moved and one
  chain link cut, it failed on both.
- The equivalence proof of the placed netlist against the RTL passed (18 s).
- ``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock,
  placement (taps), exceptions, constrained and sdc passed. Its first run
  failed sdc (12 of 20) because the configuration had no port budgets for the
  pipe; they were added.

3 Not done
==========

No clock tree, routing, parasitic extraction, hold repair or power analysis
was run on this database.
