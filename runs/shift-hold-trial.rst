Flat shift-mode hold check: trial on a placed database
======================================================

The flat shift-mode hold check (flow/scripts/shift_hold.tcl, ``make shift-hold``) reads the
views of a final layout, which the RTL of commit dc9e4a9 does not have yet. Its mechanics
were tried on the placed database of that RTL (base variant, 3_place.odb, flow at
8 threads), with ideal clocks and no parasitics, in a scratch folder outside the build:

1. An OpenROAD session read the SS libraries and 3_place.odb, wrote the netlist without
   taps, fillers and decaps, read flow/pru.sdc with ``PRU_MODE=shift``, wrote the
   constraints as read (``test_mode`` held at 1), then applied the lines that the views
   stage now applies to the shift file (``test_mode`` free, input delay 0 to 4,000 ps from
   ``at_mean_arrival clk``, which before the clock tree is ``-clock clk``) and wrote them
   again.
2. A copy of shift_hold.tcl with its ``read_spef`` line and the SPEF's file test removed
   ran at FF on each file, through the flow's ``run`` target, single-threaded, 21 to 24 s
   each.

Results at FF:

==========================================  ==================  ==================
Figure                                      ``test_mode`` free  ``test_mode`` at 1
==========================================  ==================  ==================
scan data pins behind a clock gate          14,066              14,066
of them timed for hold                      14,066              0
scan data pins of ungated registers         5,756               5,756
of them timed for hold                      5,756               5,365
worst hold slack on a scan data pin         +1.41 ps            +1.41 ps
verdict                                     PASS                FAIL
==========================================  ==================  ==================

With ``test_mode`` at 1 the check failed with "14457 scan data pins are not timed for
hold". The 391 untimed pins of ungated registers are those whose chain predecessor is
behind a clock gate: a scan link is timed only when its launching register has a clock.
The worst slack is that of ``scan_in[15]`` into the first register of its chain with ideal
clocks. A third copy of the free constraints with ``set_clock_uncertainty -hold 2000``
failed with all 19,822 scan data pins missing hold (worst -1,990.59 ps), the second damage
of ``make shift-hold-tests``.

Not shown by this trial: the check on the views of a final layout, with propagated clocks
and the extracted SPEF of each corner, for either revision.
