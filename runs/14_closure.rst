============================
Closure of both levels
============================

1 Starting point
================

The ``make signoff`` run at commit 4f37f1c passed the sign-off command at
both levels, and the project's flat timing check failed it: port skew
between the levels reached 60.06 ps against the 50 ps window, and flat hold
at FF was -11.08 ps on ``qin_quad`` into ``u_dist.dist_quad``. Commit
533b3f0 balanced the pipes again after routing, but on the router's own
extraction, whose arrivals stood 23 ps from sign-off's. This record covers
the changes that answer those misses and the review of the slice's setup,
cell count, congestion and reset budget, and the closing run at commit
fffa706. The build machine was new, so every layout of this record was
built from an empty build folder.

The "before" figures of sections 2 to 5 come from a rebuild of the layout
of commit ea5dabf, with the frozen outlines of commit b199938 and the via
resistance below added, made in the work tree ahead of the changes
(the build that the record "Cell classes and congestion of the slice"
describes). The "after" figures come from the closing run's layouts, which
are byte for byte those of the last trial build in the work tree.

2 Extraction
============

Sign-off extracts the routed DEF in OpenROAD with the platform's via
resistance. The flow extracted in the router, first without via resistance
and then with it. On the pipe the via resistance moved the mean register
arrival by less than 0.01 ps. The extractor made the difference: on one
routed slice, the router gave the same capacitance on the five clock nets
compared whether it read the DEF or the flow's database, and OpenROAD gave
up to 13% more on the trunks.

The table lists the clock nets and arrivals of one layout under the two
extractions (flow report and the own flat timing check at SS, run with
either SPEF).

===============================  ===============  ===============
Item                             Router           OpenROAD, as
                                                  sign-off
===============================  ===============  ===============
``clknet_1_0_0_clk``             27.4 fF          30.0 fF
``clknet_4_0_0_clk``             52.9 fF          59.8 fF
``clknet_5_1_0_clk``             12.5 fF          12.5 fF
Top's register mean              514.37 ps        531.00 ps
``u_pipe0`` clock entry          342.74 ps        358.66 ps
``u_pipe0`` register mean        523.90 ps        538.98 ps
Pipe alone, ``u_pipe0`` mean     523.90 ps        523.05 ps
===============================  ===============  ===============

Both levels now extract in OpenROAD from their DEF (``flow/extract.tcl``),
for the final SPEF, the views and the repair stage after routing. The pipe
moved by 0.85 ps, the top by 16.6 ps, which is the error that the balance
after routing aimed with before.

3 Balance between the levels
============================

The repair stage after routing added whole BUFx4 buffers in front of an
early pipe's clock pin, each about 30 ps, and the first one whenever the
pipe was early at all. On the rebuild one pipe came out 21.6 ps late and the
port spread of ``u_pipe2`` reached 56.06 ps. The stage now sizes the
buffers in front of each pin, both Vts, to the least offset over the slow
and the fast corners, and keeps an added buffer only when it brings the pipe
nearer. The pipes' trees are a smaller share of their insertion than the
top's, so a pipe on time at SS stands 8 to 14 ps early at FF, and the
sizing splits that between the corners. The stage also delays ``ctl_clk``
again, which extraction left 19 to 22 ps early, and repairs the core
inputs' hold against the earlier of the top's register mean and the flat
mean of every register (5.6 ps earlier at FF).

The offsets below are each pipe's register mean less the top's, from the
repair stage's log, on extracted wires.

========  =====================  ==================================
Pipe      Before the sizing      After (SS / FF)
          (SS / FF)
========  =====================  ==================================
u_pipe0   -3.4 / -6.3 ps         +4.4 / -3.9 ps
u_pipe1   -7.6 / -13.1 ps        +6.9 / -8.6 ps
u_pipe2   -5.8 / -13.5 ps        +8.7 / -9.0 ps
u_pipe3   -3.0 / -7.7 ps         +4.8 / -5.3 ps
ctl_clk   -19.0 ps (SS)          +0.1 ps (SS)
========  =====================  ==================================

4 Setup at the input ports
==========================

Hold repair put its buffers on the net from an input port to its input
buffer wherever any branch behind it needed hold, so the setup-critical
branches carried them too. On the rebuild 62 input ports had hold buffers
there, ``l2_rsp_valid`` one of 40.9 ps in front of the fill counters, whose
path was the slice's worst at +14.9 ps. The clock tree stage now marks those
nets dont-touch, so hold delay goes on the branches behind the buffer that
need it. The routing stage also takes the budgets' reference pins again once
the global routes stand (one stood 6 ps from the mean).

==========================================  =============  =============
Figure (flow, SS)                           Before         After
==========================================  =============  =============
Input ports with hold buffers on the stem   62             0
Worst setup path of the slice               +14.9 ps       +46.7 ps
``l2_rsp_valid`` worst setup path           +14.9 ps       +71.7 ps
==========================================  =============  =============

5 Cell count, hold buffers and congestion
=========================================

The routed top's cells by class, from ``make cells-slice``:

============================  =========  =========
Class                         Before     After
============================  =========  =========
Logic from synthesis          18,895     18,800
Logic remapped by repair      280        436
Registers                     8,264      8,264
Clock gates                   84         84
Clock buffers and inverters   386        350
Bus repeaters                 12,264     12,132
Hold buffers                  9,183      6,111
Port buffers                  1,145      1,154
Other repair buffers          5,293      5,184
Tie cells                     6          6
Placed cells                  55,800     52,521
============================  =========  =========

