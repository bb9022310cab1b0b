Whole sign-off of full-12 and eco-4 (signoff-12)
================================================

``make signoff`` at commit 15ba02b, on this machine's build folder, which held the base's
final layout full-12 (runs/full-pass-12.rst: RTL 0d993c8, the flow with the clock fix of
commit fa463ce) and the low-credit revision's final layout eco-4 (runs/eco-4.rst: the ECO
stage of commit 2290cdc on full-12's final layout). Started 10:05:26, ended 11:22:20 with
exit status 0 (1 h 17 min).

The target's first two steps, ``make FLOW_VARIANT=base final`` and ``make FLOW_VARIANT=base
eco-synth eco-final``, found every stage's input hashes unchanged (before the run,
``sha256sum -c`` of each stage's ``.inputs`` list of both variants passed) and built nothing.
The three parts then ran side by side: the two whole sign-off runs at 6 cores each and the
project's checks at one thread. The build folder's logs of the parts are not committed; the
excerpts below are copied from them.

Verdicts::

    make signoff: base pass
    make signoff: eco pass
    make signoff: checks pass

Base: ``signoff run signoff/pru.toml -D variant=base -j 6``
-----------------------------------------------------------

::

    SIGNOFF PASS pru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_throughput_gbps=64 bench_cycles=7033 bench_hit_latency_cycles=6 synth_cells=82246 die_area_um2=71599 core_area_um2=70393 cell_area_um2=15855 wire_length_um=1.2384e+06 power_mw=144.48 period_ns=1 setup_slack_ns=0.003825 hold_slack_ns=0.006861 timed_endpoints=88111 exceptions=9 excepted_endpoints=340 max_delays_ns=11

The last check (routing) ended 4,584 s after the start. Items of the report (report.json):

==========================  ================================================================
Item                        Reading
==========================  ================================================================
setup, ``func``, SS         +3.825 ps, ``ing1_valid`` to
                            ``u_ingress1.g_slot[2].u_beat2_gate.u_icg_copy18/ENA``;
                            +131.3 ps at TT, +198.5 ps at FF (registers);
                            outputs +13.3 ps at SS (``ing1_ready``)
hold                        +6.861 ps at FF (``s3_tag[8]`` of bank 0's lookup to
                            ``u_pending.g_bank[0].g_entry[13].value[8]``); +13.763 ps at SS
                            and +10.558 ps at TT (a scan data pin of ``u_fetch``)
port registers, ``clk``     40.6 ps at SS, 29.1 ps at TT, 22.9 ps at FF from the mean
                            (limit 50), none of 5,338 over
clock-pin slew at TT        54.98 ps (limit 60), none of 19,836 pins over
slew, capacitance           worst 288.9 ps (limit 320), 12.66 fF (limit 23.04)
IR drop                     2.087% on ``VDD`` (14.6 mV, at ``clkbuf_7_120__f_clk``),
                            2.328% on ``VSS`` (16.3 mV, at ``balance_tap_115``); limit 2.5%
power                       144.48 mW on the workload at TT
placement                   93,433 cells, 52.77% utilization
routing                     0 violations, 0 opens, 0 shorts; 1,238,435 um, 1,181,062 vias
drc, lvs                    0 judged markers; LVS 7 of 7
mutants                     29 of 30 (96.7%), control 18 of 20 (90%); survivors 18, 105, 109
coverage                    99.65% lines, 99.24% branches
==========================  ================================================================

Clock arrival at the register clock pins in ``func`` (the ``sink`` rows of the timing
tables of each corner, build/signoff/pru/timing/func/CORNER/sta.tsv)::

    clk  SS 19747 min 332.7 mean 364.9 max 410.8 ps
    clk  TT 19747 min 254.9 mean 278.3 max 314.6 ps
    clk  FF 19747 min 211.1 mean 229.9 max 261.1 ps
    pclk SS    89 min 127.7 mean 148.0 max 166.9 ps
    pclk TT    89 min  96.9 mean 113.0 max 128.8 ps
    pclk FF    89 min  80.3 mean  94.1 max 108.4 ps

Low-credit revision: ``signoff run signoff/pru_eco.toml -j 6``
--------------------------------------------------------------

