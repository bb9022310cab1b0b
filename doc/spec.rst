Chejura-PRU specification
=========================

The paste receive unit (``pru``) sits at the memory side of one accelerator
cluster. Cores send 64-byte pastes, each addressed to a 16-bit window, over two
fabric ingress ports. The unit looks up the window's context in a two-bank
context cache, writes the paste to the window's memory FIFO over an AXI4 write
master, advances the window's write offset and takes a credit. A miss parks
the paste in a pending buffer while the context is read over an AXI4 read
master, writes back a dirty victim, and replays the parked pastes in order.
Pastes to one window are kept in order, and pastes to other windows pass them.
A paste to an invalid or creditless window is NACKed and logged.

The block is one flat level in ASAP7 with 21 SRAM macros, clocked at 1.0 GHz
at the SS corner (0.63 V, 100 C). The targets are those of the Chejura-PRU
requirements. Everything seen at the ports and registers is specified in the
Chejura-PRU interface, which this document cites by section.

The RTL that this document describes is frozen. The last change before the
freeze decodes each ingress slot's beat enables from registers, so that the
port's valid and first-beat mark pass two gates on their way to the clock-gate
enables (see Scan and clock gating). Any later change to the function is made
as an ECO on the layout.


Units
-----

============================  =====  =====================================================
Module                        Count  Function
============================  =====  =====================================================
``pru``                       1      Top level. Holds the SRAM wrappers and the reset
                                     synchronizers.
``pru_ingress``               2      Skid buffer, beat framing and header decode of one
                                     port, and its data queue.
``pru_bank``                  2      One bank pipeline, made of ``pru_bank_arb``,
                                     ``pru_lookup`` and ``pru_ctx_update``.
``pru_bank_arb``              2      Picks one request a cycle, applies the issue rule,
                                     drives the tag SRAMs.
``pru_lookup``                2      The fixed cycle. Hit, miss, park, victim choice,
                                     miss-entry allocation, context SRAM enables.
``pru_ctx_update``            2      Credit and fault check, FIFO address, new offset and
                                     count, context write queue and forwarding.
``pru_reserve``               1      Free counters of every shared resource.
``pru_mshr``                  1      ``MISS_ENTRIES`` miss entries, fetch order, fills,
                                     replay order, release.
``pru_pending``               1      Pending-entry metadata, free lists and parked lists
                                     of both banks.
``pru_egress``                1      Descriptor queue, AXI write master, replay data
                                     places, write responses.
``pru_fetch``                 1      AXI read master and fill queue.
``pru_sender_rsp``            2      Response queue of one port.
``pru_status``                1      Fault flags and per-port priority merge of status.
``pru_fault_log``             1      Time counter, record queue and the 256-record log.
``pru_apb``                   1      APB slave in ``pclk``, crossing into ``clk``,
                                     registers.
