Eleventh full pass: the RTL of commit 67833b9 from synthesis (full-11)
=====================================================================

The base revision laid out again from the RTL whose APB side reads the core reset through
two flops that the APB reset does not clear (commit 67833b9), which also holds the ingress
data queue's full condition of commit dc9e4a9 and the hand-off shift constraints of commit
0246e7a. The flow is full-10's (router grid moved in the routes after the repairs, commit
b1662c0). ``make FLOW_VARIANT=base final`` at the default thread counts (8, detailed route
10), started at 04:31 from synthesis; the floorplan, pins, macros and power grid come from
the same committed settings as full-10's.

==================================  ===========================================
Stage                               Figure
==================================  ===========================================
synthesis                           82,358 cells, 32,793 um2 (synth_stat)
placement (after repair)            35,770 um2, 51%; setup repair from
                                    -46.59 ps (569 endpoints) to +0.26 ps at
                                    the placement's estimate
clock tree                          37,005 um2, 53%; clk registers at SS from
                                    373.1 to 504.4 ps (mean 399.9), at FF from
                                    230.7 to 306.2 ps (mean 247.1); 259 port
                                    registers moved behind 41 leaves; setup
                                    -11.91 ps, hold -0.21 ps at its estimate
global route                        no overflow (M2 36.4%, M3 43.0%), setup
                                    -3.96 ps and hold +5.19 ps at its
                                    estimate (full-10: -2.10 and +7.97 ps)
detailed route                      clean: 31,877, 3,480, 1,981, 57, 17, 17,
                                    0 violations; 57 min 08 s at 10 threads,
                                    peak 40.0 GB; 1,169,138 vias; antenna 0
post-route repair (5_4_repair)      on sign-off's extraction of the routed
                                    layout: 29 rebuffer cells in series
                                    removed, 41 buffers below 10 setup-miss
                                    drivers removed and 16 nets buffered
                                    again, setup -67.53 ps and hold +1.49 ps
                                    before the repair's sizing, then setup
                                    +5.61 ps and hold +8.03 ps after 28 hold
                                    buffers (one ahead of a register pin);
                                    184 cells added, 666 resized, moved or
                                    reconnected, 110 removed, 3,159 nets to
                                    route again; done at 07:08
reroute (5_5_reroute)               clean: 5,981, 243, 122, 0 violations;
                                    26 min 13 s at 10 threads, peak 40.4 GB;
                                    1,171,998 vias; antenna 0
repaired layout (repaired/)         final database and GDS, and sign-off's
                                    extraction of it (``--only parasitics
                                    -j 4``)
last-violation fix (5_6_lastfix)    on that extraction: setup -1.25 ps and
                                    hold +8.11 ps before, 127 endpoints under
                                    the 20 ps margin (784.32 ps short in
                                    all); 68 cells resized in their families
                                    (none added or removed), setup +8.04 ps
                                    after and on the extraction read again,
                                    hold +8.11 ps; 153 nets to route again;
                                    done at 07:59
last route (5_7_lastroute)          clean: 2,843, 83, 41, 7, 7, 0 violations;
                                    26 min 56 s at 10 threads, peak 42.5 GB;
                                    1,172,208 vias; antenna 0
final (6_final)                     database at 08:28, netlist and GDS at
                                    08:42, about 4 h 15 min after the start
==================================  ===========================================

The setup after the last-violation fix, +8.04 ps on the extraction that the fix read, is
lower than full-10's +20.37 ps: 127 endpoints stood under the 20 ps margin before it
(full-10: 29), and resizing within each cell's family left the worst of them 12 ps short of
the margin. The whole sign-off run's extraction of the final layout decides the slack.

Project checks on the final layout, ``make -k FLOW_VARIANT=base check-final scan-shift
shift-hold shift-hold-tests THREADS=2`` (beside the low-credit revision's ECO stage)::

    core 70392.8 um2: cells 15828.5 um2 (93242), taps 318.7 um2 (10930), macros 20971.4 um2, 993413 fillers and decaps left out
    pass: utilization 52.7%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 93242 cells), limit 35%
    all final layout checks passed
    chain 16  pclk     81 flops  inverted  PASS
    SCAN SHIFT PASS: 17 chains, 19824 flops, 2470 cycles

The ``pclk`` chain holds the two new ``core_down`` flops, which have no asynchronous clear
and are therefore scan flops (79 before). The flat shift-mode hold check of the views::

    shift hold (ss): scan data pins behind a clock gate 14066, timed 14066
    shift hold (ss): scan data pins of ungated registers 5758, timed 5758
    shift hold (ss): worst hold slack on a scan data pin -1.40 ps at u_egress.g_place[3].data[286]$_DFF_P_/SI
    shift hold (ss): FAIL: 1 scan data pins miss hold
    shift hold (tt): worst hold slack on a scan data pin 5.67 ps at u_egress.g_place[3].data[286]$_DFF_P_/SI
    shift hold (tt): PASS
    shift hold (ff): worst hold slack on a scan data pin 4.00 ps at u_egress.g_place[0].data[62]$_DFF_P_/SI
    shift hold (ff): PASS

The one miss is the first flop of chain 9, behind the clock gate copy
``u_egress.g_place[3].u_gate.u_icg_copy12``: ``scan_in[9]`` (input delay 0 from the scan
inputs' reference register, whose clock arrives at 330.17 ps) through ``scan_in_buffer_9``
(BUFx2, 55.89 ps) reaches the SI pin at 415.52 ps, and the gated clock arrives at 393.91 ps,
so with the 8 ps hold uncertainty and 15.01 ps of library hold the link misses by 1.40 ps at
SS. The post-route repair times shift with ``test_mode`` free and an 8 ps hold margin; the
last-violation fix (flow/scripts/lastfix.tcl) and the last route after it time the functional
mode only, so no stage after the repair checks this link again. What the repair's own timing
read on this link was not looked up for this record. The damaged copies of the constraints
(``make shift-hold-tests``) fail as they must: with ``test_mode`` held at 1 the 14,066 gated
pins and 93 others are untimed; with a 2 ns hold uncertainty all 19,824 miss (worst
-1,988.00 ps).

Status
------

full-11 is not signed. Its shift-mode hold miss stands open, and its whole sign-off run has
not been made. The low-credit revision's ECO on it is runs/eco-3.rst.