::

    SIGNOFF PASS pru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: bench_throughput_gbps=64 bench_cycles=7033 bench_hit_latency_cycles=6 synth_cells=83472 die_area_um2=71599 core_area_um2=70393 cell_area_um2=15870 wire_length_um=1.2406e+06 power_mw=144.52 period_ns=1 setup_slack_ns=0.00523 hold_slack_ns=0.006922 timed_endpoints=88111 exceptions=9 excepted_endpoints=340 max_delays_ns=11 eco_instances=137

The last check (routing) ended 4,484 s after the start.

==========================  ================================================================
Item                        Reading
==========================  ================================================================
ECO instances               137 (limit 150); frozen: 137 added, 0 removed, 9 resized (the
                            threshold fix), 0 moved, 421 nets rerouted; ports, pins, pin
                            order, outline, clock tree and placement unchanged
setup, ``func``, SS         +5.23 ps, same endpoint as the base
hold                        +6.922 ps at FF
port registers, ``clk``     40.6 ps at SS, 29.1 ps at TT, 22.9 ps at FF, none over
clock-pin slew at TT        54.98 ps, none over
IR drop                     2.087% on ``VDD``, 2.335% on ``VSS``
power                       144.52 mW
equiv, gatesim              6 of 6, 24 of 24
bench                       16 of 16 runs, ``nack_log,low_credit`` among them
==========================  ================================================================

Project checks (``make -j 1 -k FLOW_VARIANT=base check-floorplan check-final scan-shift
shift-hold shift-hold-tests eco-check-final eco-scan-shift eco-views eco-shift-hold
four-state proofs THREADS=1``), ended 11:01:37
---------------------------------------------------------------------------------------------

::

    all floorplan checks passed
    pass: utilization 52.8%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 93433 cells), limit 35%
    SCAN SHIFT PASS: 17 chains, 19824 flops, 2470 cycles
    shift hold (ss): worst hold slack on a scan data pin 13.76 ps at u_fetch.g_fill[3].value[150]$_DFF_P_/SI
    shift hold (tt): worst hold slack on a scan data pin 10.56 ps at u_fetch.g_fill[3].value[150]$_DFF_P_/SI
    shift hold (ff): worst hold slack on a scan data pin 7.18 ps at u_ingress0.g_slot[3].beat1_data[147]$_DFF_P_/SI
    shift-hold: ss pass / tt pass / ff pass (14,066 gated and 5,758 ungated scan data pins, all timed)
    shift-hold-tests: held: failed as expected (14,179 pins untimed)
    shift-hold-tests: uncertain: failed as expected (19,824 pins miss)
    eco: pass: utilization 52.8%, target 52% within 1 point
    eco: pass: SLVT share 0.0% (0 of 93570 cells), limit 35%
    eco: SCAN SHIFT PASS: 17 chains, 19824 flops, 2470 cycles
    eco: shift hold worst 13.73 ps (ss), 10.53 ps (tt), 7.18 ps (ff); all pins timed; pass
    eco: shift-hold-tests: held and uncertain failed as expected
    FOUR-STATE PASS (2874 samples)
    pass: no miss entry of 16 is allocated and popped in one cycle, and both damaged copies fail
    pass: the reset value of u_reserve.ctxq0_one changes no output of the reserve and bank 0's arbiter, and the three damaged cases fail
    open: the proof that bank 1's pending entries are read again only after a write is undecided and listed as pending_reread, and the damaged copy fails

The chain lengths of both final netlists are 1,233 flops (chain 0, inverted), 1,234 (chains
1 to 15, true) and 81 (chain 16, ``pclk``, inverted).

Records
-------

Each revision's whole run was then made once more with ``--record`` (``signoff run
signoff/pru.toml -D variant=base -j 6 --record --out build/signoff/pru-record`` and
``signoff run signoff/pru_eco.toml -j 6 --record --out build/signoff/pru_eco-record``, side
by side, 11:27 to 12:32)::

    SIGNOFF PASS pru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pru_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures are those of the runs above to the last digit, and they renewed every row of
runs/signoff.csv but the unchanged ones (the base's were full-11's, the low-credit revision's
eco-3's, with ``eco_instances`` 137 of eco-4).
