Last-violation fix on full-9's final layout (full-9 last fix)
============================================================

full-9's whole sign-off run (commit 3ffb135, runs/full-pass-9.rst) left one real miss: setup
at SS in ``func``, -8.6 ps on 6 endpoints (TNS -36.9 ps). This run adds the last-violation
fix to the base flow as two stages after the post-route repair's detailed route, and runs
them on full-9's repaired layout; every stage before them is full-9's own and was not run
again (``make final`` found their inputs' hashes unchanged).

Stages
------

- ``repaired/6_final``: the repaired layout (``5_5_reroute``) as a final database of its own,
  and sign-off's extraction of it (``signoff --only parasitics``). Its inputs' hashes are
  those of full-9's ``6_final``, so full-9's final database and the extraction of
  full-9's sign-off run were put in place for it.
- ``5_6_lastfix`` (flow/scripts/lastfix.tcl): the layout timed on that extraction, read
  before the constraints as in the post-route repair; then ``repair_timing -setup
  -setup_margin 15 -sequence sizeup,swap -skip_buffer_removal -skip_gate_cloning`` inside an
  incremental global route. Every cell on a clock net is marked do-not-touch while it runs,
  and the stage stops if one changes, if a cell is added or removed, or if a net is left with
  neither a wire nor guides. Only resized cells may move in legalization, and the nets on a
  changed cell lose their wires.
- ``5_7_lastroute`` (flow/scripts/lastfix_route.tcl): their detailed route, in a process of
  its own, then ``6_final``.

Cause
-----

The six endpoints read by sign-off, and again by the stage on the same extraction::

    u_egress.w_data[91]$_DFF_P_/D                        -8.64 (VIOLATED)
    u_ingress1.g_slot[3].beat2_data[121]$_DFF_P_/D       -7.40 (VIOLATED)
    u_ingress1.g_slot[1].beat2_data[121]$_DFF_P_/D       -7.20 (VIOLATED)
    u_egress.w_data[428]$_DFF_P_/D                       -6.81 (VIOLATED)
    u_ingress1.g_slot[2].beat2_data[121]$_DFF_P_/D       -5.65 (VIOLATED)
    g_bank[0].u_bank.u_ctx_update.s5_context[14]$_DFFE_PP_/D  -0.86 (VIOLATED)

The post-route repair had read these paths at +5.0 ps on its own estimate of the nets that
it changed; the extraction of the routed nets read them 14 ps slower. A second run of the
whole repair stage changed 5,964 nets (runs/full-pass-9.rst), and ``repair_timing`` started
outside an incremental global route crashed in its first move, in
``grt::GlobalRouter::addDirtyNet`` called from ``dbInst::swapMaster``. Inside one it runs.

Trials
------

==========================================  ==============================================
Trial (variant ``lf1``, not routed)         Result
==========================================  ==============================================
the stage without do-not-touch on clock     setup -8.64 to +15.19 ps (76 resized: 35 up,
cells                                       41 threshold voltage; 12 pin swaps); the stage
                                            stopped, since the fix had sized up
                                            ``s5_may_push``, the launching register of the
                                            worst path, which loads a clock leaf
the stage as committed                      see below
==========================================  ==============================================

The stage's own figures
-----------------------

From the stage's log at commit b46dfa8 (build/flow/logs/asap7/pru/base/5_6_lastfix.log, since
replaced by the next version's run)::

    before:  worst slack max -8.64, worst slack min 2.41, tns max -36.55
    [INFO RSZ-0051] Resized 79 instances: 39 up, 0 up match, 0 down, 40 VT
    [INFO RSZ-0043] Swapped pins on 12 instances.
    after:   worst slack max 15.40, worst slack min 2.41, tns max 0.00
    last-violation fix: 75 resized, 86 resized, moved or reconnected, 219 nets rerouted
    nets without a wire or guides: 0

RSZ counts 79 resizings and the stage 75 cells with a new master: four cells were sized
twice. Threshold-voltage swaps are from RVT to LVT, and no SLVT cell is used. Legalization
moved 75 cells by 0.5 um in all (0.3 um at most). Hold stays at +2.41 ps on the stage's
reading, on ingress port 0's beat registers.

Detailed route and final layout
-------------------------------

``5_7_lastroute`` at 10 threads (build/flow/logs/asap7/pru/base/5_7_lastroute.log)::

    iteration 0:   857 violations, 46 min 50 s, peak 40.3 GB
    iteration 1:    29 violations, 45 min 37 s, peak 40.5 GB
    iterations 2 to 5: 21, 2, 2, 0 violations, 4 min 28 s
    [INFO DRT-0267] cpu time = 12:36:44, elapsed time = 01:35:57, memory = 37433.23 (MB), peak = 40508.00 (MB)
    [INFO ANT-0002] Found 0 net violations.
    router violations: 0

The router sweeps the whole die in its first two iterations whatever the number of changed
nets: 219 nets took 1 h 36 min, against 1 h 11 min for the post-route repair's 2,476.

The project's checks on the final layout (commit b46dfa8):

====================  ===================================================================
Check                 Result
====================  ===================================================================
``make check-final``  pass: utilization 52.8% (target 52% within 1 point), SLVT 0.0% (0 of
                      93,646 cells)
``make scan-shift``   pass: 17 chains, 19,822 flops, 2,470 cycles, 637 s
ECO stage on it       125 cells added (limit 150), 6 spares, setup +197.39 ps and hold
                      +40.40 ps through the new cells at its global-route estimate, after
                      its padding was given to the new cells only (commit a1c4991)
====================  ===================================================================

The ECO stage first stopped in its placement check (``DPL-0033``, padding check failed on 13
cells, among them ``place14712``, ``place16107``, ``place18051`` and ``_082454_``, which the
last-violation fix had sized up). The fix legalizes without the one-site padding that the
post-route repair sets, so a resized cell may abut its neighbours; the router and sign-off's
rules judge those places. The ECO now pads only its own new cells. A later pass that runs the
last-violation fix again should give it the repair's padding.

Sign-off's reading of the result
--------------------------------

The whole sign-off run of the final layout (commit 64fc0f5, ``signoff run signoff/pru.toml -D
variant=base -j 7 --record``) read setup at SS in ``func`` from build/signoff/pru/timing/func/SS/setup.rpt::

    g_bank[0].u_bank.u_ctx_update.s5_context[38]$_DFFE_PP_/D   -0.0050   slack (VIOLATED)
    g_bank[0].u_bank.u_ctx_update.s5_context[14]$_DFFE_PP_/D   -0.0044   slack (VIOLATED)
    g_bank[0].u_bank.u_ctx_update.s5_context[22]$_DFFE_PP_/D   -0.0005   slack (VIOLATED)

TT and FF setup +137.2 and +212.2 ps; hold +1.2 ps at SS and +4.8 ps at FF in ``func``, and
+1.2 and +4.4 ps in ``shift``. The hand-off views' ``func`` session (``make views``, with
OpenROAD's own extraction) read the same -5.02 ps, TNS -9.92 ps and hold +1.2 ps.

The six endpoints of full-9 all pass. The three new misses run from
``g_bank[0].u_bank.u_lookup.s4_way[0]`` through the way compare (``_087148_``,
``_087153_``, ``place16104``) and a long wire (``place12323`` driving 20 fF, 131.5 ps to
``_129448_``) into ``s5_context``; ``s5_context[14]`` was one of the six before.

The run's checks, in the order they ended (build/signoff/pru, log of the run)::

    PASS lock, design, size, structure, bench, coverage, placement, crossings, equiv,
         mutants, gatesim, grid, rtl, power, ir (2 of 2), lvs, electrical (13 of 13),
         parasitics, corners, drc, macros (19 of 19)
    FAIL slack  47 of 48 items passed, 5639 s
         fail setup/func/SS: -0.005023 ns (at least 0), g_bank[0].u_bank.u_lookup.s4_way[0]$_DFF_P_/QN
         to g_bank[0].u_bank.u_ctx_update.s5_context[38]$_DFFE_PP_/D; 3 of 43295 endpoints miss,
         by 0.009917 ns in all

``exceptions``, ``clocks``, ``constrained``, ``sdc`` and ``routing`` had not ended after
3 h 45 min (the timing audit of ``shift`` at SS was still running), and the run was stopped
at the session's end, so it wrote no verdict and no rows to runs/signoff.csv. The run was
slower than full-9's (parasitics at 5,632 s against 3,352 s), since the hand-off views, the
ECO stage and the trials below ran beside it.

Why the stage's reading was 20 ps too kind
------------------------------------------

A probe (not in the repository) loaded the repaired layout with the extraction that the stage
had read, swapped the 75 cells to the stage's masters with ``dbInst::swapMaster`` and no
parasitic estimate, so that every net kept its extracted parasitics, and timed it:

=========================================  =================  ============  ==============
Reading                                    worst setup        s5_context    s5_context
                                                              [14]          [38]
=========================================  =================  ============  ==============
the stage (touched nets estimated from     +15.40 ps          over +15      over +15
placement)
the same cells on the kept extraction      -0.86 ps           -0.86 ps      +5.14 ps
sign-off after the nets' new routes        -5.02 ps           -4.41 ps      -5.02 ps
=========================================  =================  ============  ==============

``repair_timing`` re-estimates every net on a cell that it changes. Those nets had their
routed wires in the extraction, and their placement estimate left out the detours, so the
stage saw about 16 ps that was not there; the route of the 219 changed nets then cost up
to another 10.2 ps. Run without an estimate source, the resizer timed every changed net as
no wire at all and ended at +15.32 ps after four resizings on the routed result (variant
``lf2``), which shows the same fault more plainly.

Next step
---------

A sizing loop of the stage's own that keeps the extraction on every net: each cell on the
paths under the margin is tried in every master of its family (drive strengths, LVT and
RVT, none on the list of cells not to use) with ``dbInst::swapMaster``, and the master that
lowers the sum of the shortfalls under 20 ps is kept if the worst setup slack of the design
does not get worse and hold does not fall below its value before the stage. The extraction
is read again at the end and the slack must not move. The margin covers the new routes
(10.2 ps here). Resized cells get the repair's one-site padding.

The stage's own sizing, on full-9's repaired layout
---------------------------------------------------

The loop was tried on the repaired layout and the extraction that the first version read
(variant ``lf3``, 4 threads, 1 h 15 min, of which about 1 h in its first round). That trial's
script left the clock cells marked do-not-touch in its database, which the committed stage
undoes; its figures::

    137 endpoints under 20 ps, shortfall 952.08 ps
    round 0: worst setup 15.79 ps, 5 endpoints under the margin
    round 1: worst setup 15.79 ps, 4 endpoints under the margin
    round 2: worst setup 15.79 ps, 4 endpoints under the margin
    sizing: 68 swaps, shortfall under 20 ps 11.22 ps
    after:                  worst slack max 15.79, worst slack min 2.41, tns max 0.00
    extraction read again:  worst slack max 15.79, worst slack min 2.41, tns max 0.00
    last-violation fix: 68 resized, 68 resized, moved or reconnected, 177 nets rerouted

Legalization moved the resized cells by 5.3 um in all (1.1 um at most), with their padding
and no placement check failure. The extraction read again gives the same slack to the
hundredth of a picosecond, so every net kept its extracted parasitics through the swaps. The
four endpoints left under the margin are enables of the gate copies of ingress port 1's slot
3 beat 2 (``u_icg_copy15``, ``16``, ``19`` and ``20``, +15.8 to +18.3 ps). Resized cells
include the ``rebuffer`` cells of ``s5_may_push``'s tree (``rebuffer27092`` BUFx3 to
BUFx10, ``rebuffer27085`` BUFx6f to BUFx8) and a hold buffer (``hold27121`` BUFx2 to
BUFx10, with hold kept at +2.41 ps).

