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

Status
------

The detailed route was running (first iteration at 80% after 11 min 19 s, 39.1 GB) when the
session had to land, and it was stopped; the threshold fix, the final database, the project
checks and the whole sign-off run are not made.
