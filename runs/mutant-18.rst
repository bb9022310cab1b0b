Mutant 18 in the pending buffer
===============================

Each bank's pending pair (``u_pend_b{b}_lo`` and ``u_pend_b{b}_hi``) holds the two beats of
its parked pastes. A park writes both macros in its cycle 4 (``pend_we = park4``). A replayed
paste reads both in its own cycle 4 and releases its entry in the same cycle
(``pend_release``, at ``pend_addr``). A replayed flush releases its entry without a read. The
sign-off tool's mutant 18 holds the write enable of bank 1's first-beat macro at 1 and
survives the testbench::

  note: survivor 18 (all): rtl/pru_sram_64x256.v:14: g_bank[1].u_bank.u_ctx_update.park4 stuck at 1 at pin we_in of u_pend_b1_lo.u_macro

In the netlist that the tool mutates, only that pin changes (``.we_in(_09303_)`` with
``_09303_ = _03593_ | on[18]``). The second-beat macro keeps ``park4`` (``_03593_``), and
the macro's clock enable (``pend_ce & ~test_mode``) is unchanged. The mutant therefore differs
from the design only in a cycle in which a replay reads the macro. In that cycle it also
writes the first half of the data-queue slot that stage 4 happens to select into the entry
being read. The project's model of the macro returns the old word when it reads and writes
one address in a cycle, so the replay still reads its parked beat. The tool tried neither
equivalence nor its test for differences that no output uses::

  note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model; see .../mutants/proofs/proof_model.log
  note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

Why it should not be seen
-------------------------

The entry that the mutant overwrites is released in the same cycle. The free list
(``pru_pending``) hands it to a later park, whose cycle 4 writes it before any replay can
reach it. A difference can therefore reach an output only if some entry of bank 1 is read a
second time with no write between, which would also be a fault of the design. The property
that settles the mutant is:

  After the first reset, no entry of bank 1's pending pair is read twice without a write of
  that entry between the two reads.

It is a property of the whole unit. The index that a replay reads is the head of a miss
entry's list (``pru_mshr``), moved along the link array of ``pru_pending``, and it passes the
bank arbiter and three pipeline stages, while the free list gives indexes to parks. The input
cone of the macro's ``ce``, ``we`` and ``addr`` pins holds 740 registers of 14,294 bits in
all, among them both banks' link arrays, the miss entries, the reserve's counts and the
control of the ingress queues, the fetch and the egress.

The proof
---------

``tests/proofs/pending_reread.py`` (``make proofs``) inserts the property before the
``endmodule`` of a copy of ``rtl/pru.v`` in ``build/proofs/pending_reread``. The watched entry
is any constant, and a ghost bit records whether its last access was a read. The four macro
types are replaced by models that return any word in any cycle, built from the port lists in
``models/``, and the clock-gate cell by its latch and AND gate. SymbiYosys runs with
``multiclock on``, since the gated registers and the APB clock need their own edges. The core
clock toggles at every step and the APB clock is free. ``test_mode`` and ``scan_en`` are 0
and the core reset is asserted until the first core clock edge. Every other input of the unit
is free in every cycle. The script stops when ``u_pend_b1_lo`` no longer takes the watched
nets, when the wrapper no longer drives the macro pins from them, or when the macro model no
longer returns the old word on a read in the cycle of a write.

The proof is k-induction to a depth of 12 steps (six core cycles) on ``smtbmc yices``, with
a 900 s limit. A damaged copy without the reset assumption must fail in the base case at the
same assertion.

Results
-------

The script was run on the RTL of commit 6576369 with MISS_ENTRIES = 16, Yosys 0.69, SBY 0.68
and Yices 2.7.0.

========  =========================  ========  ===========================================  =====
case      change                     expected  result                                       time
========  =========================  ========  ===========================================  =====
reread    none                       pass      undecided: base case holds, induction fails  133 s
no_reset  reset assumption left out  fail      fails at step 1                              30 s
========  =========================  ========  ===========================================  =====

On the RTL of commit 0bc88b7 the same script gives the same results in 81 s and 18 s.

