Core strap pitch trial (ir-grid-trial-2)
========================================

Sign-off of full-8's final layout read 2.64% of static drop on VDD and 2.79% on VSS against
2.5%. All 35 nodes over the limit lie on 4 spots, each a row end next to an SRAM or the die
edge with a large clock buffer on it::

    VDD clkbuf_9_446__f_clk_regs   BUFx24   x 136.08 y 212.49  18.5 mV  3.1 um from u_pend_b0_hi
    VDD sram_clock_tap_17          BUFx4f   x  95.80 y  79.65  18.4 mV  2.4 um from u_ctx_b1_m1
    VSS balance_delay_57623149     BUFx2    x 174.77 y 105.84  19.5 mV  2.4 um from u_pend_b1_hi
    VSS clkbuf_9_141__f_clk_regs   BUFx24   x 175.45 y 105.84  19.5 mV  beside it

The worst VSS spot is 0.6 um from an M5 strap, so the drop is not in the rails alone. The
shapes of VSS within 8 um of it are one M5 strap, two M6 straps 10.8 um apart, one M7 and one
M9 strap: the current of the row leaves through a single M5 strap and runs up to 7 um along
it to the next M6 strap.

Trial
-----

runs/ir-grid-trial-2/ir_trial.tcl is the first trial's script with the SRAM grid of the flow
always on and the pitches of the core's M5, M6 and M7 straps taken from ``TRIAL_M5``,
``TRIAL_M6`` and ``TRIAL_M7``. It replaces the grid of a database after its clock tree,
estimates wire parasitics from the placement, and runs ``analyze_power_grid`` with the
default switching activity and the platform's bump model. It is the flow's own estimate and
only compares grids, and it reads higher than sign-off (25.7 mV against 18.5 mV on VDD for
full-8). Each run takes 6 to 7 minutes and 2.9 GB.

=====================  =========  ===========  ============  ===========  ============
M5, M6, M7 pitch (um)  Tree       VDD worst    VDD 1000th    VSS worst    VSS 1000th
=====================  =========  ===========  ============  ===========  ============
10.8, 10.8, 21.6       full-8     25.7 mV      18.9 mV       36.9 mV      19.0 mV
5.4, 10.8, 21.6        full-8     17.7 mV      14.5 mV       16.1 mV      13.4 mV
10.8, 5.4, 21.6        full-8     13.7 mV      9.9 mV        31.5 mV      12.2 mV
10.8, 10.8, 10.8       full-8     21.6 mV      12.8 mV       33.4 mV      13.1 mV
5.4, 5.4, 21.6         full-8     10.5 mV      7.7 mV        10.8 mV      8.2 mV
10.8, 10.8, 21.6       full-9     23.3 mV      18.7 mV       37.6 mV      18.5 mV
5.4, 5.4, 21.6         full-9     9.4 mV       7.5 mV        10.8 mV      8.0 mV
=====================  =========  ===========  ============  ===========  ============

The first row is the flow's grid. Each tree is the database after the clock tree stage
(``4_cts.odb``) of its run. Each run goes through the flow's make, as the first
trial's did (``run RUN_SCRIPT=runs/ir-grid-trial-2/ir_trial.tcl``), with ``TRIAL_DB``, ``TRIAL_SDC``, ``TRIAL_M5``,
``TRIAL_M6``, ``TRIAL_M7`` and ``TRIAL_OUT`` set. A run of the last row that was started
beside the repair's detailed route ran out of memory and was started again on its own.

Halving both the M5 and the M6 pitch takes the estimate to less than half on both nets, on
either tree. The M5 straps alone help VSS most and the M6 straps alone VDD most, and denser
M7 straps do little, so the drop sits in the straps below M7.

A pass with both layers at 5.4 um (``full-10``) was taken through global route beside full-9's
sign-off, on a placement of its own at 6 threads. It routed without overflow at setup -21.2
ps and hold +7.4 ps (full-9: -17.2 and +8.3 ps). The denser straps took 2.6% of the M5
tracks and 6.8% of the M6 tracks, and 1.9% of M3's and 1.2% of M4's through the via stacks
below them, and M6 usage rose from 21.0% to 23.0%::

    M3             1340464        570008           42.52%             0 /  0 /  0
    M5             1475627        411312           27.87%             0 /  0 /  0
    M6             1320138        303110           22.96%             0 /  0 /  0

Sign-off of full-9's final layout on the flow's grid then read 2.28% on VDD (15.9 mV at
``balance_tap_208``) and 2.12% on VSS (14.8 mV at a balance delay buffer), within the 2.5%
limit, against full-8's 2.64% and 2.79% at the same total power (147 mW). full-9's tree has no
dummy loads and moves its leaves to their registers; which of its changes lowered the drop
was not isolated. The flow's grid therefore stays as it is. The denser grid is the first change to make if a later tree
brings the drop back, at the cost in M5 and M6 tracks given above.
