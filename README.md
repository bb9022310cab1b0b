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
congestion map is doc/images/congestion.png.

The design is **not signed off**. The RTL passes its testbench and is placed
on the designed floorplan within the placement target (t2e, -12 ps). The first
full pass (full-1, on the earlier RTL of place-5) reached global route, and its
detailed route was stopped in its second iteration. The second (full-2, on t2e)
has a clock tree. No check of sign-off has a result on a final layout yet, and
RTL freeze has not been declared. Every open item stands in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput on the sustained workload | 64 GB/s | 64.0 GB/s | bench `+test=workload`, RTL 697d380, testbench 6fbcdc9 |
| Hit latency | 7 cycles | 6 cycles | bench `+test=latency`, same |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass, 99.7% and 99.2%, 29 of 30 and 18 of 20 | `make bench`, same |
| Four-state reset simulation | no unknown control output | pass | `make four-state`, RTL 697d380 |
| Setup at SS, `func`, after placement | WNS 0 (placement target -50 ps) | -12 ps, TNS -0.2 ns | runs/place-6.rst (t2e) |
| Hold at SS, ideal clocks, after placement | 0 | +19 ps | runs/place-6.rst (t2e) |
| Setup at SS after global route | WNS 0 | -297 ps, no setup repair, earlier RTL | runs/full-pass-1.rst (full-1) |
| Hold at FF after global route | 0 | +0.3 ps | runs/full-pass-1.rst (full-1) |
| Global-route overflow | 0 | 0 | runs/full-pass-1.rst (full-1) |
| Standard cells | about 50,000 (locked plan 100,000) | 79,564 after synthesis (t2e); 124,310 at global route of full-1 | runs/place-6.rst, runs/full-pass-1.rst |
| Outline | 1.5:1, 52% utilization | 222 x 333 um, 49.8% after placement (place-5), 54% at global route (full-1) | runs/place-4.rst, runs/full-pass-1.rst |
| Scan shift through every chain | 17 chains | 17 of 17 on the placed netlists | runs/scan-shift.rst |
| Port budgets, clock skew, IR drop, SLVT share, DRC, LVS | see the requirements | no final layout yet | |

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
OpenROAD and Yosys, Verilator, Icarus Verilog 13 or later, jq, and `rumur` for the protocol
models (`apt-get install rumur`). Only a SIGNOFF PASS from `signoff` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement, the early constraint check, the floorplan and scan check, and the four-state reset simulation |
| `make bench` | `signoff run signoff/pru.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis through scan stitching, with the placed design's checks |
| `make final` | clock tree, global and detailed routing, fill, the final database, netlist and GDS |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, and the project's checks (floorplan, utilization and SLVT share, scan shift, four-state) |
| `make model` | the Murphi models (outside CI, about six minutes) |

Stages are rebuilt when the content of their inputs changes, and every stage
saves its database. `THREADS` sets the flow's thread count (8 by default);
results repeat exactly only at a fixed count. `make ci` took 49 minutes on a
clean clone, most of it in timing-driven global placement, so it is over the
20 minutes aimed at. `build/` holds every generated file and is not committed.

## Open items

- Placement timing meets its target at -12 ps (t2e). Global route reads
  -55 ps, and the limit is the cycle-5 credit compare, then the miss entries'
  allocation registers and the egress queue head (runs/place-6.rst).
- The clock tree is the main open item. On t2e (full-2) it spreads the
  register clocks from 426 to 584 ps at SS, needed 29,000 hold buffers, and
  takes setup from -12 ps at placement to -286 ps, worst at clock-gate enables
  and SRAM write data. It will also fail sign-off's 30 ps bound on port
  registers. Clock gates beside their registers, balanced port registers and
  scan chains ordered by clock branch are the next steps
  (runs/full-pass-1.rst, runs/full-pass-2.rst).
- Setup repair after the tree made no progress with both corners loaded, so
  it is left to the routed database.
- Detailed routing of full-1 (124,310 cells) ended its first iteration with
  34,204 violations at 41 GB and was stopped in the second at 44 GB of the
  machine's 47. It should start again only once the tree and hold buffers
  are mended.
- The locked limits plan 100,000 cells while the requirements say about
  50,000. The row `cells_requirement` in `signoff/pending` carries the figure.
- The scan and four-state simulations need Icarus Verilog 13. CI checks for
  it.
- Bench mutants that survive (RTL 697d380): a pending-buffer write enable
  during a replay's read and a reset value of a context-queue flag, both
  changing no output by reasoning (the prover could not model the RTL), and
  the condition that loads a miss list's head (pru_mshr.v, line 221), which
  still needs a better test.
