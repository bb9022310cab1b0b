Low-credit ECO on full-12's final layout (eco-4)
================================================

The low-credit revision laid out as the ECO of the specification's section Layout ECO on the
base's final layout of the RTL of commit 0d993c8 (full-12, runs/full-pass-12.rst), with the
ECO stage of commit 2290cdc, whose fault-log part changes each use of ``queue_out`` where it
is taken (runs/eco-trial-grt12.rst).

Base
----

The build folder of this machine started empty, so the base was built again from synthesis
at the flow of commit 42adcf6 (``make FLOW_VARIANT=base final``, 8 threads, route 10):
02:16 to 06:39, 4 h 23 min (placement 02:34, tree 02:49, global route 03:08, detailed route
04:00, repair 04:32, reroute 05:03, last-violation fix 05:30, last route 06:00, clock fix
06:06, clock route and final database 06:39). The clock fix's summary is full-12's to the cell::

    clock fix: 0 port moves, 152 slew fixes, 22 leaf buffers moved; 174 cells changed, 427 nets rerouted

The patched copy was synthesized at 02:20 (``make FLOW_VARIANT=base eco-synth``).

ECO stage
---------

``make FLOW_VARIANT=base eco-place`` (06:39 to about 06:44)::

    bank 0 reset copy net16934, driver 3.8 um from the log's input stage
    bank 1 reset copy net16926, driver 5.2 um from the log's input stage
      u_fault_log.u_log.u_macro/wd_in[61] from u_fault_log.queue_out\[61\] to eco_log_kind_61_out
      u_fault_log.u_log.u_macro/wd_in[62] from net12845 to eco_log_kind_62_out
      u_fault_log.head_record\[61\]$_SDFFE_PP0P_/D from _065394_ to eco_log_head_kind_61_out
      u_fault_log.head_record\[62\]$_SDFFE_PP0P_/D from _065383_ to eco_log_head_kind_62_out
      u_apb.return_data\[0\]$_SDFFCE_PN0P_/D to eco_apb_id_read_out, ID decode _066477_
    eco: 137 cells added, 0 moved, 0 removed, 12 reconnected (0 of them spare cells), 446 nets rerouted
    eco_instances 137 (limit 150)
    worst slack max 100.70
    worst slack min -57.30
    eco worst setup through new cells: 203.04
    eco worst hold through new cells: 40.21
    slew violations 0, capacitance 0, fanout 0

The worst hold at the stage's global-route estimate passes through no new cell (the port path
of runs/eco-full9.rst, which the base meets on extracted parasitics). No spare cell is taken:
none stands within 40 um of the cells that drive its inputs on this base.

The stage's netlist, copied to a variant of its own (``ecoreal``) and judged by sign-off alone
(``signoff run signoff/pru_eco.toml -D variant=ecoreal --only equiv,gatesim -j 4``)::

    PASS  equiv        6 of 6 items passed, 58 s
    PASS  gatesim      24 of 24 items passed, 413 s

The detailed route, the threshold fix and the final database follow
(``make FLOW_VARIANT=base eco-final``).

Route, threshold fix and final database
---------------------------------------

``make FLOW_VARIANT=base eco-final``: the detailed route was clean at 07:14
(``router violations: 0``, elapsed 30 min 13 s, peak 40,272 MB); sign-off extracted the routed
layout (``--only parasitics``, 680 s); the threshold fix swapped 9 cells::

    worst slack max -24.60
    ...
    threshold fix: 9 swaps, shortfall under 10 ps 5.06 ps
    worst slack max 6.62
    worst slack min 6.67

and the final database, netlist and GDS were written at 07:32.

Sign-off on the final layout, run alone
(``signoff run signoff/pru_eco.toml --only frozen,goals,equiv,gatesim,record --record -j 10``)::

    PASS  equiv        6 of 6 items passed, 157 s
    PASS  frozen       6 of 6 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 328 s
    ERROR goals        1 of 4 items passed, 0 s
            error bench_throughput_gbps: this run measured no figure bench_throughput_gbps; ...
            error bench_hit_latency_cycles: this run measured no figure bench_hit_latency_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: eco_instances=137

The goals check errs on the three figures that the bench and placement checks measure, which
this run left out; its fourth goal, ``eco_instances`` 137 against 150, passed, and the run
renewed that figure in runs/signoff.csv (124 before, eco-3's).

Timing, run alone beside it (``--only parasitics,slack -j 4``)::

    PASS  parasitics   3 of 3 items passed, 722 s
    PASS  slack        48 of 48 items passed, 723 s
    figures: period_ns=1 setup_slack_ns=0.00523 hold_slack_ns=0.006922

Cells by unit
-------------

The ECO's instances in the final netlist, counted by their name's prefix (``eco_b0``,
``eco_b1``, ``eco_log``, ``eco_apb``): bank 0 64, bank 1 60, fault log 11, APB 2, 137 in
all, none of them a spare.

Status
------

The whole sign-off run of this final layout ended SIGNOFF PASS with 30 checks passing, and
its project checks (``make eco-check-final``, ``make eco-scan-shift``, ``make eco-views``
and ``make eco-shift-hold``) passed, all inside ``make signoff`` at commit 15ba02b
(runs/signoff-12.rst).
