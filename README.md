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

![placement density of the placed block, north up, bank 0 SRAMs along the north edge, bank 1 along the south, pending buffer in the middle band](doc/images/placed.png)

The picture is the placement density of t2e on the 222 x 333 um outline,
drawn by `make place-report` (flow/scripts/place_report.tcl). Its global-route
congestion map is doc/images/congestion.png, and doc/images/routed.png is the
routed layout of full-4.

The design is **not signed off**. The RTL is frozen (see below). The fourth
full pass (full-4, flow variant `r2`) reached GDS with a clean detailed route,
and its sign-off run (build/signoff/r2) passed the function, netlist and
layout checks: bench, coverage, mutants, gate-level simulation, equivalence
with synthesis and with the RTL, structure, crossings, placement, grid,
macros, corners, parasitics, power, drc and lvs. It misses setup by 51 ps and
hold by 16 ps (44 ps in shift), IR drop (4.8% against 2.5%) and slew on 155
pins, and full-3 missed port skew and clock slew. Every open item stands in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 6576369. The last change took the ingress
clock-gate enables from four gates after the port to two (runs/full-pass-3.rst),
and Yosys proves the changed module equivalent to the one before. Further
changes to the function go through the ECO flow.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput on the sustained workload | 64 GB/s | 64.0 GB/s | bench `+test=workload`, RTL 6576369, sign-off of full-4 |
| Hit latency | 7 cycles | 6 cycles | bench `+test=latency`, same |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass, 99.7% and 99.2%, 29 of 30 and 18 of 20 | sign-off of full-4 |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | sign-off of full-4 (structure with the allowances in signoff/pru.toml) |
| Four-state reset simulation | no unknown control output | pass | `make four-state`, RTL 6576369 |
| Setup at SS, `func`, extracted | WNS 0 | -51 ps, 279 endpoints, TNS -2.4 ns | sign-off of full-4 (runs/full-pass-4.rst) |
| Hold, extracted | 0 | -15.5 ps in `func`, -43.5 ps in `shift` | same |
| Port registers from the mean clock | 50 ps at each corner | 186 ps at SS, 294 of 5,338 over | sign-off of full-3 |
| Clock-pin slew at TT | 60 ps | 146 ps, 2,739 of 19,655 pins over | same |
| Static IR drop at the workload's power | 2.5% | 4.78% on VDD, 4.48% on VSS | sign-off of full-4 |
| Global-route overflow, router violations | 0, 0 | 0, 0 | full-4 |
| DRC and LVS of the GDS | clean | pass | sign-off of full-4 |
| Standard cells | about 50,000 (locked plan 100,000) | 87,985 in the final layout, 79,564 after synthesis | full-4 |
| Utilization (cells, taps and macros over the core) | 52% at the final outline | 50.4% (36,512 um2 of 72,396) | `make check-final`, full-4 |
| SLVT share of cells | at most 35% | 0% | same |
| Scan shift through every chain | 17 chains | 17 of 17 (19,641 flops) on the final netlist | `make scan-shift`, full-4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | self-checking testbench and its reference model |
| `model/` | Murphi models of the miss, replay and flush protocol |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `flow/` | ORFS synthesis settings, constraints by mode, and the project's Tcl stages |
| `scripts/` | project checks that sign-off does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), ORFS with
OpenROAD and Yosys, Verilator, Icarus Verilog 13 or later, jq, SymbiYosys with Yices for
`make proofs`, and `rumur` for the protocol
models (`apt-get install rumur`). Only a SIGNOFF PASS from `signoff` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the proofs, the flow through placement, the early constraint check, the floorplan and scan check, and the four-state reset simulation |
| `make bench` | `signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis through scan stitching, with the placed design's checks |
| `make final` | clock tree, global and detailed routing, fill, the final database, netlist and GDS |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, and the project's checks (floorplan, utilization and SLVT share, scan shift, four-state, proofs); `SIGNED=eco` signs the layout after its timing ECO round |
| `make final FLOW_VARIANT=eco` | the timing ECO round: sign-off's extraction of the base layout (`signoff --only parasitics`), then rebuffer chains removed, setup, hold (function and shift) and slew repaired on it, legalized and routed again |
| `make power-sources` | the bump feed points for IR drop, written from the power grid into signoff/power_sources.toml |
| `make proofs` | the k-induction proof on the miss list that settles mutant 109, beside two damaged copies that must fail |
| `make model` | the Murphi models (outside CI, about six minutes) |

Stages are rebuilt when the content of their inputs changes, and every stage
saves its database. `THREADS` sets the flow's thread count (8 by default) and
`ROUTE_THREADS` that of detailed routing (10);
results repeat exactly only at a fixed count. CI took 35 minutes on a clean
clone at the last landing, most of it in timing-driven global placement, so it
is over the 20 minutes aimed at. `build/` holds every generated file and is not committed.

## Open items

- Setup misses by 51 ps on sign-off's parasitics (full-4), all on the
  enables of the ingress clock-gate copies: the port's valid arrives after
  450 ps of input delay, the gate's setup time is 83 ps, and four `rebuffer`
  cells that setup repair left in series on the path cost 80 ps. The ECO
  stage should remove such chains before it repairs.
- Hold misses by 15.5 ps in `func` and 43.5 ps in `shift` (scan inputs) on
  sign-off's parasitics, while the flow read +4.9 ps on its global-route
  estimate. Hold must be repaired on sign-off's parasitics in the ECO stage
  (`make eco_fix` with `ECO_SPEF_SLOW` and `ECO_SPEF_FAST`). The ECO round of
  full-3 did so with 399 buffers and was killed for memory in its detailed
  route (40 GB) with synthesis and sign-off beside it: detailed routing and
  the ECO round must run alone.
- Static IR drop is 4.78% on VDD and 4.48% on VSS against 2.5%, worst at the
  tag SRAMs in the south-west and north-west corners, fed from the bump grid
  of signoff/power_sources.toml.
- Slew exceeds 320 ps on 155 pins: long scan links that the reorder by leaf
  created (550 ps on SI) and `test_mode` at the clock-gate copies (467 ps at
  TT).
- Clock-pin slew reached 146 ps at TT against 60 in full-3, from clock-gate
  copies whose groups span two clusters of registers (up to 164 um). On
  full-4's placement a split at the widest gap, tried alone, gives 1,370 gates
  with group half-perimeters of 21 um median, 47 um at the 99th percentile and
  82 um at most, against 30, 84 and 179 um now; it is not yet in the flow.
- 294 port registers were more than 50 ps from the mean clock in full-3. They
  hang on tree nets that also drive buffers, which the leaf balance leaves
  alone.
- A whole sign-off run takes over 75 minutes, most of it in the timing
  audit. The runs of full-3 and full-4 were stopped before they ended, so
  `routing` and `record` have no result, and `clocks`, `sdc`, `constrained`
  and `exceptions` have full-3's.
- The locked limits plan 100,000 cells while the requirements say about
  50,000. The row `cells_requirement` in `signoff/pending` carries the figure.
- The scan and four-state simulations need Icarus Verilog 13. CI checks for
  it.
- Bench mutants that survive: a pending-buffer write enable during a replay's
  read and a reset value of a context-queue flag, both changing no output by
  reasoning (the prover could not model the RTL), and the condition that
  loads a miss list's head (pru_mshr.v, line 221), which `make proofs` shows
  cannot change the design's behaviour (runs/mutant-109.rst).
