Fifth full pass: a clean machine, from a clean checkout (full-5)
================================================================

full-5 (flow variant ``base``) is the frozen RTL (commit 6576369) from synthesis to GDS on a
new machine with an empty build folder: ``make final`` at 8 threads, detailed routing at 10,
then ``make signoff SIGNOFF='signoff run signoff/pru.toml --record'``, which rebuilt nothing
more and ran the whole sign-off and the project's checks. Beside full-4's flow it carries:

- clock-gate copies cut at the widest gap between registers (10 um or more) before the
  median, and groups of 16 or fewer cut at such a gap while they span over 40 um;
- registers on tree nets that also drive buffers moved behind a leaf of their own, so the
  leaf balance reaches them (full-3 had 294 port registers over 50 ps from the mean);
- ``repair_design`` with the test controls free and a 20% slew margin after the tree and
  at global route (full-4 had ``test_mode`` at 467 ps on the gate copies' SE pins);
- at global route, hold repaired with a 10 ps margin, then once more with the test
  controls and scan inputs free and the scan inputs at the shift mode's minimum delay
  (full-4 missed hold in ``shift`` by 43.5 ps from ``scan_in[8]``);
- bumps modelled as 16 um pads that feed the M9 straps of their rail under them, at points
  2 um apart (signoff/power_sources.toml, written by ``make power-sources``).

The first try of the global-route stage had a 25 ps hold margin; it put 16,778 endpoints up
for repair and was stopped, and the margin is now 10 ps.

Clock gates, clock tree and global route
----------------------------------------

On the placement, the gate split probe (the flow's own icg_clone.tcl on 3_place.odb) gives::

    clock gates split: 178 of 178, copies added: 859
    gates 1037 hpwl median 28.944 p99 71.604 max 81.216
    sinks min 1 median 16 max 16 ones 3

The tree stage (build/flow/logs/asap7/pru/base/4_cts.log)::

    clock leaves brought to their registers: 124
    registers on mixed tree nets moved behind a leaf of their own: 61 nets
    clock balance: 350 new taps, 230 delay buffers
    scan chains reordered: 17, leaf changes along the chains from 15807 to 2326
    [INFO RSZ-0094] Found 2261 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 323 hold buffers.
    worst slack max -10.64
    worst slack min 2.15
    tns max -79.35
    registers on clk  at slow  19566  min  342.4  mean  388.9  max  479.5
    registers on clk  at fast  19566  min  220.6  mean  242.2  max  310.6

Setup after the tree went from -68.3 ps (full-4) to -10.6 ps, with 323 hold buffers
against 899.

Global route had no overflow (M2 36.2%, M3 41.7%, M7 5.9%). On its estimate setup read
-46.3 ps (TNS -7.55 ns), 513 hold buffers took hold to +8.45 ps, and the shift-mode repair
found two endpoints at -42.6 ps (the scan inputs) and mended them::

    worst slack min -42.62
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack min 10.02

The worst setup endpoints at global route are an address pin of a bank-1 tag SRAM
(-46.3 ps) and a context-update gate enable of bank 0 (-43.1 ps). Scan links still had
slews up to 788 ps on SI pins at global route (``u_rsp1.out_tag[13]``), after the hold
buffers went in behind the slew repair; the ECO round now repairs slew after hold.

Detailed route and final layout
-------------------------------

Detailed routing at 10 threads ended clean after seven iterations in 1 h 38 min (peak
38.8 GB), with violations falling 30,930, 3,369, 1,859, 31, 1, 1, 0. This machine took
twice as long as full-4's for the same work. ``make check-final``::

    core 72395.5 um2: cells 15324.9 um2 (88724), taps 321.5 um2 (11026), macros 20971.4 um2, 1079069 fillers and decaps left out
    pass: utilization 50.6%, target 52% within 3 points
    pass: SLVT share 0.0% (0 of 88724 cells), limit 35%

The measured area of cells, taps and macros is 36,618 um2. At 52% it needs a core of
70,419 um2, which at 1.5:1 is 216.7 x 325.0 um, or a die of 218.8 x 327.2 um with the
1.08 um inset; the outline in use is 222 x 333 um.

Sign-off
--------

The whole run (``make signoff`` with ``SIGNOFF='signoff run signoff/pru.toml --record'``,
folder build/signoff/pru) passed lock, size, structure, design, bench, coverage, mutants,
equiv, gatesim, crossings, lvs, grid, drc, rtl, parasitics, corners and power. ``antenna``
has no rules in the kit, and ``rebuilt`` and ``frozen`` have nothing to judge. The misses
in slack and electrical::

    fail setup/func/SS: -0.051715 ns (at least 0), u_egress.q_head[2]$_SDFF_PN0_/QN to u_egress.w_data[379]$_DFF_P_/D; 167 of 42681 endpoints miss, by 1.475 ns in all
    fail hold/func/SS: -0.002483 ns (at least 0), ing1_data[12] to u_ingress1.g_slot[3].beat2_data[12]$_DFF_P_/D; 1 of 42678 endpoints miss, by 0.002483 ns in all
    fail hold/func/FF: -0.000161 ns (at least 0), u_egress.skid_data[297]$_DFF_P_/QN to g_bank[0].u_bank.u_ctx_update.g_queue[5].data[127]$_DFF_P_/SI; 1 of 42678 endpoints miss, by 0.000161 ns in all
    fail hold/shift/SS: -0.002483 ns (at least 0), ing1_data[12] to u_ingress1.g_slot[3].beat2_data[12]$_DFF_P_/D; 1 of 42674 endpoints miss, by 0.002483 ns in all
    fail hold/shift/FF: -0.000161 ns (at least 0), u_egress.skid_data[297]$_DFF_P_/QN to g_bank[0].u_bank.u_ctx_update.g_queue[5].data[127]$_DFF_P_/SI; 1 of 42674 endpoints miss, by 0.000161 ns in all
    fail slew/func/SS: 49 pins over; worst u_rsp1.out_tag[13]$_SDFF_PN0_/SI 0.7127 ns (at most 0.32), u_mshr.rp_index[0][3]$_DFF_P_/SI 0.3955 ns (at most 0.32)
    fail slew/func/TT: 41 pins over; worst u_rsp1.out_tag[13]$_SDFF_PN0_/SI 0.6347 ns (at most 0.32), u_pending.g_bank[1].g_entry[43].u_gate.u_icg_copy1/SE 0.344 ns (at most 0.32)
    fail slew/shift/TT: 41 pins over; worst u_rsp1.out_tag[13]$_SDFF_PN0_/SI 0.6347 ns (at most 0.32), u_pending.g_bank[1].g_entry[43].u_gate.u_icg_copy1/SE 0.344 ns (at most 0.32)
    fail slew/shift/FF: 41 pins over; worst u_rsp1.out_tag[13]$_SDFF_PN0_/SI 0.5955 ns (at most 0.32), u_pending.g_bank[1].g_entry[43].u_gate.u_icg_copy1/SE 0.3577 ns (at most 0.32)

Against full-4, hold in ``shift`` went from -43.5 to -2.5 ps, hold in ``func`` from -15.5 to
-2.5 ps, slew from 155 pins over to 49, and ``test_mode`` at the gate copies from 467 to
344 ps. Setup stayed at -51.7 ps, now on a logic path of the egress (from
build/signoff/pru/timing/func/SS/setup.rpt, clock buffers left out)::

     1    3.2149    0.0097    0.0224    0.3409 ^ balance_tap_114/Y (BUFx12f_ASAP7_75t_L)
                    0.0161    0.0017    0.3697 ^ u_egress.q_head[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     7    8.8461    0.0961    0.1034    0.4731 v u_egress.q_head[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    24   29.5001    0.0688    0.0662    0.5394 v place18469/Y (BUFx6f_ASAP7_75t_R)
    31   37.8479    0.0728    0.0895    0.6289 v place18465/Y (BUFx6f_ASAP7_75t_L)
     2    2.5930    0.0407    0.1238    0.7527 v _087105_/Y (OR3x1_ASAP7_75t_R)
    ...
     1    0.7984    0.0183    0.0405    1.3500 ^ _092672_/Y (OA21x2_ASAP7_75t_R)
                                        1.3501   data arrival time
    16    9.5363    0.0432    0.0506    1.3323 ^ u_egress.u_wdata_gate.u_icg_copy29/GCLK (ICGx4_ASAP7_75t_R)
                    0.0434    0.0016    1.3339 ^ u_egress.w_data[379]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0517   slack (VIOLATED)

The rest of the run, which ended after 3 h 16 min (``SIGNOFF FAIL pru (not signed off): 23
passed; failed: routing, record; open: ir, slack, clocks, electrical``)::

    fail port_skew/func/SS/clk: 0.073102 ns (at most 0.05), u_egress.b_id[3]$_DFF_P_/CLK at 0.4317, mean 0.3586; 7 of 5338 port registers over
    fail slew/func/TT: 86.479 ps (at most 60), u_pending.g_bank[0].g_entry[35].value[8]$_DFF_P_/CLK; 1644 of 19655 pins over
    fail port_skew/func/TT/clk: 0.061419 ns (at most 0.05), u_egress.b_id[3]$_DFF_P_/CLK at 0.3354, mean 0.2739; 3 of 5338 port registers over
    fail port_skew/func/FF/clk: 0.054828 ns (at most 0.05), u_egress.b_id[3]$_DFF_P_/CLK at 0.2817, mean 0.2269; 2 of 5338 port registers over
    fail slew/shift/TT: 86.479 ps (at most 60), u_pending.g_bank[0].g_entry[35].value[8]$_DFF_P_/CLK; 1644 of 19655 pins over
    fail drop/VDD: 3.3303 % (at most 2.5), 23.3 mV at u_tag_b1_w2.u_macro (53.34, 21.912)
    fail drop/VSS: 3.0883 % (at most 2.5), 21.6 mV at clkbuf_7_37__f_clk (175.446, 82.62)
    fail pending/*: nothing fails under the pending row pru:routing: remove the row
    fail pending/*: nothing fails under the pending row pru:record: remove the row

``sdc``, ``constrained``, ``exceptions``, ``macros`` and ``goals`` passed. ``routing``
passed all six of its own items (0 router violations, 0 opens in 91,733 signal nets, 0
shorts, nothing outside the die or above M7 and M9), and ``record`` wrote runs/signoff.csv
(``--record``); both failed only on their pending rows, from runs that had not reached them,
which are now removed. ``levels``, ``faults``, ``frozen``, ``rebuilt`` and ``antenna`` had
nothing to judge. Main figures of the run: power 143.8 mW at the workload (macros 99.0,
clock 21.9, leakage 2.8), IR drop 3.33%, wire length 1,257,285 um with 1,132,799 vias,
line coverage 99.7%, branch coverage 99.2%, mutants 96.7% (control 90%), 79,699 cells
after synthesis, throughput 64.0 GB/s, hit latency 6 cycles.

Against full-3, clock-pin slew at TT fell from 146 to 86.5 ps (2,739 to 1,644 pins over
60 ps) and port registers from 186 to 73 ps off the mean (294 to 7 over 50 ps). Against
full-4, IR drop fell from 4.78% to 3.33% on VDD with the bumps as pads; the worst points
are the supply pins of the tag SRAMs at the west end of both edges, so the rest of the drop
lies in the path from the mesh to those macros.

The scan shift simulation passes on the final netlist (``make scan-shift``)::

    SCAN SHIFT PASS: 17 chains, 19641 flops, 2448 cycles

ECO round on sign-off's parasitics
----------------------------------

With the run's SS and FF extraction copied aside, ``make final FLOW_VARIANT=eco THREADS=6
ROUTE_THREADS=6`` ran the ECO round on full-5's layout while the sign-off run was in its
timing audit. The first try stopped when ``remove_buffers`` on the 12 chained ``rebuffer``
cells broke the incremental global route (``[ERROR GRT-0703] No segment was found in the
routing that connects to the pin position``); the removal was then left out. The second
try repaired, in its own timing, where nets that the round changes are not extracted
again (build/flow/logs/asap7/pru/eco/5_4_eco.log)::

    worst slack max -51.71
    worst slack min -7.93
    [INFO RSZ-0094] Found 167 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO RSZ-0038] Inserted 20 buffers in 8 nets.
    worst slack max 0.26
    worst slack min 5.40
    eco round: 44 cells added, 255 resized, moved or reconnected, 0 removed, 717 nets rerouted

Its detailed route reached 36 GB at 6 threads beside the sign-off run and was killed by
the kernel for memory (``oom_score_adj`` 1000 was set on it so that the sign-off run was
kept). The ECO layout therefore has no routed database and no sign-off result.

The removal of the chains was then moved ahead of the incremental route, with the wires
and guides of the nets that remain cleared. A probe of that order on full-5's final
database (remove the 12 cells, clear six nets, ``global_route -start_incremental`` and
``-end_incremental``) passed without error; it has not been through a detailed route.

``make signoff`` then ran the project's checks, all of which passed: check-floorplan (``all
floorplan checks passed``), check-final, scan-shift (``SCAN SHIFT PASS: 17 chains, 19641
flops, 2448 cycles``), four-state (``FOUR-STATE PASS (2874 samples)``) and the proofs. It
exited 1, as it must, on the sign-off verdict.
