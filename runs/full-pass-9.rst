Ninth full pass: tree without dummy loads, ingress gates aimed late (full-9)
===========================================================================

full-9 (flow variant ``base``) keeps full-7's synthesis and placement (RTL 6e7987d, the
52% outline) and rebuilds everything from the clock tree: the tree stage of commits
cadeed5 and 0416bc2 and the post-route repair of commit 5cea65b. ``make final THREADS=8``
started from ``4_cts`` at commit 0416bc2.

Cause
-----

Sign-off of full-8 left three items open, all of them in the tree or at its leaves.

- Clock-pin slew: the worst pins (75.9 ps at TT against 60) all hung on one leaf,
  ``clknet_9_429__leaf_clk_regs``, whose buffer stood at 140.9 um while its 12 registers
  stood between 177 and 197 um. Its 13th load was a dummy inverter of the tree builder
  (``clkload254``, INVx1) at 82.5 um. The tree stage moves a leaf to the centre of its
  loads, and it counted the inverter as a register. The tree builder had hung 292 such
  loads without outputs, up to CKINVDCx20. The second worst leaf (64.0 ps) was a ``pclk``
  leaf at one end of its registers, 53 um from the farthest, which the stage did not move
  since it only balanced ``clk``. The gate copies' own groups read up to 58.1 ps at TT.
- Setup: every miss was an enable of the ingress port 1 beat gates' copies. A gate's
  enable is checked at the gate's clock pin, which leads its registers by the gate's own
  delay, and the ingress ports leave the enable 550 ps of the cycle. The copy's clock pin
  stood 119 ps ahead of the port budgets' reference register.
- The repair's estimate of the enable's rebuilt tree read +7.3 ps where sign-off's
  extraction read -18.1 ps on the same layout. Its last net spread over 20 gate copies and
  reached the enable pins at 125 ps of slew, where the gate's setup time is 86 ps at SS.

Fix
---

The tree builder runs with ``-dont_use_dummy_load``, the leaves of ``pclk`` are brought to
their registers as those of ``clk`` are, and a load counts as a register only on a ``CLK``
pin. Each of the 374 gates whose enable comes from an ingress port is aimed 20 ps behind
the mean in the balance. The post-route repair drives every enable under 10 ps of setup
slack locally: the buffers below its gate are removed, each group of at most six enables
within 20 um gets a BUFx4f at its centre, and the gate's net is rebuffered.

Tried and dropped on the way:

==============================================  ==========================================
Trial                                           Result
==============================================  ==========================================
ICGx8DC for gates with enable slack to spare    not made: its enable setup is about 30 ps
                                                longer, and 504 of 1,289 enables had under
                                                60 ps of slack on full-8's extraction
gates aimed late by their enables' slack on     1,159 gates aimed late, since every enable
the first estimate after the tree               misses there before balance and repair
every gate fed from any input port              445 gates; narrowed to the ingress ports
                                                (374), whose budget is the tightest
