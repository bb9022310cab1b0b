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

**Both revisions are signed off** at the RTL of commit 0d993c8 by the whole
sign-off runs that `make signoff` makes (at commit 15ba02b, runs/signoff-12.rst):

- The base's final layout full-12 (runs/full-pass-12.rst: laid out from
  synthesis by the flow of commit fa463ce) ended **SIGNOFF PASS** with 29
  checks passing, and frozen, antenna, rebuilt, levels and faults not
  applicable.
- The low-credit revision's final layout eco-4 (runs/eco-4.rst: the ECO stage
  of commit 2290cdc on full-12's final layout, its detailed route and the
  threshold fix) ended **SIGNOFF PASS** with 30 checks passing. The ECO adds
  137 cells and moves none (`eco_instances` 137, limit 150).
- The project's own checks in the same `make signoff` pass on both layouts:
  floorplan, utilization and SLVT share, scan shift through all 17 chains, the
  hand-off views and their flat shift-mode hold check with its two damaged
  copies, the four-state reset simulation and the proofs, of which
  `pending_reread` stays open (open items).

The signed layouts carry the data queue's full condition and the APB side's
view of the core reset (RTL freeze, below) and the ECO stage that changes a
low-credit record's kind at each use of the log queue's head (specification,
Layout ECO).

