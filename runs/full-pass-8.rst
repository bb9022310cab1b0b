Eighth full pass: the post-route repair rebuilt (full-8)
========================================================

full-8 (flow variant ``base``) keeps full-7's synthesis, placement, clock tree and routed
layout (RTL 6e7987d, the 52% outline) and changes only the post-route repair (commit
cb1db52). ``make final`` found every stage through ``routed/`` and its extraction up to
date and ran the repair, its detailed route and the final database again.

Cause
-----

On full-7's final layout sign-off read setup at -49.7 ps and 8 slew misses, all behind
hold buffers that the repair had put on long input wires. Its own timing had read none of
it, for two reasons found in its log and by loading the layout with sign-off's
extraction:

- The resizer had no source for the parasitics of the nets it changed, so every new or
  changed net was timed on no wire at all::

      [WARNING EST-0027] no estimated parasitics. Using wire load models.

- The constraints were read before the extraction. The port delays hang from the register
  nearest the mean clock, and that register is chosen when the constraints are read, so
  the repair chose it on zero wire load. On full-7's final layout the repair then read
  -59.0 ps, a single-corner load with the constraints first -30.3 ps, and the same load
  with the extraction first -49.68 ps, sign-off's figure.

The worst setup path of the routed layout, from ``ing1_valid`` to the ingress port 1 beat
gates' copies, ran through a tree of seven buffers below the enable's last gate
(``_134736_``), four of them in series on the path (160 ps). Setup repair sizes and
swaps but does not rebuild such a tree.

Fix
---

The repair now reads the extraction of both corners before the constraints, sets the
parasitics source to placement so that every net it changes is estimated from its
Steiner tree, and estimates the nets merged by buffer removal on top of the extraction.
Every buffer below the driver of two or more buffers in series on the data path of a
setup miss is removed the way rebuffer chains are (loads moved onto the driver's net
inside the incremental global route), and the net is buffered again for timing
(``rsz::rebuffer_net``). A port's net is left to repair_design and hold repair, since the
rebuffering cannot start from a port. Setup and hold are repaired once more after the last
slew repair.

Three other ways were tried on the way, all on full-7's layouts at 4 threads:

=============================================  =============================================
Trial                                          Result
=============================================  =============================================
parasitics source ``global_routing``           ``[ERROR RSZ-0074] Failed to build tree from
                                               global routes for pin 'place11406/Y'``
``rsz::fully_rebuffer`` on the driver          ``[ERROR GRT-0703] No segment was found in
                                               the routing that connects to the pin
                                               position``, as remove_buffers gave before;
                                               on a port it crashed
one net's estimate before any whole estimate   crash in ``computeAverageCutResistance``
=============================================  =============================================

Post-route repair
-----------------

From full-7's routed layout and sign-off's extraction of it
(build/flow/logs/asap7/pru/base/5_4_repair.log)::

    rebuffer cells in series: 35, removed 35
    setup misses: 1 drivers of buffers in series, 7 buffers below them removed, 1 to rebuffer (_134736_/Y)
    Inserted 7 buffers.
    worst slack max -16.83
    worst slack min -7.95
    [INFO RSZ-0032] Inserted 67 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 6.49
    worst slack min 4.11
    post-route repair: 84 cells added, 221 resized, moved or reconnected, 42 removed, 713 nets rerouted
    nets without a wire or guides: 0

Hold stopped at +4.1 ps against the 8 ps margin on six ingress beat registers
(``u_ingress0.g_slot[3].beat1_data[129]``), whose setup leaves no room for more delay.

The repair's detailed route ended clean in 1 h 01 min at 10 threads, peak 40.9 GB::

    [INFO DRT-0199]   Number of violations = 3530.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 168.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:41:54, elapsed time = 01:00:55, memory = 36890.13 (MB), peak = 40856.57 (MB)

Final layout
------------

``make check-final`` and ``make scan-shift`` on the final database::

    pass: utilization 52.7%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 92546 cells), limit 35%
    SCAN SHIFT PASS: 17 chains, 19822 flops, 2470 cycles

doc/images/layout.png is drawn from it.

Sign-off of the final layout
----------------------------

``signoff run signoff/pru.toml -D variant=base -j 7 --record`` on the final layout,
started at commit cb1db52 (build/signoff/pru). It ended after 3 h 02 min, bound by the
routing rules check (done at 10,907 s), with a peak of 13.1 GB in one process::

    SIGNOFF FAIL pru (not signed off): 24 passed; failed: electrical; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_throughput_gbps=64 bench_cycles=7033 bench_hit_latency_cycles=6 synth_cells=82318 die_area_um2=71599 core_area_um2=70393 cell_area_um2=15834 wire_length_um=1.2273e+06 power_mw=147.21 period_ns=1 setup_slack_ns=-0.018144 hold_slack_ns=0.003904 ...

``electrical`` failed only on its pending row, which is now removed.

