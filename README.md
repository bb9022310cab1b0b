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
routed layout of full-3.

The design is **not signed off**. The RTL is frozen (see below). The third
full pass (full-3) reached GDS with a clean detailed route and passed every
layout check of sign-off that reads the database and GDS (placement, macros,
grid, corners, drc, lvs), but its final netlist could not be read by the
netlist checks, and it misses setup, hold, port skew and clock slew. The
fourth (full-4) carries the fixes for the netlist, the test-mode slew and the
scan-out buffers, and the last RTL change. Every open item stands in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 6576369. The last change took the ingress
clock-gate enables from four gates after the port to two (runs/full-pass-3.rst),
and Yosys proves the changed module equivalent to the one before. Further
changes to the function go through the ECO flow.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput on the sustained workload | 64 GB/s | 64.0 GB/s | bench `+test=workload`, RTL 6576369 (build/signoff/rtl2) |
| Hit latency | 7 cycles | 6 cycles | bench `+test=latency`, same |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass, 99.7% and 99.2%, 29 of 30 and 18 of 20 | whole sign-off run of full-3, RTL 697d380 |
| Four-state reset simulation | no unknown control output | pass | `make four-state`, RTL 697d380 |
| Setup at SS, `func`, extracted | WNS 0 | -148 ps, 397 endpoints | sign-off of full-3 (runs/full-pass-3.rst) |
| Hold at FF, extracted | 0 | -59 ps, 230 endpoints; output hold -43 ps | same |
| Port registers from the mean clock | 50 ps at each corner | 186 ps at SS, 294 of 5,338 over | same |
| Clock-pin slew at TT | 60 ps | 146 ps, 2,739 of 19,655 pins over | same |
| Global-route overflow, router violations | 0, 0 | 0, 0 | full-3 |
| DRC and LVS of the GDS | clean | pass | sign-off of full-3 |
| Standard cells | about 50,000 (locked plan 100,000) | 88,693 in the final layout, 79,564 after synthesis | full-3 |
| Utilization (cells, taps and macros over the core) | 52% at the final outline | 50.5% (36,529 um2 of 72,396) | `make check-final`, full-3 |
| SLVT share of cells | at most 35% | 0% | same |
| Scan shift through every chain | 17 chains | 17 of 17 on the placed netlists; the final netlist of full-3 could not be compiled | runs/scan-shift.rst |
| Workload power and IR drop | see the requirements | no result, since the final netlist of full-3 could not be read | |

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
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, and the project's checks (floorplan, utilization and SLVT share, scan shift, four-state, proofs) |
| `make proofs` | the k-induction proof on the miss list that settles mutant 109, beside two damaged copies that must fail |
| `make model` | the Murphi models (outside CI, about six minutes) |

Stages are rebuilt when the content of their inputs changes, and every stage
saves its database. `THREADS` sets the flow's thread count (8 by default) and
`ROUTE_THREADS` that of detailed routing (10);
results repeat exactly only at a fixed count. CI took 35 minutes on a clean
clone at the last landing, most of it in timing-driven global placement, so it
is over the 20 minutes aimed at. `build/` holds every generated file and is not committed.

## Open items

- Setup misses by 148 ps on extracted parasitics (full-3). After the ECO
  round's repair the worst were the second-beat clock-gate enables of
  ingress 1, whose clock pins sit a gate delay ahead of their registers and
  whose setup time is 83 ps. In full-4 the RTL change takes two gates off
  that path, and four `rebuffer` cells left in series by setup repair cost
  another 80 ps there; the ECO stage should remove such chains before repair.
- Hold passes in the flow (+4.9 ps on the global-route estimate) but misses
  by 59 ps on sign-off's parasitics, so hold must be repaired on them in the
  ECO stage (`make eco_fix` with `ECO_SPEF_SLOW` and `ECO_SPEF_FAST`). The
  ECO round of full-3 repaired it with 399 buffers and was killed for memory
  in its detailed route (40 GB), with synthesis and sign-off beside it.
  Detailed routing must run alone.
- Clock-pin slew reaches 146 ps at TT against 60, from clock-gate copies
  whose groups span two clusters of registers (up to 164 um). The split in
  flow/scripts/icg_clone.tcl should cut at the widest gap, not at multiples
  of 16.
- 294 port registers are more than 50 ps from the mean clock. They hang on
  tree nets that also drive buffers, which the leaf balance leaves alone.
- The whole sign-off run of full-3 was stopped in its `routing` check for
  memory, so `routing`, `record`, `levels`, `goals` and `faults` have no
  result yet. It takes over 75 minutes, most of it in the timing audit.
- The locked limits plan 100,000 cells while the requirements say about
  50,000. The row `cells_requirement` in `signoff/pending` carries the figure.
- The scan and four-state simulations need Icarus Verilog 13. CI checks for
  it.
- Bench mutants that survive (RTL 697d380): a pending-buffer write enable
  during a replay's read and a reset value of a context-queue flag, both
  changing no output by reasoning (the prover could not model the RTL), and
  the condition that loads a miss list's head (pru_mshr.v, line 221), which
  `make proofs` shows cannot change the design's behaviour (runs/mutant-109.rst).
