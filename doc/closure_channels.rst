Channel and pin-access closure
==============================

Every signal pin of the 21 SRAMs is on the macro's west side on M4, so each
macro is turned to face its pins into a channel, and every net of a macro
leaves through that channel. The tag and context SRAMs of bank 0 stand along
the north edge and those of bank 1 along the south edge. The pending pairs
stand in the middle band, which carries the west-to-east data path from the
ingress pins to the AXI pins (see the specification, section Floorplan). The
512-bit payload, the context reads and the replay path cross the mouths of the
channels, which is where congestion and pin-access faults were expected.

Global routing stops the flow on overflow before detailed routing
(flow/scripts/grt.tcl) and writes its congestion report to
``5_1_congestion.rpt``. The recorded global routes since place-3 have all
ended without overflow, and the three full passes that finished detailed
routing (full-3 to full-5) ended with no router violations.


Results by run
--------------

=======  ===============  ===========  ================  =====  =====  ====  ==================
run      outline (um)     adjustments  overflow          M2     M3     M7    router violations
=======  ===============  ===========  ================  =====  =====  ====  ==================
place-3  200 x 300        platform     0                 30.9%  40.6%  6.0%  not routed
place-5  222 x 333        platform     0                        37.6%        not routed
t2e      222 x 333        platform     0                        36.7%        not routed
full-1   222 x 333        stage        0                 35.9%  42.0%  6.7%  no result recorded
full-2   222 x 333        stage        0                        42.2%  6.2%  stopped early
full-3   222 x 333        stage        0                 36.2%  42.0%  6.6%  0
full-4   222 x 333        stage        0                 36.2%  41.7%        0
full-5   222 x 333        stage        0                 36.2%  41.7%  5.9%  0
full-6   218.79 x 327.25  stage        not yet recorded                      not yet recorded
=======  ===============  ===========  ================  =====  =====  ====  ==================

Usage is the global router's demand over the resource left after its layer
adjustments, so figures made with the platform's adjustments (the trial route
of ``make place-report``) and with those of the stage are not directly
comparable. A blank cell was not recorded, and the detailed route of full-2 was
stopped in its first iteration. place-2b was not globally routed, and it ended
global placement with 1.05% of its tiles over capacity. The global routes of
place-1 are under Routing layers.

The global route of full-5 (build/flow/logs/asap7/pru/base/5_1_grt.log)::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              899797        325388           36.16%             0 /  0 /  0
    M3             1430644        596291           41.68%             0 /  0 /  0
    M4             1421904        409486           28.80%             0 /  0 /  0
    M5             1634488        420259           25.71%             0 /  0 /  0
    M6             1466253        326357           22.26%             0 /  0 /  0
    M7             1677180         98683            5.88%             0 /  0 /  0
    Total          8530266       2176464           25.51%             0 /  0 /  0


Channel widths
--------------

A channel must carry the nets of the pins that face it out along M3 and M5,
the vertical layers under the macros' M4 pins. At half use of the tracks the
two layers give 24.3 tracks per um, and the minimum width of a channel is its
pin count over that figure. flow/scripts/macro_place.tcl sets the widths,
which have not changed since the first macro placement (commit 971829d). The
floorplan check (scripts/check_floorplan.tcl) fails a macro whose pins do not
face at least the check width clear of other SRAMs.

============  ===============================  ====  =======  =====  ===========  =====
channel       macros facing it                 pins  minimum  built  tracks when  check
                                                                     built
============  ===============================  ====  =======  =====  ===========  =====
context pair  ``u_ctx_b{b}_m0`` and ``m1``,    534   22 um    24 um  583          22 um
              ``m2`` and ``m3``
pending       ``u_pend_b{b}_lo`` and ``hi``,   521   22 um    22 um  535          22 um
              one channel each
tag columns   ``u_tag_b{b}_w0`` to ``w3``      300   13 um    14 um  340          12 um
fault log     ``u_fault_log.u_log``            139   6 um     9 um   219          6 um
============  ===============================  ====  =======  =====  ===========  =====

