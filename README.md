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

![layout of full-8, the final layout after its post-route repair, north up: SRAM macros outlined and named, bank 0 along the north edge and bank 1 along the south, pending buffer pairs in the middle band, standard cells coloured by unit](doc/images/layout.png)

The picture is the final layout of full-8 on the 218.79 x 327.25 um outline,
after its post-route repair, drawn by `make picture`
(scripts/layout_picture.py) from the DEF of its database, without wires or
power grid. Each pixel takes the colour of the unit with the most cell area in
it. The placement that full-6 to full-8 share has its density in
doc/images/placed.png and its global-route congestion map in
doc/images/congestion.png, and doc/images/routed.png is full-6's routed layout
with every wire, drawn by `make final` (flow/scripts/final.tcl).

The design is **not signed off**. The last whole sign-off run, of
full-8's final layout (commit cb1db52, RTL 6e7987d, runs/full-pass-8.rst),
ended SIGNOFF FAIL after 3 h 02 min with 24 checks passing. `electrical`
failed only on its pending row, which is now removed since slew and
capacitance pass everywhere, and setup (-18.1 ps on 8 endpoints), the clock
checks (port-register skew and clock-pin slew) and IR drop (2.64% on VDD,
2.79% on VSS) stay open. The targets table below gives its figures.

full-8 (runs/full-pass-8.rst) keeps full-7's synthesis, placement, clock tree
and routed layout on the outline of the 52% target (die 71,599 um2 against the
71,600 um2 goal) and rebuilds the post-route repair (commit cb1db52). The
repair now reads sign-off's extraction before the constraints, estimates every
net that it changes, rebuilds the buffer tree below a setup miss's chain of
buffers, and repairs setup and hold once more after the last slew repair. Its
detailed route ended clean in 1 h 01 min (peak 40.9 GB), and the final layout
stands at 52.7% utilization with 92,546 cells. Against full-7's final layout,
setup went from -49.7 ps on 16 endpoints to -18.1 ps on 8, slew from 8 pins
over the limit to none, and hold passes at every corner in both modes. The 8
setup misses are all enables of the ingress port 1 beat gates' copies (open
items).

full-9 (runs/full-pass-9.rst) rebuilds full-8 from the clock tree with the
tree stage of commits cadeed5 and 0416bc2 and the post-route repair of commit
5cea65b: no dummy loads from the tree builder (full-8's worst clock-pin slew
came from one), `pclk` leaves brought to their registers, and the 374 gates
whose enables come from the ingress ports aimed 20 ps behind the mean clock.
Its global route read setup at -17.2 ps (full-7: -34.9 ps), and on the routed
layout's extraction no clock-gate enable had under 10 ps of setup slack. The
post-route repair then reached setup +5.0 ps in its own timing, but hold
stopped at -6.7 ps on 75 ingress beat registers at SS (RSZ-0064), whose clocks
now come 81 ps after the port budgets' reference register on the early-late
split. The repair's detailed route was stopped after 52 minutes, in its second
pass, so that the session could land, and full-9 has no final layout. It has
not been through sign-off, so the targets table stays with full-8's run.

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

The figures come from the whole sign-off run of full-8's final layout
(commit cb1db52, RTL 6e7987d, runs/full-pass-8.rst), unless the row names
another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput on the sustained workload | 64 GB/s | 64.0 GB/s | bench `+test=workload`, sign-off of full-8 |
| Hit latency | 7 cycles | 6 cycles | bench `+test=latency`, same |
| Power at the workload | none (the IR limit is judged at it) | 147.2 mW | sign-off of full-8 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass | sign-off of full-8 (full-5: 99.7% lines, 99.2% branches, 96.7% of mutants, 90% of control mutants) |
| Gate-level simulation, equivalence, structure, crossings, rtl | pass | pass | sign-off of full-8 (structure with the allowances in signoff/pru.toml) |
| Four-state reset simulation | no unknown control output | pass (2,874 samples) | `make four-state`, RTL 6576369 |
| Setup at SS, `func`, extracted | WNS 0 | -18.1 ps, 8 endpoints, TNS -0.11 ns, all at the ingress port 1 beat gates' enables | sign-off of full-8 |
| Hold, extracted | 0 | +3.9 ps, passes in both modes at every corner | same |
| Slew, capacitance | 320 ps, Liberty | pass | same |
| Port registers from the mean clock | 50 ps at each corner | 73.7 ps at SS (26 of 5,338 over, `u_fetch.r_data[42]`), 54.0 ps at TT (24), 51.5 ps at FF (2) | same |
| Clock-pin slew at TT | 60 ps | 76.0 ps, 14 of 19,836 pins over (`u_egress.head_body[97]`) | same |
| Static IR drop at the workload's power | 2.5% | 2.64% on VDD (at `clkbuf_9_446__f_clk_regs`), 2.79% on VSS (at a balance delay buffer) | same |
| Routing rules, opens and shorts | none | pass (6 of 6 items) | same |
| DRC and LVS of the GDS | clean | pass | same |
| Global-route overflow, router violations | 0, 0 | 0, 0, and 0 after the repair's own route | full-7 and full-8 flow logs |
| Die area | at most 71,600 um2 | 71,599 um2 (218.79 x 327.25 um) | sign-off of full-8 (goals) |
| Standard cells | about 50,000 (locked plan 100,000). The specification corrects this estimate to about 82,000 after synthesis and 92,000 in the layout, with 16 miss entries. | 82,318 after synthesis, 92,546 in the final layout | full-8 |
| Utilization (cells, taps and macros over the core) | 52% within 1 point | 52.7% | `make check-final`, full-8 |
| SLVT share of cells | at most 35% | 0% | same |
| Scan shift through every chain | 17 chains | 17 of 17 (19,822 flops, 2,470 cycles) on the final netlist | `make scan-shift`, full-8 |

