Third full pass: split clock gates and a balanced tree (full-3)
==============================================================

full-3 takes the base placement (RTL 697d380, identical to t2e) through ``make final`` at
8 threads, with detailed routing at 10 (``ROUTE_THREADS``), from commit 304ae63. Timing is
at SS for setup and FF for hold, in ``func``, with propagated clocks and the constraints
read again after the tree.

Cause
-----

Probes of the tree alone on t2e showed two causes for the spread and the hold buffers of
full-2. The gated registers sat below deep trees of their own under 50 large clock gates,
and 298 clock nets had a register more than 30 um from their driver, up to 156 um. The
east-edge port registers of the read master were clocked 95 ps after their leaf buffer::

    clkbuf_9_171_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)    32.43  297.09
    u_fetch.r_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)  92.76  389.86

The leaf buffer stood at (143, 69) and its 28 registers at x = 208 to 219 um. Most hold
misses were on SI, since the chains had been stitched before the tree and changed leaf
15,828 times.

Fix
---

The tree stage now splits every clock gate into copies of at most 16 registers each, on
ICGx4, and builds trees only on the clock ports' nets, so that each gate drives its group
directly (flow/scripts/icg_clone.tcl). After the tree, far leaves are brought to their
registers and every leaf and gate is balanced to the median arrival at FF
(flow/scripts/clock_balance.tcl). The scan chains are then reordered by leaf
(flow/scripts/scan_reorder.tcl), setup is repaired on the worst half of the failing
endpoints without buffer removal, and hold repair may use the hold buffers (HB*xp67).

Probes of the tree alone (FF, no repair), on t2e:

==========================================================  ===================  ==================  =============
tree                                                        free registers       gated registers     hold misses
==========================================================  ===================  ==================  =============
full-2 (one gate to an enable)                              272 to 405 in all                        14,744
gates split to 32 on ICGx1                                  278 to 392 (p90 339) 258 to 304          5,732
same, with leaf balancing                                   271 to 362 (p90 300) 276 to 309          6,513
gates split to 16 on ICGx4, no gate trees, balancing,       248 to 329 (p90 273) 249 to 325 (p90     1,519
scan reorder                                                                     278)
==========================================================  ===================  ==================  =============

