Final layout checks and IR feed points
======================================

Two targets of the Chejura-PRU requirements are not judged by the sign-off tool: the
utilization of the final outline (52%) and the SLVT share (at most 35% of cells). The final
layout check (scripts/check_final.tcl) measures both on the final database. The IR-drop
analysis needs feed points at the assumed bump sites, and scripts/power_sources.tcl writes them
from the power grid into signoff/power_sources.toml.

Counting rule
-------------

Utilization is the area of standard cells, taps and SRAMs over the core area, as in the
floorplan check, and must lie between 49% and 55%. The SLVT share is the number of standard
cells with an SLVT master (``_ASAP7_75t_SL``) over all standard cells. Fillers and decaps (LEF
class CORE SPACER) count in neither figure, because they take up whatever space placement
leaves and would hold utilization near 100%. Taps count towards utilization but not towards
the SLVT share, since they are placed by pitch and hold no logic. An instance whose master
fits none of these groups stops the check.

Final layout check
------------------

No final database exists yet, so the check was run on copies of the trial placement
(place-3, base variant, 200 x 300 um die) through the ORFS ``run`` target with
``CHECK_ODB`` set. On the placement itself it printed::

    core 58731.2 um2: cells 14475.5 um2 (93930), taps 282.8 um2 (9698), macros 20971.4 um2, 0 fillers and decaps left out
    FAIL: utilization 60.8%, target 52% within 3 points
    FAIL: SLVT share 0.0% (0 of 93930 cells), limit 35%, but signoff/pending still lists slvt_share

The utilization agrees with the floorplan check on the same database. The SLVT failure is the
pending row ``slvt_share``, which is met on this database and must be removed once the check
runs on a final layout.

On the 222 x 333 um outline (int variant) the scan-replaced floorplan, before any repair
buffers, gives 48.4%, just under the band::

    core 72395.5 um2: cells 13780.9 um2 (88778), taps 321.5 um2 (11026), macros 20971.4 um2, 0 fillers and decaps left out
    FAIL: utilization 48.4%, target 52% within 3 points

tests/own_checks/run.sh makes the copies below from place-3 and runs the check on each, in a
folder whose pending list holds only the row given. The good copy has the die and core widened
to the 222 x 333 um outline, with the cells left where they are.

============================  =======================  =====  ===============================================
input                         pending row              exit   what the check printed
============================  =======================  =====  ===============================================
222 x 333 um outline          none                     0      ``pass: utilization 49.3%``,
                                                              ``pass: SLVT share 0.0% (0 of 93930 cells)``
fillers and decaps placed     none                     0      ``126456 fillers and decaps left out``,
                                                              ``pass: utilization 49.3%``
222 x 333 um outline          ``slvt_share``           1      ``FAIL: SLVT share 0.0% ..., but
                                                              signoff/pending still lists slvt_share``
2 in 5 cells made SLVT        none                     1      ``FAIL: SLVT share 39.9% (37459 of 93930
                                                              cells), limit 35%``
same                          ``slvt_share``           0      ``OPEN: SLVT share 39.9% ...``
core of a 190 x 285 um die    none                     1      ``FAIL: utilization 67.5%, target 52% within
                                                              3 points``
same                          ``final_utilization``    0      ``OPEN: utilization 67.5% ...``
no standard cells             none                     1      ``no core area or no standard cells in
                                                              .../empty.odb``
no database                   none                     1      ``no final database at .../absent.odb``
============================  =======================  =====  ===============================================

The spare cells are dont_touch, so the SLVT copy leaves them and the share is 39.9% rather
than 40%. Through the ORFS ``run`` target with no database the recipe stopped with
``Error: check_final.tcl, 7 no final database at .../6_final.odb``, and make exited with 2.

IR feed points
--------------

The generator reads a database with the power grid, takes the M9 shapes of the VDD and VSS
special wires as centre lines, and gives each rail one point in every 50 um square of a grid
laid from the die's lower-left corner. The point is the place on that rail's M9 strap nearest
the square's centre, clamped to the die, and the script stops if a point is not on an M9 shape
of its net. Squares that only partly overlap the die on the north and east edges are counted.

================================  ================  ===============  ==============
database                          die (um)          M9 straps        points per rail
================================  ================  ===============  ==============
base 2_5_pdn (trial outline)      200 x 300         18 VDD, 19 VSS   24 (4 x 6)
int 2_5_pdn                       222 x 333         20 VDD, 21 VSS   35 (5 x 7)
================================  ================  ===============  ==============

On the trial outline every square lies wholly inside the die. On the 222 x 333 um outline the
east column of squares is 22 um wide and the north row 33 um, and the east column's centre
(x = 225 um) lies outside the die, so its points fall on the easternmost straps (x = 211.48 um
for VDD, 219.08 um for VSS). Counting only whole squares would give 24 points per rail, and
only squares whose centre is inside the die 28. signoff/power_sources.toml was written from
the int database. On a database before the grid (2_4_taps) the script stopped with
``Error: power_sources.tcl, 97 no net VDD``.

``signoff validate`` accepts a configuration that includes the fragment with a list,
``include = ["signoff/pru.limits.toml", "signoff/power_sources.toml"]``, and merges its
``[power.sources]`` table with the ``[power]`` keys of the other files. It rejected a
misspelt table (``unknown setting power.sourcez``) and a second ``power.mode``, so the fragment
is read, but it did not reject ``VDD = "nonsense"``.

Unchecked
---------

The final layout check has not run on a routed database, because none exists yet, so the
fillers and decaps it leaves out were placed on a copy of the placement for the test. The feed
points have not been through the IR-drop check, since that needs the final netlist and the
workload power. Validation does not look at the points themselves, so the first judge of their
position is the IR-drop check.
