Placement on the 222 x 333 um outline (place-4 and place-5)
===========================================================

Both runs are ``make place`` with 8 threads on the 222 x 333 um outline, with 2.16 um
between the stacked tag SRAMs. Timing is at SS in func with scan flops, clock gates, 5%
derates, 30 ps setup uncertainty and ideal clocks. Every slack through an SRAM rests on
its typical-only model and is an estimate.

place-4 is RTL 5dc769f, the RTL timing work merged (per-way context reads, registered AXI
inputs, replay pick, reservation flags and drain candidate, AW/W skid register). place-5 is
RTL f5724f9, which adds one change found from the paths of place-4.

place-4
-------

Global placement left the context SRAM enables and addresses of bank 0 as the worst
endpoints, from the cycle 3 window register through a set compare against cycle 4, cycle 5
and the eight write-queue entries (the forward match), then the park check, then the way
rotation::

     58.1 g_bank[0].u_bank.u_lookup.s3_window[5]$_DFF_P_/QN SDFHx1_ASAP7_75t_L
    379.8 place19946/Y BUFx2_ASAP7_75t_R
    445.1 _088019_/Y XOR2x2_ASAP7_75t_R
    ...
   1322.1 _088258_/Y OA21x2_ASAP7_75t_L      to u_ctx_b0_m3.u_macro/addr_in[2], -408 ps

Repair took the worst slack to -230 ps with 2,086 failing endpoints.

The read of a macro needs neither the forward match nor the park check, because the data
of a read that is not needed is simply not used. place-5 reads the macro of the hit way,
or on a miss every valid way that is not reserved, and the write-queue drain is held off
by one compare of its registered candidate's set instead of a compare per entry. The
bench gives the same figures (64.0 GB/s, latency 6, 6,903 cycles in the workload run).

place-5
-------

The worst paths now start at the miss entries' valid and allocation flags, which give the
reservations of the set in cycle 3, and at the fetch candidate's window compare. They are
spread over the miss tracking, egress and pending units rather than one cone::

    GROUP u_mshr                    588 endpoints   -99.2 ps
    GROUP g_bank.u_bank.u_lookup     14             -99.1
    GROUP u_egress                  533             -98.0
    GROUP u_reserve                   9             -92.6
    GROUP u_pending.g_bank          762             -79.5

Global route (not kept, platform layer adjustments) has no overflow. M3 is the busiest
layer at 37.6%, and the map is darkest around the pending SRAMs in the middle band.

.. image:: ../doc/images/congestion.png

Results
-------

=======  =======  ========  ========  =========  =========  ========  ===========  ===========
run      RTL      WNS (ps)  TNS (ns)  WNS at GR  hold (ps)  overflow  design area  utilization
=======  =======  ========  ========  =========  =========  ========  ===========  ===========
place-4  5dc769f  -230      -44.8     not run    not run    not run   35,903 um2   49.6%
place-5  f5724f9  -99       -77.8     -129       +19        0         36,054 um2   49.8%
=======  =======  ========  ========  =========  =========  ========  ===========  ===========

place-4's figures are from the repair stage's last line, since the run was stopped for
place-5 before its report. Both pass the placement checks in func and shift and the
floorplan and scan check, and place-5 passes ``signoff run --early``. The placement target
of -50 ps is missed by 49 ps.
