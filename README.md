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

![layout of full-7, the final layout after its post-route repair, north up: SRAM macros outlined and named, bank 0 along the north edge and bank 1 along the south, pending buffer pairs in the middle band, standard cells coloured by unit](doc/images/layout.png)

The picture is the final layout of full-7 on the 218.79 x 327.25 um outline,
after its post-route repair, drawn by `make picture`
(scripts/layout_picture.py) from the DEF of its database, without wires or
power grid. Each pixel takes the colour of the unit with the most cell area in
it. The placement that full-6 and full-7 share has its density in
doc/images/placed.png and its global-route congestion map in
doc/images/congestion.png, and doc/images/routed.png is full-6's routed layout
with every wire, drawn by `make final` (flow/scripts/final.tcl).

The design is **not signed off**. The last whole sign-off run is full-5's
(commit 10afac4, RTL 6576369, runs/full-pass-5.rst), on the 222 x 333 um
outline: SIGNOFF FAIL with 23 checks passing and setup, hold, slew, clock-pin
slew, port-register skew and IR drop open. The targets table below gives its
figures.

The seventh full pass (full-7, runs/full-pass-7.rst) keeps full-6's synthesis
and placement on the outline of the 52% target (die 71,597 um2 against the
71,600 um2 goal) and rebuilds the clock tree with a 12 ps balance window and
40 um clock-gate groups. That cut the balance taps from 992 to 618, the delay
buffers from 1,425 to 720, the gates from 1,538 to 1,289 and the tree's hold
buffers from 1,580 to 587, and the final layout stands at 52.7% utilization.
It routed clean (0 violations, 1 h 46 min, peak 39.9 GB). Its post-route
repair now removes the rebuffer chains inside the incremental global route and
runs its detailed route as a stage of its own. On the final layout hold passes
in both modes at every corner, but the repair's hold buffers on ingress data
inputs took setup to -49.7 ps. No whole sign-off run of full-6 or full-7 has
been made; the figures so far are in the table after the targets.

## RTL freeze

The RTL was frozen at commit 6576369. One change has been made since, with
full-5's sign-off report as its reason: the egress unit keeps the head
descriptor's address, entry, data and lane in a register of its own
(`head_body`, commit 6e7987d), so the worst setup path of full-5 (-51.7 ps at
SS, from `q_head` through the descriptor select and the W data select to
`w_data`) ends at a flop. The function is unchanged, and the bench, coverage,
mutants and equivalence are run again on it. Changes to the function go
through the ECO flow (eco/).

## Targets and results

The figures come from the last whole sign-off run, full-5's (commit 10afac4,
RTL 6576369), unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput on the sustained workload | 64 GB/s | 64.0 GB/s | bench `+test=workload`, RTL 6576369, sign-off of full-5 |
| Hit latency | 7 cycles | 6 cycles | bench `+test=latency`, same |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass: 99.7% lines, 99.2% branches, 96.7% of mutants and 90% of control mutants | sign-off of full-5 |
| Gate-level simulation, equivalence, structure, crossings, rtl | pass | pass | sign-off of full-5 (structure with the allowances in signoff/pru.toml) |
| Four-state reset simulation | no unknown control output | pass (2,874 samples) | `make four-state`, RTL 6576369 |
| Setup at SS, `func`, extracted | WNS 0 | -51.7 ps, 167 endpoints, TNS -1.48 ns | sign-off of full-5 |
| Hold, extracted | 0 | -2.5 ps at SS and -0.2 ps at FF, one endpoint each, in both modes | same |
| Slew | 320 ps | 49 pins over at SS in `func`, worst 713 ps on a scan link | same |
| Port registers from the mean clock | 50 ps at each corner | 73 ps at SS (7 of 5,338 over), 61 ps at TT, 55 ps at FF | sign-off of full-5 |
| Clock-pin slew at TT | 60 ps | 86.5 ps, 1,644 of 19,655 pins over | sign-off of full-5 |
| Static IR drop at the workload's power | 2.5% | 3.33% on VDD, 3.09% on VSS, at 144 mW | sign-off of full-5 |
| Global-route overflow, router violations | 0, 0 | 0, 0 | full-5 |
| DRC and LVS of the GDS | clean | pass | sign-off of full-5 |
| Standard cells | about 50,000 (locked plan 100,000). The specification corrects this estimate to about 82,000 after synthesis and 92,000 in the layout, with 16 miss entries. | 79,699 after synthesis, 88,724 in the final layout | full-5 |
| Utilization (cells, taps and macros over the core) | 52% at the final outline | 50.6% (36,618 um2 of 72,396) | `make check-final`, full-5 |
| SLVT share of cells | at most 35% | 0% | same |
| Scan shift through every chain | 17 chains | 17 of 17 (19,641 flops, 2,448 cycles) on the final netlist | `make scan-shift`, full-5 |

