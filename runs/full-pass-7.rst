Seventh full pass: the tree stage rebuilt (full-7)
=================================================

full-7 (flow variant ``base``) keeps full-6's synthesis and placement (RTL 6e7987d, the
52% outline) and rebuilds everything from the clock tree, with the tree and post-route
repair changes of commits ebbeacf and 8a24ab8. ``make fill`` ran the tree and global route
at 8 threads and detailed routing at 10, and ``make final`` the routed layout's database,
sign-off's extraction of it, the post-route repair and its detailed route. Beside full-6 it
carries:

- the leaf balance window back at 12 ps, on the mean of both corners' errors;
- gate copies cut while their group spans over 40 um, in place of 32 um;
- the post-route repair's rebuffer chains removed inside the incremental global route, a
  check that every net has a wire or guides before the detailed route, and that route in
  a stage of its own (``5_5_reroute``).

Clock tree
----------

The wider window and span took about a third of the tree stage's cells out, and setup at
the tree's estimate went from -74.4 to -29.4 ps (build/flow/logs/asap7/pru/base/4_cts.log)::

    clock gates split: 178 of 178, copies added: 1111
    port registers: 5422, 211 over 20.0 ps from the mean moved behind 21 leaves, 0 gated ones left
    clock balance: 618 new taps, 720 delay buffers
    scan chains reordered: 17, leaf changes along the chains from 15852 to 2563
    scan links: 19822, median 3.1 um, p99 19.3 um, max 258.4 um, 25 over 50 um
    [INFO RSZ-0032] Inserted 587 hold buffers.
    worst slack max -29.36
    worst slack min 2.81
    registers on clk  at slow  19747  min  361.1  mean  387.5  max  475.2
    registers on clk  at fast  19747  min  225.9  mean  241.0  max  312.8
    Design area 37030 um^2 53% utilization.

=====================================  ==============  ==============  ==============
Tree stage                             full-5          full-6          full-7
=====================================  ==============  ==============  ==============
clock gates (with copies)              1,037           1,538           1,289
balance taps, delay buffers            350, 230        992, 1,425      618, 720
hold buffers                           323             1,580           587
setup WNS at the estimate              -10.6 ps        -74.4 ps        -29.4 ps
area after the tree                    36,560 um2      37,256 um2      37,030 um2
=====================================  ==============  ==============  ==============

Global route
------------

Global route has no overflow (M2 36.2%, M3 42.3%, M7 7.5%). Setup read -51.2 ps on the
route's estimate before repair and -34.9 ps after it, and 740 hold buffers went in (734 in
function, 6 on scan inputs in shift)::

    worst slack max -51.15
    [INFO RSZ-0032] Inserted 734 hold buffers.
    worst slack min -43.56
    [INFO RSZ-0032] Inserted 6 hold buffers.
    worst slack max -34.85
    worst slack min 8.56
    tns max -347.96
    Design area 37120 um^2 53% utilization.

The ten worst endpoints are still enables of the ingress port 1 beat gates' copies
(``u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy20/ENA`` at -34.9 ps), now up to 21 copies
a gate.

Post-route repair on full-6's layout
------------------------------------

full-6's repair stopped after its detailed route with 223 unrouted nets, because the
rebuffer cells were removed ahead of ``global_route -start_incremental`` and the merged
nets never changed while the incremental route ran. Three orders were tried on full-6's
routed layout and sign-off's extraction of it:

==================================================  ==========================================
Order                                               Result
==================================================  ==========================================
``remove_buffers`` inside the incremental route,    ``[ERROR GRT-0703] No segment was found in
guides and wires of the cells' nets cleared first   the routing that connects to the pin
                                                    position``, as in full-5 with the guides
                                                    kept
``remove_buffers`` ahead of it, guides cleared,     25 of the 26 merged nets without guides
then one load of each merged net taken off and      after the route (the new check stopped the
put back inside it                                  stage); moving a load one site and back
                                                    left all 26 without guides
