Mutant 109 in the miss entries
==============================

Each miss entry keeps its list pointers in the "list pointers" block of ``rtl/pru_mshr.v``. An
allocation (``a0 | a1``) loads ``head`` and ``tail`` from ``alloc_head``. Otherwise a park moves
``tail``, and a granted replay (``pop_any``) moves ``head`` to ``pop_next``. The sign-off tool's
mutant 109 holds the condition ``a0 | a1`` at 0 and survives the testbench::

  note: survivor 109 (control): rtl/pru_mshr.v:221: 'a0 | a1' stuck at 0 as the condition of 'if (a0 | a1) begin', in the logic of u_mshr.head

In the netlist that the tool mutates, the mutated condition reaches only the enable of the pop
write of ``u_mshr.head[1]``. The allocation write keeps its own enable. The writes take effect
in order, so with the mutant a pop in the cycle of an allocation overwrites the allocated head.
The mutant therefore differs from the design only in a cycle in which one entry is both
allocated and popped. The tool could not try its survivors for equivalence, because the design
holds a loop or a cell that its prover cannot model.

Why the cycle cannot occur
--------------------------

The top level drives ``alloc_entry`` from ``{free_high, free_low}``, so an allocation only reaches
an entry whose ``valid`` is clear. When no entry is free, both indices point past the last
entry and no entry is allocated.

A pop needs the entry on offer (``rp_entry``), which was picked two cycles earlier while it was
valid and ``nonempty``. The pick leaves out the entries already picked and on offer (the
``~o0 & ~k0`` and ``~o1 & ~k1`` terms of ``elig0`` and ``elig1``), so an entry is never popped
between its pick and its offer. Apart from reset and allocation, only a pop clears
``nonempty``, and an entry is released only when ``nonempty`` is clear. The entry on offer is
therefore still valid and cannot be allocated. An entry stays in one bank's pick, because
``window[0]`` selects the bank and ``window`` changes only on allocation.

The proof
---------

``tests/proofs/mshr_alloc_pop.py`` (``make proofs``) builds its property copy of
``rtl/pru_mshr.v`` in ``build/proofs/mshr_alloc_pop`` by inserting lines at anchor text, and
stops when an anchor is not found exactly once. The copy asserts ``!((a0 | a1) & pop_any)`` for
every entry in each cycle after reset has been seen. It assumes ``alloc_entry == {free_high,
free_low}`` and reset asserted in the first cycle. Every other input of the module is free, and
reset can be asserted again in any cycle. The script takes ``MISS_ENTRIES`` from ``rtl/pru.v``
and fails if that file no longer drives ``alloc_entry`` from the two free outputs.

SymbiYosys runs k-induction to a depth of 16 on ``smtbmc yices``, with a 900 s limit. Two
damaged copies are built the same way and must fail in the base case with a trace that breaks
the same assertion. Any other verdict fails the script, including an undecided or crashed run.

Results
-------

The script was run on the RTL of commit 574f3fc with MISS_ENTRIES = 16, Yosys 0.69, SBY 0.68
and Yices 2.7.0. Each run used two processes (base case and induction).

===============  ====================================  ========  =====================  ====
case             change                                expected  result                 time
===============  ====================================  ========  =====================  ====
alloc_pop        none                                  pass      proved by k-induction  5 s
no_alloc_wiring  ``alloc_entry`` assumption left out   fail      fails at step 5        4 s
no_offer_skip    ``~o0 & ~k0`` removed from ``elig0``  fail      fails at step 7        4 s
===============  ====================================  ========  =====================  ====

The lines of the proof::

  SBY  4:46:50 [alloc_pop] summary: engine_0 (smtbmc yices) returned pass for basecase
  SBY  4:46:50 [alloc_pop] summary: engine_0 (smtbmc yices) returned pass for induction
  SBY  4:46:50 [alloc_pop] summary: successful proof by k-induction.
  SBY  4:46:50 [alloc_pop] DONE (PASS, rc=0)

and of the two damaged copies::

  SBY  4:46:53 [no_alloc_wiring] summary:   failed assertion pru_mshr._witness_.check_assert_no_alloc_wiring_v_167_4799 at no_alloc_wiring.v:167.20-167.51 step 5
  SBY  4:46:53 [no_alloc_wiring] DONE (FAIL, rc=2)
  SBY  4:46:58 [no_offer_skip] summary:   failed assertion pru_mshr._witness_.check_assert_no_offer_skip_v_167_4675 at no_offer_skip.v:167.20-167.51 step 7
  SBY  4:46:58 [no_offer_skip] DONE (FAIL, rc=2)

Without the wiring, an allocation can name the entry on offer. Without the skip, an entry is
picked in consecutive cycles. The offer that pops its last paste lets it be released, and it is
allocated again in the cycle of a later offer. The whole script takes about 13 s.

What is left unchecked
----------------------

The proof reads the RTL with Yosys and covers the 16-entry build only. The step from the
mutated netlist to the pop write of ``head[1]`` was read from that netlist and is not proved.
The sign-off tool still counts mutant 109 as a survivor. Within these limits no testbench can
catch it, since the cycle in which it differs from the design is never reached.