Setup misses only at the enables of the ingress port 1 beat gates' copies, all at SS in
``func`` (build/signoff/pru/timing/func/SS/setup.rpt), and hold, slew and capacitance pass
at every corner in both modes::

    OPEN  slack        47 of 48 items passed, 2660 s
        fail setup/func/SS: -0.018144 ns (at least 0), ing1_valid to u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy7/ENA; 8 of 43295 endpoints miss, by 0.1119 ns in all
    FAIL  electrical   13 of 14 items passed, 2657 s
        fail pending/*: nothing fails under the pending row pru:electrical: remove the row

The worst path, from the enable's last gate on::

     2   13.9073    0.1041    0.0502    1.0256 ^ _134736_/Y (NOR2x2_ASAP7_75t_L)
     5   20.5430    0.0534    0.0514    1.0770 ^ rebuffer25804/Y (BUFx6f_ASAP7_75t_L)
     9   26.2270    0.0794    0.0583    1.1353 ^ rebuffer25800/Y (BUFx6f_ASAP7_75t_R)
                    0.1249    0.0348    1.1700 ^ u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy7/ENA (ICGx4_ASAP7_75t_R)
                    0.0151    0.0011    1.2680 ^ u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy7/CLK (ICGx4_ASAP7_75t_R)
                             -0.0861    1.1519   library setup time
                                       -0.0181   slack (VIOLATED)

The rebuilt tree takes 144 ps from the gate's output to the enable, against 178 ps through
full-7's seven buffers, but its last level drives 26 fF over a long wire, which gives 125
ps of slew at the enable and 10 ps more ICG setup. The repair's Steiner estimate read the
same path at +6.5 ps. Loaded with sign-off's extraction, the gate copies' registers stand
at the mean clock (384 ps at SS, copies' registers 380 to 390 ps), and the copies' clock
pins about 60 ps ahead of them.

The clock checks judge full-7's tree, which full-8 keeps::

    OPEN  clocks       11 of 16 items passed, 8811 s
        fail port_skew/func/SS/clk: 0.073682 ns (at most 0.05), u_fetch.r_data[42]$_DFF_P_/CLK at 0.4306, mean 0.3569; 26 of 5338 port registers over
        fail slew/func/TT: 75.95 ps (at most 60), u_egress.head_body[97]$_DFF_P_/CLK; 14 of 19836 pins over
        fail port_skew/func/TT/clk: 0.054015 ns (at most 0.05), u_fetch.r_data[42]$_DFF_P_/CLK at 0.3263, mean 0.2723; 24 of 5338 port registers over
        fail port_skew/func/FF/clk: 0.05145 ns (at most 0.05), u_egress.b_resp[0]$_DFF_P_/CLK at 0.2767, mean 0.2252; 2 of 5338 port registers over

Static IR drop fell from full-6's 2.86% and 3.03% but still misses::

    OPEN  ir           0 of 2 items passed, 9570 s
        fail drop/VDD: 2.6427 % (at most 2.5), 18.5 mV at clkbuf_9_446__f_clk_regs (136.08, 212.49)
        fail drop/VSS: 2.7927 % (at most 2.5), 19.5 mV at balance_delay_57623149 (174.771, 105.84)

===========================  ==================  ==================  ==================
Sign-off item                full-5 final        full-7 final        full-8 final
===========================  ==================  ==================  ==================
setup at SS                  -51.7 ps, 167       -49.7 ps, 16        -18.1 ps, 8
hold                         -2.5 ps             passes              passes
slew over 320 ps             49 pins             8 pins              none
port registers at SS         73 ps, 7            not judged          73.7 ps, 26
clock-pin slew at TT         86.5 ps, 1,644      not judged          76.0 ps, 14
IR drop VDD, VSS             3.33%, 3.09%        not judged          2.64%, 2.79%
===========================  ==================  ==================  ==================

Every other check that finished passed: lock, size, design, structure, bench, coverage,
equiv, placement, gatesim, mutants, crossings, lvs, grid, drc, rtl, parasitics, corners,
power, sdc, constrained, exceptions and macros; frozen, rebuilt and antenna had nothing to
judge.

The routing check passed all six of its items (``PASS routing 6 of 6 items passed,
10907 s``). Its working folder also holds reports of the router's rule checker for two
windows (build/signoff/pru/routing/tile17.rpt and tile21.rpt) with corner, metal and
end-of-line spacing markers on M2 and M4. The check did not count them as violations, and
they were not looked into further.

Next tree stage
---------------

The tree stage's balance taps now stand a quarter of the way toward their units, at most
10 um from their net's driver, and port registers over 12 ps from the mean get leaves of
their own (commit cadeed5). On full-7's placement the stage alone gave, before any
routing::

    port registers: 5422, 262 over 12.0 ps from the mean moved behind 28 leaves, 297 gated ones left
    clock balance: 744 new taps, 793 delay buffers
    [INFO RSZ-0032] Inserted 314 hold buffers.
    worst slack max -33.54

The densest 5 um square of strong clock buffers (BUFx12f, BUFx16f, BUFx24) holds 17
of them, against 24 in full-7's tree at the east-edge spot. Placing each tap halfway
toward its unit made 965 taps, and padding the clock cells by 12 sites in the last
legalization moved the densest square only from 17 to 16; neither was kept.