::

  SBY 19:34:27 [reread] summary: engine_0 (smtbmc yices) returned pass for basecase
  SBY 19:34:27 [reread] summary: engine_0 (smtbmc yices) returned FAIL for induction
  SBY 19:34:27 [reread] DONE (UNKNOWN, rc=4)
  SBY 19:34:58 [no_reset] summary:   failed assertion pru._witness_.check_assert_pru_v_1028_15238 at pru.v:1028.51-1028.77 step 1
  SBY 19:34:58 [no_reset] DONE (FAIL, rc=2)

The base case says little, because the tag clear keeps every request out for 256 cycles
after reset. The induction step starts from a state in which the ghost bit says that the
watched entry was read since its last write, while bank 1's pipeline already carries a replay
of that entry. No run reaches that state, but nothing in the property rules it out, and
closing the induction would take invariants of their own: each pending index is free, in
exactly one list, or in flight, every list is acyclic, and the ghost bit agrees with them.

The same copy was also run by hand with ``abc pdr`` as the engine (``memory_map``,
``techmap`` and ``setundef -undriven -anyseq`` added before the AIGER step), once as it stands
and once with the APB unit and both banks' ``clear_done`` cut to free values. Neither gave a
result, the first after 1,500 s in frame 20 with about 3,300 registers in its abstraction,
the second after 1,400 s in frame 15 with about 3,400.

The mutant therefore stays a listed miss. The row ``pending_reread`` in ``signoff/pending``
carries it, and while the row stands the script prints ``OPEN`` for the undecided case and
exits with 0. Before the row was added, the same run printed ``MISS`` and exited with 1. A
proof that passes with the row still present fails the script, and a base case that fails,
a time-out or a crash fails it whether or not the row is there. The script also stopped with
1 on a copy of the tree whose macro model returned the written word
(``rd_out <= we_in ? wd_in : mem[addr_in];``).

Why the induction step fails
----------------------------

The counterexample of the induction step on commit 0bc88b7 watches entry 60. In its first
step the ghost bit already says that entry 60 was read since its last write, while entry 60
is not free in ``u_pending`` and is on its way to a replay. In the third core cycle it is on
offer (``u_mshr.rp_index[1]`` = 60), bank 1 grants the replay, and the paste passes stages 2
and 3 (``s2_index`` and ``s3_index`` = 60, kind 2) to read the entry in stage 4 in the last
step. A run cannot reach this state, because an index that is picked for a replay was written
by its park. The property says nothing about entries that wait in a list or in the offer
registers, so induction cannot rule out a read-marked entry there.

Ruling it out needs the shape of the lists. An index of bank 1 is free, in the list of exactly
one miss entry, or in a replay in stages 2 to 4. A list runs from its head to its tail
through the link array without a cycle, and every index in a list other than a parked flush
has been written since its last read. These facts rest in turn on the reservation counts (a
park always finds a free index, and an allocation a free miss entry), on one miss entry per
window, and on the lookups in cycles 3 and 4, whose registered entry, tail and list flag must
still match the miss entry that they park on.

The list invariants
-------------------

``tests/proofs/pending_lists.v`` states these facts as 18 groups of assertions in the copy of
``rtl/pru.v``. It reads the units' registers by hierarchical names, which the slang front end
accepts, and keeps ghost state beside the design: for each pending index of bank 1 whether it
is in a list, the miss entry that owns it and its place from the head, and for each miss
entry the length of its list. The ghost state follows the design's own events (bank 1's
pending allocation, the miss allocation, the park's entry and the replay grant) and is cleared
by the core reset.

=================  ==============================================================================
group              assertion
=================  ==============================================================================
``ok_read``        the property: a read of bank 1's pending pair finds its entry written since
                   its last read (all 64 entries at once)
``ok_used``        the count of used pending indexes up to each index matches the free bits
``ok_pend_count``  bank 1's pending count in the reserve, its returns in flight, the lookups in
                   cycles 2 and 3 and the used indexes add up to 64
``ok_valid_upto``  the counts of valid and of just released miss entries up to each entry match
                   the entry bits, and no entry is both
