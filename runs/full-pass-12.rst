Twelfth full pass: the RTL of commit 0d993c8 from synthesis (full-12)
=====================================================================

The base revision laid out from synthesis on a new machine (the build folder of full-11 did
not carry over), from the RTL in which the two flops through which the APB side reads the
core reset are the synchronizer wrapper ``pru_sync_noclear`` (``u_apb.u_core_down_sync``,
commit 0d993c8). The RTL also holds the data queue's full condition of commit dc9e4a9 and
the APB reset mend of commit ef87d22, and the flow the shift constraints of commit 0246e7a
and the views of commit fd30a29. ``make FLOW_VARIANT=base lastroute`` at the default thread
counts (8, detailed route 10), started at 00:42; then ``make FLOW_VARIANT=base final`` with
the clock fix of commit fa463ce. Before the wrapper's layout, the bench (``signoff run
signoff/pru.toml --only lock,design,bench``: 16 of 16 runs, the refused-write sweep of the
reset release among them) and ``make four-state`` (2,874 samples) passed on it.

==================================  ===========================================
Stage                               Figure
==================================  ===========================================
synthesis                           82,267 cells, 32,798 um2 (synth_stat);
                                    00:42 to 00:47
placement (after repair)            35,848 um2, 51%; setup repair to
                                    -0.72 ps on 2 endpoints at the
                                    placement's estimate; done at 01:11
clock tree                          37,016 um2, 53%; clk registers at SS from
                                    365.7 to 438.4 ps (mean 392.1), at FF from
                                    225.2 to 275.0 ps (mean 243.1); 129 port
                                    registers moved behind 28 leaves; setup
                                    -42.02 ps, hold +1.65 ps at its estimate;
                                    done at 01:28
global route                        no overflow (M2 36.4%, M3 42.8%), setup
                                    -1.83 ps and hold +8.89 ps at its
                                    estimate (full-11: -3.96 and +5.19 ps);
                                    done at 01:47
detailed route                      clean: 32,405, 3,345, 1,979, 29, 7, 7, 0
                                    violations; 51 min 19 s at 10 threads,
                                    peak 39.5 GB; 1,176,630 vias; antenna 0
post-route repair (5_4_repair)      on sign-off's extraction of the routed
                                    layout: setup -108.07 ps and hold +3.95 ps
                                    before; 58 rebuffer cells in series
                                    removed, 46 buffers on 5 clock-gate
                                    enable drivers removed (33 group
                                    buffers), 19 buffers below 3 setup-miss
                                    drivers removed and 8 nets buffered
                                    again; 31 hold buffers; setup -2.31 ps
                                    and hold +8.01 ps after; 158 cells added,
                                    584 resized, moved or reconnected, 123
                                    removed, 1,643 nets to route again; done
                                    at 03:08
reroute (5_5_reroute)               clean: 5,465, 185, 102, 0 violations;
                                    29 min 03 s, peak 40.5 GB; 1,179,838 vias
last-violation fix (5_6_lastfix)    on sign-off's extraction of the repaired
                                    layout: setup -6.36 ps and hold +7.13 ps
                                    before, 130 endpoints under the 20 ps
                                    margin (1,017.51 ps short in all); 101
                                    swaps in their families, setup +8.22 ps
                                    after and on the extraction read again,
                                    hold +7.13 ps; done at 04:06
last route (5_7_lastroute)          clean; 28 min 55 s, peak 41.4 GB; done
                                    at 04:36
==================================  ===========================================

Clock fix (5_8_clockfix, 5_9_clockroute)
----------------------------------------