Note that the check holds the tag channel to 12 um, below the 13 um that its
pins need, so it would pass a tag channel 2 um narrower than the one built.


Context channels
----------------

Each bank has two context pairs. The west macro of a pair (``u_ctx_b0_m0``,
``u_ctx_b0_m2``) is ``MY`` and the east one ``R0``, and bank 1 takes ``R180``
and ``MX``, so both macros of a pair face one channel with 2 x 267 = 534 pins.
The core edge closes the channel at its outer end, so every net leaves through
the mouth into the middle band, where it meets the west-to-east data path.

The reviewed plan had a 16 um channel here, which at half use of M3 and M5
gives 389 tracks for the 534 pins (case 10 of the design review). The channel
was set to 24 um in the first macro placement, so no run was made with a
16 um channel and no tool figure exists for it. A soft blockage keeps global
placement out of each context channel (see Soft blockages).

The global route of place-3 had no overflow on any layer. Its congestion map
was darkest at the mouths of the context channels and around the pending
SRAMs, and no gcell there was over capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              982743        304051           30.94%             0 /  0 /  0
    M3             1378278        559788           40.62%             0 /  0 /  0
    M4             1045105        293992           28.13%             0 /  0 /  0
    M5             1265385        324681           25.66%             0 /  0 /  0
    M6             1036850        223786           21.58%             0 /  0 /  0
    M7             1038247         62651            6.03%             0 /  0 /  0

================  =======  ================  ==========================================
run               channel  overflow          at the channel mouths
================  =======  ================  ==========================================
reviewed plan     16 um    no run            389 tracks for 534 pins
place-3           24 um    0 on every layer  darkest area of the map, no gcell over
                                             capacity
full-3 to full-5  24 um    0 on every layer  usage not recorded, 0 router violations
================  =======  ================  ==========================================

The usage of the gcells at the mouths was not recorded as a figure in any run.


Pending and fault log channels
------------------------------

Each pending SRAM (``u_pend_b{b}_lo``, ``u_pend_b{b}_hi``) faces west into a
22 um channel of its own, ``R0`` in bank 0 and ``MX`` in bank 1, and each
bank's pair stands 14.88 um inside its context row. The channels are open at
their north and south ends. Turning the two macros of a pair to face each
other would bring 1,042 pins into one channel, which needs 43 um, so that
arrangement was not built.

The fault log (``R180``) faces east into a 9 um channel between it and bank
1's western tag column, in the south-west corner.

The area around the pending SRAMs remained the most congested in the maps. In
place-3 the map was darkest around them, where the write data of the pending
buffer and the replay path meet the west-to-east data path, with no gcell over
capacity. In place-5 M3 was the busiest layer at 37.6% and the map was again
darkest around the pending SRAMs (doc/images/congestion.png shows the same
area in t2e).

=====================  ===============================  ==========================================
run                    arrangement                      result
=====================  ===============================  ==========================================
pair facing one        1,042 pins in one channel        not built, 43 um needed
channel
place-3                one 22 um channel per macro      overflow 0, darkest around the pending
                                                        SRAMs, no gcell over capacity
place-5                same                             overflow 0, M3 37.6%, darkest around the
                                                        pending SRAMs
full-5                 same                             overflow 0, 0 router violations
=====================  ===============================  ==========================================

The usage inside the pending and fault log channels was not recorded as a
figure in any run.


Soft blockages
--------------

The first macro placement put a soft blockage over every channel, eleven in
all. On the trial die that left 16,161 um2 for 14,937 um2 of cells, and the
target density of global placement (the cells' share of the free area plus
10 points, at most 0.95, in flow/scripts/global_place.tcl) came to 0.95. That
placement, which the records do not name, was stopped in global placement.

Commit d59b0f5 keeps the blockages only over the tag and context channels,
three in each bank. These channels are closed by the core edge, and cells in
them would crowd the wires at the mouths. A soft blockage keeps global
placement out but still takes the repair buffers. The pending and fault log
channels now take logic. The floorplan check fails if a context channel is
not covered.