``ok_miss_count``  the miss count in the reserve, the returns and releases in flight, the lookups
                   in cycles 2 and 3 of both banks and the valid entries add up to 16
``ok_unique``      no two valid miss entries hold one window
``ok_lookup``      per bank, the lookups carry their bank's windows, the entry found in cycle 2 is
                   still valid with the window in cycle 3, a lookup that found none meets no
                   valid entry with its window, and the entry claimed by the lookup ahead is
                   valid with that lookup's window
``ok_lookup1``     bank 1's park links to the tail of its entry's list, or, where a replay has
                   emptied the list since cycle 2, to an index that is no longer in a list
``ok_offer``       per bank, the picked and offered entries are valid, non-empty and of the bank,
                   and are two different entries
``ok_offer1``      bank 1's picked and offered indexes are their entries' heads, and the offer's
                   flush flag is the one stored for its index
``ok_flight``      bank 1's replays in stages 2 to 4 hold indexes that are neither free nor in a
                   list, each a different one, a park in stage 4 holds an index in a list, and
                   paste replays in stages 2 and 3 hold written entries
``ok_free``        an index in a list is not free
``ok_owner``       an index in a list belongs to a valid, non-empty miss entry of bank 1
``ok_ends``        a non-empty miss entry of bank 1 has its head at place 0 and its tail at the
                   last place of its own list
``ok_link``        the link of an index other than its list's tail leads to the next place of
                   the same list
``ok_rank``        an index's place is less than its list's length
``ok_members``     no two indexes of one list have the same place
``ok_unread``      an index in a list, other than a parked flush or the park being written, has
                   been written since its last read
=================  ==============================================================================

A popcount over the 64 free bits made the solver stall. The counts are therefore kept per
position (the used indexes at or below each index, the valid entries at or below each entry)
and updated by the same events, so that each step of a count is checked bit by bit.

The strengthened proof
----------------------

``tests/proofs/pending_lists.py`` (``make proofs-open``, outside CI) runs one SymbiYosys task
per group. Each task asserts its group and assumes that all 18 groups held in the step before
(``proof_history``). When every task passes, the groups hold together on every reachable
state, by induction over the steps: the base case of each task covers the start from reset,
and its induction step shows the group from all groups one step earlier. The depth is 2 steps
with the core clock toggling at every step, on ``smtbmc yices``.

To keep the solver's problem small, the ingress ports, egress, fetch, sender responses,
status, fault log and APB units are replaced by their port lists, so their outputs are free
in every step. This only adds behaviours, since any sequence that the real units can drive is
among them. The banks, the miss entries, the pending buffer and the reserve are kept whole.
The macros return any word and the clock-gate cell is its latch and AND, as before. Remaining
undefined values are made free in every step (``setundef -anyseq``), which also only adds
behaviours. The script stops under the same checks of the watched nets and the macro model
as ``pending_reread.py``.

Two damaged copies must fail. Without the reset assumption the base case fails. A copy in
which a replayed flush also reads its entry (``pend_ce`` takes ``K_RFLUSH`` as well) must give
an induction counterexample at the property. Its trace holds a replayed flush of index 0 in
bank 1's stage 4 whose entry was read and not written since. Neither damaged copy can give a
base-case trace at this depth, because the tag clear keeps every request out for 256 cycles
after reset.

Results of the strengthened proof
---------------------------------

The script was run on the RTL of commit 0bc88b7 with MISS_ENTRIES = 16, Yosys 0.69 (with its
slang front end), SBY 0.68 and Yices 2.7.0, with a 300 s limit per task and three tasks at a
time (``PROOF_TIMEOUT=300 PROOF_JOBS=3``). The whole run took 21 minutes and ended with
``FAIL: 8 of 20 cases missed``.

