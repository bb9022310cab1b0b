Chejura-PRU design review
=========================

The plan was checked against the Chejura-PRU requirements before any design
work, by working concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Each row gives that case, its severity, the fix
now in the Chejura-PRU specification, and the testbench run (``+test=``) or
layout run that covers it.


Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A miss to window X picks way 2, which holds window V, dirty, as its
       victim. V's tag stays valid until X's fill, so a paste to V two cycles
       later hits way 2 and advances the offset, and X's fill then overwrites
       that update. Memory still holds the older offset, so a later paste to
       V writes over a FIFO slot and a credit is lost. With four misses
       outstanding in a full set, a fifth miss shares a victim.
     - serious
     - The victim way is reserved until the entry is released. A hit on a
       reserved way is a miss for its own window, victim choice skips
       reserved ways, and the arbiter holds a request to a set with four
       reservations. A fetch waits for the write response of its window's
       write-back.
     - ``+test=miss_order`` (paste to the evicted window just after the
       miss, five misses to one set), the pipeline model
   * - 2
     - Software raises the credit limit in memory and flushes. A write-back
       of the whole context puts the old limit back. A flush that simply
       drops the entry loses the write offset, and a flush that meets an
       outstanding miss lets the fill install the old context.
     - serious
     - Software's fields and the unit's fields are in separate bytes, and a
       write-back strobes only the unit's bytes. Credit is the limit minus a
       consumed count. A flush goes through the bank arbiter and waits
       behind a miss.
     - ``+test=flush`` (credit return in both orders, flush during a miss),
       the message model
   * - 3
     - Both ports paste to one window on alternate cycles. Each lookup reads
       the way's context SRAM and each update writes it, so the single-ported
       macro needs two accesses a cycle and the write queue grows without
       bound. A long replay list does the same.
     - serious
     - When cycle 3 finds the set and way in cycle 4, cycle 5 or the write
       queue, the SRAM is not read and the newer context is forwarded.
       Writes to one set and way merge, and queue places are part of the
       issue rule.
     - ``+test=same_window``, a replay of 40 parked pastes, the assertion
       that no macro sees two accesses in a cycle
   * - 4
     - After a reset, 512 consecutive windows all fill way 0, so one context
       SRAM per bank carries every read and write. Random traffic then makes
       its write queue a random walk that overflows.
     - serious
     - Set ``s``, way ``w`` is kept in context SRAM ``(w + s) mod 4``.
     - ``+test=workload`` over consecutive windows, with its throughput
       figure
   * - 5
     - The two-entry egress queue has no back-pressure. A slot is held six
       cycles from issue to the W handshake, so reserved slots would carry
       at most 32 GB/s, and unreserved ones lose a beat when ``wr_wready``
       falls for a few cycles.
     - serious
     - Eight descriptor slots, shared by both banks and reserved at issue.
       Payloads wait in a four-paste data queue per port or in a replay data
       place until the W handshake.
     - ``+test=workload`` at 64 GB/s, ``+test=backpressure`` with
       ``wr_wready`` low for ten cycles mid-stream
   * - 6
     - With the pending buffer split by port and shared by both banks, two
       fills that replay port-0 pastes in both banks read the same macros in
       one cycle, and a park in one bank meets a replay read in the other.
     - serious
     - Each bank owns a pending pair (first and second beat), and parks and
       replays access it only in cycle 4.
     - ``+test=miss_order`` (fills in both banks at once with parked pastes
       from one port), the macro-access assertion
   * - 7
     - Applied to replays, the issue rule blocks the replay that would free
       the last miss entry when every entry is busy, and the unit deadlocks.
     - serious
     - Replays are exempt from the miss-entry and pending-entry terms, since
       they use their own entry.
     - ``+test=miss_order`` with every entry busy, the testbench watchdog,
       the pipeline model's deadlock check
   * - 8
     - A core reset alone falls after an AW is taken and before its W. The
       memory side keeps waiting for a beat, and the next paste's W beat
       lands at the old address. An R for a read issued before the reset
       fills a new miss entry.
     - serious
     - ``rst_n`` is the AXI reset of both masters and of the memory side.
       ``STATUS.axi_idle`` shows when no transaction is outstanding.
     - ``+test=core_reset`` with an AW taken and its W pending
   * - 9
     - ``rst_n`` falls between clock edges. Ready and valid outputs are flops
       with a synchronous reset, so the next edge completes a handshake
       during reset, and at power-up without a clock the outputs are
       random.
     - serious
     - Every ready and valid output is gated by its domain's asynchronously
       asserted reset.
     - ``+test=core_reset`` and ``+test=apb_reset`` assertions that no
       handshake completes in reset, the four-state simulation
   * - 10
     - A context pair brings 534 pins into a 16 um channel that is closed at
       the core edge. At half use of M3 and M5 it has 389 tracks.
     - serious
     - Channels between facing context SRAMs are at least 22 um.
     - first placement's global-route congestion report
   * - 11
     - Sixteen ``clk`` chains of about 940 flops and one ``pclk`` chain of
       under 100 cannot be balanced to within 10%.
     - minor
     - Only the 16 ``clk`` chains are balanced.
     - the floorplan and scan check in CI
   * - 12
     - An SRAM clock offset of 50 ps set at SS shrinks to about 29 ps at FF,
       which leaves about 5 ps of hold slack on the macro inputs.
     - minor
     - The offset is set at FF, about 40 ps there.
     - hold at the fast corner after clock tree synthesis

