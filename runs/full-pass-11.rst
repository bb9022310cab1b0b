Eleventh full pass: the RTL of commit ef87d22 from synthesis (full-11)
=====================================================================

The base revision laid out again from the RTL whose APB side reads the core reset through
two flops that the APB reset does not clear (commit ef87d22), which also holds the ingress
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

Shift constraints' reference register (commit fd30a29)
-----------------------------------------------------

Sign-off's own timing of the repaired layout (its extraction run, ``--only parasitics``)
read this link at +11.4 ps in shift mode at SS, from a reference register clocked at
342.8 ps, behind a clock gate. Sign-off reads the ASAP7 clock gate's falling arc without
its ``(ENA) + (!ENA * SE)`` condition, so in its shift mode, with ``test_mode`` held at 1,
the gated registers are clocked and count towards the mean arrival from which
``at_mean_arrival`` chooses the reference. The views stage read the stock libraries, where
that gate passes no edge, so the mean and the reference came from the ungated registers
only: ``g_bank[0].u_bank.u_lookup.s4_tag[13]``, clocked at 330.17 ps, 12.3 ps earlier than
the register that sign-off names. The flat check's miss came from that reference, not from
the layout; a trial that swapped ``scan_in_buffer_9`` to a slower buffer in the
last-violation fix found no master that gave the link its margin within the slew limit's
10% margin (the BUFx2 RVT in place read -0.95 ps on that timing, every other buffer
less; the hold buffers read +33 to +77 ps, with 309 to 469 ps of slew on the two scan
inputs' wires against the limit of 320 ps) and was not kept.

The views stage now writes the constraint files with a run-time copy of the sequential
libraries in which that condition is removed (10 arcs in each of the LVT and RVT SS
libraries; the copy stops with an error on a library that has none, as it did on the
INVBUF library in a trial). The timing models keep the stock libraries. On full-11's final
layout ``make FLOW_VARIANT=base views`` (15:03 to 15:17, 2 threads, beside both whole
sign-off runs) wrote a functional file identical to the one before, byte for byte, and a
shift file that differs only in its reference registers: ``u_fetch.r_data[65]`` for
``clk`` (clocked at 342.48 ps at SS) and ``u_apb.read_data[9]`` for ``pclk``, the
registers that the whole sign-off run of this layout names at SS. ``make -k
FLOW_VARIANT=base shift-hold shift-hold-tests THREADS=2``::

    shift hold (ss): worst hold slack on a scan data pin 10.92 ps at u_egress.g_place[3].data[286]$_DFF_P_/SI
    shift hold (ss): PASS
    shift hold (tt): worst hold slack on a scan data pin 11.92 ps at u_fetch.r_data[86]$_DFF_P_/SI
    shift hold (tt): PASS
    shift hold (ff): worst hold slack on a scan data pin 8.12 ps at u_egress.g_place[3].data[323]$_DFF_P_/SI
    shift hold (ff): PASS
    shift-hold-tests: held: failed as expected
    shift-hold-tests: uncertain: failed as expected

Sign-off's shift mode at SS reads the same pin at +10.92 ps (0.010916 ns in its timing
table). Every one of the 19,824 scan data pins is timed at each corner, 14,066 of them
behind a clock gate; with ``test_mode`` held at 1 the 14,066 and 93 others are untimed.

Whole sign-off run (commit fd30a29)
-----------------------------------

``signoff run signoff/pru.toml -D variant=base -j 6 --record`` on full-11's final layout,
from 15:01 beside the low-credit revision's run (eco-3), ended **SIGNOFF FAIL** after
4,250 s: 26 checks passed, ``clocks`` and ``ir`` failed, frozen, antenna, rebuilt,
levels, faults and record not applicable::

    FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS/clk: 0.096976 ns (at most 0.05), u_fetch.ar_addr[39]$_DFFE_PP_/CLK at 0.4682, mean 0.3712; 28 of 5338 port registers over
        fail slew/func/TT: 71.07 ps (at most 60), u_egress.g_desc[5].value[48]$_DFF_P_/CLK; 22 of 19836 pins over
        fail port_skew/func/TT/clk: 0.068932 ns (at most 0.05), ...; 18 of 5338 port registers over
        fail port_skew/func/FF/clk: 0.052964 ns (at most 0.05), ...; 18 of 5338 port registers over
        fail slew/shift/TT: 71.07 ps (at most 60), ...; 22 of 19836 pins over
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.7343 % (at most 2.5), 19.1 mV at clkbuf_9_422__f_clk_regs (175.446, 184.14)

Its figures: setup +11.37 ps at SS (+141.85 ps TT, +210.70 ps FF), hold +7.77 ps (FF;
+15.37 ps SS), shift hold +10.92 ps at SS and +7.77 ps at FF, power 146.0 mW at the
workload, 93,242 cells, 52.7%, DRC, LVS, routing, equivalence, bench (64 GB/s, 6 cycles),
coverage (99.65% lines, 99.24% branches) and mutants (96.7%, 90% of control mutants; the
same three survivors) passed.