If the new routes cost what they cost the first version (up to 10.2 ps), sign-off would read
about +5 ps. The committed stage was started on the same inputs at 10:20 by ``make
FLOW_VARIANT=base lastfix``; its detailed route and a whole sign-off run are the next steps.

The extraction check (the slack must not move when the extraction is read again) was seen
to fail on a bad input: a copy of the committed stage (variant ``lfbad``, not in the
repository) with its margin set to -1,000 ps, so that it sizes nothing, and every net
estimated from placement before the check, stopped as it should::

    after:                  worst slack max -56.57, worst slack min -58.92, tns max -2506.64
    extraction read again:  worst slack max -8.64, worst slack min 2.41, tns max -36.55
    Error: lastfix_bad.tcl, 222 the extraction read again gives other slack: the swaps changed the nets' parasitics

The second version's route and final layout
-------------------------------------------

``make FLOW_VARIANT=base final`` at commit ad89ebf ran only ``5_7_lastroute`` and
``6_final``, since the stage's database (built at commit efb38b5) was up to date. Its log
(build/flow/logs/asap7/pru/base/5_6_lastfix.log) gives the trial's figures again: 137
endpoints under 20 ps, 68 swaps, worst setup +15.79 ps and hold +2.41 ps on the kept
extraction, the same after it is read again, and 68 cells legalized by 5.3 um in all.