### full-6 and full-7 so far

| Item | Target | full-6 | full-7 | Run |
|---|---|---|---|---|
| Die area | at most 71,600 um2 | 71,597 um2 (218.79 x 327.25 um) | same | flow/config.mk |
| Utilization of the final layout | 52% within 1 point | 53.1% routed, fails | 52.7% routed and final, passes | `make check-final` |
| Cells | about 82,000 after synthesis, 92,000 in the layout | 82,318, 94,047 routed | 82,318, 92,504 routed, 92,537 final after repair | flow |
| Global-route overflow, router violations | 0, 0 | 0, 0 | 0, 0, and 0 after repair after repair | flow |
| Setup at SS, `func`, extracted | WNS 0 | -51.2 ps, 53 endpoints, before repair | -21.0 ps, 6 endpoints, before repair; -49.7 ps, 16 endpoints, TNS -0.31 ns after repair, from hold buffers on `ing0_data` inputs after repair | `signoff --only parasitics,slack,electrical` |
| Hold, extracted | 0 | -4.0 ps at FF in `shift`, before repair | -13.8 ps at FF in `shift`, -7.9 ps in `func`, before repair; passes after repair (+3.7 ps) after repair | same |
| Slew | 320 ps | 69 pins over, worst 398 ps, before repair | 2 pins over, worst 335 ps, before repair; 8 pins over, worst 426 ps, after repair (hold buffers on long wires) after repair | same |
| Static IR drop at the workload's power | 2.5% | 2.86% on VDD, 3.03% on VSS | not judged | `signoff --only ir,clocks` on full-6 routed |
| Clock-pin slew at TT | 60 ps | 68.4 ps, 7 of 19,836 pins over | not judged | same |
| Port registers from the mean clock | 50 ps at each corner | 50.4 ps at SS (3 over); TT and FF pass | not judged | same |
| Scan shift through every chain | 17 chains | 17 of 17 on the routed netlist | 17 of 17 (19,822 flops, 2,470 cycles) on the final netlist | `make scan-shift` |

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
| `make final` | clock tree, global and detailed routing, fill, the routed layout as a database of its own (routed/), sign-off's extraction of it (`signoff --only parasitics`), the post-route repair on that extraction (`5_4_repair`: rebuffer chains removed inside the incremental global route, slew, setup, hold in function and shift, slew again, legalized, routed globally again, and stopped if any net has neither a wire nor guides), its detailed route in a process of its own (`5_5_reroute`), and the final database, netlist and GDS. Each detailed route needs about 40 GB, so nothing else heavy may run beside it |
| `make views` | the hand-off views of the variant's final layout in its results folder, under views/: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode. The layout is taken as it stands, and `make final views` rebuilds it first |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, and the project's checks (floorplan, utilization and SLVT share, scan shift, four-state, proofs) |
| `make eco-src`, `make eco-bench` | the low-credit revision's RTL and testbench, made by applying the patches in eco/ to a copy in build/eco/src, and its bench (`signoff run signoff/pru_eco.toml --only lock,design,bench`) |
| `make eco-synth`, `make eco-place`, `make eco-final` | the low-credit revision in the flow variant `eco`: synthesis of the patched copy, the ECO on the base's final database with its incremental global route, then detailed route, fill and the final database, netlist and GDS (doc/spec.rst, Layout ECO); `make eco-scan-shift` shifts through every chain of its netlist |
| `make picture` | the layout picture above, doc/images/layout.png, from the final database (`DOC_FROM=folder` for another run's results) |
| `make cells-table` | doc/cells_by_unit.rst, the specification's cells and flops by unit, from the synthesized netlist (same `DOC_FROM`, and `DOC_RUN` to name the run) |
| `make pin-map` | doc/pin_map.rst, the integration notes' pin map by edge and layer, from the placed database (same `DOC_FROM` and `DOC_RUN`) |
| `make power-sources` | the bump feed points for IR drop, written from the power grid into signoff/power_sources.toml |
| `make proofs` | the proofs for surviving bench mutants, each beside damaged copies that must fail: k-induction on the miss list (mutant 109) and a miter of the reserve and bank 0's arbiter (mutant 105), and the undecided whole-unit proof for mutant 18, which stands open |
| `make model` | the Murphi models (outside CI, about 17 minutes) |

Stages are rebuilt when the content of their inputs changes, and every stage
saves its database. `THREADS` sets the flow's thread count (8 by default) and
`ROUTE_THREADS` that of detailed routing (10);
results repeat exactly only at a fixed count. `make ci` runs its parts side
by side at pinned thread counts (the bench with coverage and mutants at 3
threads, the proofs, the four-state simulation, and synthesis through placement
at 8, then the place checks, the early check and the floorplan check together),
logs each part to build/ci/, and fails if any part fails or leaves no result.
On a clean clone of commit 7b9db0e with an empty HOME it passed in 3,409 s,
while the same machine ran full-6's tree and global route at 8 threads and two
other layout jobs; synthesis through placement took 2,844 s of it. The run
before the parts were made parallel took 2,198 s on a quiet machine. CI is
over the 20 minutes aimed at, bound by timing-driven global placement (about
1,400 to 1,700 s), whose settings are part of the signed flow. `build/` holds every generated file and is not committed.

## Open items

- No whole sign-off run of full-6 or full-7 exists. A whole run took 3 h 16
  min on this machine for full-5, bound by three checks of about 3 h each
  (routing, the timing audit behind clocks, and IR drop), and full-7's flow
  took about 4 h from the clock tree to the final layout (tree and global
  route 1 h, detailed route 1 h 46 min, the routed layout's extraction 25
  min, the repair 10 min and its detailed route 1 h 05 min, peak 42.9 GB). So `make signoff`
  from a clean checkout does not fit in one session here, and its wall time
  is not measured.
- Setup misses at the enables of the ingress port 1 beat gates' copies
  (`ing1_valid` to `u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy20/ENA`):
  -21.0 ps on full-7's routed layout, -49.7 ps, 16 endpoints, TNS -0.31 ns after repair, from hold buffers on `ing0_data` inputsOPEN. The enable has about 115 ps
  less than a register input, since the copies' clock pins sit one gate delay
  ahead of their registers and the ICG's setup is 76 ps, and the buffer tree
  that reaches the gate's 21 copies takes 160 ps of it (runs/full-pass-7.rst).
  Fewer, larger groups for the gates whose enables come from a port, or a
  copy of the enable's last gate for each group of copies, is the next
  attempt.
- The post-route repair's hold buffers broke setup and slew on the final
  layout of full-7: a weak hold buffer (`HB4xp67`) on the path from
  `ing0_data[241]` to its beat register drives a long wire at 269 ps of slew
  and 221 ps of delay, which gives -49.7 ps of setup at SS (16 endpoints,
  TNS -0.31 ns) and 8 slew misses at SS (worst 426 ps). The repair's own
  timing reads the new nets on the global route's estimate and does not
  repair setup again after hold. A second round on the final layout's
  extraction, and setup and slew repaired after hold inside each round, is
  the next step (runs/full-pass-7.rst, Sign-off of the final layout).
- Hold on full-7's routed layout before repair: -13.8 ps at FF in `shift`
  (scan inputs) and -7.9 ps at FF in `func` (18 and 16 endpoints), passes after repair (+3.7 ps)OPEN.
- Static IR drop on full-6's routed layout is 2.86% on VDD and 3.03% on VSS
  against 2.5%. The SRAM grid took the tag SRAMs out of the worst points; the
  worst spots are now clusters of clock cells (up to 20 within 5 um), because
  the leaf balance puts every new tap at the driver of the tree net it hangs
  from. full-7 has 618 taps against 992, and is not yet judged.
- Clock-pin slew at TT is 68.4 ps on 7 pins and port-register skew 50.4 ps on
  3 registers at SS on full-6 (limits 60 ps and 50 ps); full-7's tree is not
  yet judged.
- The flow's `read_constraints` reads the SDC inside
  `sta::with_output_to_variable`, which would hide an error raised in the
  SDC; the early check and sign-off read it on their own. Changing it
  rebuilds every stage from synthesis, so it waits for the next pass from
  synthesis.
- The bench's core-reset run reads `ID` in the first cycle after the reset
  and accepts an error response with data 0 there. With a wrong `ID` value
  in the low-credit copy that run still passed, so it may never compare the
  value; the register run and the APB reset run do.
- The scan and four-state simulations need Icarus Verilog 13. CI checks for
  it.
- Bench mutants that survive: the reset value of a context-queue flag
  (pru_reserve.v, line 196) and the condition that loads a miss list's head
  (pru_mshr.v, line 221), which `make proofs` shows cannot change the
  design's behaviour (runs/mutant-105.rst, runs/mutant-109.rst), and a
  pending-buffer write enable held on during a replay's read, which changes
  no output by reasoning. Its whole-unit proof is undecided and stands open
  as `pending_reread` in signoff/pending (runs/mutant-18.rst).