What the failures are, read on sign-off's extraction of the final layout
(``u_fetch`` registers at the east edge's south end):

- The 28 port registers over the limit at SS hang below ``balance_tap_489`` (297 ps) and
  three BUFx2 delay buffers in series that the tree stage's clock balance made
  (``balance_delay_195823070`` 341 ps, ``..._195923071`` 387 ps, ``..._196023072``
  439 ps), each also driving two other branches (7 to 9 fF, 45 to 51 ps each at SS, against
  the balance's own estimate of much less). Behind them stand ``leaf_port_722939``
  (10 ``r_data`` registers at 437 ps) and ``balance_tap_574`` with ``leaf_port_1222944``
  (18 ``ar_addr``, ``r_data`` and ``check_addr`` registers at 466 to 468 ps); the mean is
  371.2 ps. The tree stage's own estimate had put the latest register at 504.4 ps at SS
  (mean 399.9 ps).
- The 22 clock pins over 60 ps at TT are behind three ICGx4 clock gate copies, each driving
  16 registers up to 18 um away: ``u_egress.g_desc[5].u_gate.u_icg_copy7`` (13 pins, 58 ps
  at its output, 71 ps at the farthest register), ``u_egress.g_place[1].u_gate.u_icg_copy22``
  (6) and ``u_ingress0.g_slot[2].u_beat2_gate.u_icg_copy9`` (3).
- The VSS drop peaks at two BUFx24 leaf buffers, ``clkbuf_9_421__f_clk_regs`` and
  ``clkbuf_9_422__f_clk_regs``, which stand on the same VSS rail at the first sites of their
  rows, beside an SRAM's east edge (the rows start at 174.47 um); the next spot, two other
  leaf buffers at the same edge 24 um north, reads 17.3 mV (2.47%).

The low-credit revision's whole run on eco-3 failed on the same three items (runs/eco-3.rst),
since its clock tree and those cells are the base's.

Clock fix (5_8_clockfix, 5_9_clockroute)
----------------------------------------

A stage on the last route's layout mends the three causes above (flow/scripts/clockfix.tcl,
doc/spec.rst, Flow). It extracts the layout itself with the rules that sign-off reads and
reads that extraction for SS, TT and FF before the constraints; its own reading before any
change was setup +11.66 ps and hold +8.12 ps, the mean clock 371.2 / 282.5 / 232.9 ps
(sign-off: 371.2 / 282.5 / 232.9) and the worst port register 97.0 ps from it. Three
versions were run (17:10 to 17:30, 8 threads):

- The first moved the buffers of a late leaf's own branch (each hung from a net above it)
  and estimated every net that a trial touched. A net that a trial had estimated kept its
  estimate after the trial was undone, so the next leaf was judged on lighter nets (its port
  registers read 30 ps from the mean where the extraction put them at 88), and every move
  that reached the target cost setup (-30.7 to -63.7 ps on the trials' estimates), since
  each delay buffer of the chain also drives two other branches. It was stopped, and so was
  a second that added sizing of the delay buffers.
- The kept version hangs the late leaf alone from another clock buffer's net within 30 um,
  chosen on the extraction (each leaf's own delay added to the net's arrival), then checks
  the move on the estimate of the two nets that it changes:

      leaf leaf_port_722939: hung from balance_feed_405 (was balance_delay_196023064), its port registers 66.0 -> 9.3 ps from the mean (2.6 ps predicted)
      leaf leaf_port_1222944: hung from balance_feed_483 (was balance_feed_574), its port registers 88.0 -> 17.6 ps from the mean (15.1 ps predicted)
      leaf leaf_port_1922951: hung from balance_feed_395 (was balance_feed_564), its port registers 41.4 -> 24.0 ps from the mean (4.3 ps predicted)
      port registers: 3 moves, worst 46.5 ps from the mean (u_ingress0.g_slot\[3\].beat2_data\[209\]$_DFF_P_)

  The worst left is a register behind an ingress clock gate that the tree aims 20 ps late
  (sign-off counts it under 50 ps). 19 clock nets had a register clock pin over 55 ps at
  TT: 17 clock gate copies were moved to the centre of their registers and 2 sized from
  ICGx4 to ICGx5 (``u_egress.g_desc[5].u_icg_copy7`` 71.1 to 47.4 ps), and the worst pin
  then read 54.7 ps. The row-end rule first missed the SRAM beside the hot rows, whose edge
  stands 2.02 um from the rows' start (the rule allowed 2 um; now 3); with it widened it
  also moved trunk buffers of the tree (``clkbuf_3_6_0_clk`` and others; that version was
  stopped before its end), and it was then held to leaves: 37 leaf
  buffers moved 6 um into their rows, ``clkbuf_9_421`` and ``clkbuf_9_422`` among them.
  59 cells changed, none added or removed, 137 nets routed again.

The first detailed route of the kept version (5_9_clockroute, 17:31) stood at 2,758,860
violations 13 minutes into its first pass, at 44.9 GB of the machine's 47, and was stopped.
The stage had extracted the layout in its own session and written its database after it
(282 MB, against 213 MB for the last-violation fix's): the extraction's data went into the
database that the router read. The extraction is now a step of its own (5_8_extract,
flow/scripts/clockfix_extract.tcl) that writes the SPEF only, and the stage reads that SPEF;
the same moves were made again (17:44 to 17:54), the database is 213 MB, and its detailed
route (17:55) ended clean: 1,092, 50, 28 and 0 violations, antenna 0, 32 min 17 s at 10
threads, peak 41.9 GB. The final database and GDS followed (``make FLOW_VARIANT=base final``).

The stage's closing timing on its own session read hold -2.52 ps after the legalization and
global route; a fresh session on its output database (the same extraction, the 138 nets
without wires estimated from placement, SS, TT and FF) read hold +8.12 ps and setup as
before. The stage's in-session figure is not to be trusted as it stands (the estimates of
the trials' nets), and the whole sign-off run decides.

Project checks and whole sign-off run of the layout with the clock fix (commit d473456)
--------------------------------------------------------------------------------------

``make -k FLOW_VARIANT=base THREADS=2 views shift-hold shift-hold-tests`` and ``make -k
FLOW_VARIANT=base THREADS=2 check-final scan-shift`` (beside the sign-off run)::

    shift hold (ss): worst hold slack on a scan data pin 10.67 ps at u_egress.g_place[3].data[286]$_DFF_P_/SI
    shift hold (tt): worst hold slack on a scan data pin 11.35 ps at u_egress.g_place[3].data[286]$_DFF_P_/SI
    shift hold (ff): worst hold slack on a scan data pin 4.90 ps at g_bank[1].u_bank.u_ctx_update.q_set[3][1]$_DFFE_PP_/SI
    shift-hold-tests: held: failed as expected
    shift-hold-tests: uncertain: failed as expected
    pass: utilization 52.7%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 93242 cells), limit 35%
    SCAN SHIFT PASS: 17 chains, 19824 flops, 2470 cycles

The shift file's reference register of ``clk`` is ``u_pending.g_bank[0].g_entry[23].value[7]``,
the one that sign-off's shift mode names at SS, and sign-off reads +10.675 ps on the same
scan data pin. A race between two makes run at once (the layout picture and the checks),
both hashing the last-violation fix's inputs, left that file newer than its database, and
the checks' make started the last-violation fix again; it was stopped before it wrote
anything, the file's date was set back, and the checks were run again alone.

``signoff run signoff/pru.toml -D variant=base -j 10 --record`` from 18:30:
ended **SIGNOFF FAIL** after 3,945 s: 26 checks passed, ``clocks`` and ``electrical`` failed
(frozen, antenna, rebuilt, levels, faults and record not applicable)::

    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_egress.g_place[2].u_gate.u_icg_copy26/SE 0.3203 ns (at most 0.32)
        fail slew/func/FF: 7 pins over; worst u_egress.g_place[2].u_gate.u_icg_copy26/SE 0.3254 ns (at most 0.32), u_egress.g_place[1].u_gate.u_icg_copy30/SE 0.3241 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; ...
        fail slew/shift/FF: 7 pins over; ...
    PASS  ir           2 of 2 items passed
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 64.209 ps (at most 60), u_egress.g_desc[5].value[48]$_DFF_P_/CLK; 23 of 19836 pins over
        fail slew/shift/TT: 64.209 ps (at most 60), u_egress.g_desc[5].value[48]$_DFF_P_/CLK; 23 of 19836 pins over

Its figures: port registers within 46.5 ps of the mean clock at every corner (was 97.0 ps),
static drop 2.30% (16.1 mV; was 2.73%), setup +11.25 ps at SS (+139.46 ps TT, +212.07 ps
FF), hold +4.90 ps (FF; +15.06 ps SS, +11.92 ps TT), shift hold +10.68 ps at SS and
+4.90 ps at FF, power 146.1 mW, 93,242 cells, 52.7%; DRC, LVS, routing, equivalence, bench
(64 GB/s, 6 cycles), coverage and mutants pass. The clock fix's moves of the port leaves and
of the leaf buffers beside the SRAMs did what they were for. Its slew fix did not: it judged
each changed clock net on its placement estimate, which read 47.4 ps at TT for the ICGx5 on
``u_egress.g_desc[5].gclk_copy7`` where the routed layout reads 64.2 ps on the same pin, and
it moved 17 clock gates towards their registers without holding the data slew limit on their
test-enable nets, which the moves lengthened (7 ``SE`` pins over 320 ps at FF, on gates that
were not moved themselves). FF hold fell from +7.77 to +4.90 ps.

Status
------

full-11 is not signed. With the clock fix its port registers and its drop pass sign-off, and
its clock-pin slew at TT (23 pins over 60 ps) and the slew of 7 clock gates' test-enable
pins at FF (over 320 ps) do not; both come from the clock fix itself, which judged clock
slew on placement estimates and did not hold the data slew limit on the nets that its moves
lengthened. The low-credit revision's ECO is to follow the base's next layout.
