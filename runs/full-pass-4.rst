Fourth full pass: frozen RTL (full-4)
=====================================

full-4 (flow variant ``r2``) is the frozen RTL (commit 6576369) from synthesis to GDS with
``make final`` at 8 threads and detailed routing at 10. Beside the RTL change it carries the
fixes that full-3 called for: tap nets named apart from their buffers, the test controls
freed for the repair after the gate copies, a buffer at each ``scan_out`` port, and taps of
the leaf balance within 60 um of their unit.

A first try of its tree (commit 3856bca) hung one late leaf from the root net 330 um away.
The Elmore estimate gave 131 ps for that wire and it took 270 with its slew, and three SRAMs
of bank 0 were then tapped from the late net, 230 ps behind their launching registers, so
hold repair stopped at -64 ps on their address inputs::

    sram_clock_tap_13     BUFx4f_ASAP7_75t_L    199.0  306.9 -> 37.5 330.1  arr 381.7
    wire22655             BUFx16f_ASAP7_75t_L   198.2  306.9 -> 198.7 306.9  arr 357.7
    balance_tap_461       BUFx12f_ASAP7_75t_L    95.8   79.8 -> 197.4 306.9  arr 87.4

It was stopped in detailed routing, and the tree was built again with the taps limited to
60 um (SRAM taps to 150 um).

Clock tree and global route
---------------------------

::

    clock leaves brought to their registers: 127
    clock balance: 339 new taps, 177 delay buffers
    scan chains reordered: 17, leaf changes along the chains from 15802 to 2316
    [INFO RSZ-0094] Found 2369 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 899 hold buffers.
    worst slack max -68.25
    worst slack min 2.77
    registers on clk  at slow  19566  min  359.4  mean  391.5  max  477.1
    registers on clk  at fast  19566  min  228.7  mean  243.4  max  309.1

Global route had no overflow (M2 36.2%, M3 41.7%), setup read -85.8 ps on its estimate,
and 112 hold buffers took hold to +4.9 ps, with 87,985 cells and 36,512 um2 (50%).

The worst setup path after the tree still ends at a second-beat gate enable of ingress 1.
The port input now passes a NAND2 and an OR4 (Yosys merged the new terms with the framing
logic), then four ``rebuffer`` cells in series that setup repair left (80 ps), a NOR2 and
the fan-out to the gate copies (140 ps), against the gate's 83 ps of setup::

    ing1_valid (in)                                        5.61   894.24
    input20724/Y (BUFx12f_ASAP7_75t_L)                    23.95   918.19
    _109743_/Y (NAND2x2_ASAP7_75t_L)                      36.34   954.53
    _109744_/Y (OR4x1_ASAP7_75t_L)                        45.32   999.86
    rebuffer23048/Y ... rebuffer23044/Y (BUFx3_ASAP7_75t_L)  84.54  1084.40
    _131206_/Y (NOR2x1_ASAP7_75t_L)                       13.82  1098.21
    u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy15/ENA    176.81  1275.02
    slack (VIOLATED)                                               -85.84

Detailed route and final layout
-------------------------------

Detailed routing at 10 threads ended clean after seven iterations in 45 minutes (peak
38.2 GB), with violations falling 31,188, 3,146, 1,778, 40, 8, 8, 0. The final layout holds
(``make check-final``)::

    core 72395.5 um2: cells 15219.1 um2 (87985), taps 321.5 um2 (11026), macros 20971.4 um2
    pass: utilization 50.4%, target 52% within 3 points
    pass: SLVT share 0.0% (0 of 87985 cells), limit 35%

The measured area of cells, taps and macros is 36,512 um2. At 52% it needs a core of
70,215 um2, which at 1.5:1 is 216.4 x 324.5 um, or a die of 218.4 x 326.7 um with the
1.08 um inset; the outline in use is 222 x 333 um.

Sign-off
--------

The whole run (``signoff run signoff/pru.toml -D variant=r2 --out build/signoff/r2``)
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings,
placement, macros, grid, parasitics, power, corners, drc and lvs. ``antenna`` has no rules
in the kit. ``structure`` listed 14 constant outputs and 71 unread inputs that the interface
defines (address bits cleared by alignment, write IDs 2 to 15 unused, reserved header and
context bits, ``apb_paddr[1:0]`` and ``rd_rlast``). They are listed under ``[[allow]]`` in
signoff/pru.toml, and ``--only structure`` then passes (build/signoff/r2-structure).

The misses::

    fail setup/func/SS: -0.051007 ns (at least 0), ing1_valid to u_ingress1.g_slot[2].u_beat1_gate.u_icg_copy16/ENA; 279 of 42643 endpoints miss, by 2.386 ns in all
    fail hold/func/SS: -0.015527 ns (at least 0), ing1_data[161] to u_ingress1.g_slot[0].beat1_data[161]$_DFF_P_/D; 72 of 42640 endpoints miss, by 0.2759 ns in all
    fail hold/func/FF: -0.009771 ns (at least 0), ing1_data[161] to u_ingress1.g_slot[0].beat1_data[161]$_DFF_P_/D; 110 of 42640 endpoints miss, by 0.3251 ns in all
    fail hold/shift/SS: -0.043458 ns (at least 0), scan_in[8] to g_bank[1].u_bank.u_ctx_update.g_queue[1].data[89]$_DFF_P_/SI; 76 of 42636 endpoints miss, by 0.3339 ns in all
    fail drop/VDD: 4.7759 % (at most 2.5), 33.4 mV at u_tag_b1_w2.u_macro (53.34, 21.912)
    fail drop/VSS: 4.481 % (at most 2.5), 31.4 mV at u_tag_b0_w2.u_macro (53.34, 309.264)
    fail slew/func/SS: 155 pins over; worst u_rsp1.out_tag[13]$_SDFF_PN0_/SI 0.5497 ns (at most 0.32)
    fail slew/func/TT: 133 pins over; worst u_pending.g_bank[0].g_entry[34].u_gate.u_icg_copy1/SE 0.4672 ns (at most 0.32)

Setup went from -148 ps (full-3) to -51 ps, and the function and netlist checks that full-3
could not run all pass. The scan shift simulation passes on the final netlist
(``make scan-shift``)::

    SCAN SHIFT PASS: 17 chains, 19641 flops, 2448 cycles

The run was stopped in the timing audit behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` after 50 minutes, so those four, ``routing`` and ``record`` have no result
in it. An early run on full-4's placement (``--early``, build/signoff/early-r2) passed
``sdc`` and ``constrained`` with the same constraints.