Hold buffers fell by a third. Those on paths from the pipes into the top's
registers went from 1,951 to 294 with the balance, and those behind
``l2_rsp_data`` from 2,353 to 1,100. Those behind ``qin_quad`` rose from
1,297 to 1,949, because the inputs' hold is now repaired against the flat
mean. The top holds about 24,600 buffers against 27,500 cells of logic and
registers: the bus repeaters of the 600 um buses and the hold buffers of
the inputs, whose budgets leave no outside delay at hold, are most of them.
Neither class has a cause left that the layout can remove without a change
of the interface budgets.

Global routing still ends with overflow against the capacity that the 15%
layer adjustment leaves (1,996 tracks on 1,993 edges, every one with free
tracks), and detailed routing leaves no marker. The overflow stands in the
north strip between x = 375 and 475 um, within 26 um of the pipes' north
edge, on the horizontal layers, where placement gathers most of the hub's
units and the distribution, reorder and commit buses pass
(``runs/zt_slice_congestion.png``). A placement density limit over that
stretch of the strip is the likely fix, and it was not tried in this run.

6 Constraints and limits
========================

``rst_n`` now takes 500 ps outside the slice in ``func``, the budget of the
core interfaces, because the chip distributes it to 24 slices. It ends in
registers beside its pin. The limits files are those of the lock: the
slice's latency goal names ``bench_notice_latency_cycles``, the figure that
the testbench prints, and both levels carry the frozen outline as a
``die_area_um2`` goal. The closing run is the first whole run to judge the
latency goal under that name:

.. code-block:: text

   zt_slice  goals  bench_quads_per_cycle         2 (at least 2)
   zt_slice  goals  bench_reorder_share           0.1408 (at least 0.125)
   zt_slice  goals  bench_notice_latency_cycles   6 (at most 8)
   zt_slice  goals  die_area_um2                  1.2819e+05 (at most 1.282e+05)
   zt_pipe   goals  die_area_um2                  13870 (at most 13870)

7 Mutants
=========

The pipe's survivors went from 4 to 1 of 30 with two new cases in the
``bounds`` run, and the slice's four are argued equivalent or visible only
with ``scan_en`` high (run "Mutant survivors and the bound tests"). The
closing run gave 96.7% at the pipe (29 of 30) and 86.7% at the slice.

8 Closing run
=============

``make signoff RECORD=1`` ran at commit fffa706 in a clean checkout. Its
build folder was filled from empty by ``make signoff`` at commit e2a5df9,
which differs from fffa706 in documents and in the ``signoff`` target's
guard alone, and the run rebuilt no layout stage. That first run had been
started with ``RECORD=1 RELEASE=1`` and its sign-off steps stopped at once
("SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own"), so the target now refuses the pair. The summary of
``make signoff``:

.. code-block:: text

   pass  final-pipe                    3 s
   pass  signoff-pipe               2535 s
   pass  pipe-views                    5 s
   pass  final-slice                  17 s
   pass  signoff-slice              8743 s
   pass  check-power-sources           5 s
   pass  check-floorplan-pipe          4 s
   pass  check-floorplan-slice         8 s
   pass  check-scan-pipe               5 s
   pass  check-scan-slice              8 s
   pass  check-reset-pipe              0 s
   pass  check-reset-slice             3 s
   pass  check-flat-timing            76 s
   pass  check-cell-figures            6 s
   pass  handoff                     140 s

The verdict lines of both levels:

.. code-block:: text

   SIGNOFF PASS zt_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against the last whole run, at commit 4f37f1c:

The table compares the closing run with the whole run at commit 4f37f1c.

==================================  ==================  ==================
Figure                              4f37f1c             fffa706
==================================  ==================  ==================
Pipe setup at SS, hold (FF)         +26.5, +6.4 ps      +26.5, +6.4 ps
Slice setup at SS                   +10.4 ps            +47.0 ps
Slice hold (FF)                     +10.6 ps            +10.5 ps
Slice port skew (sign-off)          33.9 ps             16.3 ps
Slice clock latency, slew (TT)      570.6 ps, 37.6 ps   523.8 ps, 39.2 ps
Flat setup (SS)                     +37.7 ps            +38.25 ps
Flat hold (FF)                      -11.08 ps           +6.41 ps
Port skew between the levels        60.06 ps            23.43 ps (FF),
                                                        21.23 ps (SS)
IR drop, slice (VDD, VSS)           1.76%, 1.56%        1.76%, 1.56%
Slice power (TT, workload)          167.5 mW            166.8 mW
Slice placed cells                  56,329              52,521
Pipe mutants caught                 86.7%               96.7%
==================================  ==================  ==================

The worst flat hold path at FF is now inside the pipes (``u_pipe_in``
entries on the scan path, +6.41 ps, the pipe's own sign-off figure), and
every path from the top's inputs holds more. The flat check read the
sign-off runs' netlists and parasitics, and the top's register mean there,
522.05 ps at SS, equals the flow's own figure on its OpenROAD extraction.
``make handoff`` then built every view of both levels from these layouts;
its list marks the tree as changed because the run had rewritten
``runs/signoff.csv``.

Not done in this run: the release run with the command's release bars,
which compares with the record that this run wrote and so needs a run of
its own, and a change of the slice's placement against the congestion of
section 5.