===========================  ===========================  =====================  =======  ===================
run                          blockages                    free area and cells    density  result
===========================  ===========================  =====================  =======  ===================
earlier trial-die placement  11, over every channel       16,161 and 14,937 um2  0.95     stopped in global
                                                                                          placement
place-3                      6, tag and context channels  not recorded           0.75     placed at 60.8%,
                                                                                          overflow 0
===========================  ===========================  =====================  =======  ===================


Stacked tag SRAMs
-----------------

The four tag SRAMs of a bank stand in two columns of two on either side of the
tag channel, the west column ``MY`` (``R180`` in bank 1). Ways 0 and 2 are
flush with the core edge and ways 1 and 3 stand inside them. In the first
macro placement the inner tags abutted the outer ones.

A detailed route of a bring-up placement (recorded with cts-trial-1) left four
M4 spacing violations, all between a tag SRAM and the net on its bit-0 pin,
where the tags of ways 1 and 3 abut those of ways 0 and 2. The abutted macros
leave no M4 access to the pins at their shared edge. The router messages and
the instance names were not recorded.

Commit 5dc769f places each inner tag 2.16 um from the outer one, which leaves
45 M4 tracks at the 48 nm pitch between them, and a tag column becomes
86.2 um tall. The floorplan check fails an inner tag that is not 2.16 um
inside its outer one. The detailed routes that finished since then (full-3,
full-4 and full-5) ended clean. The pin-access step of the full-5 detailed
route (build/flow/logs/asap7/pru/base/5_2_route.log) found an access point for
each macro and standard-cell pin::

    #stdCellPinNoAp        = 0
    #macroGenAp            = 6743
    #macroValidPlanarAp    = 6743
    #macroValidViaAp       = 0
    #macroNoAp             = 0
    [INFO DRT-0166] Complete pin access.

==========================  =========  =============================  ======================
run                         tag gap    violations left by the router  macro pins without an
                                                                      access point
==========================  =========  =============================  ======================
bring-up (cts-trial-1)      abutted    4, M4 spacing at bit-0 pins    not recorded
full-3                      2.16 um    0                              not recorded
full-4                      2.16 um    0                              not recorded
full-5                      2.16 um    0                              0
==========================  =========  =============================  ======================


Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the pins and rails
of the cells, and M8 and M9 carry the power mesh.

The first global route of place-1 in the back-end trials (cts-trial-1), made
with the settings that the stage then had, ended without overflow but used
46% of M3 and 15% of M7 (the figures stand in the comment of
flow/scripts/grt.tcl). The middle band ran near full on M3 and M5, while M6
and M7 stayed light. Commit 2ddfe02 keeps more spare on M3 to M5 and leaves
more room on M6 and M7:

=====  ================  ================
layer  first settings    since 2ddfe02
=====  ================  ================
M2     0.5               0.5
M3     0.3               0.4
M4     0.2               0.25
M5     0.2               0.25
M6     0.2               0.15
M7     0.2               0.1
=====  ================  ================

==============================  ===============  ========  ====================  ==============
run                             settings         overflow  M3                    M7
==============================  ===============  ========  ====================  ==============
place-1, first global route     first            0         46%                   15%
place-1, second global route    since 2ddfe02    0         about 13% of its      not recorded
                                                           demand moved to M5
                                                           and M7
full-1                          since 2ddfe02    0         42.0%                 6.7%
full-5                          since 2ddfe02    0         41.7%                 5.9%
==============================  ===============  ========  ====================  ==============

The per-layer usage of the second route of place-1 was not recorded. full-1
and full-5 are later placements on the 222 x 333 um outline, so their figures
show the settings in use rather than a like-for-like comparison.


Edge pins
---------

Pins follow the data flow (flow/scripts/pin_place.tcl). They stand on M4 and
M6 on the west and east edges and on M5 and M7 on the south edge. Within a
group the pins are spread evenly in bus order and alternate between the two
layers, each on the track nearest its share of the span. The north edge has no
pins.

