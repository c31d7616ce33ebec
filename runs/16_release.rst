===========
Release 1.0
===========

1 Run
=====

``make signoff RELEASE=1`` ran at commit db3f300 in a clean checkout whose
build folder was empty, so every stage from synthesis to GDS was rebuilt,
and each level was signed off with the command's release bars. Under these
bars nothing may stand open, and each level's main figures must lie within
2% of the record that the closing run wrote (``runs/signoff.csv``). The run
started at 16:30 and ended at 20:18 on 2026-12-21, 8 threads for sign-off
and 4 for the layout. The summary of ``make signoff``:

.. code-block:: text

   pass  final-pipe                  258 s
   pass  signoff-pipe               2303 s
   pass  pipe-views                   50 s
   pass  final-slice                 978 s
   pass  signoff-slice              9792 s
   pass  check-power-sources           4 s
   pass  check-floorplan-pipe          6 s
   pass  check-floorplan-slice         9 s
   pass  check-scan-pipe               4 s
   pass  check-scan-slice              7 s
   pass  check-reset-pipe              1 s
   pass  check-reset-slice             3 s
   pass  check-flat-timing            88 s
   pass  check-cell-figures            6 s
   pass  handoff                     155 s

The verdict lines of both levels:

.. code-block:: text

   SIGNOFF PASS zt_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zt_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level has one check more than in the closing run, the comparison with
the record, which a recording run does not judge:

.. code-block:: text

   zt_pipe   PASS  record       18 of 18 items passed
   zt_slice  PASS  record       18 of 18 items passed

2 Figures
=========

The layouts are those of the closing run. The GDS of both levels, rebuilt
from empty, equals byte for byte the GDS of the run "Closure of both
levels", and every figure of both reports equals that run's but the
simulator's run time of the RTL testbench (6.66 against 6.75 s at the pipe,
6.74 against 6.92 s at the slice). The table compares the two runs.

==================================  ==================  ==================
Figure                              fffa706 (closing)   db3f300 (release)
==================================  ==================  ==================
Pipe setup at SS, hold (FF)         +26.5, +6.4 ps      +26.5, +6.4 ps
Pipe IR drop, clock slew            0.665%, 49.2 ps     0.665%, 49.2 ps
Pipe placed cells, power (TT)       37,463, 31.4 mW     37,463, 31.4 mW
Pipe mutants, lines, branches       96.7%, 100%, 97.4%  96.7%, 100%, 97.4%
Slice setup at SS                   +47.0 ps            +47.0 ps
Slice hold (FF)                     +10.5 ps            +10.5 ps
Slice port skew (sign-off)          16.3 ps             16.3 ps
Slice clock latency, slew (TT)      523.8 ps, 39.2 ps   523.8 ps, 39.2 ps
Slice IR drop (VDD)                 1.76%               1.76%
Slice power (TT, workload)          166.8 mW            166.8 mW
Slice placed cells                  52,521              52,521
Slice mutants, lines, branches      86.7%, 100%, 98.0%  86.7%, 100%, 98.0%
Notice latency, uncontended         6 cycles            6 cycles
Throughput, reorder share           2.0, 0.1408         2.0, 0.1408
Flat setup (SS), hold (FF)          +38.25, +6.41 ps    +38.25, +6.41 ps
Port skew between the levels        23.43 ps (FF),      23.43 ps (FF),
                                    21.23 ps (SS)       21.23 ps (SS)
SLVT share, flat                    0%                  0%
Pipe utilization, start and routed  51.99%, 63.42%      51.99%, 63.42%
==================================  ==================  ==================

The own checks read as below in the run's log:

.. code-block:: text

   flat timing: func at SS   setup_wns_ps 38.25   hold_wns_ps 22.70   pass
   flat timing: func at FF   setup_wns_ps 246.73  hold_wns_ps 6.41    pass
   scan shift: PASS, 4 chains, 5224 cycles                  (pipe)
   scan shift: PASS, 20 chains, 5430 cycles                 (slice)
   reset check of zt_slice: PASS                            (16 control outputs)
   FLOORPLAN CHECK PASS                                     (both levels)

``make handoff`` then built every view of both levels from these layouts,
and its list names commit db3f300 for each.

3 Not checked
=============

The release bars found nothing, so nothing was fixed and ``signoff/pending``
stayed empty. The run repeats the closing run's layouts, so the items that
the closing run left open stand as they were: the slice's congestion
against the adjusted capacity (run "Congestion trials in the north strip"),
the instance counts above the estimates, and the mutants not caught, which
are argued in the run "Mutant survivors and the bound tests" and not
proved. Figures that rest on the macros' typical-only views (paths through
the SRAMs, their power and the IR drop) are estimates.