The detailed route of the 177 changed nets at 10 threads ended clean after 1 h 17 min,
peak 41.2 GB (build/flow/logs/asap7/pru/base/5_7_lastroute.log)::

    iteration 0:   3532 violations, 36 min 29 s, peak 40.7 GB
    iteration 1:    124 violations, 36 min 46 s, peak 41.2 GB
    iteration 2:     53 violations,  2 min 13 s
    iteration 3:      2 violations
    iteration 5:      0 violations
    [INFO ANT-0002] Found 0 net violations.
    router violations: 0

The hand-off views of the final layout (``make views THREADS=4``, OpenROAD's extraction,
one corner a session) read, in the sessions that keep the modes' constraints as sign-off
reads them::

    func, SS:   worst slack max 9.6    worst slack min 4.0    tns max 0.0
    shift, SS:  worst slack max 5431.3 worst slack min 28.8   tns max 0.0

so the new routes took about 6.2 ps of the 20 ps margin (+15.79 ps on the repaired
layout's extraction, +9.6 ps after them). The Liberty sessions leave the inputs' driving
cell out, so an input's edge arrives with no slew, and read hold on the paths from the
ingress data ports (-34.0 ps at SS on ``u_ingress0.g_slot[0].beat1_data[57]``, -16.3 ps at
TT, -10.7 ps at FF, seen in a session of the same constraints on the SS extraction); the
models carry those arcs as hold constraints on the ports, and the sessions are not a
sign-off reading.

``make check-final`` and ``make scan-shift`` on it::

    pass: utilization 52.8%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 93646 cells), limit 35%
    SCAN SHIFT PASS: 17 chains, 19822 flops, 2470 cycles