### Earlier passes

| Item | full-5 (whole run) | full-6 | full-7 | full-8 (whole run) |
|---|---|---|---|---|
| Outline | 222 x 333 um | 218.79 x 327.25 um | same | same |
| Setup at SS | -51.7 ps, 167 endpoints | -51.2 ps routed | -21.0 ps routed, -49.7 ps final | -18.1 ps final, 8 endpoints |
| Hold | -2.5 ps | -4.0 ps routed | passes final | passes |
| Slew over 320 ps | 49 pins | 69 pins routed | 8 pins final | none |
| Port registers at SS | 73 ps, 7 over | 50.4 ps, 3 over | not judged | 73.7 ps, 26 over |
| Clock-pin slew at TT | 86.5 ps, 1,644 over | 68.4 ps, 7 over | not judged | 76.0 ps, 14 over |
| IR drop VDD, VSS | 3.33%, 3.09% | 2.86%, 3.03% | not judged | 2.64%, 2.79% |
| Records | runs/full-pass-5.rst | runs/full-pass-6.rst | runs/full-pass-7.rst | runs/full-pass-8.rst |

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
| `make final` | clock tree, global and detailed routing, fill, the routed layout as a database of its own (routed/), sign-off's extraction of it (`signoff --only parasitics`), the post-route repair on that extraction (`5_4_repair`: the extraction read before the constraints and every changed net estimated from its placement, rebuffer chains and the buffers below a setup miss's chain removed inside the incremental global route and that net buffered again for timing, slew, setup, hold in function and shift, slew again, setup and hold once more, legalized, routed globally again, and stopped if any net has neither a wire nor guides), its detailed route in a process of its own (`5_5_reroute`), and the final database, netlist and GDS. Each detailed route needs about 40 GB, so nothing else heavy may run beside it |
| `make views` | the hand-off views of the variant's final layout in its results folder, under views/: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode. The layout is taken as it stands, and `make final views` rebuilds it first |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, and the project's checks (floorplan, utilization and SLVT share, scan shift, four-state, proofs) |
| `make eco-src`, `make eco-bench` | the low-credit revision's RTL and testbench, made by applying the patches in eco/ to a copy in build/eco/src, and its bench (`signoff run signoff/pru_eco.toml --only lock,design,bench`) |
| `make eco-synth`, `make eco-place`, `make eco-final` | the low-credit revision in the flow variant `eco`: synthesis of the patched copy, the ECO on the base's final database with its incremental global route, then detailed route, fill and the final database, netlist and GDS (doc/spec.rst, Layout ECO); `make eco-scan-shift` shifts through every chain of its netlist |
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
On a clean clone of commit 7b9db0e with an empty HOME it passed in 3,409 s,
while the same machine ran full-6's tree and global route at 8 threads and two
other layout jobs; synthesis through placement took 2,844 s of it. The run
before the parts were made parallel took 2,198 s on a quiet machine. CI is
over the 20 minutes aimed at, bound by timing-driven global placement (about
1,400 to 1,700 s), whose settings are part of the signed flow. `build/` holds every generated file and is not committed.

## Open items

