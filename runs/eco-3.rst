Low-credit ECO on full-11's final layout (eco-3)
================================================

The low-credit revision laid out as the ECO of the specification's section Layout ECO on the
base's final layout of the RTL of commit ef87d22 (full-11, runs/full-pass-11.rst). The
patched copy was synthesized again first (``make eco-synth``, at 04:49): its stage inputs now
hash every patched source file (commit 012e2d9), where before they held only the file list,
which the APB change left the same.

ECO stage: the stage's valid
----------------------------

The first start (``make FLOW_VARIANT=base eco-synth eco-final``, stage of commit c7d3fbd,
08:42) stopped in the ECO stage on its own slew check::

    eco: 122 cells added, 0 moved, 0 removed, 26 reconnected (8 of them spare cells), 303 nets rerouted
    eco_instances 122 (limit 150)
    eco_b0_record_valid/A3                320.00  450.58 -130.58 (VIOLATED)
    eco_b0_s5_valid_p/Y                   320.00  411.46  -91.46 (VIOLATED)
    eco_b0_s5_valid_p/A                   320.00  334.72  -14.72 (VIOLATED)
    g_bank[0].u_bank.u_ctx_update.s5_valid$_SDFF_PN0_/QN  320.00  327.10   -7.10 (VIOLATED)
    slew violations 9, capacitance 0, fanout 0
    Error: eco_lowcredit.tcl, 986 the ECO leaves slew, capacitance or fanout violations

Each bank's record-valid gate at the fault log's input stage (south-west corner) takes the
bank's stage-5 valid, true, from ``s5_valid`` of the context update, which the register gives
inverted. On full-10 the base had an inverter beside bank 0's register and the stage took its
output; on full-11 it has none, so the stage made an INVx1, and the ECO's placement put it
among its pins, halfway between the register (north-east, in bank 0's context update) and the
log. Its input wire then lengthened the register's own net (327 ps) and its output drove the
rest of the way alone (411 ps at its pin, 451 ps at the gate).

The stage now takes an inverter beside the register where the base has one; else it makes an
INVx3 that stands at the register, and a BUFx4f splits the wire to the log, as for the
record's other inputs (commit be50168)::

    bank 0 reset copy net15613, driver 2.9 um from the log's input stage
    bank 1 reset copy net15602, driver 19.5 um from the log's input stage
    eco: 124 cells added, 0 moved, 0 removed, 26 reconnected (8 of them spare cells), 305 nets rerouted
    eco_instances 124 (limit 150)
    worst slack max 102.77
    worst slack min -67.84
    eco worst setup through new cells: 127.72
    eco worst hold through new cells: 38.99
    slew violations 0, capacitance 0, fanout 0

The worst hold at this estimate, -67.84 ps, is the port path of runs/eco-full9.rst, which no
new cell passes and which the base meets on extracted parasitics. 124 cells are added against
the limit of 150, 8 of them spare cells taken.

Route
-----

``make FLOW_VARIANT=base eco-final`` started the ECO's detailed route at 09:23 (router grid
moved as for the base's later routes). It ended clean: 1,149, 52, 34, 1, 1 and 0 violations,
0 antenna violations, 29 min 02 s, peak 40.8 GB.

Threshold fix
-------------

Sign-off's extraction of the routed ECO layout (``--only parasitics -j 4``, 09:55 to 10:05)
read -42.59 ps setup at SS and +7.35 ps hold on the stage's own check, with 200 endpoints
under the 10 ps margin (1,947.17 ps short in all). The threshold fix (``5_3_eco_vtfix``)
swapped 6 cells from RVT to LVT (``load_slew20783`` BUFx6f, ``load_slew20784`` BUFx10,
``place11751`` BUFx2, ``_077988_`` OA21x2, ``_077971_`` AND5x1, ``_077968_`` XNOR2x2), with no
pin, place or wire changed: +9.26 ps setup on the same extraction, one endpoint 0.74 ps under
the margin, hold floor +7.35 ps. The setup shortfall before the fix (the base's final layout
read +8.04 ps at its last-violation fix) was not traced to its paths for this record.

Project checks (commit fd30a29)
-------------------------------

``make -k FLOW_VARIANT=base eco-check-final eco-scan-shift THREADS=2`` and ``make -k
FLOW_VARIANT=base eco-views eco-shift-hold THREADS=2`` (15:23 to 15:44, beside both whole
sign-off runs)::

    core 70392.8 um2: cells 15842.7 um2 (93366), taps 318.7 um2 (10930), macros 20971.4 um2, 992978 fillers and decaps left out
    pass: utilization 52.8%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 93366 cells), limit 35%
    SCAN SHIFT PASS: 17 chains, 19824 flops, 2470 cycles
    shift hold (ss): worst hold slack on a scan data pin 10.76 ps at u_egress.g_place[3].data[286]$_DFF_P_/SI
    shift hold (tt): worst hold slack on a scan data pin 11.43 ps at u_egress.g_place[3].data[286]$_DFF_P_/SI
    shift hold (ff): worst hold slack on a scan data pin 6.85 ps at u_egress.g_place[0].data[62]$_DFF_P_/SI
    shift-hold-tests: held: failed as expected
    shift-hold-tests: uncertain: failed as expected

Every check passes; all 19,824 scan data pins are timed at each corner, 14,066 of them behind
a clock gate.

Whole sign-off run (commit fd30a29)
-----------------------------------

``signoff run signoff/pru_eco.toml -j 6 --record``, from 15:01 beside the base's run, ended
**SIGNOFF FAIL** after about 90 min: 27 checks passed, ``clocks`` and ``ir`` failed (antenna,
rebuilt, levels, faults and record not applicable). Setup +10.80 ps at SS, hold +7.35 ps
(FF), shift hold +10.76 ps at SS, 124 ECO instances (limit 150), frozen, equivalence, bench
(64 GB/s, 6 cycles), DRC, LVS and routing pass. The failures are the base's own (runs/
full-pass-11.rst): port registers up to 96.9 ps from the mean clock at SS (28 over 50 ps),
clock-pin slew 71.07 ps at TT (22 pins over 60 ps) and 2.74% of VSS drop at
``clkbuf_9_422__f_clk_regs``, since the ECO keeps the base's clock tree and those cells.

Status
------

eco-3 is not signed: its whole run failed on the base's clock tree and supply spot. It is to
be laid out again on the base once the base's clock fix is made.
