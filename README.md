# Chejura-PRU

`pru` is the paste receive unit of one accelerator cluster. It takes 64-byte
pastes from two fabric ingress ports, looks up each target window's context in
a two-bank, four-way context cache held in 16 SRAMs, and writes the paste to the
window's memory FIFO over an AXI4 write master. A miss parks the paste in a
128-entry pending buffer while the context is fetched over an AXI4 read master,
and the parked pastes are replayed in order. Invalid and creditless windows are
answered with a NACK and logged in a time-tagged fault log that software drains
over APB. The block is ASAP7, one flat level with 21 SRAM macros, clocked at
1.0 GHz at SS (0.63 V, 100 C).

![layout of full-12, north up: SRAM macros outlined and named, bank 0 along the north edge and bank 1 along the south, pending buffer pairs in the middle band, standard cells coloured by unit](doc/images/layout.png)

The picture is the base's final layout of the RTL of this commit (full-12 with
its clock fix, runs/full-pass-12.rst) on the 218.79 x 327.25 um outline, drawn by `make picture`
(scripts/layout_picture.py) from the DEF of its database, without wires or
power grid. Each pixel takes the colour of the unit with the most cell area in
it. The placement that full-6 to full-9 share has its density in
doc/images/placed.png and its global-route congestion map in
doc/images/congestion.png, and doc/images/routed.png is full-6's routed layout
with every wire, drawn by `make final` (flow/scripts/final.tcl).

**The RTL of this commit is not signed yet.** Since both sign-offs below, three
changes were made in rtl/: the ingress data queue counts as full when the next
slot in turn is busy (commit dc9e4a9; interface, Sender status), the two flops
through which the APB side reads the core reset are not cleared by the APB
reset (commit ef87d22; interface, Resets), and those two flops are the
synchronizer wrapper `pru_sync_noclear` (`u_apb.u_core_down_sync`, commit
0d993c8; specification, Units). The base is laid out from this RTL by a new
run from synthesis (full-12, runs/full-pass-12.rst), with the clock fix stage
mended (commit fa463ce): it sizes clock-net drivers in place and judges them on
the routed layout's extraction, since a probe showed that once the extraction
is read OpenSTA times a moved cell on its old wires; the earlier version's
gate moves, judged that way, had left full-11 failing clock-pin slew at TT
(64.21 ps) and the slew of 7 clock gates' `SE` pins (325.4 ps at FF). On
full-12's final layout sign-off's timing and supply checks, run alone
(`--only parasitics,slack,clocks,electrical` and `--only power,ir` at commit
fa463ce), read: parasitics, slack, electrical, power and ir pass; setup +3.82 ps
at SS (a clock gate enable in the ingress), hold +6.86 ps at FF, static drop
2.09% on VDD and 2.33% on VSS (limit 2.5%), power
144.48 mW. The clocks check of that run (port registers and clock-pin slew) had not finished when the session landed and was stopped, so the mend of the two full-11 failures is not yet confirmed by sign-off. The project's own
checks pass on it: `make shift-hold` on its views (+13.76 ps at SS, +10.56 ps
at TT, +7.18 ps at FF, every one of the 19,824 scan data pins timed),
`make check-final` (52.8%, SLVT 0%) and `make scan-shift` (17 chains,
19,824 flops). **No whole sign-off run of full-12 has been made here** (it
takes about 66 min). The low-credit revision's ECO on full-12's final layout
(eco-4, runs/eco-4.rst, ECO stage of commit 2290cdc) adds 137 cells and moves
none (`eco_instances` 137, limit 150). The stage changes the kind of a
low-credit record at each use of the log queue's head, the log macro's write
data and the head register's next state, whatever form the synthesis gives
them. Sign-off's equiv (6 of 6 items) and gatesim (24 of 24) pass on the
stage's netlist, run alone (`--only equiv,gatesim`). Its detailed route is
clean (30 min 13 s, peak 40.3 GB); the threshold fix swapped 9 cells between
RVT and LVT, from -24.60 ps to +6.62 ps setup on its extraction. On the final
layout sign-off's equiv (6 of 6), frozen (6 of 6) and gatesim (24 of 24) pass
run alone (`--only frozen,goals,equiv,gatesim,record --record`, whose goals
check errs on the figures that only the whole run measures), and that run
recorded `eco_instances` 137 in runs/signoff.csv; parasitics and slack pass
run alone too (setup +5.23 ps, hold +6.92 ps). Its project checks,
`make eco-shift-hold` and its whole sign-off run are not made. Both are open
items below. Until then the signed verdicts and figures below are those
of the RTL before the three changes (RTL 6e7987d, and the low-credit patches
on it). Every ECO and repair stage in the tree is a stage of the new layouts,
so no script is left over from the signed ones.