Several cases were also worked through and found sound: invalid contexts
fetched for parked pastes (the replay reaches the same NACK check), the tag
clear over random SRAM contents, scan shift with the SRAMs off, the edge pin
counts (west 684, east 971, south 122), the timing of cycles 1, 3 and 4 at SS,
and the port budgets with registered ports.


Second plan review
------------------

Six further cases were found by reading the plan. Each of them held for the
plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A router drops ``ing0_valid`` between beats. Beat 1 is taken at
       ``E0`` and beat 2 ten cycles later, but the lookup has already
       started and nothing after cycle 1 stalls. A hit loads the W register
       at ``E5`` with a stale upper half, and a miss writes a second beat
       that has not arrived into the pending buffer. The paste is acked with
       wrong data. Tests with back-to-back beats pass.
     - serious
     - Cycle 2 cancels a port request whose second beat was not taken by
       ``E1``, before it changes any state, and returns its reservations.
       The paste is offered again once both beats are held.
     - ``+test=beat_gap``, gaps of every length
   * - 14
     - Window W is missing with the list paste A, flush F, paste B. After
       the fill A replays and F drops the entry, so B's replay misses with
       no entry to use. In a second case W is cached at offset 5 and paste P
       is issued one cycle after F. P reads the still-valid tag, hits and
       takes slot 5. F has captured offset 5, writes it back and drops the
       entry, so the next paste fetches offset 5 and overwrites P.
     - serious
     - Every flush holds a miss entry and its reserved way. Later pastes
       park behind it. The flush writes the context back, waits for the
       response, fetches again and then replays the rest. A parked flush
       re-arms its own entry.
     - ``+test=flush``
   * - 15
     - Parked pastes R1 and R2 of one window replay while ``wr_wready`` is
       low. Egress slots are free, so R1 and R2 issue in consecutive
       cycles, and R2's payload overwrites R1's in the single replay data
       register. Both addresses receive R2's data, and R1's pending entry
       has already been freed.
     - serious
     - Two replay data places per bank, reserved at issue and held until
       the W handshake (or returned in cycle 5 for a NACK).
     - ``+test=backpressure`` with replays
   * - 16
     - Window W's entry has one parked paste R left. R issues in clock 1 and
       a new paste P to W in clock 2. R passes cycle 3 in clock 3 and the
       entry is released at its end, but P's match was registered while the
       entry was still valid. In clock 4 P parks on the released entry and
       is never replayed, or joins another window's list.
     - serious
     - Cycle 3 checks each entry's valid bit as it is now, as it already
       did for allocations. An entry is released only when its list is
       empty, no replay is in flight and nothing parks on it in that cycle.
     - ``+test=miss_order``, ``+test=random``
   * - 17
     - Beat 1 of a paste is taken and then ``rst_n`` is asserted alone. The
       router holds beat 2 with valid high. After reset the unit takes beat
       2 as a first beat, reads a window ID from payload, and pairs every
       later beat wrongly. With no first-beat mark the port never recovers.
       A testbench that restarts its driver at reset passes.
     - serious
     - Header bit 63 marks the first beat. A port that expects a first beat
       discards beats without the mark.
     - ``+test=core_reset`` with a driver that is not reset
   * - 18
     - Port 0 has 32 pastes parked for invalid window 4 (bank 0) and 32 for
       invalid window 5 (bank 1). Both fills arrive and each bank replays a
       paste a cycle. NACKs send no W beat, so 64 NACKs reach port 0 in 32
       cycles while it sends one a cycle. The issue rule does not count
       response places, so the queue overflows and those senders wait
       forever.
     - serious
     - A place in the origin port's response queue is reserved at issue,
       for replays too.
     - ``+test=nack_log``