M2's resistance for the repair's setup          -11.6 ps on the enable tree against -18.1
estimate (full-8's routed layout)               extracted, but the second setup pass ended
                                                at -48.8 ps
setup margin 20 ps in the repair                stopped at +1.6 ps (margin 5: +6.5 ps)
a copy of the enable's gate for each group      76 copies, -68 ps at the repair's estimate
==============================================  ==========================================

Tree
----

At 8 threads, with proof runs and repair trials beside it::

    clock leaves brought to their registers: 163
    clock gates with enables from the ingress ports aimed 20 ps late: 374
    port registers: 5422, 245 over 12.0 ps from the mean moved behind 42 leaves, 3975 gated ones left
    clock balance: 608 new taps, 1949 delay buffers
    [INFO RSZ-0032] Inserted 1518 hold buffers.
    worst slack max -21.22
    registers on clk  at slow  19747  min  370.2  mean  398.5  max  471.6
    Design area 37069 um^2 53% utilization.

One leaf of the tree builder stood 0.2 um outside the core, and the delay buffer that the
balance put ahead of it twice stopped the stage (``RSZ-0086 metersToDbu ... cannot convert
negative distances``); the stage now reports and skips such a buffer. The 3,975 gated port
registers are those of the 374 gates aimed late, which the port window leaves alone.

=====================================  ==============  ==============  ==============
Tree stage                             full-7          cadeed5 trial   full-9
=====================================  ==============  ==============  ==============
dummy loads                            292             292             0
balance taps                           618             744             608
delay buffers                          720             793             1,949
port leaves                            21              28              42
hold buffers                           587             314             1,518
setup WNS at the estimate              -29.4 ps        -33.5 ps        -21.2 ps
area after the tree                    37,030 um2      37,053 um2      37,069 um2
=====================================  ==============  ==============  ==============

The extra delay buffers and hold buffers come from the 374 gates aimed late: about two
BUFx2 ahead of each, and hold buffers on the ingress data inputs, which are captured 20
ps later.

Global route
------------

No overflow (M2 36.2%, M3 42.3%). Setup read -56.2 ps before repair and -17.2 ps after it
(full-7: -51.2 and -34.9 ps), still at ``u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy20/ENA``,
with 731 hold buffers::

    worst slack max -17.20
    worst slack min 8.31
    tns max -65.72
    Design area 37157 um^2 53% utilization.

Detailed route
--------------

0 violations after the fourth optimization pass, in 1 h 41 min 32 s at 10 threads, peak
40.8 GB::

    [INFO DRT-0267] cpu time = 15:32:59, elapsed time = 01:41:32, memory = 34043.50 (MB), peak = 40809.62 (MB)

Post-route repair
-----------------

From the routed layout and sign-off's extraction of it (``build/signoff/base-routed-parasitics``,
36 min with the routed final database), at 8 threads in 16 min::

    rebuffer cells in series: 30, removed 30
    clock-gate enables: 0 drivers, 0 buffers removed, 0 group buffers
    setup misses: 4 drivers of buffers in series, 31 buffers below them removed, 4 to rebuffer
    worst slack max -17.52
    worst slack min -14.68
    ...
    [INFO RSZ-0046] Found 420 endpoints with hold violations.
        final |      32 |     141 |            0 |    +0.0% |  -6.722 | -59.086 | u_ingress1.g_slot[1].beat1_data[70]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 5.04
    worst slack min -6.72
    post-route repair: 205 cells added, 745 resized, moved or reconnected, 61 removed, 2195 nets rerouted

No clock-gate enable had under 10 ps of setup slack on the extraction, so the local enable
buffers of commit 5cea65b had nothing to do; the setup misses that the repair found were
internal paths of the banks' context update. Setup reached +5.0 ps. Hold stopped at -6.7
ps on 75 endpoints, all ingress beat registers. Loaded with the same extraction, the worst
one misses at SS only, with 346 ps of setup slack on the same path::

    ing1_data[70] (in)                                   363.4 v  (reference clock 337.4, early)
    wire2861/Y (BUFx16f_ASAP7_75t_R)                     408.6 v
    u_ingress1.g_slot[1].beat1_data[70]$_DFF_P_/D        429.5 v
    balance_delay_27722799/Y, balance_delay_27822800/Y   ahead of the gate copy
    u_ingress1.g_slot[1].u_beat1_gate.u_icg_copy11/GCLK  416.5 ^
    library hold time 9.5, uncertainty 8.0               -6.7 slack (VIOLATED)

The register's clock comes 81 ps after the early reference clock at SS: 20 ps from the
late aim, the rest from the early-late split on a 420 ps clock path. The hold repair fixed
345 of the 420 misses and then inserted no more, which suggests that it does not see
misses at the slow corner alone; this was not confirmed in the resizer's code.

That repair's detailed route (2,195 nets) had 6,476 violations after its first pass at 27
min and was stopped in its second pass after 52 min so that the session could land.

Hold fix, tried on full-9's routed layout
-----------------------------------------

A delay buffer ahead of each register pin that hold repair leaves, a round at a time, was
run on the same routed layout and extraction at 12 threads, not routed. Its threshold was
converted to seconds by mistake, so it took only pins below 0 ps instead of below the 8 ps
margin, and it still took hold from -6.72 to +0.52 ps with 35 buffers in two rounds::

    hold misses under 8 ps, round 0: 28
    hold misses under 8 ps, round 1: 7
    hold misses under 8 ps, round 2: 0
    hold buffers ahead of register pins: 35
    worst slack min 0.52
    post-route repair: 240 cells added, 780 resized, moved or reconnected, 61 removed, 2314 nets rerouted

The repair stage then took the step with the margin in the constraints' units (commit
d4a5205).

Post-route repair, second run
-----------------------------

``make final THREADS=8`` at commit 073fd8a reran the repair from the same routed layout and
extraction, in 12.5 min. Everything up to the hold step read as before, and the new step
left no register pin under the 8 ps margin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -6.72
    worst slack max 5.04
    hold misses under 8 ps, round 0: 75
    hold misses under 8 ps, round 1: 10
    hold misses under 8 ps, round 2: 0
    hold buffers ahead of register pins: 85
    worst slack min 8.00
    post-route repair: 290 cells added, 830 resized, moved or reconnected, 61 removed, 2476 nets rerouted

