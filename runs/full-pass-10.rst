Tenth full pass: the RTL of commit dc9e4a9 from synthesis (full-10)
===================================================================

The base revision laid out again from the RTL whose ingress data queue counts as full when
the next slot in turn is busy (commit dc9e4a9), with the flow of commit d5b42ba, whose
``read_constraints`` stops a stage on an error in the constraints. ``make FLOW_VARIANT=base
final`` at the default thread counts (8, detailed route 10), on a build folder that started
empty.

The first start (flow of commit 0246e7a) ran from synthesis to the first detailed route and
was stopped there when the ``read_constraints`` fix was made, so that the layout is built
with it. The second start kept the synthesis and ran again from the floorplan. Its global
route gave the same figures as the first start, to the last digit.

==================================  ===========================================
Stage                               Figure
==================================  ===========================================
synthesis                           82,774 cells, 32,800 um2 (synth_stat)
placement (after repair)            setup -15.81 ps, hold +2.79 ps at the
                                    estimate, 35,798 um2, 51%
clock tree                          36,968 um2, 53%; clk registers at SS from
                                    365.4 to 454.8 ps (mean 394.4), at FF from
                                    228.9 to 297.6 ps (mean 244.0)
global route                        no overflow (M2 36.2%, M3 42.8%), setup
                                    -2.10 ps and hold +7.97 ps at its
                                    estimate, against -17.20 and +8.31 ps for
                                    full-9 at this stage
detailed route                      clean: 31,598, 3,734, 1,897, 48, 7, 6, 6,
                                    0 violations; 1 h 05 min at 10 threads,
                                    peak 39.8 GB; 1,161,020 vias; antenna 0
post-route repair (5_4_repair)       on sign-off's extraction of the routed
                                    layout: one rebuffer chain removed (10
                                    buffers below ``s5_may_push`` of bank 0)
                                    and rebuilt, setup -38.26 ps and hold
                                    -6.95 ps before the repair's sizing, then
                                    setup +6.10 ps and hold +8.07 ps after 3
                                    hold buffers ahead of register pins
                                    (full-9: +5.04 and -6.72 ps, then +0.52 ps
                                    hold); 100 cells added, 420 resized,
                                    moved or reconnected, 38 removed, 1,118
                                    nets to route again, none without wire or
                                    guides
reroute (5_5_reroute)               stopped: 160 violations after its first
                                    iteration (16 min 24 s), then at the start
                                    of the second "[ERROR DRT-1231] Pin
                                    u_fetch.g_fill\[0\].value\[134\]$_DFF_P_/SE
                                    does not have access point"; peak 40.4 GB
==================================  ===========================================

The reroute's failure has the cause of the first ECO route's (runs/eco-1.rst). The cell is
an SDFHx1 at x 64.746 to 66.096 um, flipped in y, and its SE pin has M1 shapes at about
64.96 to 65.06 um. Gcell line 114 of the global router's grid (x = 64.980 um) runs through
that pin, and line 114 is 2 mod 7: the start of a window in the router's second iteration,
where the error came. The ECO route's stage moves the router's grid for its own known line
only. The reroute needs the same remedy, found for every line that starts a window of the
rip-up iterations, before it is run again from 5_4_repair.odb, which is unchanged.

Both starts ran in the session that found the build folder empty. That session ended
without the reroute, the last-violation fix and its route, the final database and the
whole sign-off run, so the layout is not signed.