- `make signoff` from a clean checkout does not fit in one session here, and
  its wall time is not measured. The whole sign-off run of full-8's final
  layout took 3 h 02 min at 7 cores (peak 13.1 GB in one process), bound by the routing rules check,
  IR drop (done after 2 h 40 min) and the timing audit behind clocks (2 h 27
  min), and the flow from the clock tree to the final layout takes about 4.5 h
  (in full-9: tree 41 min, global route 24 min, detailed route 1 h 42 min,
  the routed final database and its extraction 36 min, the repair 16 min, and
  the repair's detailed route, 1 h 01 min in full-8, peak 40.9 GB).
- Setup misses at the enables of the ingress port 1 beat gates' copies
  (`ing1_valid` to `u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy7/ENA`):
  -18.1 ps at SS on 8 endpoints (TNS -0.11 ns) on full-8's final layout, the
  last one signed. The input arrives 450 ps after the mean clock, the
  enable's logic takes 190 ps and its tree 144 ps to 20 gate copies (125 ps
  of slew at the enable), the copy's clock pin leads its registers by the
  gate's delay, and the gate's setup is 86 ps. Attempts: 40 um gate groups
  (full-7, -21.0 ps routed), rebuffer chains removed (full-7 final), the
  enable's tree rebuilt for timing (full-8, -18.1 ps), and in full-9 the
  gates fed from the ingress ports aimed 20 ps late with every enable under
  10 ps of slack driven by local buffers in the repair. On full-9's routed
  extraction no enable was under 10 ps, and the repair's own timing read
  setup +5.0 ps. Sign-off has not judged full-9.
- Hold on full-9: the repair stopped at -6.7 ps at SS on 75 ingress beat
  registers (`ing1_data[70]` to `u_ingress1.g_slot[1].beat1_data[70]`,
  RSZ-0064 with 346 ps of setup slack on the same path). Those registers'
  clocks run through the late-aimed gates and two balance delay buffers, and
  hold at SS sees them 81 ps after the early reference register. The repair
  stage now puts a delay buffer ahead of each register pin that hold repair
  leaves under its margin; an earlier form of that step took full-9's hold to
  +0.52 ps with 35 buffers in the repair's own timing (runs/full-pass-9.rst),
  and the stage in the repository has not been run.
- Port registers stood up to 73.7 ps from the mean clock at SS (26 of 5,338,
  `u_fetch.r_data[42]`), 54.0 ps at TT and 51.5 ps at FF, and clock pins
  reached 76.0 ps of slew at TT on 14 pins (`u_egress.head_body[97]`), on
  full-7's tree (full-8's sign-off). The worst slews hung on a leaf placed
  halfway between its registers and a dummy load of the tree builder, and on
  a `pclk` leaf at one end of its registers. full-9's tree has no dummy
  loads, brings `pclk` leaves to their registers and holds port registers to
  12 ps at its estimate; it is not yet judged by sign-off. The gated
  registers of the 374 late-aimed gates stand about 20 ps behind the mean by
  design.
- Static IR drop was 2.64% on VDD and 2.79% on VSS against 2.5% on full-7's
  tree (full-6: 2.86% and 3.03%). The worst spots are clock cells, a leaf
  buffer in the north half (`clkbuf_9_446__f_clk_regs` at 136, 212 um) and a
  balance delay buffer near the east edge (174.8, 105.8 um). The drop is broad
  (the thousandth worst node of VDD at 14.2 mV against the 17.5 mV limit), so
  a few hot spots carry the miss. full-9's tree drops 292 dummy loads and
  spreads its taps, and adds 1,156 delay buffers; it is not yet judged.
- The flow's `read_constraints` reads the SDC inside
  `sta::with_output_to_variable`, which would hide an error raised in the
  SDC; the early check and sign-off read it on their own. Changing it
  rebuilds every stage from synthesis, so it waits for the next pass from
  synthesis.
- The bench's core-reset run read `ID` only in the first cycle after each
  reset, where an error response with data 0 is also correct, and a wrong `ID`
  value in the low-credit copy passed it. It now reads `ID` again after that
  first access, where the interface says an access is served normally; on a
  copy of the RTL with `ID` set to 5052_0102 the run fails three times, once
  after each of its core resets, and on the base RTL the bench passes (16 of
  16 items).
- The scan and four-state simulations need Icarus Verilog 13. CI checks for
  it.
- Bench mutants that survive: the reset value of a context-queue flag
  (pru_reserve.v, line 196) and the condition that loads a miss list's head
  (pru_mshr.v, line 221), which `make proofs` shows cannot change the
  design's behaviour (runs/mutant-105.rst, runs/mutant-109.rst), and a
  pending-buffer write enable held on during a replay's read, which changes
  no output by reasoning. Its whole-unit proof is undecided and stands open
  as `pending_reread` in signoff/pending. With the list invariants of
  `make proofs-open`, 12 of its 18 groups pass and 6 stay undecided
  (runs/mutant-18.rst).
