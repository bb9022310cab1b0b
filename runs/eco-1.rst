Low-credit ECO on the signed base layout: route and sign-off (eco-1)
====================================================================

The low-credit revision is the ECO of the specification's section Layout ECO on the signed
base layout (full-9 with its last-violation fix, commit c8dda6d). Its placement stage
(``make FLOW_VARIANT=base eco-place``) was run on that layout in the session before
(runs/eco-full9.rst, section On the signed base layout)::

    eco: 125 cells added, 0 moved, 0 removed, 18 reconnected (6 of them spare cells), 282 nets rerouted
    eco_instances 125 (limit 150)
    eco worst setup through new cells: 197.39
    eco worst hold through new cells: 40.40
    slew violations 0, capacitance 0, fanout 0

This record covers its detailed route (``5_2_eco_route``), the final database
(``6_final``), the project's checks on it and its whole sign-off run
(``signoff run signoff/pru_eco.toml -j 8 --record``).

First detailed route: DRT-1231
------------------------------

``make FLOW_VARIANT=base eco-final`` at commit 846099b ran only the ECO's stages: the
detailed route of ``5_1_eco.odb`` at 10 threads (flow/scripts/eco_route.tcl). Pin access
found an access point on every pin, and the route stopped at 70% of its first iteration,
after 23 minutes at 38.9 GB::

    #macroGenAp            = 6743
    #macroValidPlanarAp    = 6743
    #macroNoAp             = 0
    ...
        Completing 60% with 422 violations.
        elapsed time = 00:20:26, memory = 38793.82 (MB).
    [ERROR DRT-1231] Pin u_ctx_b1_m2.u_macro/wd_in[74] does not have access point
    Error: eco_route.tcl, 8 DRT-1231

Cause
-----

The pin's net (``net14421``, from ``place14422`` to ``place14421`` and the ``wd_in[74]``
pins of ``u_ctx_b1_m2`` and ``u_ctx_b1_m3``) is the same in ``5_1_eco.odb`` as in the base,
with its wire, and no ECO cell stands within 6 um of the pin. The pin is a 24 nm square on
M4 at the macro's east edge (x 131.656 to 131.680 um). The global router's gcell grid has
570 nm gcells from x = 0, read by the router as::

    [INFO DRT-0176] GCELLGRID X 0 DO 383 STEP 570 ;

so line 231 lies at x = 131.670 um, inside the pin. A check of every signal pin of the 21
SRAMs against the grid found that this line crosses all 267 east-edge pins of
``u_ctx_b0_m2`` and ``u_ctx_b1_m2``, whose east edges are both at x = 131.680 um, and that
no other vertical line crosses a macro pin. Horizontal lines cross 167 single pins on the
macros' east and west edges, spread over every residue mod 7, as in every earlier route.
The router works in windows of 7 gcells. In its first three iterations, which rip up and
route every net, the windows start at lines 0, 5 and 2 (mod 7), and 231 is 0 mod 7, a window
edge of the first iteration. The base's three detailed routes met the same line and
finished. The router's source is not on this machine, so which condition made the window
east of the line fail in the ECO route is not known.

Fix
---

For the ECO route the router's grid starts one gcell further west (x = -0.570 um, 384
columns), so that the line is line 232 (1 mod 7) and no window of the first three
iterations has an edge inside these pins. Whole gcells keep the global route's guides on
the grid. The stage puts the global router's grid back before it writes the database, and
stops if it finds another grid than the one it was written for or if the grid was not put
back (commit 6f9f5c1)::

    router grid: x from -570, line 131670 is line 232
    [INFO DRT-0176] GCELLGRID X -570 DO 384 STEP 570 ;

Second detailed route
---------------------

The same make at the fix's content (committed as 6f9f5c1) ran the route again at 10
threads, alone on the machine apart from six single-threaded proof tasks and one synthesis
run of the patched copy (``make eco-synth``, 14 minutes, 0.5 GB):

=========  ==========  =======
Iteration  Violations  Time
=========  ==========  =======
0          882         31 min
1          66          33 min
2          40          53 s
3          0           44 s
=========  ==========  =======

::

    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 09:13:43, elapsed time = 01:05:45, memory = 37192.98 (MB), peak = 40341.83 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    router violations: 0

The fill placed 990,904 fillers and ``6_final`` wrote the final database, netlist and GDS.

Project checks on the ECO layout
--------------------------------

