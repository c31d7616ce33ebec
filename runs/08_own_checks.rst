==========
Own checks
==========

1 Checks
========

Sign-off does not trace scan chains, look for unknown outputs after reset,
time the slice flat or compare the clock at the pipes' ports with the top's.
The project's own checks cover these and the targets that sign-off does not
measure. Each reads the routed netlists and parasitics that the sign-off runs
leave under ``build/signoff`` and runs in ``make signoff`` after them.

========================  =================================================================
Target                    Check
========================  =================================================================
check-scan-pipe           scan shift simulation through the pipe's 4 chains
check-scan-slice          scan shift simulation through the slice's 20 chains, 16 of them
                          through the pipes
check-reset-pipe          four-state simulation from unknown flops: the pipe's 8 handshake
                          outputs known for 32 cycles after reset
check-reset-slice         the same for the slice's 16 handshake and AXI response outputs
check-flat-timing         both levels' netlists and parasitics in one session a mode and
                          corner (func and shift, SS and FF), and the clock at each pipe's
                          port registers against the top's registers at the other end
check-cell-figures        SLVT share of each level and of the flat slice, the pipe's
                          starting and final utilization
check-floorplan-pipe,     outline, pins by edge, macros, channels, routing layers and the
check-floorplan-slice     chains of the placed design
check-power-sources       the committed bump feed points against those of the grid just built
========================  =================================================================

The scan check takes each chain's length from the flow's chain report and
its inversion from the netlist (the scan flop has only an inverted output),
shifts a random pattern into every chain at the 10 ns shift period, and
compares every scan output with the pattern after exactly the chain's length,
with no unknown value once the chain is full. The reset check holds every
input idle, asserts both resets for 8 (pipe) or 16 (slice) core cycles and
samples each handshake output at every falling edge from the last reset cycle
on. Both run at zero delay with the kit's cell models.

The flat timing check reads the slice's constraints as they stand, so its
port budgets count from the mean arrival over every register of the slice,
the pipes' included. A pipe's port registers are those that its data ports
reach through logic, and each of them and of the top's registers at the other
end must lie within 50 ps (5% of the period, the sign-off window for port
registers) of the mean of both sets.

2 Seen to fail
==============

Each check was run on a deliberately broken copy of its input, kept only in
the build folder. The copies were made from the netlists of the earlier
layout (run "Slice clock trees and routing").

=======================  ================================================  ==========================================================
Check                    Broken input                                      Output
=======================  ================================================  ==========================================================
check-scan-pipe          one flop's scan input reconnected past the next   ``chain  2: length  2561 ... wrong  1269 ... FAIL from cycle
                         flop                                              2563``, ``scan shift: FAIL, 1 of 4 chains``
check-scan-slice         chain report giving 2,578 flops for chain 18      ``scan shift: FAIL, 1 of 20 chains``
check-scan-slice         a scan input tied low                             ``chain 17: net _29297_ is driven by TIELOx1_ASAP7_75t_L``
check-reset-pipe         ``dec_valid`` flop fed from its own output        ``dec_valid  unknown  33  FAIL, first at 8.0 ns``
check-reset-slice        ``axi_bvalid`` flop fed from its own output       ``reset check of zt_slice: FAIL, 1 of 16 outputs unknown``
check-flat-timing        constraints with a 900 ps period                  ``setup slack -77.87 ps at 2966 endpoints``
check-flat-timing        pipe parasitics without 200 port nets             ``200 wired pipe ports have no net in ...``
check-flat-timing        a 200 kOhm clock wire to one port register        ``u_pipe0`` port register 51.07 ps off the mean
check-cell-figures       40% of the pipe's cells renamed to SLVT           ``zt_pipe: SLVT share 40.00% over 32%``
check-cell-figures       floorplan log with a 160 um core                  ``start utilization 54.80% is off the 52% target``
check-floorplan-slice    one pipe's scan output cut in the DEF             ``chain 5 enters u_pipe1 chain 1 and does not leave it``
check-power-sources      one feed point of the committed copy moved 1 nm   ``signoff/zt_slice.power.toml differs from the grid's feed
                                                                           points``
=======================  ================================================  ==========================================================

On the earlier layout itself, the flat timing check failed as follows, which
led to the clock balance of run "Slice outline at 5:1 and closure":

=========================  =======================================================
Session                    Result
=========================  =======================================================
func, SS                   setup +22.1 ps, hold -16.6 ps at 14 top input paths
func, FF                   setup +240.3 ps, hold -14.1 ps at 40 top input paths
Port skew, SS              pipes' port registers at 442 to 454 ps, the top's at
                           497 ps, up to 71 ps off the mean
=========================  =======================================================

The hold misses came from the port budgets: flat, the mean arrival included
the pipes' registers, which ran 40 to 55 ps early, and moved 39 ps earlier
than in the slice's own sign-off, where the same paths passed.

3 Results of make signoff
=========================

In run "Sign-off of both levels" every own check passed on the layouts of
commit 645203c.

=======================  =================================================================
Check                    Result
=======================  =================================================================
check-scan-pipe          4 chains of 2,611 to 2,612 flops shifted exactly, 5,224 cycles
check-scan-slice         20 chains shifted exactly (16 through the pipes, the top's 121 and
                         3 x 2,714 to 2,715 flops), 5,430 cycles
check-reset-pipe         8 handshake outputs known for 33 samples after reset
check-reset-slice        16 handshake and AXI response outputs known for 33 samples
check-flat-timing        func SS: setup +23.3 ps, hold +22.7 ps; func FF: setup +257.3 ps,
                         hold +6.4 ps; shift SS and FF: setup over 4.3 ns, hold as func
Port skew between        worst register 44.0 ps from its boundary's mean at SS (``u_pipe2``)
levels                   and 39.9 ps at FF, against 50 ps; the pipes' port registers at
                         495.2 to 506.6 ps, the top's at 525.4 to 527.8 ps (SS)
check-cell-figures       SLVT 0% of 57,515 top cells, 37,463 pipe cells and 207,367 cells
                         flat; pipe start 51.99%, final 63.42%
check-floorplan-slice    20 chains traced to the ports, channels 11.93 um
=======================  =================================================================

The flat hold at FF, +6.4 ps, is a path inside ``u_pipe3``
(``u_pipe_in.g_entry[6].entry_q[175]`` to ``g_entry[2].entry_q[176]``), the
same path and slack as in the pipe's own sign-off. The port skew between
levels passes with 6 ps to spare, but the pipes' registers still stand about
20 to 30 ps ahead of the top's at SS. A likely part of the cause is that the
pipe's tree from its clock pin reads 184.7 ps in its own run, while flat
timing of the earlier layout measured about 174 ps, where the top's tree
drives the pin with a sharper edge. This was not examined further.