Protocol models
---------------

The message model of the miss protocol and the cycle-by-cycle model of the
bank pipeline check ownership, data, order and deadlock at the smallest size
at which requests collide. Each finding is listed here with the testbench run
that replays its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Window 1 misses with window 0 (dirty) as its victim, so window 0's
       write-back is sent. Window 1 fills, takes a paste and is flushed. The
       replayed flush re-arms the entry while the first write-back still
       waits for its B, so the entry's single victim field and pending bit
       are overwritten. The first B then releases window 1's refetch before
       its own write-back lands. Found by the message model.
     - serious
     - A replayed flush waits in the bank arbiter until its entry has no
       write-back outstanding.
     - ``+test=flush``; both models
   * - 20
     - A replay pops its pending entry at issue and reads the payload in
       cycle 4. A paste issued one cycle earlier parks in between, takes the
       freed entry and writes its own payload there, so the replay sends the
       wrong data. Found by the pipeline model.
     - serious
     - The pending entry returns to the free list after the replay's
       cycle 4 read.
     - ``+test=backpressure``; pipeline model
   * - 21
     - A paste NACKed for an invalid window that already records that fault
       changes nothing, so cycle 5 writes no context. A flush two cycles
       behind it matched it in cycle 3 and skipped the SRAM read, and in
       cycle 4 finds neither a forwarded nor a read context. Found by the
       pipeline model.
     - serious
     - Every hit and NACK writes its context into the write queue in
       cycle 5, changed or not.
     - ``+test=nack_log``; pipeline model


RTL review
----------

The first complete RTL was reviewed against this specification by working
cycle traces through it. These findings were fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Two pastes from port 0 and one from port 1 to one cached window. A
       merge into a write-queue entry and the drain of that entry fall in
       one cycle, and the queue place is returned twice. The free count
       climbs past eight, wraps after a few bursts, and the bank stops
       issuing, fills included, so ``rd_rready`` stays low.
     - serious
     - An entry that takes a merge is not drained in that cycle.
     - ``+test=beat_gap``, ``+test=random`` and the capacity check at the
       end of ``+test=random``
   * - 23
     - A fetch returns an error response. The context is installed as
       invalid, the NACK's fault change makes it dirty, and its eviction
       writes zero offset and consumed count over the window's real values
       in memory.
     - serious
     - A context installed after a read error is never written back.
     - ``+test=nack_log``
   * - 24
     - ``apb_prdata`` keeps the last read value after the access, and
       ``ing{p}_ready`` stays high for one cycle after ``CTRL.enable``
       clears.
     - minor
     - ``prdata`` is zero outside the last cycle of a read, and ready is
       gated by the enable register.
     - every run; ``+test=regs``


Low-credit revision
-------------------

