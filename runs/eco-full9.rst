Low-credit ECO on full-9's final layout (eco-full9)
===================================================

The low-credit ECO stage (the specification, Layout ECO) was run on full-9's final layout,
read in place and never written, at 2 threads. Each run took about two minutes::

    make eco-place THREADS=2 ECO_BASE=build/flow/results/asap7/pru/base/6_final.odb

Slack is read at the stage's own estimate (parasitics of the incremental global route), at
SS for setup and at SS and FF for hold. A path counts as the ECO's when it passes an output
of a new cell or of a spare that the stage takes.

Cause
-----

The script as it stood added 113 cells and took 14 spares, and two record endpoints of
bank 0 missed setup::

    eco: 113 cells added, 0 moved, 0 removed, 26 reconnected (14 of them spare cells), 279 nets rerouted
    eco_instances 113 (limit 150)
    u_fault_log.stage_valid[0]$_SDFF_PN0_/D (SDFHx4_ASAP7_75t_R) 1143.22 1185.37  -42.14 (VIOLATED)
    u_fault_log.stage_info[21]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1155.12 1185.76  -30.64 (VIOLATED)

Both paths started at ``s5_context[60]`` and ran through bank 0's carry of bit 13. The
carries had a reach of 80 um for spares, against 40 um for every other gate, so this carry
went to ``spare_b0_5``, a NOR2 about 80 um north of the context update. The inverter, the
spare and the sum gate after it took 323 ps::

    117.64  467.81 ^ eco_b0_s5_context_60__p/Y (INVx1_ASAP7_75t_R)
     97.08  564.89 v spare_b0_5/Y (NOR2x1_ASAP7_75t_L)
    108.05  672.94 ^ eco_b0_zero_13/Y (XOR2x2_ASAP7_75t_R)
    167.08  840.02 ^ eco_b0_few_high/Y (AND4x1_ASAP7_75t_R)
    199.55 1039.57 ^ eco_b0_hit_record/Y (AND5x2_ASAP7_75t_R)
    145.73 1185.30 ^ eco_b0_record_valid/Y (AO32x2_ASAP7_75t_R)

The partial ANDs of the credit test (AND5x1 and AND4x1) each drive three final ANDs and
reached 256 to 276 ps of slew. The record kind of each bank hung on 260 um of wire driven
by an AND5x2, and its far end missed the 320 ps slew limit::

    eco_b0_record_kind/B                  320.00  390.64  -70.64 (VIOLATED)
    eco_b1_record_kind/B                  320.00  329.67   -9.67 (VIOLATED)

The worst hold of the whole design, -67.37 ps at SS, is ``ing0_data[19]`` into
``u_ingress0.g_slot[3].beat1_data[19]``, a port path that passes no new cell and that the
base had signed on extracted parasitics. The worst hold through a new cell was +41.32 ps
at FF, the loop of ``u_apb.return_data[0]`` through ``eco_apb_id_read``.

Fix
---

The stage now prints the worst setup and hold over the ECO's paths and the design's slew,
capacitance and fanout violators. Three changes to the gate builder followed, each run on
the same layout.

========  ================================================  =====  ======  =============  =========  ========  ======
Commit    Change                                            Added  Spares  eco_instances  Setup      Hold      Slew
========  ================================================  =====  ======  =============  =========  ========  ======
7217f7b   reports only                                      113    14      113            -42.14     +41.32    2
e1a1043   carries take a spare only within 40 um            121    6       121            +147.76    +41.32    2
52ab83d   AND5x2 and AND4x2 for the partial ANDs            121    6       121            +194.40    +41.32    2
b8d7347   a BUFx4f halfway along each wire to the log       125    6       125            +197.67    +41.32    0
========  ================================================  =====  ======  =============  =========  ========  ======

Setup and hold are the worst slacks in ps over the ECO's paths, and slew is the count of
pins over the limit. Giving up the eight spares costs eight cells, which the limit of 150
allows. The buffers come to rest about halfway along their wires. Sizing with
``repair_timing`` and buffers beyond these four were not needed, and no base cell is moved,
resized or removed.

The changed endpoints at SS, before and after:

====================================================  ========  ========
Endpoint                                              Before    After
====================================================  ========  ========
``g_bank[0].u_bank.u_ctx_update.s5_context[123]``     +88.43    +340.45
``u_fault_log.stage_valid[0]``                        -42.14    +247.87
``u_fault_log.stage_info[21]``                        -30.64    +238.84
``g_bank[1].u_bank.u_ctx_update.s5_context[123]``     +195.20   +287.63
``u_fault_log.stage_valid[1]``                        +145.00   +213.43
``u_fault_log.stage_info[45]``                        +124.52   +211.98
``u_apb.return_data[0]``                              +476.59   +476.59
====================================================  ========  ========

The worst setup through the ECO is now ``wd_in[61]`` of the log macro (+197.67 ps), on the
log's kind change that no step touched. Over the whole design the estimate reads +100.25 ps
of setup (-42.14 before) and -67.37 ps of hold, the same port path as before. The log of
the last run::

    eco: 125 cells added, 0 moved, 0 removed, 18 reconnected (6 of them spare cells), 282 nets rerouted
    eco_instances 125 (limit 150)
    worst slack max 100.25
    worst slack min -67.37
    eco worst setup through new cells: 197.67
    eco worst hold through new cells: 41.32
    slew violations 0, capacitance 0, fanout 0

Sign-off
--------

The database of the last run was judged as the layout (a copy of ``5_1_eco.odb`` as the
``6_final.odb`` of variant ``eco-grt``), against the synthesis of the patched copy (``make
eco-synth THREADS=2``) and full-9's final layout as the frozen start::

    signoff run signoff/pru_eco.toml -D variant=eco-grt --only equiv,frozen,placement

=========  =================================================================
Check      Result
=========  =================================================================
placement  pass, 4 items
equiv      pass, 6 items, against the patched synthesis
frozen     pass, 6 items (ports, pins, pin order, outline, clock tree, placement)
=========  =================================================================

Its figures were ``cells_added`` 125, ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 151.

Checks seen to fail
-------------------

The worst-slack report stops the stage when no path passes the given cells. Its lines were
run in a session on full-9's final layout with two unused spares (``spare_b0_0`` and
``spare_b1_0``) as the ECO's cells, and stopped with::

    Error: fail_demo.tcl, 34 no setup path through the new cells

Not done
--------

The detailed route, extraction and the rest of the sign-off of the ECO's layout were not
run, so every slack above rests on the global-route estimate. On full-5 that estimate and
a placement estimate differed by more than 100 ps on one endpoint, which is the scale
against which the margins of 198 ps (setup) and 41 ps (hold) should be read.

On the signed base layout
-------------------------

``make FLOW_VARIANT=base eco-place THREADS=2`` was run again on the signed final layout
(full-9 with its last-violation fix, commit c8dda6d), beside that layout's sign-off run::

    eco: 125 cells added, 0 moved, 0 removed, 18 reconnected (6 of them spare cells), 282 nets rerouted
    eco_instances 125 (limit 150)
    eco worst setup through new cells: 197.39
    eco worst hold through new cells: 40.40
    slew violations 0, capacitance 0, fanout 0

The low-credit revision's function checks on the patched sources (``signoff run
signoff/pru_eco.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff-ecofunc``, same commit) passed: lock, design, bench (64 GB/s, 6 cycles),
coverage and mutants, with the base's survivors 18, 105 and 109 and no other. The detailed
route of ``5_1_eco.odb``, its sign-off and views are next.