=====  =====  =====================================  =============================================
edge   pins   ports                                  span
=====  =====  =====================================  =============================================
west   684    ``ing0_*``, ``snd0_*``                 upper half of the middle band
west          ``ing1_*``, ``snd1_*``                 lower half of the middle band
east   971    ``wr_aw*``, ``wr_w*``, ``wr_b*``       north of the split, which divides the core's
                                                     height by the pin counts of the two masters
east          ``rd_ar*``, ``rd_r*``                  south of the split
south  122    ``apb_*``, ``irq``                     1 um inside the core's west edge to x = 56 um
south         ``pclk``, ``presetn``, ``clk``,        x = 76 to 98 um
              ``rst_n``
south         ``test_mode``, ``scan_en``,            x = 100 to 170 um
              ``scan_in*``, ``scan_out*``
=====  =====  =====================================  =============================================

The pins have been placed this way since the first floorplan (commit f6ae379),
and the floorplan check fails a port on the wrong edge or layer. No record
shows congestion or a pin-access fault at a port, and the routing check in the
sign-off of full-5 found no open in 91,733 signal nets and no short.
Congestion at the edges was not reported apart from the whole-block figures.


The 52% outline
---------------

full-6 moves the outline from 222 x 333 um to 218.79 x 327.25 um (core
216.54 x 325.08 um) to bring utilization from 50.6% in full-5 to 52%. The
macro and pin scripts are unchanged, so the channels keep their widths and the
tag gap stays 2.16 um. The macro columns are laid from the core's west edge
and the macro rows are flush with its north and south edges, so the lost width
comes out of the AXI logic at the east edge (45.2 um wide) and the lost height
out of the band between the two pending pairs (33.7 um tall). full-6 also
adds a macro grid over each SRAM, whose M7 straps take about a quarter of M7
over the SRAMs (see the specification, section Power grid and IR drop).

The congestion, pin access and router figures of full-6 are not yet recorded.


Pin access in the ECO route
---------------------------

The low-credit revision's ECO adds its cells to the base's final layout and
routes its changed nets again in a detailed route of their own
(flow/scripts/eco_route.tcl). Its first run, on full-9's layout, stopped at 70% of the router's
first iteration, after 23 minutes::

    [ERROR DRT-1231] Pin u_ctx_b1_m2.u_macro/wd_in[74] does not have access point

Pin access itself found an access point on every macro pin in that run
(``#macroNoAp = 0``), the pin's net (``net14421``) was not changed by the ECO,
and no ECO cell stands within 6 um of the pin. The cause is where the pin
lies against the router's windows. The router works in windows of 7 gcells,
and in its first three iterations, which rip up and route every net, the
windows start at gcell lines 0, 5 and 2 (mod 7). Two context SRAMs,
``u_ctx_b0_m2`` and ``u_ctx_b1_m2``, have their east edge at x = 131.680 um,
and gcell line 231 of the global router's grid (570 nm gcells from x = 0)
lies at x = 131.670 um, inside each of their 267 east-edge pins (M4,
131.656 to 131.680 um), and is a window start of the first iteration. A
check of every macro signal pin against the grid found no other macro whose
pins a vertical grid line crosses; horizontal lines cross single pins on the
macros' edges, as in every earlier route.

The base's routes met the same line and finished; the router's source is not
on this machine, so which condition of the ECO route made the window east of
the line fail is not known. The buffers that drive these SRAMs' write data,
``net14421``'s driver among them, stand east of the line at x = 133.9 um, so
the nets cross it.

The fix moves the router's grid, not the layout. For the ECO route the
gcell grid starts one gcell further west (x = -0.570 um, 384 columns), so
that the line is line 232 (1 mod 7), which no window of the first three
iterations starts at. Whole gcells keep the global route's guides on the
grid, and the global router's own grid is put back before the database is
written; the stage stops if it finds another grid than the one it was written
for, or if the grid was not put back. The second run passed the first
iteration at the same point and went on (runs/eco-1.rst).
