Protocol models
===============

Ordering, miss handling and replay are checked in two Murphi models before the
lookup, miss and pending RTL is trusted. Both are in ``model/`` and are run by
``model/run.sh`` (``make model``), outside CI. The script generates each
verifier with rumur for two threads, compiles it with ``cc -O2 -mcx16``, and
runs it with a limit of 300 s. It fails on an error, a crash or a time-out. It
then turns each fix below off in turn and requires the model to find the
counterexample again, so that every check is seen to fail once.

Both models are cut to the smallest size at which requests collide: one bank,
one set of two ways, three windows in that set (two valid, one invalid), two
miss entries and two pending entries per bank. Idle fields are undefined, and
ways, miss entries and ports are scalarsets.

Message model
-------------

``pru_messages.m`` describes the unit at the level of whole lookups. A lookup
is atomic and parks, hits or misses. A miss allocates an entry and reserves a
victim way. A dirty victim sends a write-back that strobes only the unit
bytes. A fetch waits until no entry holds a write-back of its window with
``wb_pending`` set. The fill installs the way, and the entry replays its list.
A flush parks behind an entry of its window. If the window hits, the flush
allocates an entry on the hit way with itself as victim. If it misses, it is
done. A replayed flush re-arms its entry, which writes back, waits for the B
response and fetches again.

=====================  ================================================
Item                   Model
=====================  ================================================
ports                  two, any window, a paste issued when a miss
                       entry and a pending entry are free
software               raises the limit in memory (at most two credits
                       outstanding), writes FLUSH for any window
AR and R               one outstanding read per entry, answered out of
                       order by entry ID
AW, W and B            one queue in order (ID 1), at most four
                       write-backs
memory                 valid and limit (software bytes), offset,
                       consumed count and fault state (unit bytes)
FIFO                   two slots, credit counts modulo 4
=====================  ================================================

The checks are listed below. A message that the receiving state does not
expect (an R for an entry that is not fetching, a B for an entry without a
write-back) is an error.

=====================  ================================================
Property               Check
=====================  ================================================
ownership              at most one writable copy of a window's unit
                       bytes, none while a write-back of the window is
                       in flight, and the owner (writable line, newest
                       write-back or memory) holds the newest value
data                   every paste reads the newest offset, consumed
                       count and fault state, so no FIFO slot is
                       written twice or skipped, and no credit is taken
                       beyond the limit in memory
order                  per port and window, pastes complete in issue
                       order
deadlock               from every state, a state with no miss entry in
                       use can be reached (rumur ``liveness``)
=====================  ================================================

Counts are kept relative to the window's architectural consumed count. After
every ack, each copy of that window's context moves back by one, so the
shadow count needs no state of its own.

Bank pipeline model
-------------------

``pru_pipeline.m`` steps one bank clock by clock through C1 to C5, each a
record. Every rule is one clock edge. The C1 request is chosen by the rule:
a fill if one waits, else a replay, else a paste from either port, a flush, or
nothing. R beats, AW and W handshakes and B responses arrive between edges in
any order. The tables are the tag words, the context SRAM per way, the miss
entries with their lists, the pending indices with their metadata, the
context write queue with merge, the egress descriptors and the free counters
of the issue rule.

=====================  =====  ===============================================
Table                  Size   Note
=====================  =====  ===============================================
ways                   2      one set, so a set match is a valid entry
miss entries           2      victim choice is free among legal ways
pending entries        2      lowest free index first
egress slots           2      one AW and W handshake per descriptor
context write queue    2      drains one entry a cycle
replay data places     1
=====================  =====  ===============================================

Only the stalls and bypasses of the specification are modelled: the issue
rule with its counters, the hold on a set whose reservations and lookups in
C2 and C3 fill every way, the miss-entry match registered in C2, the C3
corrections for the previous cycle's allocation and for entries released
since C2, the C3 decisions, the C3 read skip with forwarding in C4 from C5
and the write queue, and the queue drain that avoids the way C3 uses.

The checks are these:

- no context macro sees a C3 read and a queue drain in one cycle;
- every context used in C4 (hit, replay, victim, flush, fill) equals the
  shadow context of its window;
- no paste parks on a released entry, and no way that is reserved is chosen
  as a victim;
- pastes complete in issue order per port and window;
- every window has at most one valid way outside the reservations, and at
  most one miss entry;
- no queue overflows, and a pending payload is never overwritten before its
  replay reads it;
- from every state the bank can drain with every counter back at its full
  value.

Results
-------

=====================  ==========  ==========  ========  ==============
Model                  States      Rules       Time (s)  Result
=====================  ==========  ==========  ========  ==============
``pru_messages.m``     1,126,756   4,840,550   84        no error
``pru_pipeline.m``     2,188,711   7,517,699   145       no error
=====================  ==========  ==========  ========  ==============

Times are for two threads. With three pending entries per bank the message
model explores 3,879,804 states in 286 s, too close to the five-minute limit,
so it is run with two.

Counterexamples
---------------

Each counterexample below was found with the rules as first written. Its fix
is an option in the model (``true`` is the fix), and ``run.sh`` checks that
the option turned off still fails. Each is also a directed testbench case.

