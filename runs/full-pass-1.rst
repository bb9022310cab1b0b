First full pass: clock tree and global route of place-5 (full-1)
================================================================

full-1 takes place-5 (RTL f5724f9) through ``make final FLOW_VARIANT=c3`` with 8 threads,
with the clock tree and global-route scripts of commit 25c1441 and setup repair left out of
both stages. Timing is at SS for setup and FF for hold, in func, with propagated clocks and
the constraints read again after the tree. Every slack through an SRAM is an estimate.

Setup repair
------------

With both corners loaded, ``repair_timing -setup`` after the tree made no progress in 25
minutes from 6,225 failing endpoints. A stack sample showed it in buffer removal
(``estimateSlewsAfterBufferRemoval``), and with buffer removal off, in timing updates. The
pass goes on without setup repair, which moves to the routed database (the ECO stage), so
this run measures the layout rather than its repair.

Clock tree
----------

The register tree had 5,065 sinks on its ungated part and 178 clock gates. The SRAM clocks
were hung on the register tree with their 40 ps lead at FF, except two tag SRAMs of bank 0,
which came out 12 ps late and on time (``u_tag_b0_w0``, ``u_tag_b0_w2``)::

    registers on clk  at slow  19131  min  368.6  mean  451.3  max  570.2
    registers on clk  at fast  19131  min  226.4  mean  280.8  max  401.7

The spread comes from late leaves, not from the clock gates. The gated registers lie within
466 to 623 ps (default wire model), while a tenth of the ungated ones are later than 776 ps,
all on 28 leaves in the south-east corner. One of them (``clkbuf_leaf_161_clk_regs``, which
clocks the R-channel registers of the read master) is 399 ps behind its parent. Hold at FF
then failed on 13,462 endpoints by up to 179 ps. The worst is a read-data input port whose
register clock is far behind the mean. Two hold passes inserted 25,646 buffers (1,869 um2).

Probes of the tree alone, without repair, on place-5:

======================================================  ==================  ==========  =========
tree                                                    registers at SS     setup WNS   hold WNS
======================================================  ==================  ==========  =========
clusters of 30 within 60 um (full-1)                    370 to 570 ps       -270 ps     -179 ps
same, buffers every 50 um                               394 to 604 ps       -323 ps     -194 ps
same, buffers every 80 um, branch buffers at 40 um      458 to 638 ps       -304 ps     -163 ps
clusters of 16 within 30 um                             378 to 556 ps       -278 ps     -159 ps
default clusters, SRAMs as obstructions                 424 to 546 ps       -253 ps     -171 ps
======================================================  ==================  ==========  =========

The last is now the stage's setting (commit after this pass). It is still far from the 30 ps
that sign-off allows between a port register and the mean, so the port registers need their
own balancing, and the scan chains should follow the clock branches to cut hold buffers.

Global route
------------

Global route had no overflow. Hold repair at FF on the routed estimate added 2,387 buffers,
and the stage ended with hold at +0.3 ps::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              902633        324213           35.92%             0 /  0 /  0
    M3             1430644        601146           42.02%             0 /  0 /  0
    M4             1421904        406208           28.57%             0 /  0 /  0
    M5             1634488        440951           26.98%             0 /  0 /  0
    M6             1466253        300677           20.51%             0 /  0 /  0
    M7             1677180        112523            6.71%             0 /  0 /  0

Results
-------

=====================  ========  ========  =========  ========  ===========  ===========
stage                  WNS (ps)  TNS (ns)  hold (ps)  overflow  design area  utilization
=====================  ========  ========  =========  ========  ===========  ===========
placement (place-5)    -99       -78       +19        0         36,054 um2   49.8%
clock tree             -276      -634      -3.5                 38,578 um2   53%
global route           -297      -753      +0.3       0         38,762 um2   54%
=====================  ========  ========  =========  ========  ===========  ===========

Design area counts cells and SRAMs, utilization adds the taps. Detailed routing started at
01:57 on 124,310 cells. Fill, the final database, GDS and the whole sign-off run have not
been made yet, so no check of sign-off has a result from this pass.
