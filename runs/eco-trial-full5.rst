Low-credit ECO on full-5's layout (eco-full5)
=============================================

The low-credit ECO (doc/spec.rst, Layout ECO) was tried on full-5's final database (RTL
6576369, the 222 x 333 um outline), read in place and never written. Its reference netlist
is the synthesis of the same RTL with the patches in eco/ applied (``make eco-synth`` on a
copy of 6576369's rtl/, tb/ and models/), since the egress has changed since full-5. The
commands, at 4 threads::

    make eco-synth ECO_VARIANT=eco-full5 LOW_CREDIT=build/eco-full5 THREADS=2
    make eco-place ECO_VARIANT=eco-full5 LOW_CREDIT=build/eco-full5 THREADS=4 \
        ECO_BASE=build/flow/results/asap7/pru/full5/6_final.odb
    make build/flow/results/asap7/pru/eco-full5/5_2_eco_route.odb ... ROUTE_THREADS=4

What the ECO must build
-----------------------

Both syntheses hold the same 19,825 registers, so no flop is added. ABC maps the whole
design again, and the cell count moves by 676 (79,720 to 80,396) in every unit, so the
cells that differ are not the change. The change is found by proving full-5's own layout
against the patched synthesis (``signoff ... -D variant=full5 --only equiv``), which fails
where the function differs::

    fail registers: 38 of 19650 registers' next states differ from the synthesised netlist: u_fault_log.head_record[61], u_fault_log.head_record[62], g_bank[0].u_bank.u_ctx_update.g_queue[0].data[123], ...
    fail macros: 2 of 2591 macro inputs differ from the synthesised netlist: u_fault_log.u_log.u_macro/wd_in[61], u_fault_log.u_log.u_macro/wd_in[62]

The points are the write-queue data bit 123 of both banks (16), ``s5_context[123]`` of both
banks, the record valid and kind bit 1 of both banks in the log's input stage, and
``queue_out[62:61]`` at the log macro and the head register. The 16 egress registers in the
list only follow ``s5_context[123]``, which is unmatched until its own input is right.

Spares and timing
-----------------

The first script used every spare of the right type and placed each new cell at the middle
of the base cells it connects to. Its slack at global route was -1,341 ps: the spares stand
beside the context write data, 50 um (bank 1) to 120 um (bank 0) from the cycle-5 registers,
and new cells with no base neighbour fell back to bank 0's spares, 270 um from bank 1. Each
later step kept the function and changed where cells stand and how the ANDs are ordered.
Slack is the worst of the six changed endpoints at global route, at SS in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 6 64 10 10 10

   * - run
     - change
     - spares
     - added
     - ECO slack
   * - 1
     - every spare used, cells at the middle of their base neighbours
     - 32
     - 69
     - -1,341 ps
   * - 2
     - spares within 40 um only, cells placed by the pull of their pins, new inverters beside the registers
     - 0
     - 120
     - -33 ps
   * - 3
     - carries may take spares within 130 um, inverters of the base beside a register reused
     - 18
     - 97
     - -196 ps
   * - 4
     - carries within 80 um, a cell that feeds a register stands beside it, AND5x2 and AO32x2 on the long wires
     - 9
     - 102
     - -48 ps
   * - 5
     - the no-credit compare and the hit enter the last ANDs, the record has its own AND5x2
     - 9
     - 106
     - +95 ps

In run 3, bank 0's carry went to a spare 110 um away and back (``eco_b0_carry_1`` 209 ps,
``spare_b0_17`` 128 ps), and the record kind missed by 196 ps. In run 4 the slowest path was
bank 1's updated flag, behind ``hit_warn`` driving both the flag and the long wire to the
fault log::

     51.13  685.15 ^ eco_b1_acked/Y (NOR2x1_ASAP7_75t_R)
    131.06  816.20 ^ eco_b1_few_high/Y (AND5x1_ASAP7_75t_R)
    170.71  986.92 ^ eco_b1_hit_warn/Y (AND5x2_ASAP7_75t_R)
    112.62 1099.54 ^ eco_b1_flag_next/Y (OR2x2_ASAP7_75t_R)
    ...
    -48.29   slack (VIOLATED)