``pru_sram_256x32`` etc.      21     Wrappers of the four macro types.
``pru_clock_gate``            178    Wrapper of ``ICGx1_ASAP7_75t_R``.
``pru_sync``                   3      Two-flop synchronizer with asynchronous clear.
``pru_sync_noclear``          1      Two-flop synchronizer with no clear (the APB
                                     side's view of the core reset).
``pru_reset_sync``            3      Reset synchronizer, asserted asynchronously.
============================  =====  =====================================================


Windows, banks and tags
-----------------------

Bit 0 of the window ID selects the bank, bits 8:1 the set and bits 15:9 the
tag (Chejura-PRU interface, Header). Each bank has 256 sets of four ways, so
the cache holds 2,048 contexts. A tag word is 32 bits.

=======  ==============
Bits     Field
=======  ==============
6:0      tag
7        valid
31:8     0
=======  ==============

The four tag SRAMs of a bank (``u_tag_b{b}_w{w}``) are read together, one per
way. The context of set ``s``, way ``w`` is stored in context SRAM ``m = (w + s)
mod 4`` of its bank (``u_ctx_b{b}_m{m}``) at address ``s``. A lookup reads
only the valid ways of its set that are not reserved, without waiting for the
tag compare (see The fixed cycle). When a set holds one window, as it does in
the sustained workload, a paste costs its bank one context read and one write
rather than four reads.

The rotation spreads traffic that fills one way of many sets, such as
consecutive windows after a reset, over all four macros. At one paste per
port every two cycles spread over both banks, a bank sees half a paste a cycle,
which is one context access a cycle over four macros, or 25% of each macro's
cycles.

After the core reset ends, every tag word of both banks is written 0, all eight
tag SRAMs at once over 256 cycles, before the ingress ports can take a beat.


Context format
--------------

A context is 128 bits. The fields and their bit positions are given in the
Chejura-PRU interface, Context table. Software's fields and the unit's fields
lie in separate bytes, and a write-back strobes only the unit's bytes, so a
write-back never overwrites a change that software made in memory.

=========  ==========================================================  =============================
Bytes      Fields                                                      Written by
=========  ==========================================================  =============================
0 to 10    FIFO base, valid, credit limit, FIFO size, owner            software, in memory only
11 to 15   write offset, consumed count, fault state, dirty,           the unit, in the cache and by
           low-credit                                                  write-back
=========  ==========================================================  =============================

Available credit is the limit minus the consumed count, modulo 2^16. Software
returns credits by raising the limit in memory and flushing the window.

The low-credit bit is kept at its position and is always 0 in the base
revision. The low-credit revision sets it in the context-update stage and
clears it on every fill.

In the cache, bit 124 marks a context installed after a read error (see Flush,
fill and replay). It is 0 in every context that is written back.


Bank pipeline
-------------

Each bank runs the same five-cycle pipeline. Edge ``E0`` is the edge that takes
a paste's first beat, and cycle ``n`` runs from edge ``E(n-1)`` to ``En``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work, registered at the closing edge
   * - 1
     - Header decode. The bank arbiter picks one request, fill first, then
       replay, then flush, then the ports in turn, and issues it only if the
       issue rule holds. A port keeps its turn while it waits for a place in
       its response queue. The tag SRAM address and enable follow the
       requests rather than the grant: all four ways are read for a waiting
       flush or port request, granted or not, and a fill writes one way. The
       second beat of a back-to-back paste is taken at ``E1``.
   * - 2
     - Tag SRAM access. At ``E2`` the four tag words are registered, together
       with the request's match against the miss entries as they stand in
       cycle 2: the reserved ways of its set, and whether an entry holds its
       window, with that entry's number and way. The context SRAM reads of
       cycle 3 are registered as well. A port request whose
       second beat has not been taken by ``E1``, or whose set was full in
       cycle 1 (see Issue rule and reservations), is cancelled here, before
       it changes any state, and its reservations are returned. Its ingress
       slot is offered again once the second beat is held.
   * - 3
     - The fixed cycle, below. Hit or miss, the entry match corrected for
       the lookup one cycle ahead, miss-entry allocation, victim choice,
       park, the context SRAM reads registered at ``E2``, and the choice of
       a forwarded context.
   * - 4
     - Context SRAM access. The context is taken from cycle 5 if it holds the
       same set and way, else from the matching write-queue entry, else from
       the SRAM, and for a fill from the fill queue. It is registered at
       ``E4``. The bank's pending pair is accessed here: a park writes both
       beats, a replay reads both.
   * - 5
     - Credit and fault check, FIFO address, new offset and consumed count,
       response, fault record, and the new context into the write queue. An
       egress descriptor is pushed at ``E5``, and the AW and W registers are
       loaded at ``E5`` when no earlier write is waiting.

The slave takes the AW and W beats at ``E6`` at the earliest, so the hit
latency is 6 cycles against the limit of 7 (Chejura-PRU interface,
Performance). The spare cycle is held for a pipeline register on the
west-to-east data path, should the floorplan need one. Nothing after cycle 1
stalls.

The fixed cycle
~~~~~~~~~~~~~~~

Cycle 3 works from registered tag data only, as the Chejura-PRU requirements
(Known risks) demand. The entry match registered at ``E2`` counts the entries
that are valid in cycle 2 and are not ready for release then, whether or not a
request parks on them (see Miss entries and victim reservation). These are
the entries valid in cycle 3, except for the work of the lookup one cycle
ahead in the same bank, which may have allocated an entry in cycle 2 or parked
on an entry that would otherwise have been released. That lookup's entry and
way are registered at the same edge, and cycle 3 adds them:

- to the window match, when the two requests have the same window;
- to the reserved ways, when they have the same set.

The other bank's allocations and parks never match, since the bank is part of
the set. An entry released at the end of cycle 3 still counts in that cycle.

It then decides the request:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request and finding
     - Action
   * - paste or flush, window has a valid miss entry
     - Park on that entry, even when the tag hits.
   * - paste, tag hits a way that is not reserved
     - Hit. Read the way's context.
   * - paste, no hit
     - Miss. Allocate a miss entry, choose and reserve a victim way, read
       the victim's context. The paste becomes the first on the entry's list.
   * - flush, tag hits
     - Allocate a miss entry whose victim is the hit way and whose victim
       window is the window itself, and read its context.
   * - flush, no hit and no entry
     - Nothing to do.
   * - replay
     - Read the entry's way, with no tag compare.
   * - fill
     - Nothing. The tag was written in cycle 1.

A hit on a reserved way counts as a miss for the request's own window. The
victim is the lowest-numbered way that is invalid and not reserved. If every
free way is valid, it is the first way that is not reserved, counting from the
bank's round-robin pointer, and the pointer then moves to the way after the
victim. A set never has four reserved ways here, because a request to such a
set is held in cycle 1 or cancelled in cycle 2.

When cycle 4 or cycle 5 holds the same set and way, or a valid write-queue
entry does, the newer context is forwarded in cycle 4 and the SRAM data is not
used. The macro enables wait neither for that match, nor for the check against
the miss entries, nor for the tag compare. A port or flush lookup reads the
macros of every valid way that is not reserved as the match registered at
``E2`` gives it, which include its hit way and any victim that must be
written back, and a replay reads the macro of its own way. The reads are
formed in cycle 2 from the valid bits of the tag words as they leave the tag
SRAMs, rotated onto their macros and registered at ``E2``, so the macro
enables of cycle 3 come from flops. A way that the lookup one cycle ahead
reserves in cycle 2 is read as well. Data from a read that is not needed is
never used. In a set that holds several windows this reads more macros than
the lookup needs, and a queued write waits while its macro is read (see
Forwarding and the write queue).


Memories
--------

=====================  =====  ==========================  ===========================================  =========  ===============
Macro                  Count  Instances                   Use                                          Stage      Size (um)
=====================  =====  ==========================  ===========================================  =========  ===============
``fakeram7_256x32``    8      ``u_tag_b{b}_w{w}``         Tags of bank ``b``, way ``w``                cycle 1    8.36 x 42.0
``fakeram_256x128``    8      ``u_ctx_b{b}_m{m}``         Contexts of bank ``b``, rotated by set       cycle 3    16.72 x 84.0
``fakeram7_64x256``    4      ``u_pend_b{b}_lo``,         Pending payloads of bank ``b``, first and    cycle 4    33.25 x 46.8
                              ``u_pend_b{b}_hi``          second beat, 64 entries each
``fakeram_256x64``     1      ``u_fault_log/u_log``       Fault log, 256 records                       log queue  16.72 x 42.0
=====================  =====  ==========================  ===========================================  =========  ===============

Inside each wrapper the macro instance is ``u_macro``. The macro area is
20,970 um2. The SRAMs are single-ported, with no write mask, and have every
signal pin on the west side on M4. Read data appears in the cycle after the
read, and a read in the cycle of a write returns the old data. The wrapper
turns the macro off (``ce`` low) while ``test_mode`` is 1.

Every macro is owned by one pipeline stage of one bank, so no macro is asked
for two accesses in one cycle:

- Tags are accessed only in cycle 1, by lookups (read), fills (write) and the
  tag clear after reset.
- Contexts are accessed only as cycle 3 decides, by lookups (read) and by the
  write queue draining into a macro that cycle 3 does not read in that cycle.
- The pending pair of a bank is accessed only in cycle 4. Parks and replays
  pass cycle 4 one at a time because the bank issues one request a cycle.
- The log macro is accessed only by the record queue and the prefetch of the
  oldest record.

The 64x256 macro has no behavioural model in the platform, so the project's
own models of all four macros are used in simulation. SRAM timing comes from a
typical-only abstract, so every slack through a macro carries a 10% derate and
is an estimate.


Issue rule and reservations
---------------------------

Nothing after cycle 1 can stall, so a request is issued only when every
resource that it may need is reserved for it. Each resource has a free counter.
Issue takes what the request may need, the pipeline returns what it finds it
does not need, and the owner gives it back when the resource is freed. Bank 0
is granted first in a cycle, and bank 1's test counts bank 0's grant. Every
return and free is registered before it reaches its counter, which keeps the
late pipeline decisions out of the counter adders, so a resource can be taken
again one cycle after the cycle given below.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Request
     - Miss entry
     - Pending entry (own bank)
     - Egress slot
     - Write-queue place (own bank)
     - Response place (its port)
     - Replay data place (own bank)
   * - port paste
     - 1
     - 1
     - 1
     - 1
     - 1
     - 
   * - replayed paste
     - 
     - 
     - 1
     - 1
     - 1 (origin port)
     - 1
   * - APB flush
     - 1
     - 1
     - 1
     - 1
     - 
     - 
   * - replayed flush
     - 
     - 
     - 1
     - 1
     - 
     - 
   * - fill
     - 
     - 
     - 
     - 1
     - 
     - 

=====================  ==============================================================================
Resource               Returned or freed
=====================  ==============================================================================
Miss entry             Returned in cycle 3 unless allocated. Freed at release.
Pending entry          Returned in cycle 3 unless parked. Freed when its replay has read the payload
                       in cycle 4.
Egress slot            Returned in cycle 5 unless a descriptor is pushed. Freed when the descriptor
                       leaves after its AW and W handshakes.
Write-queue place      Returned in cycle 5 unless a new queue entry is made (a merge makes none,
                       except into an entry that drains in that cycle). Freed when the entry
                       drains into its macro.
Response place         Returned in cycle 3 for a park. Freed when the response leaves.
Replay data place      Returned in cycle 5 for a NACK. Freed when the W register loads from it.
=====================  ==============================================================================

A port paste or a flush whose set already has four reserved ways, counting the
lookups to that set in cycles 2 and 3 as reservations, must not reach cycle 3.
The count for a port paste is formed in cycle 1 beside the grant and
registered, and the paste is cancelled in cycle 2 when it reached four. In the
cycle of that cancel neither bank issues a request of the same port, so the
cancelled paste is still the youngest that its port has issued. A flush is held
in cycle 1 by a flag registered a cycle ahead, which counts the entries, the
lookups in cycles 1 and 2 and the request granted in that cycle, so it can only
overcount. A flush is not issued in the first cycle that it is offered, since
the flag was then formed for another window. Replays are exempt from the miss-entry and pending-entry terms, since each one
uses its own entry's way and frees its own pending entry. A fill waits only for
a write-queue place. Without these exemptions the replay that would free the
last miss entry could never issue.

The free counts of pending entries and miss entries are also what the sender
status shows (Chejura-PRU interface, Sender status), so a reserved entry counts
as used there.


Miss entries and victim reservation
-----------------------------------

A miss entry holds a valid bit, the window, bank and set, the reserved way,
the victim's window, ``wb_pending``, a state, the head and tail of its list of
parked pastes (6-bit pending indices of its bank), a count of replays in flight
(2 bits) and a flag for a flush that re-arms it. There are ``MISS_ENTRIES`` of
them, 16 to 48 by the Chejura-PRU requirements. The default is 16, the legal
value whose cell count is nearest the budget (see Budgets).

Allocation in cycle 3 writes the window, bank, set and victim way, the victim's
window if its tag is valid, ``wb_pending`` equal to that tag's valid bit, and
the state ``FETCH_WAIT``. The way stays reserved from allocation until release.
A reserved way is never chosen as a victim, and a lookup that hits it is a miss
for its own window, so a paste to the evicted window can never update a
context that the fill is about to replace.

====================  ==========================================================================
State                 Meaning and exit
====================  ==========================================================================
``FETCH_WAIT``        Waits until no entry, itself included, has this window as a victim with
                      ``wb_pending`` set. Then issues its AR and moves on.
``FETCHING``          AR issued, waiting for the R beat.
``FILL_WAIT``         The R beat is in the fill queue, waiting for the bank to take the fill.
``REPLAY``            The fill has passed cycle 3. Parked requests are issued in list order.
====================  ==========================================================================

In cycle 5 of the allocating request the victim's context is known. A dirty
victim is sent to egress as a write-back, and its B response (``bid`` 1, which
returns in order) clears ``wb_pending``. A clean victim clears ``wb_pending``
at once. The fetch of a window therefore always follows the write-back of the
same window's unit bytes, so the offset and consumed count read back are the
latest ones.

The read master takes one entry in ``FETCH_WAIT`` a cycle as its candidate,
in turn. The candidate's window is compared with every entry's victim in the
next cycle, and the result and the AR address are registered, so the AR is
issued at the earliest in the third cycle after the entry enters
``FETCH_WAIT``. The comparison may be a cycle old when it is used. That is
safe because no write-back of a window can start while the window has an
entry waiting to fetch: its tag is then valid only in a reserved way, which
is never a victim. An AR is loaded only into an empty AR register, so
``rd_arready`` reaches no more than that register's valid flop, and reads
leave at most one every two cycles.

An entry is released when it is in ``REPLAY``, its list is empty, no replay is
in flight, ``wb_pending`` is clear, and no request parks on it in cycle 3 of
that cycle. Its way reservation ends with it.


Flush, fill and replay
----------------------

A flush is a request through the bank arbiter like a paste, so it is ordered
with the pastes of its window. The outcome at the ports is given in the
Chejura-PRU interface, Flush. Inside the bank it takes one of three paths:

- When the window hits and has no miss entry, the flush allocates an entry with
  the hit way as victim and its own window as victim window. The dirty context
  is written back, and the entry then fetches the context again after the B
  response, exactly as a miss does. Later pastes to the window park on the
  entry.
- When the window has a miss entry, the flush parks on it like a paste. When
  its replay reaches cycle 3 it re-arms the entry: the entry returns to
  ``FETCH_WAIT`` with ``wb_pending`` set, cycle 5 writes the context back if
  it is dirty (and clears ``wb_pending`` if not), and the entry fetches again.
  No later request of the list is issued until the entry is back in
  ``REPLAY``.
- When the window neither hits nor has an entry, the flush ends in cycle 3.

Because every flush holds a miss entry and its reserved way, a paste issued
just after the flush parks behind it and sees the context read again, and a
paste parked after a flush always has an entry to replay on.

A fill starts when the R beat enters the four-entry fill queue, one cycle
after its handshake, since every R beat is first held in a register of its
own. ``rd_rready`` is a register output that counts that register as a place
of the fill queue. The fill
request goes to the entry's bank arbiter, ahead of every other request. Cycle 1
writes the tag word with the valid bit set, and the fetched context goes down
cycles 4 and 5 into the write queue with dirty and low-credit clear. A read
error installs an all-zero context with bit 124 set, so the parked pastes are
NACKed. Bit 124 keeps the context from becoming dirty when a NACK changes its
fault state, so it is never written back and the window's offset and consumed
count in memory survive the error (Chejura-PRU interface, AXI read master). A
good read always installs bit 124 clear. The entry enters ``REPLAY`` when the
fill passes cycle 3.

In ``REPLAY`` the entry's list head is issued through the bank arbiter, one
request at a time in list order, and its pending index leaves the list when it
is issued. Each bank picks one entry a cycle to offer. The pick is registered
with its list head, the head's pending fields are read and registered in the
next cycle, and the arbiter is offered them in the cycle after. The entries
picked and on offer are left out of the next pick whether or not they are
granted, so an entry replays at most one request every three cycles, and the
head of a picked entry cannot change before its offer. The index returns to
the free list only after the replay has read
its payload in cycle 4, so a park in between cannot overwrite that payload. A
replayed paste always uses the entry's way and ends as a hit or a NACK. Parking appends to the tail in cycle 3, the link being written at ``E3``
and the payload in cycle 4. The tail and whether the list is empty are taken
with the entry match in cycle 2, or from the lookup one ahead when it parked
on the same entry. A replay that empties the list in cycle 2 then leaves a
link written into the pending entry it popped, whose link is never read
again.

The pending buffer has 64 entries per bank. Each entry keeps its next index,
its kind (paste or flush), its origin port and its sender tag in flops, and
its payload in the bank's two 64x256 macros. Each bank keeps its own free list.


Egress, data queues and replay data
-----------------------------------

A hit's payload stays in its port's data queue, and a replay's in a replay data
place of its bank, until the W register loads it. The slot or place is freed
at that load. The egress queue thus holds only descriptors: kind, 52-bit
address, where the payload is, and for a write-back its lane, 128-bit context
and miss entry. The AXI fields and strobes are those
of the Chejura-PRU interface, AXI write master.

The sizes follow from the hit pipeline and the throughput target:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Queue
     - Depth
     - Derivation
   * - data queue, per port
     - 4
     - A slot is taken when the first beat arrives at ``E0`` and is freed
       when the W register loads from it at ``E5``. After one registered
       ready it takes a new first beat at ``E7``, 7 cycles in all. At one
       paste every 2 cycles a port needs ``ceil(7 / 2) = 4`` slots. Slots
       are taken in turn, and the queue is full, for the ready and for the
       status, while the next slot in turn is in use (Chejura-PRU
       interface, Sender status).
   * - egress descriptors, shared
     - 8
     - A slot is reserved at issue and held until the W handshake, 6 cycles.
       At one W beat a cycle that is 6 slots. Two more absorb both banks
       pushing in one cycle and a short ``wr_wready`` gap without holding
       issue.
   * - replay data places, per bank
     - 2
     - A place is held from issue until the W register loads from it in
       cycle 6 and can be taken again in cycle 7, so two allow one replay
       every 3 cycles per bank. Replays are not part of the throughput
       target.
   * - response queue, per port
     - 8
     - Direct traffic holds at most 4 places (one paste every 2 cycles, about
       7 cycles from issue to leaving). The rest pace replayed NACKs, which
       send no W beat and could otherwise reach a port at two a cycle.
   * - context write queue, per bank
     - 8
     - A queued write waits only while cycle 3 reads its macro, which at the
       sustained rate is one cycle in eight. The issue rule keeps the
       queue from overflowing in any case.
   * - fill queue
     - 4
     - Fills take priority in the bank arbiter and leave within a few cycles.
       A fill keeps its place until its cycle 4 reads the context from it,
       so the context is not carried through cycles 1 to 3.
   * - fault-log record queue
     - 8
     - Six sources can report in one cycle. The log drains as the
       Chejura-PRU interface, Fault log, states.

Descriptors are pushed at ``E5``, bank 0 before bank 1, up to two a cycle. A
descriptor is taken from the queue head, or straight from the push when the
queue is empty, whenever the skid register behind the AW and W registers is
empty. It is loaded into the AW and W registers if they are free in that cycle
and into the skid register otherwise, and the AW and W registers take the skid
register first. The ready inputs thus reach only the enables of the two
registers. Each descriptor carries a one-hot select of its payload source (a
data-queue slot, a replay data place or a write-back lane). Its kind and
select are formed in cycle 4 without the credit check and the dirty bit, so
the payload select waits on no cycle-5 decision. They are exact for every
descriptor that is pushed, since a pushed victim read is a write-back and a
pushed replay is an ack. The select of the next load is registered a cycle
ahead, from the next queue head or, when the queue will be empty, from the
pushes' fields in cycle 4. A descriptor leaves once both its handshakes have
happened. Every B response is first held in a register, and in the next cycle
those with ID 0 are counted for ``STATUS.axi_idle``. Those with ID 1 pop a
queue of miss-entry numbers kept in write-back order and clear that
entry's ``wb_pending``.


Forwarding and the write queue
------------------------------

Two pastes to one window, from either port, are looked up in consecutive
cycles, so the second is in cycle 3 while the first is still in cycle 4 or 5.
Its context is then forwarded: from cycle 5 when that holds the same set and
way, else from the write queue, and the SRAM data is not used. Every hit, acked or
NACKed, and every fill writes its context into the write queue in cycle 5,
changed or not, because a later request that matched it in cycle 3 takes its
context from there. A write to a set and way that is
already queued merges with that entry.

The write queue drains at most one entry a cycle, into a macro that cycle 3 is
not reading in that cycle. It never drains an entry of the set that cycle 3
holds, which covers the entry that cycle 3 may have matched. That takes one
compare of the registered candidate's set with cycle 3's set. An entry that
takes a merge in the cycle it drains writes its old context to the macro and
stays queued with the merged one. The merging write then keeps its place, as a
new entry does, and only the drain returns one. Reads thus take priority over
queued writes, and a macro never sees a read and
a write in one cycle. The entry to drain next is chosen a cycle ahead and
registered with its set and macro. It is the first entry after the current
one that was valid at the start of the cycle, or the current one again when no
other is valid and it has not drained, so a blocked entry does not hold the
rest.

When a paste hits with credit, cycle 5 computes the FIFO address as base plus
64 times the offset, and the new offset, consumed count and fault state, as the
Chejura-PRU interface (Paste outcome) gives them. A NACK that changes the fault
state also sets dirty.


Fault log and status merge
--------------------------

Each port's status is the highest-priority state present: fault, then full,
near-full and ready (Chejura-PRU interface, Sender status). This follows the
state priorities of the Fast Merging Module, where the merged output takes the
highest-priority state of its inputs (The Fast Merging Module (FMM) for readout
status processing in CMS DAQ, second and final prototype, slide "State encoding
and priorities") and a single input in a state is enough to put the whole
partition in it (The Fast Merging Module (FMM) for readout status processing in
CMS DAQ, section II). Here the inputs are the port's fault flag, its data
queue, and the pending and miss-entry counts that both ports share.

The fault log keeps a time-tagged history of changes only, as the FMM's history
memory does (The Fast Merging Module (FMM) for readout status processing in CMS
DAQ, section III.B). A window's fault record is written only when its fault
state changes, and a status record only when a port's merged status changes.
Records pass a small queue before the log memory, which absorbs bursts as the
FMM's internal FIFO does (same paper, section III.C), and the log is a circular
buffer with a 40-bit time tag like the second prototype's cyclic history
memory (slides, "FMM features"). At one tick per ``clk`` cycle the tag wraps
after about 18 minutes. The record format, kinds and drop rule are in the
Chejura-PRU interface, Fault log.

Records from one cycle come from six sources: cycle 5 of each bank, the write
responses, the read responses and the two status merges. They enter the queue
in that order. The oldest record is held in a 64-bit head register, so an APB
read needs no SRAM access.

Kind 6 is kept for the low-credit record of the later revision. That revision
changes only ``pru_ctx_update`` and the log's record arbiter.


Clocks and resets
-----------------

``clk`` runs the whole unit except the APB slave. ``pclk`` runs the APB slave
and the ``irq`` register. The two are asynchronous. Each APB access crosses
into ``clk`` by a four-phase request and acknowledge on two-flop
synchronizers, and the registers live in ``clk``. ``irq`` is computed in
``clk`` and synchronized into ``pclk``.

Each reset is asserted asynchronously and released through a reset
synchronizer (``pru_reset_sync``, two flops with asynchronous clear):
``u_core_rst_sync`` releases ``rst_n`` on ``clk``, ``u_apb_rst_sync`` releases
``presetn`` on ``pclk``, and ``u_core_rst_pclk_sync`` gives the APB side its
view of the core reset. Because that view is asserted asynchronously, the APB
slave's state machine reads it through a synchronizer that the APB reset does
not clear (``u_apb.u_core_down_sync``, a ``pru_sync_noclear``): both clocks run
while either reset is asserted, so it follows the core reset through any APB
reset, and the view is right from the first ``pclk`` cycle after it, whether
the core is in reset then or not.
Every other flop has a synchronous reset or none, so that all flops without an
asynchronous clear can be scan flops. Every ready and
valid output is gated by its domain's asynchronously asserted reset, so no port
takes or offers a transfer from the moment reset is asserted. The behaviour of
each reset alone, the minimum lengths and the first cycle after each reset are
given in the Chejura-PRU interface, Resets.

``rst_n`` is also the AXI reset of both masters, so the memory side is reset
with the unit and no transaction is left half done across a core reset.
``STATUS.axi_idle`` tells software when no AXI transaction is outstanding. The
ingress routers are not reset with the unit, so the first-beat mark in the
header resynchronizes each port after a core reset that falls between the
beats of a paste.


Scan and clock gating
---------------------

The flow inserts 16 mux-D scan chains in ``clk``, stitched by location and
balanced to within 10%, and one chain in ``pclk``. Once the clock tree is
built, each chain is reordered so that it passes through the flops of one
clock leaf before it moves to the next. The chains keep their flops, and the
number of leaf changes along them falls from about 15,800 to about 2,300, so
that few direct QN to SI links cross between leaves that may be skewed. With about 15,000 flops in
``clk`` a chain holds about 940. The ``pclk`` chain holds under 100 flops and
is not balanced against the others. In ``shift`` both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are held at 1 by case analysis, and the SRAMs are
off. In ``func`` both are 0 and ``scan_out`` is gated to 0 by ``test_mode``.

Clock gates (``pru_clock_gate`` around ``ICGx1_ASAP7_75t_R``) are placed on
wide registers with a common enable: each beat of each data-queue slot (the
first with its header fields), the replay data places, the W data register
and its skid register, the egress descriptors, the write-queue entries, the
fill-queue entries and the fields of each pending
entry. ``test_mode`` drives the gates' test enable, so every gate is open in
``shift``.

Synthesis gives one gate to each enable, and 50 of the 178 gates drive 128 to
564 registers. Ahead of the tree the flow copies every gate so that each copy
drives one compact group of at most 16 registers, and makes every gate an
``ICGx4_ASAP7_75t_R``. A group is cut across the longer side of its bounding
box while it holds more than 16 registers or spans more than 40 um
(half-perimeter), at the widest gap between neighbouring registers where that
gap is 10 um or more, else in halves. On the placement of full-6 and full-7
this gives 1,289 gates. Cut at the median alone, groups that held the edges of
two register clusters spanned up to 164 um (full-3), and groups up to 81 um
gave 86.5 ps of clock-pin slew at TT (full-5). A 32 um span (full-6) made 1,538
gates and spread the ingress beat gates' enables over up to 24 copies. The copies share their gate's clock, enable and test
enable, so the function is unchanged. Only the clock ports' nets get a tree,
so each gate drives its registers directly and its clock pin is only the
gate's own delay ahead of them. The enables of the first-beat and second-beat
gates of each ingress slot come from the port's valid and first-beat mark
within the cycle, so they are the tightest paths of the tree stage. The slot
decode and the registered ready are combined first, and the two port inputs
meet the result last, through two gates.

The tree builder adds no dummy loads. In full-8 it hung 292 inverters and
buffers without outputs on the leaves, up to 58 um from the leaf's registers,
and a leaf moved to the centre of its loads then stood halfway between its
registers and such an inverter (75.9 ps of clock-pin slew at TT).

After the tree, every leaf buffer of ``clk`` and of ``pclk`` more than 25 um
from one of its registers is moved to the centre of its registers with a
buffer left in its old place, and every leaf and every gate of ``clk`` is held
to within 12 ps of the mean register arrival, its error taken as the mean of
its errors at SS and at FF. A gate whose enable comes from an ingress port is
aimed 20 ps behind the mean. Its enable is checked at the gate's clock pin,
which leads the gate's registers by the gate's own delay, and the ingress
ports leave it only 550 ps of the cycle (the worst setup miss of full-8, -18.1
ps at SS, was such an enable). An early leaf or gate gets delay buffers ahead
of it. A late one is hung
from an earlier net of the tree through a buffer of its own, at most two such
taps to a net. A tap is placed a quarter of the way from the net's driver
toward its unit, and at most 10 um from the driver, so that the taps of one
net do not pile up on one supply rail. Registers on a tree net that also
drives buffers or gates are first moved behind a leaf buffer of their own at
their centre, so that they are balanced like any other leaf (61 nets in
full-5). Each port register whose clock stands more than 12 ps from the mean
at either corner, gated ones aside, is then moved behind a leaf of its own,
since port registers are judged one by one against the 50 ps limit.

The SRAM clock pins are placed on the tree about 40 ps ahead of the registers
that drive them at the FF corner, where hold binds (about 70 ps at SS). The
macros need 50 ps of hold on about 2,600 data and control inputs (8 x 42 on
the tags, 8 x 138 on the contexts, 4 x 264 on the pending buffer and 74 on the
log), and meeting that with delay cells
would add several thousand cells. The SRAM read paths gain the same time, and
the paths into the SRAMs have several hundred picoseconds to spare.


Floorplan
---------

The outline is 218.79 um wide by 327.25 um tall (71,597 um2), 1.5:1 with the
long side north-south. The core is inset by 1.08 um on the west and south
sides and ends on the row and track grids on the east and north (216.54 x
325.08 um, 70,393 um2). Utilization counts cells, taps and macros over the
core. The outline is sized for 52% of the area measured at RTL freeze, 36,618
um2 in the routed full-5 (15,325 um2 of cells, 322 um2 of taps and 20,971 um2
of macros), and the final layout must stay within 1 point of 52%. The height
is chosen so that the core's north edge falls on a multiple of 2.16 um, which
the macro rows need (see below). The first placements used a trial outline of
200 x 300 um, which came to 61% at placement and could not be legalized after
the clock tree, and full-1 to full-5 used 222 x 333 um (50.6%).

::

                       north edge, M5 and M7 pins
   +-----+-----------+-------------------+-------------------+-------+
   |     | tag   tag |  ctx  chan  ctx   |  ctx  chan  ctx   |       |
   |     |  bank 0   |   bank 0 pair A   |   bank 0 pair B   |  AXI  |
   |     +-----------+-------------------+-------------------+ write |
   |  ingress   lookup,  chan pend b0 lo   chan pend b0 hi   |       |
   |  pins      miss     context update b0                   |       |
   |            entries  data queues, egress                 +-------+
   |            status   context update b1                   |       |
   |                     chan pend b1 lo   chan pend b1 hi   |  AXI  |
   +-----+-----------+-------------------+-------------------+ read  |
   | log | tag   tag |  ctx  chan  ctx   |  ctx  chan  ctx   |       |
   |     |  bank 1   |   bank 1 pair A   |   bank 1 pair B   |       |
   +-----+-----------+-------------------+-------------------+-------+
                south edge, M5 and M7 pins: APB, clocks, resets, test

Bank 0's macros stand along the north edge and bank 1's along the south edge,
flush with the core edge and mirror images of each other about the east-west
centre line. Tags stand west of contexts because the lookup starts at the
ingress ports. The middle band carries the west-to-east data path: ingress
pipes, data queues, the pending buffer, context update and egress. The context
update and the pending pair of each bank sit in the half of the band next to
that bank. The fault log is in the south-west corner beside the status merge
and the APB pins.

Every macro pin is on the west side on M4, so a macro whose pins face a channel
on its east is mirrored (``MY``). Bank 1's macros take bank 0's orientation
flipped about the x axis (``MX`` for ``R0``, ``R180`` for ``MY``).

Channel widths come from the pins that a channel must carry out along M3 and
M5, the vertical layers under the macros' M4 pins. At half use of the tracks,
M3 (36 nm pitch) and M5 (48 nm) give ``(27.8 + 20.8) / 2 = 24.3`` tracks per
um.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Channel
     - Pins brought in
     - Minimum width
     - Arrangement
   * - Between a context pair
     - 2 x 267 = 534
     - 22 um
     - Two context SRAMs facing each other, the west one ``MY``. Closed at
       the core edge, so every net leaves along the channel.
   * - West of each pending macro
     - 521
     - 22 um
     - One channel per macro. Two facing edges would bring 1,042 pins, which
       needs 43 um.
   * - Between the tag columns
     - 4 x 75 = 300
     - 13 um
     - Four tag SRAMs of a bank in two columns of two, the west column
       ``MY``. The inner SRAM of each column stands 2.16 um from the outer
       one, since abutted macros leave no M4 access to the pins at their
       shared edge.
   * - East of the fault log
     - 139
     - 6 um
     - The log is ``MY`` so that its pins face into the core.

A 16 um channel between a context pair would carry only 389 tracks for its
534 pins. A bank's row is then 16.7 (log column) + 9 + 2 x 8.4 + 14 (tags)
+ 2 x (2 x 16.7 + 24) (context pairs) = 171.3 um wide, which leaves 45.2 um of
the core's width for the AXI logic at the east edge. The macro rows are 84 um
tall (86.2 um at the tag columns), so the middle band is 157.1 um tall. Each
bank's pending pair (46.8 um tall) stands 14.88 um inside its context row, in
its half of the band, which leaves 33.7 um between the two pending pairs for
the context update, data queues and egress.

Pins follow the data flow. Horizontal edges use M5 and M7 pins, vertical edges
M4 and M6, which give ``1 / 0.048 + 1 / 0.064 = 36.5`` tracks per um of edge.

=======  =====  ==============================================  ===================
Edge     Pins   Placement                                       Track use
=======  =====  ==============================================  ===================
west     684    ingress ports and sender responses, in the      about 1 track in 8
                middle band (85 to 242 um from the south)
east     971    AXI read master on the southern 110 um, write   about 1 track in 11
                master above it (to 326 um)
south    122    APB, ``irq``, clocks, resets, test              under 1 track in 50
=======  =====  ==============================================  ===================


Power grid and IR drop
----------------------

Signals route on M1 to M7. The standard-cell rows carry VDD and VSS rails on M1
and M2, which are tied by via stacks to straps on M5 (10.8 um pitch), M6
(10.8 um) and M7 (21.6 um) and to a mesh on M8 and M9. The M9 straps are the
block's supply pins.

Every SRAM has its supply pins as M4 stripes across its width, 0.77 um apart.
The core's M5 straps cross a tag SRAM (8.36 um wide) at most once for each
net and its M7 straps often not at all, so up to full-5 a tag SRAM's whole
current went through one M5 strap and then sideways along M6 to the nearest M7
strap, and the tag SRAMs' pins were the worst points of the drop (3.33% in
full-5). Each SRAM therefore has a macro grid of its own: M5 straps 0.12 um
wide at a 2.16 um pitch, which take every M4 stripe at four points on a tag
SRAM, and M7 straps 0.544 um wide at a 4.32 um pitch, tied to the core's M6
and M8 straps over the macro. The M7 straps take about a quarter of M7 over
the SRAMs. On full-5's placement, with the flow's own analysis (default
activity, bumps at the platform's pitch), the worst drop at a tag SRAM fell
from 14.7 mV to 3.8 mV, and the worst point moved to the standard cells. The
figure is an estimate, since the SRAM models are abstract.

Static IR drop is analysed at TT (0.7 V) with the switching activity of the
sustained workload run. Sign-off adds the macro powers of the Chejura-PRU
requirements to each SRAM's own Liberty power at that activity, so its figure
is conservative (99.0 mW of macro power in full-5, against the 39.5 mW below).
The target stands on that figure.

==================  =====  ==========  ==========
Macro               Count  Each (mW)   Total (mW)
==================  =====  ==========  ==========
256x128 (contexts)  8      2.5         20.0
64x256 (pending)    4      2.5         10.0
256x64 (log)        1      1.5         1.5
256x32 (tags)       8      1.0         8.0
all                 21                 39.5
==================  =====  ==========  ==========

The supply is assumed to come from bumps on a regular pitch of 50 um for each
rail, laid from the die's lower-left corner: VSS bumps at the crossings of the
50 um grid and VDD bumps at the centres of its squares, so that the rails
alternate 35 um apart. Each bump is a 16 um square pad over the M9 mesh and
feeds every M9 strap of its rail that runs under it, at points 2 um apart along
the strap. A pad that reaches over the die's edge feeds the part of the straps
inside the die. On the 218.79 um by 327.25 um outline this gives 28 VDD bumps
(413 points; the column at x = 225 um has no VDD strap under it) and 35 VSS
bumps (406 points).
scripts/power_sources.tcl writes the points from the power grid into
signoff/power_sources.toml (``make power-sources``). Up to full-4 each rail was
fed at a single point in every 50 um square, which puts a bump's whole
current through one point of one strap and read 4.78% of drop (full-4). The
limit is 2.5% per rail, 17.5 mV of drop on VDD and of rise on VSS. In a chip
the drop of the chip grid up to the block's pins adds to this.


Timing closure
--------------

The flow repairs timing with the slow and fast corners loaded together, on
estimated parasitics: setup and hold after the tree, and at global routing
setup with a 10 ps margin and hold with a 10 ps margin. At global routing hold
is also repaired with the test controls and scan inputs free and the scan
inputs at the shift mode's minimum delay, since the functional constraints
hold them and sign-off times the chains in ``shift``. Slew is repaired once
more after every hold repair, with the test controls free, because hold
buffers are weak cells and a scan link with a chain of them can exceed the
slew limit.

The routed layout is then written as a final database of its own
(``routed/`` in the variant's results), extracted by sign-off (``signoff
--only parasitics``), and repaired on that extraction by the post-route repair
stage, whose output is the signed layout. The stage reads the extraction of
both corners before the constraints, since the port delays hang from the
register nearest the mean clock and that register is chosen when the
constraints are read, and it estimates every net that it changes from its
placement. Every clock-gate enable with less than 10 ps of setup slack is
driven locally: the buffers below its driving gate are removed, each group of
at most six enables within 20 um gets a buffer at its centre, and the gate's
net is buffered again for timing. In full-8 the last net of such an enable
spread over 20 gate copies and reached their enable pins at 125 ps of slew,
where the gate's setup time is 86 ps at SS. The stage also removes
``rebuffer`` cells that setup repair left in series,
and every buffer below the driver of two or more buffers in series on the data
path of a setup miss, and buffers that driver's net again for timing. It then
repairs slew, setup (5 ps margin) and hold (8 ps margin) in function, hold in
shift, slew again, and setup and hold once more. A register pin that hold
repair leaves under its margin then gets a delay buffer ahead of it, a round at
a time (in full-9 hold repair stopped at -6.7 ps on 75 ingress beat registers,
missed at SS only). The stage legalizes only the new and
resized cells, and routes again the nets whose pins changed. Buffers are
removed inside the incremental global route by moving each cell's loads onto
its input net, so that the route sees the merged net change and gives it new
guides. Removed by ``remove_buffers`` or ``fully_rebuffer`` there, the merged
routes failed with GRT-0703, and removed ahead of the route, the merged nets
got no guides (full-6). The stage stops if any net has neither a wire nor
guides. Its detailed route runs in a process of its own (``5_5_reroute``),
since it needs about 40 GB.

The repaired layout is written as a final database of its own (``repaired/``)
and extracted by sign-off once more, and the last-violation fix
(``5_6_lastfix``) times it on that extraction, read before the constraints as
above. It only changes the drive strength or threshold voltage of cells on the
paths that miss setup or come within a 20 ps margin: each such cell is tried in
every master of its family (LVT or RVT, none on the list of cells not to use),
and the master that most lowers the sum of the shortfalls is kept if the
design's worst setup slack gets no worse and hold stays at its value before the
stage. Every net keeps its extracted parasitics while the cells are chosen, and
the extraction is read again at the end: the slack must not move. It adds and
removes no cell and leaves every cell on a clock net as it is (they are marked
do-not-touch while it runs, and the stage stops if one changes), since
clock-pin slew and port-register skew passed full-9's sign-off by 0.1 ps and
1.7 ps. Only the resized cells may move in legalization, with one site of
padding each, the nets on a changed cell are routed again, and the detailed
route again runs in a process of its own (``5_7_lastroute``). The margin
covers the new routes of the changed nets, which took about 6 ps of it on
full-9 (runs/lastfix-9.rst). The cells are judged on the kept extraction, not
by ``repair_timing``, which estimates each net that it changes from placement
and read +15.4 ps where the kept extraction read -0.86 ps for the same cells.
On full-12's repaired layout the stage makes 101 swaps, from -6.36 ps to
+8.22 ps on that extraction (runs/full-pass-12.rst).

The clock fix (``5_8_clockfix``) then works on the last route's layout and its
own extraction (the extraction rules that sign-off reads, read for every corner
before the constraints). full-11's whole sign-off run failed on three items
that the stages before it do not look at (runs/full-pass-11.rst): 28 port
registers up to 97 ps behind the mean clock, below three delay buffers that the
clock balance put in series and that each also drive two other branches; 22
register clock pins at up to 71 ps of slew at TT behind three clock gate copies;
and 2.73% of static drop on ``VSS`` under two BUFx24 leaf buffers at the first
sites of their rows beside an SRAM. The stage hangs a leaf buffer whose port
registers stand over 40 ps from the mean at any corner from another clock
buffer's net within 30 um, the one whose arrival with the leaf's own delay
brings them nearest the mean, so that the branches that the balance built stay
as they are; sizes up in place, within the clock gates or clock buffers of its
threshold voltage (the clock gates' DC forms too), the driver of every clock net
with a register clock pin over 50 ps at TT, to the least drive that meets that
target, with the driver's other nets kept within 90% of the 320 ps data slew
limit (or their slew before); and moves a leaf clock buffer of drive 12 or more
that stands within 3 um of a row's end beside an SRAM 6 um into the row (trunk
buffers stay, since a move of one changes its whole branch). Each change is
kept only if setup keeps 5 ps and hold 3 ps (or their values before the stage,
if lower) on that extraction. Once the extraction is read, OpenSTA times a
moved cell on its old wires and takes no placement estimate of a single net,
so the stage moves no clock gate: a master swapped in place is timed rightly
there. It adds and removes no cell, legalizes only the cells that it changes
or moves, and routes the changed nets again in a process of its
own (``5_9_clockroute``). On full-12 it sized 152 clock-net drivers, moved 22
leaf buffers and re-hung no leaf, and sign-off then read the port registers
within 40.6 ps of the mean, clock-pin slew at 54.98 ps at TT and 2.33% of drop
on ``VSS`` (runs/signoff-12.rst).


Budgets
-------

=========================  ====================================================================
Item                       Budget
=========================  ====================================================================
standard cells             about 82,000 after synthesis and 92,000 in the final layout, with 16
                           miss entries (see Size)
flops                      about 19,650, of which 7,168 hold payloads (data queues 4,096, replay
                           data places 2,048, W and skid registers 1,024)
SLVT cells                 at most 35%. Synthesis starts from LVT and RVT.
hit latency                6 cycles, limit 7
throughput                 64 GB/s: two ports at 64 bytes every 2 ns, or one 64-byte W beat a
                           cycle
macro hold                 met by the 40 ps SRAM clock offset at FF, no delay cells
IR drop                    2.5% per rail at TT, macro power 39.5 mW
utilization                52% at the final outline
=========================  ====================================================================


Size
~~~~

With ``MISS_ENTRIES`` at 16, the smallest value that the Chejura-PRU
requirements allow, synthesis gives 82,246 standard cells and 19,828 flops
(full-12, the table below). The
estimate of about 50,000 cells in the requirements is replaced by a planned
size of about 82,000 cells after synthesis and about 92,000 in the final
layout. Both are within the locked plan of 100,000. Trial synthesis of an
earlier RTL found about 820 cells for each further miss entry.

The layout adds about 11% to the synthesized netlist. The floorplan stage
removes the buffers that synthesis inserted, and repair, the clock tree and
hold repair add their own. In full-5:

=============================================================  =======
Step                                                           Cells
=============================================================  =======
synthesized netlist                                            79,699
buffers and tie cells of synthesis removed at the floorplan     -7,476
repair buffers at placement and routing                        +11,780
clock tree, with balancing and SRAM clock buffers              +2,061
hold buffers                                                   +1,462
clock-gate copies                                              +859
tie cells, one for each tied pin                               +242
scan port buffers and gates                                    +51
spare cells                                                    +46
final layout                                                   88,724
=============================================================  =======

The table below is generated from the synthesized netlist by ``make
cells-table``. Flops, clock gates and macros keep their hierarchical names
through synthesis, so they are counted exactly. Combinational cells lose
their names, so each is counted with the unit whose registers it feeds, found
breadth first through the netlist. A cell that feeds two units equally, or only
macros and output ports, goes with the unit whose registers drive it. An SRAM
wrapper counts with the unit that drives its inputs: tags with the bank
arbiter, contexts and the pending pair with the context update, and the log
with the fault log. The split of combinational cells between neighbouring units
depends on this rule, and the note below the table says how many would move
under the opposite one. The egress address that the context update computes in
cycle 5, for example, is counted with the egress, whose descriptor queue
registers it. The totals are exact.

.. include:: cells_by_unit.rst


Low-credit revision
-------------------

The low-credit revision adds the warning of the Chejura-PRU requirements (ECO
(low-credit warning)) to the frozen design, and an ``ID`` value of its own so
that software can tell the revisions apart. What it shows at the ports is in
the Chejura-PRU interface, Low-credit revision. Its sources are the frozen RTL
and testbench with the patches in ``eco/`` applied, which ``make eco-src``
does on a copy under ``build/eco/src`` together with a design description of
its own. ``signoff/pru_eco.toml`` judges that copy against the same locked
limits. Its layout is to be made by an ECO on the routed base database,
proved equivalent to the patched RTL, with at most 150 instances added or
moved.

Context update
~~~~~~~~~~~~~~

The change is made in cycle 5 of each bank. An ack that leaves its window
with two credits or fewer sets bit 123 of the new context. From there the bit
travels with the context like the unit's other bits: it is forwarded from
cycle 5 or from the write queue to the next request of the same set and way,
kept through merges in the write queue, and written back by an eviction or a
flush. An ack that finds the bit clear and sets it also sends a low-credit
record. A fill installs its context with bits 122 and 123 clear in the base
revision already, so the fill path is unchanged.

The ack itself rules out an available credit of 0, so the test is that
``limit - consumed`` is below 4, which means that every bit of the difference
above bit 1 is 0. The test is made without a subtractor. In ``limit +
~consumed + 1`` a sum bit is 0 exactly when the carry into it equals
``e[i]``, the bit that is 1 where limit and consumed agree, and such a bit
passes on the carry ``e[i] | limit[i]``. The difference is therefore below 4
when the carry out of bits 1:0 (``limit[1:0] >= consumed[1:0]``) equals
``e[2]`` and, for each ``i`` from 3 to 15, ``e[i]`` equals ``e[i-1] |
limit[i-1]``. The ``e`` bits are shared with the no-credit compare, and the
rest is two gates a bit and a 14-input AND.

Record path
~~~~~~~~~~~

A cycle-5 result is either an ack or a NACK, so the bank's one record output
carries the low-credit record as well, and the record keeps the bank's place
in the source order. It leaves the bank as kind 0, which no source uses, and
``pru_fault_log`` turns kind 0 into kind 6 at the head of its record queue,
ahead of the log macro and the head register. Bits 3:2 of a bank record's
kind are constant in the base revision, so synthesis leaves them out of the
log's input stage and of the queue's selection for the bank sources. A kind 6
sent from the bank would bring back two input-stage flops and the selection
of record bit 62 from both banks. Kind 0 uses a bit that bank records already
carry, and costs a 4-input NOR and two ORs at the queue head.

The section on the fault log names its record arbiter as the second place of
change. The change sits instead at the head of the record queue that follows
the arbiter, for the reason above, and the arbiter's ranking is unchanged.
The spare cells stand beside the two context updates, so the cells at the
queue head are new instances in the ECO.

The ranking of the records offered in one cycle and the drop rule are
unchanged. A low-credit record has no priority over fault records when the
log is short of room, so a record of either kind that arrives without room
is dropped and counted.

Revision ID
~~~~~~~~~~~

``ID_VALUE`` in ``pru_apb`` becomes 0x5052_0101. The upper half is kept and
the low half is raised by one, as for a minor revision, so only bit 0 of the
read data changes. In the base synthesis each data bit of the APB read mux is
made as a product with one factor for each register that can set the bit. Bits
8, 17, 20, 22, 28 and 30 share the factor of ``ID``, a NAND2 of the decode of
offset 0, and bit 0 has none. The patched synthesis folds ``ID`` into the
``STATUS`` factor of bit 0, since the two offsets differ only in address bit
1.

Patch size
~~~~~~~~~~

The RTL patch adds 31 lines and removes 6. Cell counts are estimates from
mapping the changed logic alone with Yosys and ABC to the RVT cells that the
flow allows, at SS, except for ``pru_apb``, whose count is the ECO's. The ECO
script gives the real count.

==========================  ========================================  ======  ==========
Unit                        Change                                    Flops   Cells
==========================  ========================================  ======  ==========
``pru_ctx_update``, bank 0  credit test, flag, record kind and valid  0       about 51
``pru_ctx_update``, bank 1  the same                                  0       about 51
``pru_fault_log``           kind 0 made kind 6 at the queue head      0       about 5
``pru_apb``                 bit 0 of ``ID``                           0       2
==========================  ========================================  ======  ==========

No flop is added, so the clock tree and the scan chains keep their members.
The same test written as a subtraction and a compare maps to about 76 cells a
bank.

Verification
~~~~~~~~~~~~

The testbench patch extends the reference model and adds directed steps. The
model expects a low-credit record for every ack whose available credit,
under each version of the context that could have given the ack, leaves two
credits or fewer while no earlier ack since the last write-back of the window
has done so. Where the versions disagree the record is allowed but not
required. Every write-back of a dirty context ends such a stretch, since a
fill follows it before the window's next ack, and a fill that follows no
write-back comes after no ack. The flag in a write-back is checked exactly:
it must be 1 when the window has had an ack since its last write-back and
the limit and consumed count in the written context leave two credits or
fewer.

The bench has room for twelve runs, all taken by the base revision, so the
directed steps run at the end of the fault-log run, as
``+test=nack_log +low_credit``. They also run alone with ``+test=low_credit``.
``make eco-bench`` builds the copy and runs the whole patched bench. The base
bench checks ``ID`` three times in the register run and once each in the
first access after a core reset and after an APB reset, and the patch makes
every one expect 0x5052_0101. With the base value in the patched RTL the
register run and the APB reset run fail.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Checked
   * - One paste at a time to a window with 4 credits
     - No record at 3 credits left, one at 2, none at 1 and 0 with the flag
       set, and none for the NACK after them.
   * - Flush, credit return and flush again
     - The write-back carries the flag. The refill clears it although memory
       holds it, and the next paste that leaves 1 credit logs again.
   * - First paste after a fill with 4, 3, 2, 1 and 0 credits
     - Records at 2, 1 and 0 credits left, none at 3, and a no-credit record
       for 0 credits.
   * - Flush of a window with 97 credits left
     - A dirty write-back with the flag clear.
   * - Seven misses through the set of a window with the flag set
     - The eviction writes the flag back, and the refill clears it.
   * - Both ports on one window, 0 to 4 idle cycles between pastes
     - One record for each gap, the later pastes finding the flag set.
   * - A low-credit hit in bank 0 and a NACK in bank 1 in one cycle
     - The low-credit record, then the no-credit record, with one time.
   * - The last credit taken by both ports at once
     - The ack's low-credit record with its port, then the NACK's record with
       the other port, one cycle later.
   * - A record that finds 256 records held
     - Dropped and counted, no later record, and the flag written back.
   * - A flush among both ports' pastes after a credit return
     - The model's records and write-back flag, whichever pastes the flush
       falls between.

On the base RTL the directed steps fail wherever they expect a record or a
set flag.

Layout ECO
~~~~~~~~~~

The low-credit layout is made from the base's final database. The clock tree,
the scan chains, the die and the pins stay as the base left them, and no flop
is added. Every base cell keeps its place. The stages write the flow variant
``eco``, and ``ECO_BASE`` names the starting database (the base's
``6_final.odb`` by default).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Stage
   * - ``make eco-synth``
     - Synthesis of the patched copy with the base's settings. Its netlist is
       the one that the layout is proved equal to.
   * - ``make eco-place``
     - ``flow/scripts/eco_lowcredit.tcl``: the edit, legalization of the new
       cells with every base cell locked, and the incremental global route
       (``5_1_eco.odb``).
   * - ``make eco-final``
     - ``flow/scripts/eco_route.tcl``: detailed route of the changed nets and
       fill (``5_2_eco_route.odb``), then the base's final stage for the
       database, DEF, netlist and GDS. For the route the router's gcell grid
       starts one gcell west of the global router's, so that no window edge
       of the router's first iterations runs through the east-edge pins of
       ``u_ctx_b0_m2`` and ``u_ctx_b1_m2`` (Channel and pin-access closure,
       Pin access in the ECO route); the global router's grid is put back
       before the database is written. The routed layout is written as a
       final database of its own (the variant's routed/ folder), sign-off
       extracts it, and the threshold fix follows (below), whose result is
       the ECO's final database, netlist and GDS.
   * - ``make eco-vtfix``
     - ``flow/scripts/eco_vtfix.tcl``: the threshold fix (``5_3_eco_vtfix``).
       On sign-off's extraction of the routed ECO layout, the cells of the
       paths under a 10 ps setup margin are swapped between the RVT and LVT
       masters of the same cell, which differ only in their threshold
       implant layers, one at a time, each kept only if it lowers the sum of
       shortfalls without worsening the worst setup or hold. No pin, place or
       wire changes, so no net is routed again and the extraction still
       holds, which the stage shows by reading it again; it stops if any
       cell was added, moved, rewired or changed in more than its threshold,
       or any wire changed. Clock-net cells and registers are left alone.

The edit finds its points by register name and follows buffers and inverters
from there, so it does not depend on the base's gate names.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change
     - Where it is made
   * - Updated flag
     - The buffer tree of ``s5_context[123]`` is cut above the loads of the
       updated context (the eight write-queue data inputs and the register's
       own forwarding input), which then take the flag OR the warning of a
       hit. The egress payload and the scan chain keep the registered flag.
   * - Record valid
     - The input-stage register of the bank's record takes its old input OR
       the warning of a hit while ``s5_valid`` is set and the core reset is
       released.
   * - Record kind
     - The register of kind bit 1 takes its old input AND NOT the warning.
   * - Kind 0 made kind 6
     - Each use of ``queue_out`` is changed where it is taken, since the
       synthesis need not make it once for both (the base's head register
       bit 61 has a select of its own). The log macro's write data pins of
       bits 62:61 take their old nets OR the NOR of bits 62 to 60. The head
       register's next state of bits 62:61 is its old one OR that NOR while
       the register loads ``queue_out``: a bypass (log count 0, queue count
       not 0) with the core reset released and no pop of a valid head, made
       from the registers' inverted outputs (an AND5 and three AND4s, two
       NOR2s) and fed to an AO21 at each register. Bit 63 is tied low, which
       the edit checks.
   * - ``ID`` bit 0
     - The APB return register of data bit 0 takes its old input OR a read
       of ``ID``, which is a busy command with address 0 and no write. The
       read is a NOR2 of the base's NAND2 decode of offset 0 and the inverted
       busy flag, ANDed with the inverted write flag in an AO21 whose other
       input is the old one. The read mux is left as it is. Where the base
       has no such decode, the edit makes one from the ten address registers
       (two AND5 cells and a NAND2). The cells are new, since no spare
       stands near ``pru_apb``.

The credit test takes the base's agreement bits (the XNOR of limit and
consumed count for each bit) and its no-credit AND tree where it finds them,
and makes them otherwise. An inverted copy of a register is taken from the
base only where its inverter stands within 10 um of the register.

The spares of each bank stand beside its context write data, while the
cycle-5 registers that the change reads lie 50 um (bank 1) to 120 um (bank 0)
from them. A spare is therefore taken only within 40 um of the cells that
drive its inputs. New cells are placed where the pulls of their pins balance,
and a cell that feeds a register alone stands beside that register. Each wire
from a bank to the fault log's input stage is split by a BUFx4f, which the
pulls place halfway, because an AND5x2 alone leaves the far end of that wire
over the slew limit.

The count on full-12's final layout (runs/eco-4.rst) is the following; the
edit takes no spare there.

==================  ======  ======  =========  ===  =====
Cells               Bank 0  Bank 1  Fault log  APB  Total
==================  ======  ======  =========  ===  =====
added               64      60      11         2    137
spares reconnected  0       0       0          0    0
moved               0       0       0          0    0
==================  ======  ======  =========  ===  =====

The specification's limit of 150 applies to the cells added and moved, which
``signoff/pru_eco.toml`` bounds as the goal ``eco_instances``. Its
``[frozen]`` table keeps the ports, pins, pin order, outline, clock tree and
placement of the base's final database.