The low-credit sections of the Chejura-PRU specification and interface were
worked through against the Chejura-PRU requirements (ECO (low-credit
warning)), the base text and the patched RTL, case by case and cycle by cycle
where the order of events mattered. A case is a fault only where the text is
silent, contradicts itself, the requirements or the base text, or where the
patched RTL does something else. Directed steps are named as in the
specification's Low-credit revision, Verification.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Finding
     - Covered by
   * - Hits that leave 3, 2, 1 and then 0 credits, flag clear at the start
     - No fault. The ack from 4 credits logs nothing, the ack from 3 sets the
       flag and logs kind 6, and the acks from 2 and 1 find the flag set. The
       next paste is NACKed with a no-credit record. Text, table and RTL
       agree, since the RTL tests the context before the ack.
     - One paste at a time to a window with 4 credits. First paste after a
       fill with 4, 3, 2, 1 and 0 credits.
   * - A window read with 0 credits and the flag clear
     - No fault. The NACK leaves the flag clear and logs kind 2 only. The
       requirements' Function item describes a hit as taking a credit, so
       reading their trigger as an acked paste is sound, and the interface
       says that a NACK leaves the flag as it is.
     - First paste after a fill with 4, 3, 2, 1 and 0 credits.
   * - The flag already set, then an ack and a NACK
     - No fault. The ack advances the offset and count with no record, and
       the NACK keeps bit 123 in the refused context.
     - One paste at a time to a window with 4 credits.
   * - A refill of a window whose memory copy has bit 123 set
     - No fault. The fill installs bits 123 and 122 clear whatever memory
       holds, as the base fill path already did, and the first low ack after
       it logs again.
     - Flush, credit return and flush again. Seven misses through the set of
       a window with the flag set.
   * - Write-back of a window with the flag set or clear
     - No fault. Bit 123 leaves in byte 15 under the unit's strobes. A victim
       read one cycle behind the ack that sets the flag takes the forwarded
       context.
     - Flush, credit return and flush again. Flush of a window with 97
       credits left. Seven misses through the set of a window with the flag
       set.
   * - The flag in memory after a flush that reads the context again
     - Fault, minor. The interface (Low-credit flag) says that in memory the
       flag "shows whether a warning was given since the context was last
       read". A flush writes the flag back and then reads the context again,
       and a later clean flush or eviction writes nothing, so memory keeps 1
       while the cached flag is clear. In a probe (4 credits, two pastes,
       flush, flush) bit 123 in memory read 1 after both flushes, the second
       made no write-back, and the next paste logged a new kind 6 record.
       Software that reads the table as told takes a window refilled with
       credits for one still warned. Fixed in the interface (Low-credit
       flag): memory holds the flag as it stood at the last write-back, and
       a clean context is not written back.
     - none. Flush, credit return and flush again leaves memory at 1 after
       the refill but takes that as intended.
   * - Both ports on one window, lookups in consecutive cycles
     - No fault. The first ack in the bank's order that leaves two credits or
       fewer logs, and every later ack takes the flag with its context from
       cycle 5, the write queue or the SRAM. All three sources carried a set
       flag in the probe counts of ``+test=low_credit``.
     - Both ports on one window, 0 to 4 idle cycles between pastes.
   * - Both ports on one window in the same cycle, one credit left
     - No fault. The bank arbiter puts one paste first, which is acked with a
       kind 6 record, and the other is NACKed with a kind 2 record one cycle
       later. The port of the ack is free. The interface row names
       consecutive cycles, but its outcome follows from the flag rule for
       any arrival.
     - The last credit taken by both ports at once.
   * - A low-credit record while the log and queue hold 256 records
     - No fault. The record is dropped and counted under the base rule, the
       flag is set and written back all the same, and the window logs
       nothing more until its context is read again, as the interface
       states.
     - A record that finds 256 records held.
   * - ``FLUSH`` and a paste to the window in the same cycle, flag set
       before
     - No fault. The flush is taken first and its victim read takes the flag
       with the dirty context. The paste parks behind the flush and sees the
       context read again with the flag clear.
     - A flush among both ports' pastes after a credit return, which does
       not force the same cycle.
   * - A low-credit record and a NACK record of the other bank in one cycle
     - No fault. Both are logged with one time, bank 0's first. In a probe
       with the low-credit record in bank 1, bank 0's no-credit record came
       first, as the source order requires.
     - A low-credit hit in bank 0 and a NACK in bank 1 in one cycle. The
       mirrored case is not a step.
   * - A NACK of the same window right after the low-credit ack
     - No fault. The ack leaves fault state 0, so the NACK changes it and
       logs kind 2 at least one cycle after the kind 6 record.
     - The last credit taken by both ports at once. One paste at a time to a
       window with 4 credits.
   * - A hit whose context comes from a merged write-queue entry
     - No fault. A merge writes the whole new context, flag included, and the
       forward returns it. The probe counted 23 merges and 9 queue forwards
       of contexts with the flag set in ``+test=low_credit``.
     - Both ports on one window, 0 to 4 idle cycles between pastes.
   * - Eviction of a window with the flag set, and its refetch
     - No fault. The write-back carries the flag, the fetch waits for its B
       response, the fill clears the flag, and the first replay that leaves
       two credits or fewer logs again. The interface notes one record for
       each read.
     - Seven misses through the set of a window with the flag set.
   * - A credit return between two hits
     - No fault. Pastes before the flush use the cached limit and flag, the
       flush writes the flag back, and pastes after it see the raised limit
       with the flag clear.
     - Flush, credit return and flush again. A flush among both ports'
       pastes after a credit return.
   * - Software lowers the limit in memory
     - No fault. The cached context keeps the old limit until a flush or an
       eviction. In a probe the limit was lowered to leave 3 credits, and the
       first record came with the first ack after the flush.
     - none. The steps only raise the limit.
   * - Core reset with one flag cached and one in memory
     - No fault. The cached flag and any waiting record are lost, memory
       keeps what the last write-back wrote, and in a probe both windows
       logged again after the reset.
     - none. ``+test=core_reset`` makes no kind 6 record.
   * - The credit test without a subtractor
     - No fault. It agrees with ``(limit - consumed) mod 65536 < 4`` for
       every pair of 16-bit values.
     - none. The comparison was exhaustive and made outside the testbench.
   * - Kind 0 made kind 6 at the log's queue head
     - No fault. Only bank records can be kind 0, and the log macro write and
       the head-register bypass both take the converted record.
     - Every step that drains a kind 6 record.
   * - Time of the low-credit record
     - No fault. The time is that of the bank's cycle 5, as for the base
       fault records, and it fell two cycles before the response pulse for
       all 85 kind 6 records of four runs.
     - A low-credit hit in bank 0 and a NACK in bank 1 in one cycle. The
       last credit taken by both ports at once.
   * - Telling the two revisions apart
     - Fault, minor. The base register map says that ``ID`` identifies this
       revision, and the low-credit section said that it reads 0x5052_0100
       in both revisions, so software could not tell them apart by that
       register. Both revisions are delivered because the record format is
       not approved, so a driver needs to know whether kind 6 records and
       bit 123 can appear, and could learn it only from a record. Fixed in
       the specification and the patches: the low-credit revision reads
       0x5052_0101, the base's upper half with the low half raised by one.
       The RTL patch changes ``ID_VALUE`` in ``pru_apb``, the testbench
       patch makes every ``ID`` check of the bench expect the new value, and
       the layout ECO sets bit 0 of the APB return register on a read of
       ``ID`` with two new cells.
     - The register run and the APB reset run, which fail with the base
       value in the patched RTL. The ECO's equivalence with the patched
       synthesis (runs/eco-trial-full5.rst, Revision ID).
   * - Where the change is made
     - Fault, minor. The requirements place this logic in the context-update
       stage, and the base specification (Fault log and status merge) says
       that the revision changes only ``pru_ctx_update`` and the log's record
       arbiter. The section changes the queue head of ``pru_fault_log``
       instead, keeps the ranking as it was, and says of neither that it
       departs. The fault log is in the south-west corner, and the spare
       cells stand only beside each bank's context update, so the log's
       cells (about 5 by the section's estimate) are new instances there.
       Fixed in the specification (Low-credit revision, Record path): the
       section states that the change sits at the queue head after the
       arbiter, and why, and that its cells are new instances in the ECO.
       The base sentence is left as it is, since the base text is frozen.
     - none. This is a matter for the layout ECO.

``make eco-bench`` passed all 16 bench items, with 64 GB/s and a hit latency
of 6 cycles. The same testbench patch on the base RTL fails each directed step
that expects a record or a set flag (26 errors in ``+test=low_credit``). Seven
mutants of the patched ``pru_ctx_update`` each made both ``+test=low_credit``
and ``+test=nack_log +low_credit`` fail. They drop the flag from each of the
three context sources, from the write-back or from a NACK, keep the flag that
a fill reads from memory, or log every low ack. The probes and mutants ran on
a copy of the patched sources and are not kept in the repository. The patch's
cell estimates, the ECO's instance count and the timing of the changed cycle-5
logic were not checked.