Run 5 with the carry form chosen by the inverted input the base has beside its register
(611a11b) is the committed script. It gives the same count. Over the whole design the flow's
estimate at global route reads +51.2 ps of setup and -44.1 ps of hold (the runs table). Its
own log (5_1_eco.log)::

    eco: 106 cells added, 0 moved, 0 removed, 17 reconnected (9 of them spare cells), 250 nets rerouted
    eco_instances 106 (limit 150)
    g_bank[0].u_bank.u_ctx_update.s5_context[123]$_SDFFE_PP0N_/D (SDFHx1_ASAP7_75t_L) 1184.23  911.74  272.49 (MET)
    u_fault_log.stage_valid[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1154.36 1000.77  153.59 (MET)
    u_fault_log.stage_info[21]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1153.52 1005.28  148.25 (MET)
    g_bank[1].u_bank.u_ctx_update.s5_context[123]$_SDFFE_PP0N_/D (SDFHx1_ASAP7_75t_L) 1152.53 1055.03   97.50 (MET)
    u_fault_log.stage_valid[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1152.55 1040.11  112.44 (MET)
    u_fault_log.stage_info[45]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1159.42 1033.09  126.33 (MET)

With parasitics estimated from placement instead, the changed endpoints keep at least
46.6 ps of hold (``wd_in[62]`` of the log macro), while bank 1's updated flag reads -67 ps of
setup, so that path has the least margin. Extracted timing comes only after the detailed
route. Legalization moved the new cells by 1.4 um at most, with every base cell locked. Bank 0
uses no spare, since its spares are all beyond 80 um. The base's agreement bits and its
no-credit AND tree were found and reused in both banks.

Sign-off
--------

The committed script's database after the incremental global route was judged as the layout
(``-D variant=eco-full5-grt``, a link to 5_1_eco.odb, folder /var/cache/eco-layout/so-grt4),
with the same results as run 5 before 611a11b::

    signoff run signoff/pru_eco.toml -D variant=eco-full5-grt -D synth_variant=eco-full5 \
        -D base_variant=full5 --only lock,design,bench,equiv,frozen,placement,goals

==========  ============================================================================
check       result
==========  ============================================================================
lock        pass
design      pass, 14 items
bench       pass, 16 items (the patched bench with the low-credit steps), 64 GB/s, 6 cycles
equiv       pass, 6 items, against the patched synthesis
frozen      pass: ports, pins, pin order, outline, clock tree and placement
placement   pass, 4 items
goals       eco_instances 106 (at most 150), throughput and hit latency pass;
            die_area_um2 73,926 fails against 71,600, which is full-5's outline
==========  ============================================================================

The figures were ``cells_added`` 106, ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``nets_rerouted`` 135. Fill is not counted, since the run removed all
of it before the global route. The scan shift simulation on a netlist written from run 5's
database before 611a11b, whose chains the edit does not touch, passed every chain
(``scripts/scan_shift_sim.sh``, 406 s)::

    SCAN SHIFT PASS: 17 chains, 19641 flops, 2448 cycles

Checks seen to fail
-------------------

The frozen table with start and layout swapped (``-D variant=full5 -D
base_variant=eco-full5-grt --only frozen``) fails::

    fail placement: 106 changes: eco_b0_acked (removed), eco_b0_carry_1 (removed), ...

The script run again on its own result (``ECO_BASE=.../eco-full5/5_1_eco.odb``) stops
before it changes anything::

    Error: eco_lowcredit.tcl, 643 eco_b0_flag_next feeds the flag's own register and other logic

Not done
--------

The detailed route of the ECO was started at 4 threads with 43 GB free. It reached 40% of
its first pass in 33 minutes at 35 GB, with 390 violations, and was then ended from outside
(``Terminated``) when the machine's main flow began its own detailed route. The router works
through the whole die even for this change (about 8 minutes for each tenth of the first pass
at 4 threads), so the stage needs about 90 minutes and 36 GB alone on the machine. It was
started again once the main flow's post-route repair had ended, with 46 GB free. Its first
pass took 74 minutes and left 1,425 violations, and each later pass also visits the whole
die (about 5 minutes for each tenth)::

    [INFO DRT-0199]   Number of violations = 1425.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 1052 violations.
        Completing 50% with 748 violations.

At that rate the route needs three to four hours at 4 threads, and it was stopped after 1 h
40 min, halfway through its second pass, since the final stage and the sign-off run could not
follow in the time left. The base's own route took 1 h 38 min at 10 threads, which is what
``make eco-final`` should be given, alone on the machine. No final database, GDS or extracted
timing of the ECO exists yet, so drc, lvs, routing, slack, electrical and the rest of the
whole run are open.
The figures above come from the global route. ``die_area_um2`` fails on full-5's outline
alone and needs the base's current one.

The script has run only on full-5's layout. On the base rebuilt from the current RTL the
gate names differ, and the script finds its points by register name and structure. Where it
finds no agreement bit, no-credit AND tree or inverted copy of the base, it makes its own.
With none of them found the count would reach 155 (16 XNORs and 4 ANDs a bank, 8 more
inverters in bank 0 and 1 in bank 1), over the limit of 150.

Revision ID
-----------

The low-credit revision now reads ``ID`` as 0x5052_0101 (doc/spec.rst, Revision ID), which
adds an edit in ``pru_apb`` to the script. The reference netlist was made again from
6576369's sources with the new patches, and the ECO was run on the same read-only copy of
full-5's final database, at 3 threads::

    make eco-synth ECO_VARIANT=eco-full5 LOW_CREDIT=build/eco-full5 THREADS=3
    make eco-place ECO_VARIANT=eco-full5 LOW_CREDIT=build/eco-full5 THREADS=3 \
        ECO_BASE=/var/cache/pru-full5/6_final.odb
    signoff run signoff/pru_eco.toml -D variant=eco-id-grt -D synth_variant=eco-full5 \
        -D base_variant=full5 --only lock,design,bench,equiv,frozen,placement,goals

Synthesis took 5 min, and the ECO stage 3 min. In full-5's base synthesis the ``ID`` bits
that are 1 (8, 17, 20, 22, 28 and 30) share one factor of the read mux, the NAND2
``_064762_`` of the offset-0 decode, and bit 0 has no ``ID`` factor. The patched synthesis
folds ``ID`` into the ``STATUS`` factor of bit 0, and ABC maps the whole design again
(80,601 cells against 79,720), so the script does not copy that form. It finds the base's
decode and loads bit 0 of the return register on a read of ``ID``, with a NOR2 and an AO21
beside the register. The synthesis of the current RTL's patched copy (``make eco-synth
THREADS=3``, 83,000 cells) folds ``ID`` into bit 0 the same way. From the stage's log::

    u_apb.return_data\[0\]$_SDFFCE_PN0P_/D to eco_apb_id_read_out, ID decode _064762_
    eco: 108 cells added, 0 moved, 0 removed, 18 reconnected (9 of them spare cells), 260 nets rerouted
    eco_instances 108 (limit 150)
    u_apb.return_data[0]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1178.42  759.09  419.32 (MET)

The six endpoints of the low-credit change kept the slacks of run 5 to the picosecond.

=================================  ==============  ===========
Figure                             run 5           revision ID
=================================  ==============  ===========
cells added                        106             108
cells moved                        0               0
spares reconnected                 9               9
``eco_instances`` (at most 150)    106             108
nets rerouted (sign-off)           135             143
setup and hold at global route     +51.2, -44.1    +51.2, -44.1
``return_data[0]`` setup           none            +419.3 ps
=================================  ==============  ===========

Sign-off (folder /var/cache/eco-id/so-grt) passed lock, design, placement, bench (16
items, 64 GB/s, 6 cycles), equiv (6 items) and frozen (6 items). Goals passed
``eco_instances`` at 108 and failed ``die_area_um2`` (73,926 against 71,600) as before, on
full-5's outline. The same equivalence fails where the ``ID`` edit is missing. Full-5's
layout itself gives 39 registers, ``u_apb.return_data[0]`` among them, and the script with
``revision_id`` left out (106 instances) gives one::

    fail registers: 1 of 19652 registers' next states differ from the synthesised netlist: u_apb.return_data[0]

A separate timing session on the written database, with parasitics not taken from the
incremental route, gave this endpoint 181.2 ps of setup at SS and 51.5 ps of hold at FF,
and bank 1's updated flag -41.8 ps as in the placement estimate above. The new path ends in
the AO21 after the read mux, and the register's hold path from its own output gained that
AO21. Detailed route, extracted timing and the rest of the sign-off are still open. If the
base also had no offset-0 decode, the edit would make one with three more cells, so the
count with none of the base's structures found would reach 160.
