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
an SDFHx1 at x 64.746 to 66.096 um, flipped in y. Its SE pin is an M2 bar from 64.957 to
65.975 um with M1 shapes at both ends (the west one from 64.962 to 64.980 um), and the one
access point that the router chose for it is at the east end (x = 65.961 um). Gcell line 114
of the global router's grid (x = 64.980 um) runs along the west end of that pin, and line
114 is 2 mod 7: the start of a window in the router's second iteration, where the error
came. The router stops so when a window takes in a pin through the net's wires while none of
the pin's access points lies inside the window.

Such a line is not found in advance. The SE bar of every SDFHx1 is about 1 um long, so that
in 5_4_repair.odb gcell lines cross 19,815 of the 19,822 SE pins, between 4,922 and 5,563
of them for each residue mod 7, and only the wires that the earlier iterations leave decide
which window fails. The remedy is therefore the ECO
route's for the lines where routes of this block have stopped, now in one script that the
three routes after a repair share (flow/scripts/router_grid.tcl, commit b1662c0): the
router's grid moves west by the fewest whole gcells that leave each such line off the window
starts of the first three iterations, and is put back before the database is written. For
lines 231 and 114 that is one gcell::

    router grid: x from -570 (1 gcells west), line 131670 is line 232 (1 mod 7)
    router grid: x from -570 (1 gcells west), line 64980 is line 115 (3 mod 7)

A trial of the script on 5_4_repair.odb without routing moved the grid, put it back equal to
the global router's, and stopped on a coordinate that is not a grid line.

Second start, from the saved 5_4_repair.odb
-------------------------------------------

``make FLOW_VARIANT=base final`` at commit b1662c0 ran from the reroute on, with the same
thread counts, in the next session (the build folder was kept).

==================================  ===========================================
Stage                               Figure
==================================  ===========================================
reroute (5_5_reroute)               clean: 3,824, 131, 62, 0 violations;
                                    32 min 48 s at 10 threads, peak 41.1 GB;
                                    1,163,107 vias; antenna 0
repaired layout (repaired/)         final database and GDS, and sign-off's
                                    extraction of it (``--only parasitics
                                    -j 4``, 11 min)
last-violation fix (5_6_lastfix)    on that extraction: setup +5.36 ps and
                                    hold +1.61 ps before, 29 endpoints under
                                    the 20 ps margin (126.02 ps short in
                                    all); 27 cells resized in their families
                                    (none added or removed), setup +20.37 ps
                                    after and on the extraction read again,
                                    hold +1.61 ps unchanged; 75 nets to route
                                    again; 8 min
last route (5_7_lastroute)          clean: 1,902, 63, 41, 0 violations;
                                    29 min 15 s at 10 threads, peak 41.1 GB;
                                    1,162,969 vias; antenna 0
final (6_final)                     database, netlist and GDS at 22:06, 1 h
                                    26 min after the start
==================================  ===========================================

Project checks on the final layout, ``make -k FLOW_VARIANT=base check-final scan-shift
shift-hold shift-hold-tests THREADS=2`` (beside the low-credit revision's ECO stages)::

    core 70392.8 um2: cells 15775.2 um2 (92989), taps 318.7 um2 (10930), macros 20971.4 um2, 995194 fillers and decaps left out
    pass: utilization 52.7%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 92989 cells), limit 35%
    all final layout checks passed
    chain 16  pclk     79 flops  inverted  PASS
    SCAN SHIFT PASS: 17 chains, 19822 flops, 2470 cycles

The views (``make views``, written by the shift-hold targets) and the flat shift-mode hold
check of them in OpenSTA, with the netlist, each corner's SPEF and the delivered
``pru_shift.sdc``::

    shift hold (ss): scan data pins behind a clock gate 14066, timed 14066
    shift hold (ss): scan data pins of ungated registers 5756, timed 5756
    shift hold (ss): worst hold slack on a scan data pin 18.51 ps at g_bank[1].u_bank.u_ctx_update.g_queue[2].data[48]$_DFF_P_/SI
    shift hold (ss): PASS
    shift hold (tt): worst hold slack on a scan data pin 14.16 ps at g_bank[1].u_bank.u_ctx_update.g_queue[2].data[48]$_DFF_P_/SI
    shift hold (tt): PASS
    shift hold (ff): worst hold slack on a scan data pin 7.74 ps at g_bank[0].u_bank.u_ctx_update.s5_context[120]$_DFF_P_/SI
    shift hold (ff): scan data pins missing hold 0
    shift hold (ff): PASS

Every one of the 19,822 scan data pins is timed for hold at each corner, the 14,066 behind
clock gates too. On the two damaged copies of the constraints (``make shift-hold-tests``)
the check fails as it must: with ``test_mode`` held at 1 again, 14,171 pins are untimed
(14,066 behind gates and 105 ungated); with a hold uncertainty of 2 ns, all 19,822 miss
(worst -1,984.26 ps).

Status
------

full-10 is not signed. Its RTL was changed after it (the APB side's view of the core reset
is no longer cleared by the APB reset), so the base is laid out again from synthesis
(runs/full-pass-11.rst) with the same flow, and both revisions are signed on that layout.
