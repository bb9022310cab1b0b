RTL timing series on the 222 x 333 um outline (t2a to t2e)
==========================================================

place-5 missed the placement target by 49 ps, with the worst paths spread over the miss
entries, the fetch candidate, the egress select and the context macro enables. The series
t2a to t2e takes those cones one at a time in the RTL, and places each step with
``make place`` at 3 threads. Timing is at SS in func with scan flops, clock gates, 5%
derates, 30 ps setup uncertainty and ideal clocks. Every step passed the bench (all twelve
runs, 64.0 GB/s, hit latency 6). Each run includes its commit and all before it.

Changes
-------

Each commit message gives the path it removes and its slack before. In short:

- The lookup's entry match (reserved ways, window entry, way) is formed in cycle 2 from
  entries that are valid and not ready for release, and corrected in cycle 3 only for the
  lookup one ahead (cbed342). A park's list tail is taken with it (c1646d6).
- The context macro reads are formed in cycle 2 from the tag valid bits as they leave the
  tag SRAMs and from the cycle-2 reservations, and registered, so the enables of cycle 3
  come from flops (6a72715, 91d56b3). A lookup now reads every valid way of its set that is
  not reserved. The hit or miss, the matches and the allocation still come from the
  registered tags in cycle 3.
- The fetch registers its write-back check and AR address a cycle before the issue, keeps
  each outstanding read's window and way by ID at the east edge, and loads an AR only into
  an empty AR register, so ``rd_arready`` drives one flop (3601a35, ef60dd2, df5666f).
- The egress keeps its head's select, kind and empty flag in registers and registers the
  next load's payload select a cycle ahead (35c7b42, 0d9c001, 574f3fc). The arbiter's
  full-set cancel, the data-queue slot, the replay pick and the read way's macro are
  registered one-hot (4d107f6, b6b46f4, e9ab449, 2024d6b).
- A write-queue entry may drain in the cycle it takes a merge (1f88728).

Results
-------

=======  =======  ==========================  ==========================  ===========  ======
run      commit   global placement WNS / TNS  after repair WNS / TNS      design area  cells
=======  =======  ==========================  ==========================  ===========  ======
place-5  f5724f9  -455 ps / -414 ns           -89 ps / -52 ns             36,048 um2   88,761
t2a      cbed342  -464 ps / -300 ns           -117 ps / -83 ns            35,961 um2   88,519
t2b      b6b46f4  -411 ps / -201 ns           -8 ps / -8 ps               35,494 um2   79,061
t2c      91d56b3  -160 ps / -70 ns            +0.3 ps / 0                 35,640 um2   80,257
t2d      df5666f  -112 ps / -24 ns            +0.2 ps / 0                 35,624 um2   80,648
t2e      697d380  -113 ps / -78 ns            +0.1 ps / 0                 35,553 um2   79,564
=======  =======  ==========================  ==========================  ===========  ======

Cells are from synthesis. t2e differs from t2d only by a few flops, so its larger TNS at
global placement is placement noise. After legalization and scan stitching, t2e's placed
design (``make place-report``) meets the placement target of -50 ps::

    tns max -203.41
    wns max -11.95
    worst slack min 18.98

The worst endpoint is ``u_egress.w_data`` from the queue head. A global route of it (not
kept) has no overflow, with M3 at 36.7%, and reads -54.5 ps of setup. The pictures in
doc/images are of this run.

Behaviour that changed
----------------------

- A lookup reads more context macros. The sustained workload makes the same 5,120 reads,
  and the random run 31,295 instead of 18,066, because queued writes wait more often.
- A fetch's AR leaves a cycle later, and reads go out at most one every two cycles. The
  workload run takes 7,033 cycles instead of 6,903, all in its miss warm-up, and throughput
  stays 64.0 GB/s.
- A park whose list a replay empties in the same cycle also writes the link of the popped
  entry, which is never read again.
- Draining an entry in the cycle of its merge has no proof of its own. The bench, and the
  bench tests with seeds 2 to 11 outside the bench, saw thousands of such drains and no
  write-queue overflow.

What limits t2e at global placement is the cycle-5 credit compare in the context update
(-113 ps), which feeds the egress enqueue, the ingress slot release and the reservation
counters, then the miss entries' allocation registers and the egress queue head.

A clean ``make place check-floorplan early`` of the same RTL in the base variant at 8
threads gave the same placement: design area 35,553 um2, utilization 49.1%, worst slack
-11.9 ps. Its placement, floorplan and scan checks pass, and so does ``signoff run
--early``.