each cell's loads moved onto its input net inside   68 cells removed, all merged nets with new
it, then the cell and its output net deleted        guides, 0 nets without a wire or guides
==================================================  ==========================================

The incremental route reroutes a changed net only when its pins differ from the ones it
loaded, and ``remove_buffers`` merges nets through a path of its own that joins their
routes, which fails where a route does not end at the buffer's pin. The committed script
takes the third order. On full-6's layout the whole repair then ran as before (+5.2 ps
setup, +8.1 ps hold in its own timing; 47 added, 450 changed, 68 removed, 1,208 nets
rerouted) and ended with::

    rebuffer cells in series: 68, removed 68
    post-route repair: 47 cells added, 450 resized, moved or reconnected, 68 removed, 1208 nets rerouted
    nets without a wire or guides: 0

The check was seen to fail on the second order::

    Error: postroute_repair.tcl, 245 25 nets have neither a wire nor guides, first _029603_ _034223_ ...

Detailed route
--------------

Detailed routing ended clean in 1 h 46 min at 10 threads, with a peak of 39.9 GB::

    [INFO DRT-0199]   Number of violations = 32113.     (0th iteration)
    [INFO DRT-0199]   Number of violations = 3043.      (1st)
    [INFO DRT-0199]   Number of violations = 1776.      (2nd)
    [INFO DRT-0199]   Number of violations = 21.        (3rd)
    [INFO DRT-0267] cpu time = 16:14:24, elapsed time = 01:46:23, memory = 33866.43 (MB), peak = 39891.25 (MB)
    router violations: 0

The routed layout (base/routed) is inside the utilization band. The check still reports a
failure, because signoff/pending lists the row that it would close::

    core 70392.8 um2: cells 15830.2 um2 (92504), taps 318.7 um2 (10930), macros 20971.4 um2
    FAIL: utilization 52.7%, target 52% within 1 point, but signoff/pending still lists final_utilization
    pass: SLVT share 0.0% (0 of 92504 cells), limit 35%

Sign-off of the routed layout
-----------------------------

``signoff run signoff/pru.toml -D variant=base/routed -D synth_variant=base --only
parasitics,slack,electrical -j 4 --out build/signoff/full7-routed-timing``::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _129376_/B 0.3351 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        41 of 48 items passed
        fail setup/func/SS: -0.021025 ns, ing1_valid to u_ingress1.g_slot[3].u_beat2_gate.u_icg_copy20/ENA; 6 of 43295 endpoints miss, by 0.05893 ns in all
        fail hold/func/SS: -0.002168 ns, ing1_data[159] to u_ingress1.g_slot[3].beat1_data[159]$_DFF_P_/D; 2 of 43292 endpoints miss
        fail hold/func/FF: -0.007946 ns, g_bank[1].u_bank.u_lookup.s3_tag[5]$_DFF_P_/QN to u_pending.g_bank[1].g_entry[13].value[5]$_DFF_P_/D; 16 of 43292 endpoints miss
        fail hold/shift/FF: -0.013843 ns, scan_in[5] to u_egress.g_place[2].data[51]$_DFF_P_/SI; 18 of 43288 endpoints miss

================================  ============================  ============================
Sign-off item, before repair      full-6, routed                full-7, routed
================================  ============================  ============================
setup at SS, ``func``             -51.2 ps, 53 endpoints,       -21.0 ps, 6 endpoints,
                                  TNS -0.86 ns                  TNS -0.06 ns
hold                              -4.0 ps FF in ``shift``       -13.8 ps FF in ``shift``,
                                                                -7.9 ps FF in ``func``
slew over 320 ps                  69 pins, worst 398 ps         2 pins, worst 335 ps
utilization                       53.1%                         52.7%
================================  ============================  ============================