Sign-off of the second version's final layout
---------------------------------------------

With the views' reading in hand the ``pru:slack`` row was removed (commit c8dda6d) and a
whole sign-off run was started at that commit, alone on the machine but for the ECO stage
on the new final database, the low-credit revision's function checks and a picture
(``signoff run signoff/pru.toml -D variant=base -j 8 --record``, build/signoff/pru). It
ended after 3 h 40 min (14:03 to 17:43), bound by the routing rules check (done at
13,187 s) and the timing audit of ``func`` at SS ahead of ``exceptions``, ``clocks`` and
``sdc`` (11,338 s)::

    PASS  slack        48 of 48 items passed, 3650 s
    PASS  clocks       16 of 16 items passed, 11338 s
    PASS  ir           2 of 2 items passed, 12486 s
    PASS  routing      6 of 6 items passed, 13187 s
    figures: bench_throughput_gbps=64 bench_cycles=7033 bench_hit_latency_cycles=6 synth_cells=82318 die_area_um2=71599 core_area_um2=70393 cell_area_um2=15888 wire_length_um=1.2212e+06 power_mw=147.34 period_ns=1 setup_slack_ns=0.009572 hold_slack_ns=0.00368 timed_endpoints=88147 exceptions=9 excepted_endpoints=340 max_delays_ns=11
    SIGNOFF PASS pru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, structure, design, bench, coverage, equiv,
mutants, grid, placement, gatesim, crossings, lvs, drc, rtl, macros, parasitics,
electrical, corners, exceptions, constrained, sdc, power and goals.

=============================  ==================  ==================  =====================
Item                           full-9 (commit      first fix (commit   second fix (commit
                               3ffb135)            64fc0f5, stopped)   c8dda6d)
=============================  ==================  ==================  =====================
setup at SS, ``func``          -8.6 ps, 6 ends     -5.0 ps, 3 ends     +9.6 ps
setup at TT, FF                passes              +137.2, +212.2 ps   +147.8, +211.7 ps
hold, worst of both modes      +2.3 ps             +1.2 ps             +3.7 ps (FF), +4.0 ps
                                                                       (SS)
slew, capacitance              pass                pass                pass (worst slew
                                                                       285 ps at SS)
port registers from the mean   48.3 ps (SS)        not reached         48.3 ps (SS), 45.9 ps
                                                                       (TT), 45.8 ps (FF)
clock-pin slew at TT           59.9 ps             not reached         59.9 ps, none of
                                                                       19,836 pins over
static IR drop, VDD and VSS    2.28%, 2.12%        passed              2.28%, 2.12%
power at the workload          147.3 mW            not reached         147.3 mW
verdict                        SIGNOFF FAIL        no verdict          SIGNOFF PASS
=============================  ==================  ==================  =====================

The worst setup path at SS is still the first version's, from
``g_bank[0].u_bank.u_lookup.s4_way[0]`` through the way compare, now into
``s5_context[36]`` at +9.6 ps; the worst hold is the ingress data input ``ing0_data[57]``
into ``u_ingress0.g_slot[1].beat1_data[57]`` at FF (+3.7 ps), and the worst output path
``snd1_rsp_valid`` from the core reset synchronizer (+23.2 ps at SS).
