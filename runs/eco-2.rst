Low-credit ECO on full-10's final layout (eco-2)
================================================

The low-credit revision laid out again as the ECO of the specification's section Layout ECO
on the base's new final layout (full-10, runs/full-pass-10.rst, RTL of commit dc9e4a9). The
patched copy's synthesis (``make eco-synth``) was built in the session before. ``make
FLOW_VARIANT=base eco-synth eco-final`` ran the ECO stage (``5_1_eco``), its detailed route
(``5_2_eco_route``), the routed layout as a database of its own, sign-off's extraction of
it, the threshold fix (``5_3_eco_vtfix``) and the final database.

ECO stage: the reset copy
-------------------------

The first start (commit b1662c0) wrote an ECO with five slew violations at the stage's own
estimate, and the stage did not stop on them::

    eco: 121 cells added, 0 moved, 0 removed, 11 reconnected (0 of them spare cells), 267 nets rerouted
    eco_instances 121 (limit 150)
    worst slack max 33.55
    worst slack min -68.78
    eco_b0_record_valid/A2                320.00  536.33 -216.33 (VIOLATED)
    eco_b1_record_valid/A2                320.00  536.30 -216.30 (VIOLATED)
    place17166/A                          320.00  524.95 -204.95 (VIOLATED)
    place17132/A                          320.00  524.93 -204.93 (VIOLATED)
    _078317_/Y                            320.00  524.92 -204.92 (VIOLATED)
    slew violations 5, capacitance 0, fanout 0

Its detailed route was stopped 7 minutes in. Each bank's record-valid gate (an AO32x2 at
the fault log's input stage, x = 28.5 and 29.6 um) takes the completed core reset as an
input, and the stage took the first copy of the wanted polarity in the reset's buffer tree.
On full-10 that copy is the output of ``_078317_``, an INVx1 at x = 174.6 um that drives
two buffers beside it, so the two new loads hung about 146 um of wire on it. On full-9 the
first copy found had been near enough to leave no violation.

The stage now takes the tree's copy whose driver stands nearest to the log's input stage,
and stops when it leaves any slew, capacitance or fanout violation (commit c7d3fbd)::

    bank 0 reset copy net17151, driver 1.6 um from the log's input stage
    bank 1 reset copy net17151, driver 1.4 um from the log's input stage
    eco: 121 cells added, 0 moved, 0 removed, 11 reconnected (0 of them spare cells), 267 nets rerouted
    eco_instances 121 (limit 150)
    worst slack max 116.39
    worst slack min -68.78
    eco worst setup through new cells: 171.86
    eco worst hold through new cells: 40.49
    slew violations 0, capacitance 0, fanout 0

A copy of the stage with the old choice of copy (run in a scratch folder on the same base)
fails the new check::

    slew violations 5, capacitance 0, fanout 0
    Error: eco_damaged.tcl, 986 the ECO leaves slew, capacitance or fanout violations

The worst hold over the whole design at this estimate, -68.78 ps, is the port path that
runs/eco-full9.rst describes (-67.37 ps there), which no new cell passes and which the base
meets on extracted parasitics. The stage takes no spare on this placement (on full-9 it took
6), and adds 121 cells against the limit of 150.

Route, threshold fix and final
------------------------------

The ECO's detailed route (``5_2_eco_route``, router grid moved as for the base's later
routes) ended clean: 915, 59 and 40 violations after its first three iterations, 0 after
the fourth, 0 antenna violations, 24 min 30 s, peak 40.1 GB. Sign-off's extraction of the
routed layout gave +1.91 ps setup at SS and +1.17 ps hold on the stage's own check, and the
threshold fix (``5_3_eco_vtfix``) swapped 3 cells between their RVT and LVT masters
(``_084233_`` OR3x1, ``_087688_`` AO222x2, ``_135601_`` OA21x2), which left no endpoint
under its 10 ps margin (+16.18 ps setup, hold floor +1.17 ps, on the same extraction). The
final database was written at 22:58.

Status
------

eco-2 is not signed. The RTL of both revisions changed after it (the APB side's view of the
core reset, runs/full-pass-11.rst), so the low-credit revision is laid out again on the base
of that RTL instead. Its figures above are kept as the record of the ECO stage's reset-copy
choice on a new base.
