Second full pass: clock tree of t2e (full-2)
============================================

full-2 takes t2e (RTL 697d380, placed WNS -12 ps) through ``make final FLOW_VARIANT=t2e``
with 8 threads and the clock tree setting of commit a9362f9 (default leaf clusters, SRAMs
as obstructions), without setup repair. Timing is at SS for setup and FF for hold, in
func, with propagated clocks and the constraints read again after the tree.

Clock tree
----------

The tree is tighter than full-1's but still spreads the registers over about 160 ps::

    registers on clk  at slow  19566  min  426.0  mean  485.0  max  584.2
    registers on clk  at fast  19566  min  271.7  mean  303.3  max  405.0

Hold at FF failed on 14,744 endpoints by up to 182 ps (the worst a read-data input
register of the read master), and two hold passes inserted 28,972 buffers. The design grew
from 35,553 to 38,901 um2 (54% of the core).

Setup after the tree is -286 ps, against -12 ps at placement. The worst endpoints are the
enables of clock gates, whose clock pins sit near the top of the tree (about 150 ps ahead
of the registers that launch their enables), and the context SRAMs' write data, whose
clocks lead by the 40 ps meant for hold::

    g_bank[0].u_bank.u_ctx_update.g_queue[7].u_gate.u_icg/ENA  1150.94  1436.44  -285.50
    u_ingress1.g_slot[1].u_beat2_gate.u_icg/ENA                1158.72  1383.63  -224.91
    u_ctx_b0_m0.u_macro/wd_in[104]                             1279.98  1499.44  -219.46

The next steps are in the tree, not the RTL: clock gates placed beside their registers and
clocked later (or their enables timed with the gate's own latency), the port registers
balanced to the mean, and the scan chains ordered by clock branch to cut the hold buffers.

Global route
------------

Global route had no overflow (M3 42.2%, M7 6.2%). Hold repair on the routed estimate found
2,378 endpoints and inserted 1,674 buffers, and stopped with hold at -24 ps::

    worst slack max -281.77
    worst slack min -24.05
    tns max -286714.34

======================  ========  =========  ===========  ===========  ========
stage                   WNS (ps)  hold (ps)  design area  utilization  overflow
======================  ========  =========  ===========  ===========  ========
placement (t2e)         -12       +19        35,553 um2   49.1%        0
clock tree              -286      +2.8       38,901 um2   54%
global route            -282      -24        39,045 um2   54%          0
======================  ========  =========  ===========  ===========  ========

Detailed routing of full-2 (119,156 cells) was started and stopped in its first iteration,
since it could not end within the session and the tree is to be mended first. No fill,
GDS or sign-off run exists for full-2.
