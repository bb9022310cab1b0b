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

The repair's detailed route (2,195 nets) had 6,476 violations after its first pass at 27
min and was stopped in its second pass after 52 min so that the session could land, since
its 40 GB would not leave room for the landing checks. full-9 has no final layout, and
sign-off has not judged it.

What is left
------------

- Hold at the ingress beat registers at SS: the repair stage's new delay buffers ahead of the register pins that
  repair_timing leaves under the hold margin (below), then the repair's detailed route, the final
  database and a whole sign-off run.
- Clock-pin slew, port-register skew and IR drop of the new tree are not judged. The 374
  late-aimed gates added about 1,150 BUFx2 delay buffers to the clock and 1,518 hold
  buffers in the tree stage.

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

The repair stage now carries the step with the margin in the constraints' units (commit
d4a5205); that form has not been run.