The first run of the stage with the version of commit 9b291ca (04:38 to 04:44) judged clock
slew on each changed net's placement estimate scaled by its ratio of extraction to estimate.
Every ratio it printed was 1.00 (for example ``u_ingress0.g_slot[2].beat2_gclk``: 54.1 ps
extracted, 54.1 ps estimated), which no estimate gives. A probe in a session of its own
(5_7_lastroute.odb with the stage's extraction, ``u_pending.g_bank[0].g_entry[39].gclk``)
read 53.49 ps at TT on the placement estimate alone, 59.23 ps once the extraction was read,
59.23 ps after ``est::estimate_parasitic_net``, and 59.23 ps again with its clock gate moved
5.4 um and the net estimated; after a whole ``estimate_parasitics -placement`` the same net
read 53.49 ps, and the moved gate 56.13 ps only once ``sta::delays_invalid`` had been called.
So once the extraction is read, a moved cell is timed on its old wires, and the estimate of a
net that a trial changes is not seen. That is how the first clock fix on full-11 judged its
moves of 17 clock gates (47.4 ps read, 64.2 ps at sign-off) and missed the longer
test-enable nets. The run was stopped in its detailed route (04:47), and the stage was
changed to size clock-net drivers in place only, judged on the extraction, where a master
swap is timed with its own pins and drive (commit fa463ce).

That version (05:13 to 05:18), on its own extraction of the last route's layout: setup
+4.41 ps and hold +7.11 ps before; port registers at most 42.2 ps from the mean clock (5,422
registers; none of its leaves re-hung); 154 clock nets with a register clock pin over 50 ps
at TT, worst 60.3 ps (``u_ingress1.g_slot[0].beat2_gclk_copy12``); 150 gates sized
ICGx4 to ICGx5 and 2 to ICGx5p33DC; four nets stay over the 50 ps target on that extraction
(53.4, 52.9, 52.4 and 50.6 ps) and two could not be lowered by any size within the slew and
timing conditions (51.6 and 51.8 ps); hold +5.12 ps after; 22 leaf buffers moved 6 um off
row ends beside an SRAM; 174 cells changed, 427 nets to route again.

Clock route (5_9_clockroute): clean, 2,967, 61, 32, 0 violations; 28 min 10 s at 10 threads,
peak 40.4 GB. Final database, netlist and GDS at 05:50, 5 h 08 min after the start, of which
about 30 min went to the stopped first clock fix route and the probes.

Checks of the final layout
--------------------------

Sign-off's timing and supply checks, each set in a run of its own beside the project's
checks (05:50), ``signoff run signoff/pru.toml -D variant=base --only
parasitics,slack,clocks,electrical -j 8 --out build/signoff/pru-final-timing`` and ``--only
power,ir -j 3``::

    PASS  electrical   13 of 13 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 616 s
    PASS  slack        48 of 48 items passed, 618 s
    PASS  power        4 of 4 items passed, 372 s
    PASS  ir           2 of 2 items passed, 766 s
        drop/VDD: 2.0871 % (at most 2.5), 14.6 mV at clkbuf_7_120__f_clk (80.838, 204.39)
        drop/VSS: 2.328 % (at most 2.5), 16.3 mV at balance_tap_115 (175.122, 81.54)
    figures: power_mw=144.48

From its timing table: setup +3.82 ps at SS (``u_ingress1.g_slot[2].u_beat2_gate.u_icg_copy18/ENA``,
the gate whose net the clock fix could not lower), +131.32 ps at TT, +198.51 ps at FF; hold
+13.76 ps at SS, +10.56 ps at TT, +6.86 ps at FF (``u_pending.g_bank[0].g_entry[13].value[8]``),
the same in shift mode. The reference registers at SS are ``u_egress.g_desc[2].value[155]``
(``clk``, 364.9 ps) and ``u_apb.hold_addr[0]`` (``pclk``).

The ``clocks`` check of the first run (port registers and clock-pin slew) had not finished at
06:20, 30 minutes in, when the run was stopped so that the session could land: its result is
not known, and the clock fix's mend of full-11's two failures is not yet confirmed by sign-off.

``make -k FLOW_VARIANT=base THREADS=2 views shift-hold shift-hold-tests check-final
scan-shift``::

    shift hold (ss): scan data pins behind a clock gate 14066, timed 14066
    shift hold (ss): worst hold slack on a scan data pin 13.76 ps at u_fetch.g_fill[3].value[150]$_DFF_P_/SI
    shift hold (tt): worst hold slack on a scan data pin 10.56 ps at u_fetch.g_fill[3].value[150]$_DFF_P_/SI
    shift hold (ff): worst hold slack on a scan data pin 7.18 ps at u_ingress0.g_slot[3].beat1_data[147]$_DFF_P_/SI
    shift hold: PASS at ss, tt and ff
    shift-hold-tests: held: failed as expected (14,066 gated and 113 other pins untimed)
    shift-hold-tests: uncertain: failed as expected (19,824 pins miss)
    core 70392.8 um2: cells 15854.8 um2 (93433), taps 318.7 um2 (10930), macros 20971.4 um2
    pass: utilization 52.8%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 93433 cells), limit 35%
    SCAN SHIFT PASS: 17 chains, 19824 flops, 2470 cycles

Status
------

The layout, rebuilt from synthesis with the same figures (runs/eco-4.rst, Base), is signed:
its whole sign-off run ended SIGNOFF PASS with 29 checks passing inside ``make signoff`` at
commit 15ba02b, with the clocks check passing (port registers 40.6 ps at SS, clock-pin slew
54.98 ps at TT), and the project checks passed in the same target (runs/signoff-12.rst). The
low-credit revision laid out on it is eco-4 (runs/eco-4.rst).