With the last (the stage's setting), 43 of the 1,547 balanced units remained outside the
12 ps window after four rounds, and the balance added 548 taps and 170 delay buffers.
Moving every tree buffer to the centre of its sinks, tried as well, made all registers
later by about 40 ps and left the tail.

Clock tree stage
----------------

::

    clock balance: 548 new taps, 170 delay buffers
    scan chains reordered: 17, leaf changes along the chains from 15828 to 2264
    [INFO RSZ-0094] Found 2008 endpoints with setup violations.
        final |       0 |     997 |       55 |      0 |    18 |    +0.0% |  -68.837 | ...
    [INFO RSZ-0032] Inserted 1613 hold buffers.
    worst slack max -66.85
    worst slack min -3.12
    tns max -1288.40
    registers on clk  at slow  19566  min  351.8  mean  404.1  max  445.7
    registers on clk  at fast  19566  min  232.1  mean  249.9  max  309.1
    Design area 36505 um^2 50% utilization.

The worst setup endpoints are the enables of the second-beat gates of ingress 1, slot 0,
which come from ``ing1_valid`` (450 ps of input delay) through four gates and a fan-out to
16 gate copies. The ICG's setup time at SS is 83 ps.

The SRAM clocks were placed 40 ps ahead of their launching registers, but after repair and
legalization ``u_ctx_b0_m3`` reads 100 ps behind (setup -33 ps, hold +5 ps) and the tags of
bank 0 read 12 to 34 ps behind.

Global and detailed route
-------------------------

Global route had no overflow (M2 36.2%, M3 42.0%, M7 6.6%). Setup read -98 ps on the
routed estimate, and hold repair added 221 buffers (hold +4.9 ps). Detailed routing at 10
threads ended clean after six iterations in 45 minutes, with a peak of 38.3 GB::

    [INFO DRT-0199]   Number of violations = 31040.
    [INFO DRT-0199]   Number of violations = 3207.
    [INFO DRT-0199]   Number of violations = 1675.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    router violations: 0

The final layout holds 88,693 cells (15,236 um2), 11,026 taps (322 um2) and the macros'
20,971 um2, 50.5% of the 72,396 um2 core (``make check-final``).

Sign-off
--------

The whole run (``signoff run signoff/pru.toml``, build/signoff/pru) passed the layout
checks that read the database and GDS: placement, macros, grid, antenna (no rules in the
kit), corners, drc and lvs. Their pending rows are removed. Every check that reads the final
netlist stopped at once, since the tree stage had given 480 tap buffers and their nets the
same name (``balance_tap_N``)::

    ERROR: Cannot add cell `\balance_tap_0' because a signal with the same name was already created

The same clash left those nets without parasitics in the extraction (382 nets), which
the check ``parasitics`` reports. Timing on the extracted layout:

=================  ========  =======================================================
check              result    worst
=================  ========  =======================================================
setup, func, SS    -148 ps   ``drain_hot_q[5]`` to ``u_ctx_b0_m3`` ``wd_in[57]``, 397 endpoints
hold, func, FF     -59 ps    ``u_egress.skid_data[195]`` to ``w_data[195]``, 230 endpoints
output hold, FF    -43 ps    ``w_data[502]`` to ``wr_wdata[502]``, 86 endpoints
slew               2.09 ns   SE of the clock-gate copies, on ``test_mode``
port buffers       17        ``scan_out[*]`` driven by their AND gates
=================  ========  =======================================================

The flow's hold repair had read +4.9 ps on the global-route estimate, so hold is repaired
on sign-off's parasitics in the ECO stage. ``test_mode`` was left unbuffered because the
repair after the gate copies ran with the test controls held by case analysis.

The constraint checks (sdc, constrained, exceptions) passed. The check ``clocks`` failed
on port skew and on clock slew::

    fail port_skew/func/SS/clk: 0.18587 ns (at most 0.05), u_egress.b_resp[0]$_DFF_P_/CLK at 0.1791, mean 0.3649; 294 of 5338 port registers over
    fail slew/func/TT: 146.44 ps (at most 60), u_fetch.g_fill[1].value[149]$_DFF_P_/CLK; 2739 of 19655 pins over

The port registers furthest from the mean hang on nets that also drive buffers, which the
balance leaves out, since moving such a net's driver would carry its other branches. The
clock slew comes from the gate copies: the split at multiples of 16 can put the tail of one
cluster of registers and the head of a distant one into one group, and
``u_fetch.g_fill[1].u_gate.u_icg_copy1`` (ICGx4) drives 16 registers spread over
164 x 39 um. The gate nets' half-perimeters have a median of 30 um, a 90th percentile of
57 um and a maximum of 203 um.

The run was stopped in its ``routing`` check after 75 minutes, when detailed routing of the
next pass started and the machine's memory ran short, so ``routing``, ``record``,
``levels``, ``goals`` and ``faults`` have no result for full-3.

An ECO round on these parasitics (eco1, 6 threads) took setup from -148 to -50 ps
(24 endpoints, all second-beat gate enables of ingress 1) and inserted 399 hold buffers,
and was then killed by the kernel for memory in its detailed route (40 GB), since
synthesis of the next pass and the sign-off run were running beside it.

Next pass
---------

The RTL change of commit 6576369 takes the ingress gate enables from four gates after the
port to two. The tree stage now frees the test controls for the repair after the gate
copies, the scan stitch drives each ``scan_out`` through a buffer of its own, and the tap
nets are named ``balance_feed_N``. These go into full-4 (variant r2).