Flush re-arm over a victim write-back (``FLUSH_WAITS_FOR_B``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss entry has one ``wb_pending`` bit and one victim window, but a
replayed flush can start a second write-back while the victim's write-back
still waits for its B. The message model finds it in 15 steps:

#. Windows 2 and 0 miss, fill, and replay. Window 0 is dirty in way 0.
#. Window 1 misses with way 0 as victim, so the write-back of window 0 is
   sent and the entry of window 1 waits for its B.
#. Window 1 is fetched (its own window has no write-back), filled and
   replayed, and becomes dirty. Its entry stays for the B.
#. A flush of window 1 parks on that entry and replays. It sets the victim
   to window 1 and sends a second write-back.
#. The B of window 0 clears ``wb_pending``. The refetch of window 1 is now
   free to read memory before its own write-back has landed, and the second B
   finds no write-back pending.

With the B tolerated, the model shows the damage: a paste to window 0 after
step 4 is fetched without waiting for the write-back of window 0, whose
victim field has been overwritten, and two writable copies of window 0
exist. The fix holds a replayed flush in C1 until ``wb_pending`` of its
entry is clear.

Testbench case: fill all four ways of one set with dirty windows, make a
fifth window miss and hold the B of the victim's write-back (``bid`` 1) with
``wr_bvalid`` low. Let the fifth window's fill return, paste to it, and write
FLUSH for it. Release the B after the flush has been parked, then paste to
the fifth window and to the victim. Every offset must follow on, and each B
must match one write-back.

Pending index freed at replay issue (``PENDING_FREE_AFTER_READ``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay pops its pending index in C1, but reads the payload in C4. A park
that reaches C3 in between can be given the same index and writes it in its
own C4, one cycle before the replay reads it. The pipeline model finds it:

#. Port 1 pastes to window 0 (miss, pending index 0) and to window 2 (miss,
   index 1). Both fills return.
#. Window 2 replays, and index 1 is freed. The replay holds the only replay
   data place until its W handshake, so the replay of window 0 must wait.
#. In cycle n port 1 pastes to window 0 again (P). The W handshake frees the
   replay data place, and in cycle n+1 the entry of window 0 issues the
   replay R of index 0 and frees it.
#. In n+2 P parks in C3 and takes index 0, the lowest free index. In n+3 P
   writes its payload there, and in n+4 R reads P's payload.

The fix returns the index to the free list when the replay has read it in
C4. The hazard does not depend on the order of the free list once that is
done.

Testbench case: hold ``wr_wready`` low until both replay data places of a
bank are in use. Let a window's fill return with one parked paste R at the
head of its list, paste P to the same window, and raise ``wr_wready`` so that
R is issued one cycle after P. Repeat with one free pending entry left in the
bank. The W beat of R must carry R's payload, and P's must carry P's.

C3 read skipped for a C5 request that writes nothing (``C5_ALWAYS_QUEUES``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C3 skips the context read when the request in C5 holds the same way, and
expects the context from the write queue in C4. A NACK that leaves the fault
state as it was writes nothing, so the context is neither read nor forwarded.
The pipeline model finds it:

#. Window 2 (invalid) misses, fills and replays. The NACK sets its fault
   state to 1, which is queued.
#. In cycle n paste P to window 2 hits. In n+2 a flush F of window 2 is
   issued.
#. In n+4 F is in C3 and P is in C5. F skips the read. P is a NACK with the
   fault state already 1 and writes nothing.
#. In n+5 F finds no match in C5 or the queue, and no SRAM data.

Any lookup two cycles behind such a NACK is hit, so a single port streaming
pastes to an invalid or creditless window at full rate meets it from the
third paste on. The fix writes the context into the queue at C5
whenever the request held it, changed or not. The queue place is reserved
at issue in any case.

Testbench case: make a window invalid and let one NACK record its fault
state. Then stream pastes to it from one port, one every two cycles, and
then write FLUSH for it. Every paste must be NACKed with no AW, only one
fault record is written, and the unit bytes written back by the flush are
unchanged.

Decisions
---------

These rules were not stated before the models and were settled as follows.

- The place in the context write queue is returned at C5 when an update
  merges with a queued entry or writes nothing, and when an entry drains.
- A replayed flush stops the replays of its entry from its issue in C1. In
  C3 it moves the entry back to FETCH_WAIT with ``wb_pending`` set and its
  own window as victim, and C5 clears ``wb_pending`` if the context is clean,
  as for a miss.
- The count of replays in flight falls when a replay passes C3, so the entry
  can be released at the end of the last replay's C3.
- A fill carries its context down the pipeline, since its entry may be
  released at the end of the fill's C3 when its list is empty.
- A queue drain in the edge at which C5 merges into the same entry writes
  the merged context.
- The fetch of an entry may be issued in the edge that allocates it.

What the models leave out
-------------------------

Both models leave out resets, the tag clear, the fault log, the status merge
and the APB crossing. The message model also leaves out paste writes on AW
and W (the slot is checked when the lookup commits), egress slots, data
queues and response places, and it answers a read at the AR and applies a
write-back at the B. These are the earliest read and the latest write, which
is the harder case for a stale read. The valid bit of a window never changes.

The pipeline model has no credit limit (valid windows are always acked), no
second bank (whose grant the issue counters would count first), no sender
response queue, no ingress data queue and no gap between the two beats of a
paste. With two miss entries and two ways, a set with every way reserved
cannot occur, so the hold on a full set is checked only in the form that
counts lookups in flight. The model holds such a request in C1, while the RTL
cancels a port paste in cycle 2 and issues nothing more from its port in that
cycle, so the model does not cover the cancel itself. Victim choice, the order of replays between
entries, and the order of ports and flushes in C1 are left free, which covers
the round-robin pointers. Neither model checks fairness: a paste can wait as
long as other requests win arbitration.
