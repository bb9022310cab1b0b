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