The worst setup path is the same one as in full-6, now shorter. ``ing1_valid`` arrives at
835 ps (the port budget of 450 ps after the mean register clock), and the enable of the
ingress port 1 beat gate passes a NAND2, an OR4, a rebuffer cell and a NOR2 (165 ps) and
then a tree of five buffers to the gate's 21 copies (160 ps). A copy's clock pin sits one
gate delay ahead of its registers (271 ps against 385 ps), and the ICG's setup is 76 ps,
so the enable has about 115 ps less than a register input would. The spread of the copies
sets the buffer tree, and so the miss.

Post-route repair
-----------------

``make final`` ran the repair on the routed layout's extraction. It removed 35 rebuffer
cells in series inside the incremental route and then read -14.5 ps of setup, against
sign-off's -21.0 ps, because the merged nets carry estimated parasitics until they are
routed again. Setup repair resized 11 cells and gave up on two endpoints (RSZ-0062) at
-5.2 ps, still on ``u_icg_copy20/ENA``. Hold repair put in 63 buffers in function and 2 in
shift::

    rebuffer cells in series: 35, removed 35
    worst slack max -14.46
    worst slack min -7.95
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 63 hold buffers.
    worst slack min -13.95
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max -5.18
    worst slack min 8.01
    post-route repair: 68 cells added, 190 resized, moved or reconnected, 35 removed, 621 nets rerouted
    nets without a wire or guides: 0

Sign-off of full-6's IR drop and clocks
---------------------------------------

While full-7 was built, ``signoff run signoff/pru.toml -D variant=full6/routed -D
synth_variant=full6 --only ir,clocks -j 4`` judged full-6's routed layout (a copy of
base/routed), which has the same supply grid and a tree built the same way::

    OPEN  clocks       13 of 16 items passed, 9374 s
        fail port_skew/func/SS/clk: 0.050401 ns (at most 0.05), u_egress.b_resp[1]$_DFF_P_/CLK at 0.4135, mean 0.3631; 3 of 5338 port registers over
        fail slew/func/TT: 68.427 ps (at most 60), u_fetch.check_addr[29]$_DFF_P_/CLK; 7 of 19836 pins over
    OPEN  ir           0 of 2 items passed, 9974 s
        fail drop/VDD: 2.86 % (at most 2.5), 20 mV at balance_tap_586 (212.544, 101.79)
        fail drop/VSS: 3.0269 % (at most 2.5), 21.2 mV at clkbuf_9_178__f_clk_regs (175.446, 80.46)

=====================================  ==========================  ==========================
Sign-off item                          full-5                      full-6
=====================================  ==========================  ==========================
static drop, VDD                       3.33%, at a tag SRAM        2.86%, at a balance tap
static drop, VSS                       3.09%, near a clock buffer  3.03%, at a clock buffer
clock-pin slew at TT, over 60 ps       86.5 ps, 1,644 pins         68.4 ps, 7 pins
port registers over 50 ps at SS        73 ps, 7 registers          50.4 ps, 3 registers
port registers at TT and FF            61 and 55 ps, fail          47 and 46 ps, pass
=====================================  ==========================  ==========================