Legalization moved 301 cells, by 11.5 um at most. The repair's detailed route ended clean
after its fourth pass, in 1 h 11 min at 10 threads, peak 40.8 GB::

    [INFO DRT-0199]   Number of violations = 7766.      (first pass, 32 min)
    [INFO DRT-0199]   Number of violations = 177.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:44:16, elapsed time = 01:10:59, memory = 37285.23 (MB), peak = 40820.09 (MB)

The final database (37,177 um2 of cells, 53% utilization) followed in 10 min, 1 h 36 min
after the start of ``make final``.

Sign-off
--------

``signoff run signoff/pru.toml -D variant=base -j 7 --record`` at commit 3ffb135 ran 3 h 30
min (its jobs waited for memory while full-10's global route and the ECO trials ran beside
it) and ended SIGNOFF FAIL with 25 checks passing. ``clocks`` and ``ir`` failed only on their
pending rows, under which nothing failed, and those rows are removed. Setup stays open::

    OPEN  slack        47 of 48 items passed, 3356 s
          fail setup/func/SS: -0.008635 ns (at least 0), g_bank[0].u_bank.u_ctx_update.s5_may_push$_DFF_P_/QN
          to u_egress.w_data[91]$_DFF_P_/D; 6 of 43295 endpoints miss, by 0.03689 ns in all
    FAIL  clocks       16 of 17 items passed, 10861 s
    FAIL  ir           2 of 3 items passed, 11150 s
    PASS  routing      6 of 6 items passed, 12034 s
    SIGNOFF FAIL pru (not signed off): 25 passed; failed: ir, clocks; open: slack

====================================  ===========================  ===========================
Item                                  full-8                       full-9
====================================  ===========================  ===========================
setup at SS, ``func``                 -18.1 ps, 8 endpoints        -8.6 ps, 6 endpoints
setup TNS                             -112 ps                      -36.9 ps
hold, worst of all corners            +3.9 ps                      +2.3 ps (SS)
port registers from the mean, SS      73.7 ps, 26 over             48.3 ps, none over
port registers, TT and FF             54.0 and 51.5 ps             46.0 and 45.9 ps
clock-pin slew at TT                  76.0 ps, 14 pins over        59.9 ps, none over
static drop VDD, VSS                  2.64%, 2.79%                 2.28%, 2.12%
power at the workload (TT)            147.2 mW                     147.3 mW
====================================  ===========================  ===========================

The six setup misses are outputs of ``s5_may_push``, whose fanout tree the post-route repair
had rebuilt (``rebuffer27092``, ``rebuffer27085`` and ``rebuffer27083``, fanouts 7, 28 and
30). The repair's own timing of those new nets read the path at +5.0 ps and the extraction
at -8.6 ps. The clock-pin slew passes by 0.1 ps and the port window by 1.7 ps, so the clock
tree must stay as it is in any change to this layout.

The project's own checks on the final layout pass: ``make check-final`` (utilization 52.8%,
SLVT share 0% of 93,646 cells) and ``make scan-shift`` (17 chains, 19,822 flops, 2,470
cycles, 382 s).

Second repair round, tried
--------------------------

The post-route repair stage was run once more on the final database with sign-off's
extraction of it (variant ``base-r2``, not routed). The stage treats its input as a fresh
routed layout, so it removed 61 buffers in series and 250 below setup misses again and
regrouped 11 clock-gate enables, and it ended at setup +5.2 ps and hold +8.0 ps in its own
timing with far more change than six endpoints need::

    post-route repair: 478 cells added, 3668 resized, moved or reconnected, 353 removed, 5964 nets rerouted

A last-violation step on the final layout therefore needs a script of its own: the paths
of the misses only, sizing before buffering, a setup margin that covers the 14 ps between
the repair's estimate and the extraction, the clock nets and every clock cell left alone,
and an incremental route of the touched nets.

A probe of that script's first step (not in the repository) loaded the final database with
sign-off's extraction of both corners and the constraints as the repair stage does, and read
exactly sign-off's figure, setup -8.64 ps with TNS -36.6 ps. ``repair_timing -setup
-setup_margin 15 -sequence sizeup,swap -skip_buffer_removal -skip_gate_cloning`` then found 68
endpoints under the margin and stopped with a segmentation fault in its first move
(``rsz::SizeUpMove::doMove``). The step will size the cells of the missing paths with
``replace_cell`` instead, or use the resizer's default sequence.