``make FLOW_VARIANT=base eco-check-final THREADS=1``::

    core 70392.8 um2: cells 15902.0 um2 (93771), taps 318.7 um2 (10930), macros 20971.4 um2, 990904 fillers and decaps left out
    pass: utilization 52.8%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 93771 cells), limit 35%
    all final layout checks passed

The layout has 93,771 cells, the base's 93,646 and the ECO's 125.

``make FLOW_VARIANT=base eco-scan-shift`` shifted through every chain of the ECO's netlist::

    chain 15  clk    1234 flops  true      PASS
    chain 16  pclk     79 flops  inverted  PASS
    SCAN SHIFT PASS: 17 chains, 19822 flops, 2470 cycles

Sign-off of the routed ECO layout
---------------------------------

``signoff run signoff/pru_eco.toml -j 8 --record`` on the routed layout (commit 6f9f5c1)
ended after 1 h 52 min (the routing check last, at 6,734 s), with setup at SS short on two
clock-gate enables and every other check passing::

    FAIL  slack        47 of 48 items passed, 2172 s
            fail setup/func/SS: -0.003736 ns (at least 0), g_bank[1].u_bank.u_ctx_update.s5_context[109]$_DFF_P_/QN to u_egress.g_place[3].u_gate.u_icg_copy26/ENA; 2 of 43295 endpoints miss, by 0.005448 ns in all
    PASS  frozen       6 of 6 items passed, 836 s
    PASS  ir           2 of 2 items passed, 5322 s
    PASS  routing      6 of 6 items passed, 6734 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=147.37 period_ns=1 setup_slack_ns=-0.003736 hold_slack_ns=0.003224 ... eco_instances=125
    SIGNOFF FAIL pru_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Its record wrote the run's figures for ``pru_eco`` to runs/signoff.csv.

The same endpoint reads +33.8 ps in the signed base (from ``s5_context[63]``), and bank 1's
other context-update paths lost about as much (``s5_context[119]`` +41.7 to +4.1 ps, the
enables of ``u_egress.g_desc[4]`` +43.4 to +7.2 ps). The ECO's credit test reads the credit
bits of the context straight from their registers: in the ECO layout ``s5_context[109]``, an
SDFHx1, drives 6 loads and 17.4 fF with a 220 ps slew, and its clock-to-output takes 153 ps.
The ECO stage's own report had missed it, since it times only the paths through its new
cells, on its global-route estimate (``eco worst setup through new cells: 197.39``).

Threshold fix
-------------

Registers are on clock nets and stay as they are. The cells after them on the failing paths
include RVT masters (``place16191`` BUFx5, ``_138174_`` AND3x4, three BUFx16f), and an RVT and
an LVT master of one cell differ in the LEF only in the threshold implant layers of their
obstruction::

    -		LAYER LVTN ;
    +		LAYER RVTN ;
    -		LAYER LVTP ;
    +		LAYER RVTP ;