The SRAM grid took the tag SRAMs out of the worst points. The drop maps
(doc/images/ir_full6_vdd.png and ir_full6_vss.png, 0 to 25 mV, drawn by
scripts/drop_map.py from the run's voltage files) show an even field of about 5.5 mV with
small spots in the middle band. The worst VDD spot is a cluster of 20 clock cells within
about 5 um at the east edge (balance taps 585, 586, 399, 701, 944, 593, 700, 717, 943,
401, delay buffers, two leaf buffers and a port leaf), all of which switch every cycle
and draw through the same M1 and M2 rails between two M5 straps. The balance puts every
new tap at the driver of the tree net that it hangs from, so the taps of one net pile up
there. Spreading them (each tap placed toward its unit, or a padding for clock cells
before legalization) is the fix at its cause, for the next tree stage.

The repair's detailed route (``5_5_reroute``, a process of its own) swept the whole die
again and ended clean in 1 h 05 min at 10 threads. Its peak, 42.9 GB, is over the first
route's 39.9 GB even without the repair's timing data beside it, so the router's own
data, not the timing, set full-6's 46.3 GB::

    [INFO DRT-0199]   Number of violations = 2910.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 143.       (1st)
    [INFO DRT-0199]   Number of violations = 75.        (2nd)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:28:02, elapsed time = 01:05:16, memory = 38385.62 (MB), peak = 42931.24 (MB)
    router violations: 0

Final layout
------------

The final layout is inside the utilization band, so the row ``final_utilization`` left
signoff/pending, and ``make check-final`` then passes (the first run failed on the row
itself, as the check is written to)::

    core 70392.8 um2: cells 15834.3 um2 (92537), taps 318.7 um2 (10930), macros 20971.4 um2
    pass: utilization 52.7%, target 52% within 1 point
    pass: SLVT share 0.0% (0 of 92537 cells), limit 35%
    all final layout checks passed

doc/images/layout.png is this layout, drawn by ``make picture``.

The scan shift simulation passes through every chain of the final netlist (``make
scan-shift``, 483 s)::

    SCAN SHIFT PASS: 17 chains, 19822 flops, 2470 cycles

Sign-off of the final layout
----------------------------

``signoff run signoff/pru.toml -D variant=base -D synth_variant=base --only
parasitics,slack,electrical -j 4 --out build/signoff/full7-final-timing``::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 8 pins over; worst wire2910/A 0.4259 ns (at most 0.32), hold25836/Y 0.4247 ns (at most 0.32)
        fail slew/func/FF: 6 pins over; worst wire22341/A 0.3269 ns, u_egress.g_place[3].u_gate.u_icg_copy33/SE 0.3265 ns
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        47 of 48 items passed
        fail setup/func/SS: -0.049679 ns (at least 0), ing0_data[241] to u_ingress0.g_slot[0].beat2_data[241]$_DFF_P_/D; 16 of 43295 endpoints miss, by 0.3131 ns in all
    figures: period_ns=1 setup_slack_ns=-0.049679 hold_slack_ns=0.003713

=================================  ============================  ============================
Sign-off item                      full-7, routed                full-7, final
=================================  ============================  ============================
setup at SS, ``func``              -21.0 ps, 6 endpoints         -49.7 ps, 16 endpoints,
                                                                 TNS -0.31 ns
hold                               -13.8 ps FF ``shift``,        pass, +3.7 ps
                                   -7.9 ps FF ``func``
slew over 320 ps                   2 pins, worst 335 ps          8 pins, worst 426 ps
=================================  ============================  ============================

Hold now passes in both modes at every corner, but the repair's hold buffers made new
setup and slew misses. The worst path runs from ``ing0_data[241]`` through two
``HB4xp67`` hold buffers, the second of which drives 11.2 fF at 269 ps of slew and takes
221 ps::

         0.4500    0.8364 ^ input external delay
         0.0131    0.8495 ^ ing0_data[241] (in)
         0.1575    1.0070 ^ hold25862/Y (HB4xp67_ASAP7_75t_R)
         0.0736    1.0806 ^ wire2993/Y (BUFx16f_ASAP7_75t_R)
         0.2213    1.3019 ^ hold25857/Y (HB4xp67_ASAP7_75t_R)
         0.0149    1.3168 ^ u_ingress0.g_slot[0].beat2_data[241]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The repair times the nets that it creates on the global route's estimate, and it repairs
setup before hold and not again after, so neither the setup cost of these buffers nor
their slew was seen. The ingress beat gates' enables, the worst paths before the repair,
are no longer among the misses. The next step is a second round on the final layout's
extraction, with setup and slew repaired again after the hold repair inside each round.

Not checked in this pass: a whole sign-off run (IR drop, clock-pin slew, port-register
skew, DRC, LVS, equivalence, power and the rest) of full-7, and the low-credit ECO on its
final layout.
