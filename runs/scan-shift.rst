Scan shift simulation
=====================

``scripts/scan_shift_sim.sh`` shifts a random stream through every scan chain of a gate
netlist in Icarus Verilog. The ASAP7 cell models are read in place from the platform, and the
SRAM models come from models/. Before the simulation, ``scripts/scan_trace.tcl`` follows each
``scan_out`` back through its AND with ``test_mode``, the scan flops (QN to SI), buffers and
inverters to its ``scan_in``, and gives each chain its clock, length and polarity. The stitch
stage writes no chain file, so these figures come from the netlist alone. With ``test_mode``
and ``scan_en`` at 1 and both clocks at 100 MHz (``pclk`` 3 ns behind ``clk``),
``scripts/scan_check.tcl`` requires every ``scan_out`` to repeat its ``scan_in`` stream after
exactly the chain's length in cycles, inverted when the chain holds an odd number of inverting
stages. The comparison starts in the first cycle in which the whole chain has been loaded, and
every chain is compared over more bits than the longest chain holds.

The run also fails on a chain that cannot be traced, on an odd number of inverters besides
the flops (the stitch stage inverts at each flop and nowhere else), on a chain whose flops sit
on more than one clock, and on a clocked scan flop that is on no chain.

Runs
----

No ``6_final.v`` had been built, so both netlists were written with ``write_verilog`` from
placed databases. The scripts are those of commit dd75433. Each run used one core.

=====================  ==============  ======  ==========  ======  ==============  =====
netlist                RTL             cells   scan flops  cycles  chains          time
=====================  ==============  ======  ==========  ======  ==============  =====
``base/3_place.odb``   older than      93,951  18,124      2,258   17 of 17 pass   223 s
                       e8ff19a
``int/3_place.odb``    f5724f9         92,137  19,206      2,394   17 of 17 pass   243 s
=====================  ==============  ======  ==========  ======  ==============  =====

Cells are counted without tap cells. Of the run time, about 8 s is the trace, 14 s the
compile and 12 s loading the simulation.

=====  =====  ===========  ==========  ===========  ==========
chain  clock  base flops   polarity    int flops    polarity
=====  =====  ===========  ==========  ===========  ==========
0      clk    1,127        inverted    1,195        inverted
1      clk    1,128        true        1,195        inverted
2      clk    1,128        true        1,195        inverted
3      clk    1,128        true        1,196        true
4      clk    1,127        inverted    1,195        inverted
5      clk    1,128        true        1,196        true
6      clk    1,128        true        1,195        inverted
7      clk    1,128        true        1,196        true
8      clk    1,127        inverted    1,195        inverted
9      clk    1,128        true        1,196        true
10     clk    1,128        true        1,195        inverted
11     clk    1,128        true        1,196        true
12     clk    1,128        true        1,195        inverted
13     clk    1,128        true        1,196        true
14     clk    1,128        true        1,195        inverted
15     clk    1,128        true        1,196        true
16     pclk   79           inverted    79           inverted
=====  =====  ===========  ==========  ===========  ==========

No chain holds an inverter besides its flops, and no clocked scan flop is left out. Every
chain passed in both netlists.

Testbench faults found on the way
---------------------------------

The first run failed every chain in the same way::

    chain  0  clk    1127 flops  inverted  FAIL  scan_out is x in cycle 1127
    chain 16  pclk     79 flops  inverted  FAIL  scan_out is x in cycle 79

The stream did appear at ``scan_out`` after the traced length, but one record late. Each
chain's clock in the testbench is a mux wire, which settles from x to 0 at time zero, and
Icarus counts that as a falling edge. The testbench took an extra record there, and every later
record was numbered one cycle too high. Each chain's process now starts after 1 ns.

The same run took 586 s, most of it in the functional logic behind 18,000 flops that took a new
random value in every cycle. The stream now flips with a probability of 1/8. Every flop still
sees both values many times (about 280 flips in a stream of 2,258 bits).

===================================================  ==============  ======
testbench                                            result          time
===================================================  ==============  ======
process from time zero, new random bit every cycle   17 chains fail  586 s
process from 1 ns, bit flips with probability 1/8    17 chains pass  223 s
===================================================  ==============  ======

The cell models run in zero delay. A flop whose clock arrives through more buffers than that of
the flop feeding it could see a race, and the check would show it as a chain one cycle short.
No chain was short, and a small test of eight flops on clocks of different buffer depth
shifted one stage per edge.

Damaged netlists
----------------

``tests/scan_damage/run.sh`` runs the good netlist, then five damaged copies made by
``tests/scan_damage/damage.tcl``, and requires each copy to fail for its own reason. It was run
on the ``int`` netlist.

=======================================  ======================================================
damage                                   what the script printed
=======================================  ======================================================
SI of chain 3 flop 500 disconnected      ``chain  3  clk     696 flops  true      FAIL  scan
                                         input of u_pending.g_bank[0].g_entry[23].value[2]$_DFF_P_
                                         is unconnected (scan_out never leaves x)`` and ``FAIL
                                         500 clocked scan flops on no chain``
INVx1 before SI of chain 5 flop 400      ``chain  5  clk    1196 flops  inverted  FAIL  an odd
                                         number of inverters (1) outside the flops changes the
                                         polarity (the pattern shows after 1196 cycles,
                                         inverted)``
SI of chain 7 flops 300, 301 swapped     ``FAIL  1 clocked scan flops on no chain, such as
                                         u_pending.g_bank[0].g_entry[10].value[11]$_DFF_P_``
SE of chain 9 flop 200 tied to 0         ``chain  9  clk    1196 flops  true      FAIL  scan_out
                                         is x in cycle 1195``
chain 11 flop 100 loading 1 only         ``chain 11  clk    1196 flops  true      FAIL  scan_out
                                         differs from the pattern in cycle 1206``
=======================================  ======================================================

The two flops with a tied scan enable are caught by the simulation alone. With its scan enable
at 0, flop 200 of chain 9 takes its functional input, which is unknown because the functional
inputs float, and 1,815 of the 2,394 records of chain 9 are x. Flop 100 of chain 11, with its
scan enable tied to 0 and its D input to 1, gives known values that differ from the stream,
which is the case the value comparison needs. That case was added to ``run.sh`` after the run
above and was run on its own, from the same chain list and damage script. The trace catches the
other three cases before the comparison. Their chains are still simulated, so the report shows
what ``scan_out`` did. After the swap, flop 300 feeds itself and drops out, and chain 7 passes
the simulation one flop shorter (1,195), so only the count of flops on no chain fails it.

Not checked
-----------

- The final netlist after clock tree synthesis and routing has not been run. The tracer
  follows clock buffers, clock inverters, clock gates and hold buffers, but no netlist with a
  clock tree has been through it.
- Only shift is simulated. Capture, and the gating of ``scan_out`` to 0 when ``test_mode`` is
  0, are not. The AND with ``test_mode`` is checked in the netlist only.
- The simulation has no delays, so hold on the scan links in ``shift`` rests on timing
  analysis.
- Chain lengths come from the netlist alone. Scan inputs swapped at the same place in two chains
  give two working chains of new lengths, and this check passes them. The 10% balance rule of
  the floorplan check covers the placed database only.
- The runs used Icarus Verilog 13.0. The Debian package (12.0) leaves the delayed signals of
  the cell models' timing checks undriven, so every flop stays unknown, and the script stops
  with a message when it finds a version older than 13.
- The platform ships RVT models only. LVT and SLVT cells are simulated with their RVT model.
- The functional inputs float during the run, and Icarus notes that it does not support the
  ``ifnone`` paths of the cell models, which carry timing only.