A swap therefore changes no pin, obstruction, place or wire, and sign-off's extraction of the
routed layout still holds for every net. The new stage ``5_3_eco_vtfix``
(flow/scripts/eco_vtfix.tcl, ``make eco-vtfix``) reads the routed ECO layout as a final
database of its own (the eco variant's routed/ folder) with sign-off's parasitics of it, and
swaps the cells of the paths under a 10 ps margin between their two thresholds, one at a
time, keeping a swap only if it lowers the sum of shortfalls without worsening the worst
setup or hold; clock-net cells are left alone. It then reads the extraction again and stops
if the slack moved, and stops if any cell was added, removed, moved, rewired or changed other
than in its threshold, or if any wire changed length. At 2 threads on the parasitics of the
sign-off run above, in 9 minutes::

    before:
    worst slack max -3.74
    worst slack min 1.74
    tns max -5.45
    hold floor 1.74 ps
    12 endpoints under 10 ps, shortfall 72.21 ps
    round 0: load_slew22310 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L, shortfall 48.15 ps
    round 0: place16191 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L, shortfall 21.17 ps
    round 0: output20749 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, shortfall 13.19 ps
    round 0: _080169_ AO222x2_ASAP7_75t_R -> AO222x2_ASAP7_75t_L, shortfall 7.11 ps
    round 0: wire22188 BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L, shortfall 0.41 ps
    round 0: _129471_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_L, shortfall 0.00 ps
    round 0: worst setup 11.32 ps, 0 endpoints under the margin
    extraction read again:
    worst slack max 11.32
    worst slack min 1.74
    threshold fix: 6 cells swapped, 0 moved, 0 rewired, 0 nets rerouted

The stage's -3.74 ps before the swaps is sign-off's -3.736 ps, and the extraction read again
gives the same +11.32 ps.

The fixed layout was written as a final database in a scratch variant (``eco/vtfix``, by
flow/scripts/final.tcl from ``5_3_eco_vtfix.odb``, as ``make eco-final`` now does into the eco
variant) while the whole run above went on, and the checks that a threshold swap can change
were run on it (``signoff run signoff/pru_eco.toml -D variant=eco/vtfix --only
parasitics,slack,corners,electrical,equiv,frozen -j 3 --out build/signoff/eco-vtfix-check``)::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  frozen       6 of 6 items passed, 322 s
    PASS  parasitics   3 of 3 items passed, 1165 s
    PASS  electrical   13 of 13 items passed, 1165 s
    PASS  slack        48 of 48 items passed, 1169 s
    PASS  corners      11 of 11 items passed, 1169 s
    figures: period_ns=1 setup_slack_ns=0.009769 hold_slack_ns=0.003224
    SIGNOFF PARTIAL pru_eco (not signed off): 6 passed; not run: lock, design, ...

Sign-off's setup figure, +9.77 ps, is the output budget of ``wr_bready`` from
``u_core_rst_sync.stage2`` (``output_setup/func/SS``); between registers the worst is
+13.79 ps (``s5_context[109]`` to ``s5_context[117]``), where the stage read +11.32 ps over
all its endpoints, so the stage and sign-off do not read the output budgets alike and the
stage's figure is not sign-off's for ports. The reset path is one that the ECO slowed: the
inverter ``_077886_`` after ``u_core_rst_sync.stage2`` drives 4 loads and 40.7 fF in the ECO
layout against 2 and 9.1 fF in the base. Hold is +3.22 ps (``ing0_data[57]``, as in the
base). The swaps pass
the frozen check (ports, pins, pin order, outline, clock tree and placement as the base left
them). A whole sign-off run of the fixed layout has not been made yet.

Hand-off views
--------------

``make FLOW_VARIANT=base eco-views THREADS=4`` wrote the eleven views of the fixed layout
into the eco variant's views/ folder in about 15 minutes, beside the whole run below. The
constraint sessions at SS read what sign-off read::

    7_views_func.log:  worst slack max 9.8   worst slack min 3.2
    7_views_shift.log: worst slack max 5431.2 worst slack min 28.8

The Liberty sessions, timed without the input driving cell as in the base (doc/integration.rst,
Hand-off views), read hold -32.6 ps at SS, -15.4 ps at TT and -10.1 ps at FF, against -34.0, -16.3 and
-10.7 ps for the base's views; the sessions print only the worst slack, and they are not a
sign-off reading.

On the fixed layout in place, ``make FLOW_VARIANT=base eco-check-final THREADS=1`` passed
(utilization 52.8%, SLVT share 0.0% of 93,771 cells) and ``make FLOW_VARIANT=base
eco-scan-shift`` passed (``SCAN SHIFT PASS: 17 chains, 19822 flops, 2470 cycles``).

Whole sign-off of the final ECO layout
--------------------------------------

``signoff run signoff/pru_eco.toml -j 8 --record`` on the fixed layout in place (commit
59a9c5b; the layout from the stage of commit 7059c98) ran 22:44 to 00:34, 1 h 50 min, the
routing check last at 6,583 s::

    PASS  slack        48 of 48 items passed, 1972 s
    PASS  ir           2 of 2 items passed, 5193 s
    PASS  routing      6 of 6 items passed, 6583 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=147.37 period_ns=1 setup_slack_ns=0.009769 hold_slack_ns=0.003224 ... eco_instances=125
    SIGNOFF PASS pru_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ==================================================
Item                                       Figure
=========================================  ==================================================
``eco_instances`` (limit 150)              125
setup at SS, ``func``                      +9.77 ps (output budget of ``wr_bready``)
hold                                       +3.22 ps (``ing0_data[57]``)
IR drop VDD, VSS (limit 2.5%)              2.28% at ``balance_tap_208``, 2.12%
port registers from the mean clock at SS   48.3 ps (limit 50), 0 of 5,338 over
clock-pin slew at TT (limit 60 ps)         59.9 ps, 0 of 19,836 pins over
power at the workload                      147.37 mW
=========================================  ==================================================

The record wrote the run's figures for ``pru_eco`` to runs/signoff.csv.
