Low-credit ECO trial on the base's global route (eco-trial-grt12)
==================================================================

A trial of the ECO stage (``flow/scripts/eco_lowcredit.tcl``) on the base's database after
global routing (``5_1_grt.odb``), to find and test a fix for three kinds of sign-off failure of
the low-credit revision on the layout of RTL 0d993c8, reported from ``make signoff`` on a clean
checkout of commit 42adcf6:

- equiv: 1 of 19,830 registers' next states differ from the synthesised netlist,
  ``u_fault_log.head_record[61]``;
- record: ``eco_instances`` 129 against the recorded 124;
- gatesim on the final netlist: ``test=nack_log,low_credit`` (no low-credit record for a paste
  that left 2 credits), ``test=flush`` and ``test=random,seed=1`` (records of kind 4 where kind 6
  is due).

Set-up
------

The base was rebuilt from synthesis at RTL 0d993c8 with the flow of commit 42adcf6
(``make FLOW_VARIANT=base final``, 8 threads); the trial took a copy of its ``5_1_grt.odb``
and ran the ECO stage on it through the flow's ``run`` target in variants of its own
(``FLOW_VARIANT=ecotrial`` and ``ecotrialold``, 2 threads, ``ECO_BASE`` set to the copy). Each
result was copied to its variant's ``6_final.odb`` and judged by sign-off alone
(``signoff run signoff/pru_eco.toml -D variant=... --only equiv`` and ``--only gatesim``), with
``make FLOW_VARIANT=base eco-synth`` as the synthesised netlist. Only the netlist is judged:
the trial's layout is not routed, and its cell count differs from a final layout's in the
reconnected cells (7,091 here, all from the supply pins that the stage's ``global_connect``
joins on a database of this stage) but not in the cells added.

Cause
-----

A probe of the synthesised netlist (``2_6_scan.odb``) followed the log macro's write data
``wd_in[60:62]`` back through buffers and inverters to the gate that makes each bit of
``queue_out``, and searched the head register's next-state cone for that gate's net, 6 levels
deep::

    bit 60 root u_fault_log.queue_out\[60\] inv 0 driver _087816_ AOI22x1_ASAP7_75t_R
      head u_fault_log.head_record\[60\]$_SDFFE_PP0P_ D _021769_ reaches root: 1
    bit 61 root u_fault_log.queue_out\[61\] inv 0 driver _087786_ AND2x2_ASAP7_75t_R
       load u_fault_log.u_log.u_macro fakeram_256x64/wd_in[61]
      head u_fault_log.head_record\[61\]$_SDFFE_PP0P_ D _021768_ reaches root: 0
    bit 62 root u_fault_log.queue_out\[62\] inv 0 driver _088553_ AOI21x1_ASAP7_75t_R
      head u_fault_log.head_record\[62\]$_SDFFE_PP0P_ D _021767_ reaches root: 1

The stage moved every load of the gate that feeds ``wd_in[61]`` and ``wd_in[62]`` to the new
kind value, on the premise that the head register's bypass takes the same net. In this
synthesis the head register's bit 61 has a select of its own, so on a bypass it loaded the
old bit 61, and a low-credit record (kind 0, made kind 6) read from the head register as kind
4 (``400642000000028b``, ``40040f0000000945``).

The stage of commit 42adcf6 on the trial database gives the reported figures and failures::

      1 loads of u_fault_log.queue_out\[61\] to eco_log_kind_61_out
      1 loads of u_fault_log.queue_out\[62\] to eco_log_kind_62_out
    eco_instances 129 (limit 150)
    FAIL  equiv        5 of 6 items passed, 112 s
            fail registers: 1 of 19830 registers' next states differ from the synthesised netlist: u_fault_log.head_record[61]
    FAIL  gatesim      21 of 24 items passed, 441 s
            fail final/test=nack_log,low_credit: fails from seed1, seed2, seed3, ones: BENCH FAIL at 66973.370 ns, cycle 66973: 0 low-credit records for window 000080f0 for the paste that left 2 credits, expected 1, ...
            fail final/test=flush: fails from seed1, seed2, seed3, ones: BENCH FAIL at 8153.370 ns, cycle 8153: record 400642000000028b was not expected, ...
            fail final/test=random,seed=1: fails from seed1, seed2, ones: BENCH FAIL at 17563.370 ns, cycle 17563: record 40040f0000000945 was not expected, ...

Fix
---

Each use of ``queue_out`` is now changed where it is taken, whatever form the synthesis gives
it. The macro's pins ``wd_in[62:61]`` take their old nets OR the NOR of bits 62 to 60. The head
register's next state of bits 62:61 becomes its old one OR that NOR while the register loads
``queue_out``: log count 0, queue count not 0, the core reset released and no pop of a valid
head. These are made from the registers' inverted outputs (an AND5, three AND4s, two NOR2s)
and fed to an AO21 at each of the two registers. The result equals the patched RTL's next
state in every state, not only in reachable ones, since the OR acts exactly where the RTL
loads ``queue_out``. Eight cells more than before::

      u_fault_log.u_log.u_macro/wd_in[61] from u_fault_log.queue_out\[61\] to eco_log_kind_61_out
      u_fault_log.u_log.u_macro/wd_in[62] from net12845 to eco_log_kind_62_out
      u_fault_log.head_record\[61\]$_SDFFE_PP0P_/D from _065394_ to eco_log_head_kind_61_out
      u_fault_log.head_record\[62\]$_SDFFE_PP0P_/D from _065383_ to eco_log_head_kind_62_out
    eco: 137 cells added, 0 moved, 0 removed, 7091 reconnected (0 of them spare cells), 10237 nets rerouted
    eco_instances 137 (limit 150)
    worst slack max 100.23
    worst slack min -58.14
    eco worst setup through new cells: 173.04
    eco worst hold through new cells: 40.21
    slew violations 0, capacitance 0, fanout 0
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  gatesim      24 of 24 items passed, 380 s

The slack figures are the stage's own, on global-route estimates of a layout before clock
repair, routing and repair; the worst hold there (-58.14 ps) passes through no new cell.

Status
------

The fix passes equiv and gatesim on the trial's netlist, where the stage before it fails both
as reported. The ECO on the base's final layout, its route and sign-off are recorded in the
README's status and open items.