`make signoff` took 1 h 17 min there, with both layouts already built from
files of the same content (every stage's input hashes unchanged). From a clean
checkout it first builds them: the base took 4 h 23 min from synthesis and the ECO 55 min on this machine (runs/eco-4.rst),
so the whole target takes about 6 h 35 min. Release 1.0 is not made while
`pending_reread` stands in signoff/pending. Every ECO and repair stage in the
tree is a stage of the signed layouts, so no script or patch of an earlier
layout is left over.

## RTL freeze

The RTL was frozen at commit 6576369. It has changed since as follows, each
time with a failing check as its reason, and each change is in both revisions:

- The egress unit keeps the head descriptor's address, entry, data and lane in
  a register of its own (`head_body`, commit 6e7987d), so that full-5's worst
  setup path (-51.7 ps at SS, from `q_head` through the descriptor select and
  the W data select to `w_data`) ends at a flop. The function is unchanged.
- The ingress data queue counts as full when the next slot in turn is busy
  (`queue_full = busy[alloc_ptr]` in pru_ingress, commit dc9e4a9), so that a
  port that refuses beats for want of a slot shows sender status 2
  (Chejura-PRU interface, Sender status).
- The two flops through which the APB side reads the core reset are not
  cleared by the APB reset (commit ef87d22), so that an access refused with
  `apb_pslverr` during a core reset has no effect (Chejura-PRU interface,
  Resets), and they are the synchronizer wrapper `pru_sync_noclear`
  (`u_apb.u_core_down_sync`, commit 0d993c8).

The bench, coverage, mutants and equivalence are run again on each. The
low-credit revision's changes to the function go through the ECO flow (eco/).

## Targets and results

The figures come from the whole sign-off run of the base's final layout
full-12 in runs/signoff-12.rst, unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput on the sustained workload | 64 GB/s | 64.0 GB/s | bench `+test=workload`, signoff-12 |
| Hit latency | 7 cycles | 6 cycles | bench `+test=latency`, same |
| Power at the workload | none (the IR limit is judged at it) | 144.5 mW | same |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 16 of 16 runs; 99.65% lines, 99.24% branches; 29 of 30 and 18 of 20 mutants | same |
| Gate-level simulation, equivalence, structure, crossings, rtl | pass | pass (gatesim 24 of 24, equiv 6 of 6) | same (structure with the allowances in signoff/pru.toml) |
| Four-state reset simulation | no unknown control output | pass (2,874 samples) | `make four-state`, signoff-12 |
| Setup at SS, `func`, extracted | WNS 0 | +3.8 ps, from `ing1_valid` to a clock-gate enable of ingress 1 (`u_beat2_gate.u_icg_copy18/ENA` of slot 2); +131.3 ps at TT, +198.5 ps at FF between registers | signoff-12 |
| Hold, extracted | 0 | +6.9 ps at FF (into a pending entry of bank 0), +13.8 ps at SS, both modes | same |
| Slew, capacitance | 320 ps, Liberty | pass (worst slew 288.9 ps) | same |
| Port registers from the mean clock | 50 ps at each corner | 40.6 ps at SS, 29.1 ps at TT, 22.9 ps at FF, none of 5,338 over | same |
| Clock-pin slew at TT | 60 ps | 54.98 ps, none of 19,836 pins over | same |
| Static IR drop at the workload's power | 2.5% | 2.09% on VDD (at `clkbuf_7_120__f_clk`), 2.33% on VSS (at `balance_tap_115`) | same |
| Routing rules, opens and shorts | none | pass (6 of 6 items) | same |
| DRC and LVS of the GDS | clean | pass | same |
| Global-route overflow, router violations | 0, 0 | 0, 0, and 0 after each later route | full-12's flow logs (runs/full-pass-12.rst) |
| Die area | at most 71,600 um2 | 71,599 um2 (218.79 x 327.25 um) | signoff-12 (goals) |
| Standard cells | about 50,000 (locked plan 100,000). The specification corrects this estimate to about 82,000 after synthesis and 92,000 in the layout, with 16 miss entries. | 82,246 after synthesis, 93,433 in the final layout | same |
| Utilization (cells, taps and macros over the core) | 52% within 1 point | 52.8% | `make check-final`, signoff-12 |
| SLVT share of cells | at most 35% | 0% | same |
| Scan shift through every chain | 17 chains | 17 of 17 (19,824 flops, 2,470 cycles) on the final netlist | `make scan-shift`, signoff-12 |
| Flat shift-mode hold of the views, every scan data pin timed | 0 | +13.76 ps at SS, +10.56 ps at TT, +7.18 ps at FF; 19,824 of 19,824 pins timed | `make shift-hold`, signoff-12 |

### Low-credit revision

The ECO on full-12's final layout (eco-4, runs/eco-4.rst), signed by the whole
run of runs/signoff-12.rst.

| Target | Limit | Result |
|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed |
| ECO instances (`cells_added + cells_moved`) | 150 | 137 (137 added, none moved, no spare taken; 9 cells swapped in threshold only) |
| Setup at SS, `func`, extracted | WNS 0 | +5.2 ps (same endpoint as the base) |
| Hold, extracted | 0 | +6.9 ps at FF |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged | pass (6 of 6) |
| Equivalence to the patched RTL's synthesis | pass | pass (6 of 6) |
| Bench, coverage, mutants, gate-level simulation | pass | pass (64 GB/s, 6 cycles; survivors 18, 105, 109 as in the base; gatesim 24 of 24) |
| Routing, DRC, LVS, IR, clocks, electrical | pass | pass (IR 2.09% and 2.34%; port registers 40.6 ps; clock-pin slew 54.98 ps) |
| Utilization, SLVT share | 52% within 1 point, 35% | 52.8%, 0% (`make eco-check-final`) |
| Scan shift | 17 chains | 17 of 17 (`make eco-scan-shift`) |
| Flat shift-mode hold of the views | 0, every pin timed | +13.73 ps at SS, +10.53 ps at TT, +7.18 ps at FF (`make eco-shift-hold`) |

Every pass of the layout, signed or not, has a row in runs/runs.csv and a
record in runs/.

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
| `make signoff` | everything from a clean checkout to GDS for both revisions (the base's `make final`, then the low-credit revision's `make eco-synth eco-final`, each detailed route alone on the machine), then the two whole sign-off runs (`signoff/pru.toml` and `signoff/pru_eco.toml`, 6 cores each) side by side with the project's checks (floorplan, utilization and SLVT share, scan shift, and the views with their flat shift-mode hold check of both layouts, four-state, proofs). Each part logs to build/signoff-logs/, and the target fails if any part fails or leaves no result. About 6 h 35 min from a clean checkout (open items) |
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
The CI of the last landing (commit 15ba02b, a clean clone with an empty HOME)
passed in 2,446 s. CI is over the 20 minutes aimed at, bound by timing-driven global placement (about
1,400 to 1,700 s), whose settings are part of the signed flow. `build/` holds every generated file and is not committed.

## Open items

- `pending_reread` stands in signoff/pending. Bench mutants that survive: the
  reset value of a context-queue flag (pru_reserve.v, line 196) and the
  condition that loads a miss list's head (pru_mshr.v, line 221), which
  `make proofs` shows cannot change the design's behaviour
  (runs/mutant-105.rst, runs/mutant-109.rst), and a pending-buffer write
  enable held on during a replay's read (mutant 18), which changes no output
  by reasoning. Its whole-unit proof is undecided. With the list invariants of
  `make proofs-open`, 12 of its 18 groups pass and 6 stay undecided, also
  with a 3 h limit each (runs/mutant-18.rst).
- Release 1.0 is not made. `signoff run --release` needs nothing open, and
  `pending_reread` stands; `--release` was therefore not run on either
  revision, and neither revision is released.
- `make signoff` from a clean checkout has not been run in one go here. Its
  parts were: the base's `make final` from synthesis (4 h 23 min,
  runs/eco-4.rst, Base), the low-credit revision's `make eco-synth eco-final`
  (2 min and 53 min), and `make signoff` itself on those layouts at the same
  commit's files, which found every stage up to date and ran the sign-off and
  check part in 1 h 17 min (runs/signoff-12.rst). The estimate in one go is
  about 6 h 35 min, over CI's 180 min, so CI runs `make ci` and not
  `make signoff`.
- Setup at SS passes by 3.8 ps on the base and 5.2 ps on the low-credit
  revision, at the enable of an ingress clock-gate copy fed from the port
  `ing1_valid` within its input budget. The post-route stages' own readings
  differ from sign-off's by a few ps: the clock fix read setup +4.41 ps on its
  extraction before its changes, and sign-off reads +3.82 ps at that enable,
  whose gate the stage did not size.
- The clock fix's port-leaf step judges a leaf hung from another tree net on
  the extraction, where the leaf's input pin on its new net carries no wire
  and the net it left keeps its old wires (OpenSTA takes no placement
  estimate of a single net once the extraction is read). On full-12 no leaf
  was re-hung, so the step is untried on the signed layout; it is to be judged
  on the routed result only.
- The scan and four-state simulations need Icarus Verilog 13. CI checks for
  it.