==========  ==================================  ========================  =====================  =====
case        group                               expected                  result                 time
==========  ==================================  ========================  =====================  =====
g00         ok_read                             pass                      passes                 50 s
g01         ok_used                             pass                      passes                 63 s
g02         ok_pend_count                       pass                      passes                 49 s
g03         ok_valid_upto                       pass                      passes                 62 s
g04         ok_miss_count                       pass                      passes                 56 s
g05         ok_unique                           pass                      undecided: time limit  302 s
g06         ok_lookup                           pass                      passes                 72 s
g07         ok_lookup1                          pass                      undecided: time limit  302 s
g08         ok_offer                            pass                      passes                 52 s
g09         ok_offer1                           pass                      undecided: time limit  302 s
g10         ok_flight                           pass                      passes                 146 s
g11         ok_free                             pass                      passes                 51 s
g12         ok_owner                            pass                      undecided: time limit  302 s
g13         ok_ends                             pass                      undecided: time limit  302 s
g14         ok_link                             pass                      undecided: time limit  302 s
g15         ok_rank                             pass                      undecided: time limit  302 s
g16         ok_members                          pass                      undecided: time limit  302 s
g17         ok_unread                           pass                      passes                 51 s
no_reset    ok_pend_count, no reset assumption  fail in the base case     fails at step 1        57 s
flush_read  ok_read, a replayed flush reads     induction counterexample  fails at the property  63 s
==========  ==================================  ========================  =====================  =====

Before the uniqueness of windows was added, ``ok_lookup`` failed in its induction step: the
entry found in cycle 2 was the OR of two matches with one window and was released at the
next edge. With ``ok_unique`` among the assumptions ``ok_lookup`` passes. No other group gave a
counterexample. The groups that run into the limit are undecided, not refuted. With a 1,200 s
limit (``PROOF_TIMEOUT=1200``, three tasks at a time) ``ok_lookup1`` passes in 305 s and
``ok_offer1`` in 368 s, while ``ok_unique`` finds no result in 1,200 s and ``ok_owner`` and
``ok_rank`` none in 1,000 s. Earlier runs with other limits agree: ``ok_unique`` and ``ok_lookup1`` found no result in 900 s, and
``ok_link`` and ``ok_rank`` none in 400 s also when their assertion was checked for a single
index chosen as any constant. ``ok_offer1`` passed in 89 s with an earlier set of groups that
lacked ``ok_unique`` and the per-position counts. On the RTL of commit 6e7987d the six groups
left undecided were run once more with a 10,800 s limit (``PROOF_TIMEOUT=10800``, six tasks
at a time, ``python3 tests/proofs/pending_lists.py build/proofs/lists-s12a g05 g12 g13 g14
g15`` and the same for ``g16``): ``ok_unique``, ``ok_owner``, ``ok_ends``, ``ok_link``,
``ok_rank`` and ``ok_members`` each ran into the limit (``TIMEOUT``, 10,802 s) in the
induction step with no result. Because the step of every group assumes all
the others, the passing groups prove nothing on their own until every group passes.

Other attempts
--------------

``abc pdr`` was run on the same reduced copy (read with ``read_verilog``, ``memory_map``,
``techmap`` and ``setundef -anyseq`` before the AIGER step). With the property alone it
reached frame 21 in about 8 minutes without a result, and frame 78 with the property over all
64 entries. With both banks' ``clear_done`` made free as well (the arbiter may then serve
before the tag clear ends, which only adds behaviours), it reached frame 18 in about 11
minutes. With the groups as its outputs it reached frame 15 in about 20 minutes. None gave a
result. The
single k-induction task that asserts all groups at once found no result in 10 minutes on the
whole unit or on the reduced copy.

What is left unchecked
----------------------

No testbench can catch the mutant with the project's macro model, and no proof covers it. The
claim that it changes no output rests on the reasoning above and on the property, which has
been checked for six core cycles after reset only. The strengthened proof leaves the groups
marked undecided above without a result. No counterexample names an invariant that is still
missing, and none of these groups is known to hold. The next step is to decide them, or to find
their counterexamples, with a longer limit or with each group split further. The macro
models return any word, which covers every context and tag the unit can read but also some it
cannot, so a counterexample from a future proof must be checked against the real memories. Bank 0's pair is not watched, since the mutant does not touch it. The row
``pending_reread`` stays in ``signoff/pending``, and the sign-off tool still counts mutant 18
as a survivor.