The base revision was **signed off** at the RTL before that change: the whole
sign-off run of its final layout (commit c8dda6d, RTL 6e7987d, runs/lastfix-9.rst) ended **SIGNOFF
PASS** after 3 h 40 min, with 28 checks passing and frozen, antenna, rebuilt,
levels, faults and record not applicable. Setup at SS reads +9.6 ps and hold
+3.7 ps (FF), port registers stand within 48.3 ps of the mean clock (limit 50),
clock-pin slew reaches 59.9 ps at TT (limit 60) and static drop is 2.28% on
VDD and 2.12% on VSS (limit 2.5%). The project's own checks pass on it
(`make check-final`, `make scan-shift`), except the open mutant-18 proof
listed below. The layout was built stage by stage by make from committed
files over several sessions; one `make signoff` from a clean checkout has not
been run in one go (open items).

The low-credit revision was **signed off** at the same RTL: the whole
sign-off run of its final layout (the threshold fix on the routed ECO layout, commit 59a9c5b,
runs/eco-1.rst) ended **SIGNOFF PASS** after 1 h 50 min, with 29 checks passing.
Its ECO on the signed base layout adds 125 cells, moves none and takes 6
spares (`eco_instances` 125 against the limit of 150), its detailed route is
clean in 1 h 06 min, and setup at SS reads +9.8 ps and hold +3.2 ps. The
routed ECO layout's own whole run (commit 6f9f5c1) had ended SIGNOFF FAIL on
slack only (-3.7 ps at SS on 2 clock-gate enables of the egress, behind
credit bits of bank 1 that the ECO's new gates load), and the threshold fix
(`make eco-vtfix`: 6 cells swapped between their RVT and LVT masters, which
changes no pin, place or wire) closed it. Release 1.0 is not made, since the
mutant-18 proof stands open (open items).

The signed layout is full-9 (full-7's synthesis and placement on the outline
of the 52% target, die 71,599 um2 against the 71,600 um2 goal, rebuilt from
the clock tree: no dummy loads from the tree builder, `pclk` leaves brought to
their registers, the 374 gates whose enables come from the ingress ports aimed
20 ps behind the mean clock, and a post-route repair that puts a delay buffer
ahead of each register pin that hold repair leaves under its margin), with a
last-violation fix on sign-off's extraction of the repaired layout: 68 cells
resized in their own families with every net keeping its extracted parasitics,
+15.79 ps on that extraction and +9.6 ps after the 177 changed nets were
routed again (clean in 1 h 17 min, peak 41.2 GB). full-9 alone had ended
SIGNOFF FAIL at -8.6 ps on 6 endpoints (commit 3ffb135, runs/full-pass-9.rst).

## RTL freeze

The RTL was frozen at commit 6576369. One change has been made since, with
full-5's sign-off report as its reason: the egress unit keeps the head
descriptor's address, entry, data and lane in a register of its own
(`head_body`, commit 6e7987d), so the worst setup path of full-5 (-51.7 ps at
SS, from `q_head` through the descriptor select and the W data select to
`w_data`) ends at a flop. The function is unchanged, and the bench, coverage,
mutants and equivalence are run again on it. The low-credit revision's changes
to the function go through the ECO flow (eco/). The data queue's full
condition (`queue_full = busy[alloc_ptr]` in pru_ingress, commit dc9e4a9) is a
change to the function of both revisions, made in rtl/ with the bench failure
that it mends as its reason, and so is the APB side's view of the core reset
(`core_down`, two flops in pru_apb that the APB reset does not clear, commit
ef87d22). Both enter the layouts by a new run from synthesis, which the
low-credit patches follow.

## Targets and results

The figures come from the whole sign-off run of the signed final layout
(commit c8dda6d, RTL 6e7987d, runs/lastfix-9.rst), unless the row names
another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput on the sustained workload | 64 GB/s | 64.0 GB/s | bench `+test=workload`, sign-off of c8dda6d |
| Hit latency | 7 cycles | 6 cycles | bench `+test=latency`, same |
| Power at the workload | none (the IR limit is judged at it) | 147.3 mW | same |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass | same (full-5: 99.7% lines, 99.2% branches, 96.7% of mutants, 90% of control mutants) |
| Gate-level simulation, equivalence, structure, crossings, rtl | pass | pass | same (structure with the allowances in signoff/pru.toml) |
| Four-state reset simulation | no unknown control output | pass (2,874 samples) | `make four-state`, RTL 6576369 |
| Setup at SS, `func`, extracted | WNS 0 | +9.6 ps, from `s4_way[0]` of bank 0 into `s5_context[36]`; +147.8 ps at TT, +211.7 ps at FF | sign-off of c8dda6d |
| Hold, extracted | 0 | +3.7 ps at FF, +4.0 ps at SS, both modes, on the ingress data inputs | same |
| Slew, capacitance | 320 ps, Liberty | pass (worst slew 285 ps) | same |
| Port registers from the mean clock | 50 ps at each corner | 48.3 ps at SS, 45.9 ps at TT, 45.8 ps at FF, none of 5,338 over | same |
| Clock-pin slew at TT | 60 ps | 59.9 ps, none of 19,836 pins over | same |
| Static IR drop at the workload's power | 2.5% | 2.28% on VDD (at `balance_tap_208`), 2.12% on VSS (at a balance delay buffer) | same |
| Routing rules, opens and shorts | none | pass (6 of 6 items) | same |
| DRC and LVS of the GDS | clean | pass | same |
| Global-route overflow, router violations | 0, 0 | 0, 0, and 0 after both later routes | full-9 and last-fix flow logs |
| Die area | at most 71,600 um2 | 71,599 um2 (218.79 x 327.25 um) | sign-off of c8dda6d (goals) |
| Standard cells | about 50,000 (locked plan 100,000). The specification corrects this estimate to about 82,000 after synthesis and 92,000 in the layout, with 16 miss entries. | 82,318 after synthesis, 93,646 in the final layout | same |
| Utilization (cells, taps and macros over the core) | 52% within 1 point | 52.8% | `make check-final` on the signed layout |
| SLVT share of cells | at most 35% | 0% | same |
| Scan shift through every chain | 17 chains | 17 of 17 (19,822 flops, 2,470 cycles) on the final netlist | `make scan-shift` on the signed layout |

### Low-credit revision

The ECO on the signed base layout (runs/eco-1.rst). The routed layout's whole run is
commit 6f9f5c1; the final layout is the threshold fix on it (stage of commit 7059c98), whose
whole run is commit 59a9c5b.

| Target | Limit | Routed ECO layout, whole run | After the threshold fix |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF FAIL, 28 passed, slack failed | SIGNOFF PASS, 29 passed (commit 59a9c5b) |
| ECO instances (`cells_added + cells_moved`) | 150 | 125 (6 spares taken, none moved) | 125 (6 cells swapped in threshold only) |
| Setup at SS, `func`, extracted | WNS 0 | -3.7 ps on 2 endpoints (`s5_context[109]` of bank 1 to egress clock-gate enables) | +9.8 ps (output budget of `wr_bready`), +13.8 ps between registers |
| Hold, extracted | 0 | +3.2 ps (`ing0_data[57]`) | +3.2 ps |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass | pass |
| Equivalence to the patched RTL's synthesis | pass | pass | pass |
| Bench, coverage, mutants, gate-level simulation | pass | pass (64 GB/s, 6 cycles; survivors 18, 105, 109 as in the base) | pass |
| Routing, DRC, LVS, IR, clocks, electrical | pass | pass | pass |
| Utilization, SLVT share | 52% within 1 point, 35% | 52.8%, 0% (`make eco-check-final`) | 52.8%, 0% |
| Scan shift | 17 chains | 17 of 17 (`make eco-scan-shift`) | 17 of 17 |

### Earlier passes

| Item | full-5 (whole run) | full-6 | full-7 | full-8 (whole run) | full-9 (whole run) |
|---|---|---|---|---|---|
| Outline | 222 x 333 um | 218.79 x 327.25 um | same | same | same |
| Setup at SS | -51.7 ps, 167 endpoints | -51.2 ps routed | -21.0 ps routed, -49.7 ps final | -18.1 ps final, 8 endpoints | -8.6 ps final, 6 endpoints |
| Hold | -2.5 ps | -4.0 ps routed | passes final | passes | +2.3 ps |
| Slew over 320 ps | 49 pins | 69 pins routed | 8 pins final | none | none |
| Port registers at SS | 73 ps, 7 over | 50.4 ps, 3 over | not judged | 73.7 ps, 26 over | 48.3 ps, none over |
| Clock-pin slew at TT | 86.5 ps, 1,644 over | 68.4 ps, 7 over | not judged | 76.0 ps, 14 over | 59.9 ps, none over |
| IR drop VDD, VSS | 3.33%, 3.09% | 2.86%, 3.03% | not judged | 2.64%, 2.79% | 2.28%, 2.12% |
| Records | runs/full-pass-5.rst | runs/full-pass-6.rst | runs/full-pass-7.rst | runs/full-pass-8.rst | runs/full-pass-9.rst |

full-7 and full-8 share full-7's clock tree, so the clock and IR figures of full-8 are
those of full-7's tree: 40 um gate groups and 618 balance taps, against full-6's 32 um
groups and 992 taps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | self-checking testbench and its reference model |
| `model/` | Murphi models of the miss, replay and flush protocol |
| `doc/` | specification, interface, design review, integration notes, protocol models, closure note on channels and pin access |
| `flow/` | ORFS synthesis settings, constraints by mode, and the project's Tcl stages |
| `scripts/` | project checks that sign-off does not make, and the generators of the layout picture and the cell table |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), ORFS with
OpenROAD and Yosys, Verilator, Icarus Verilog 13 or later, jq, SymbiYosys with Yices for
`make proofs`, and `rumur` for the protocol
models (`apt-get install rumur`). `make picture` and `make cells-table` run on
the Python of ORFS (`PYTHON_EXE`), whose KLayout module draws the picture. Only
a SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the proofs, the flow through placement, the early constraint check, the floorplan and scan check, and the four-state reset simulation |
| `make bench` | `signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis through scan stitching, with the placed design's checks |
| `make final` | clock tree, global and detailed routing, fill, the routed layout as a database of its own (routed/), sign-off's extraction of it (`signoff --only parasitics`), the post-route repair on that extraction (`5_4_repair`: the extraction read before the constraints and every changed net estimated from its placement, rebuffer chains and the buffers below a setup miss's chain removed inside the incremental global route and that net buffered again for timing, slew, setup, hold in function and shift, slew again, setup and hold once more, legalized, routed globally again, and stopped if any net has neither a wire nor guides), its detailed route in a process of its own (`5_5_reroute`), the repaired layout as a database of its own (repaired/) and sign-off's extraction of it, the last-violation fix on that extraction (`5_6_lastfix`: each cell on the paths under a 20 ps setup margin tried in every drive and threshold of its family with every net keeping its extracted parasitics, no cell added or removed, clock-net cells left alone, and the extraction read again to show the slack unchanged), its detailed route (`5_7_lastroute`), the clock fix on its own extraction of that layout (`5_8_clockfix`: a leaf whose port registers stand over 40 ps from the mean clock hung from a nearby tree net that brings them to it, the driver of a clock net with a register clock pin over 50 ps of slew at TT sized up in place on that extraction, a leaf clock buffer at a row's end beside an SRAM moved 6 um into the row, each kept only under the timing margins), its detailed route (`5_9_clockroute`), and the final database, netlist and GDS. Each detailed route needs about 40 GB, so nothing else heavy may run beside it |
| `make views` | the hand-off views of the variant's final layout in its results folder, under views/: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode. The layout is taken as it stands, and `make final views` rebuilds it first |
| `make shift-hold`, `make shift-hold-tests` | the flat shift-mode hold check of the views in OpenSTA at SS, TT and FF (netlist, SPEF and the delivered shift constraints, with no layout database): every scan data pin timed for hold, those behind clock gates too, and none missing; and the check on two damaged copies of the shift constraints, which it must fail. `make eco-shift-hold` runs both on the low-credit revision's views |
| `make signoff` | everything from a clean checkout to GDS for both revisions (the base's `make final`, then the low-credit revision's `make eco-synth eco-final`, each detailed route alone on the machine), then the two whole sign-off runs (`signoff/pru.toml` and `signoff/pru_eco.toml`, 6 cores each) side by side with the project's checks (floorplan, utilization and SLVT share, scan shift, and the views with their flat shift-mode hold check of both layouts, four-state, proofs). Each part logs to build/signoff-logs/, and the target fails if any part fails or leaves no result |
| `make eco-src`, `make eco-bench` | the low-credit revision's RTL and testbench, made by applying the patches in eco/ to a copy in build/eco/src, and its bench (`signoff run signoff/pru_eco.toml --only lock,design,bench`) |
| `make eco-synth`, `make eco-place`, `make eco-final` | the low-credit revision in the flow variant `eco`: synthesis of the patched copy, the ECO on the base's final database with its incremental global route, then detailed route and fill, the routed layout as a database of its own (eco/routed/), sign-off's extraction of it, the threshold fix on that extraction (`make eco-vtfix`, `5_3_eco_vtfix`) and the final database, netlist and GDS (doc/spec.rst, Layout ECO); `make eco-scan-shift` shifts through every chain of its netlist, `make eco-check-final` checks its utilization and SLVT share, and `make eco-views` writes its hand-off views as `make views` does for the base |
| `make picture` | the layout picture above, doc/images/layout.png, from the final database (`DOC_FROM=folder` for another run's results) |
| `make cells-table` | doc/cells_by_unit.rst, the specification's cells and flops by unit, from the synthesized netlist (same `DOC_FROM`, and `DOC_RUN` to name the run) |
| `make pin-map` | doc/pin_map.rst, the integration notes' pin map by edge and layer, from the placed database (same `DOC_FROM` and `DOC_RUN`) |
| `make power-sources` | the bump feed points for IR drop, written from the power grid into signoff/power_sources.toml |
| `make proofs` | the proofs for surviving bench mutants, each beside damaged copies that must fail: k-induction on the miss list (mutant 109) and a miter of the reserve and bank 0's arbiter (mutant 105), and the undecided whole-unit proof for mutant 18, which stands open. `make proofs-open` runs its strengthened form with the list invariants, outside CI |
| `make model` | the Murphi models (outside CI, about 17 minutes) |

Stages are rebuilt when the content of their inputs changes, and every stage
saves its database. `THREADS` sets the flow's thread count (8 by default) and
`ROUTE_THREADS` that of detailed routing (10);
results repeat exactly only at a fixed count. `make ci` runs its parts side
by side at pinned thread counts (the bench with coverage and mutants at 3
threads, the proofs, the four-state simulation, and synthesis through placement
at 8, then the place checks, the early check and the floorplan check together),
logs each part to build/ci/, and fails if any part fails or leaves no result.
The CI of the last landing (commit c7d3fbd, a clean clone with an empty HOME)
passed in 1,709 s, and that of commit 98ec11c in 1,968 s. On a clean clone of commit 7b9db0e it passed in 3,409 s,
while the same machine ran full-6's tree and global route at 8 threads and two
other layout jobs; synthesis through placement took 2,844 s of it. The run
before the parts were made parallel took 2,198 s on a quiet machine. CI is
over the 20 minutes aimed at, bound by timing-driven global placement (about
1,400 to 1,700 s), whose settings are part of the signed flow. `build/` holds every generated file and is not committed.

## Open items

- The base is not signed at the RTL of this commit. Its layout full-12
  (runs/full-pass-12.rst, final database of the flow at commit fa463ce) passed
  sign-off's parasitics, slack, electrical, power and ir run alone, and
  its clocks check did not finish before the session landed and was stopped; its whole sign-off run (`signoff run signoff/pru.toml -D
  variant=base`, about 66 min) is not made. The last finished layouts of each
  revision before it are full-11 with its clock fix (commit d473456; whole run
  SIGNOFF FAIL on clock-pin slew and `SE` pin slew) and eco-3 (commit 27db8c0;
  whole run SIGNOFF FAIL on the base's clock and supply items); the last signed
  ones are commit c8dda6d (base) and commit 59a9c5b (low-credit revision), of
  RTL 6e7987d, whose views' shift file leaves the scan flops behind clock gates
  untimed in OpenSTA.
- The low-credit revision is not signed at the RTL of this commit. Its ECO on
  full-12's final layout (eco-4, runs/eco-4.rst) passes sign-off's equiv and
  gatesim on the ECO stage's netlist, run alone, and its final layout
  (`make FLOW_VARIANT=base eco-final`, 53 min from the ECO stage to the final
  database) passes equiv, frozen, gatesim, parasitics and slack run alone. Its project checks
  (`make -k FLOW_VARIANT=base eco-check-final eco-scan-shift eco-views
  eco-shift-hold`) and its whole sign-off run (`signoff run
  signoff/pru_eco.toml`, about 90 min) are not made.
- The clock fix's port-leaf step judges a leaf hung from another tree net on the
  extraction, where the leaf's input pin on its new net carries no wire and the
  net it left keeps its old wires (OpenSTA takes no placement estimate of a
  single net once the extraction is read). On full-12 no leaf was re-hung; on
  full-11 three were, and sign-off then read the port registers at 46.5 ps
  (limit 50). The step is to be judged on the routed result only.
- The post-route stages' own readings disagree with sign-off's by a few ps:
  the clock fix read setup +4.41 ps on its extraction before its changes, and
  sign-off reads +3.82 ps at SS on the final layout, at a clock gate enable
  (`u_ingress1.g_slot[2].u_beat2_gate.u_icg_copy18/ENA`) whose gate the stage
  did not size.
- full-10 (runs/full-pass-10.rst) and its ECO eco-2 (runs/eco-2.rst), laid out
  from the RTL of commit dc9e4a9, are not signed, since the RTL changed after
  them.
- Release 1.0 is not made. `signoff run --release` needs nothing open, and
  `pending_reread` stands in signoff/pending (below); `--release` was
  therefore not run on either revision, and neither revision is released.
- `make signoff` from a clean checkout does not fit in one session here, and
  its wall time is not measured in one go. full-11's base flow ran from
  synthesis to its final database and GDS in about 4 h 15 min (04:27 to
  08:42: synthesis 3 min, floorplan to placement 30 min, tree 21 min, global
  route 19 min, detailed route 59 min, the routed layout, its extraction and
  the repair 29 min, reroute 28 min, the repaired layout, its extraction and
  the last-violation fix 23 min, last route 28 min, final database and GDS
  14 min); the clock fix adds about 10 min for its extraction and moves,
  about 27 min for its detailed route and 14 min for the final database
  again. The low-credit revision's ECO stage took about 4 min, and eco-3 took
  49 min from its route to its final database. On full-11 the base's whole
  sign-off run took 71 min and the low-credit revision's about 90 min, side by
  side (at the RTL before, 3 h 40 min and 1 h 50 min), so the estimate from a
  clean checkout is about 7 h 30 min, against a session of 8 h.
- The signed layouts were built while the flow's `read_constraints` read the
  SDC inside `sta::with_output_to_variable`, which catches an error and
  returns it as its result, so an error in the SDC would not have stopped a
  stage (the early check and sign-off read the SDC on their own). It now
  reads it through `tee`, which stops the stage (commit d5b42ba), and
  the new layouts are built with it.
- The scan and four-state simulations need Icarus Verilog 13. CI checks for
  it.
- Bench mutants that survive: the reset value of a context-queue flag
  (pru_reserve.v, line 196) and the condition that loads a miss list's head
  (pru_mshr.v, line 221), which `make proofs` shows cannot change the
  design's behaviour (runs/mutant-105.rst, runs/mutant-109.rst), and a
  pending-buffer write enable held on during a replay's read, which changes
  no output by reasoning. Its whole-unit proof is undecided and stands open
  as `pending_reread` in signoff/pending. With the list invariants of
  `make proofs-open`, 12 of its 18 groups pass and 6 stay undecided, also
  with a 3 h limit each (runs/mutant-18.rst).
