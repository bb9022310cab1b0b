Chejura-PRU interface
=====================

The paste receive unit ``pru`` takes 64-byte pastes from two fabric ingress
ports and writes each one to the memory FIFO of its target window over an AXI4
write master. The window's context is looked up in an on-chip cache and, on a
miss, read from a context table in memory over an AXI4 read master. Each paste
is answered with an ack or a NACK on the response channel of the port that
brought it, and each port shows a merged status to its senders. Software
configures the unit and drains its fault log over APB.

Everything that can be seen at the ports, in the registers and in the context
table is given here. The internal organization is in the Chejura-PRU
specification.


Ports
-----

In the names below, ``p`` is the ingress port number, 0 or 1. The budget is the
external input or output delay from the named clock's rising edge, as the
Chejura-PRU requirements (Targets) give it. Inputs are driven by
``BUFx4_ASAP7_75t_R``. Outputs see 10 fF on the west edge and 5 fF elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 7 7 51

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget and use
   * - ``ing{p}_valid``
     - 1
     - in
     - west
     - clk
     - 450 ps. Beat offered.
   * - ``ing{p}_ready``
     - 1
     - out
     - west
     - clk
     - 500 ps. Beat taken at an edge where valid and ready are both 1.
   * - ``ing{p}_hdr``
     - 64
     - in
     - west
     - clk
     - 450 ps. Header, read on every beat (see Header).
   * - ``ing{p}_data``
     - 256
     - in
     - west
     - clk
     - 450 ps. Half of the payload.
   * - ``snd{p}_rsp_valid``
     - 1
     - out
     - west
     - clk
     - 500 ps. One-cycle response pulse. There is no ready.
   * - ``snd{p}_rsp_nack``
     - 1
     - out
     - west
     - clk
     - 500 ps. 0 ack, 1 NACK.
   * - ``snd{p}_rsp_tag``
     - 16
     - out
     - west
     - clk
     - 500 ps. Sender tag of the paste answered.
   * - ``snd{p}_status``
     - 2
     - out
     - west
     - clk
     - 500 ps. Merged port status, registered.
   * - ``wr_awvalid``, ``wr_awready``
     - 1, 1
     - out, in
     - east
     - clk
     - 400 ps. Write address handshake.
   * - ``wr_awaddr``
     - 52
     - out
     - east
     - clk
     - 400 ps
   * - ``wr_awid``
     - 4
     - out
     - east
     - clk
     - 400 ps. 0 for paste writes, 1 for context write-backs.
   * - ``wr_wvalid``, ``wr_wready``
     - 1, 1
     - out, in
     - east
     - clk
     - 400 ps. Write data handshake.
   * - ``wr_wdata``
     - 512
     - out
     - east
     - clk
     - 400 ps
   * - ``wr_wstrb``
     - 64
     - out
     - east
     - clk
     - 400 ps
   * - ``wr_bvalid``, ``wr_bready``
     - 1, 1
     - in, out
     - east
     - clk
     - 400 ps. Write response handshake.
   * - ``wr_bid``
     - 4
     - in
     - east
     - clk
     - 400 ps
   * - ``wr_bresp``
     - 2
     - in
     - east
     - clk
     - 400 ps
   * - ``rd_arvalid``, ``rd_arready``
     - 1, 1
     - out, in
     - east
     - clk
     - 400 ps. Read address handshake.
   * - ``rd_araddr``
     - 52
     - out
     - east
     - clk
     - 400 ps
   * - ``rd_arid``
     - 6
     - out
     - east
     - clk
     - 400 ps. Miss entry number.
   * - ``rd_rvalid``, ``rd_rready``
     - 1, 1
     - in, out
     - east
     - clk
     - 400 ps. Read data handshake.
   * - ``rd_rdata``
     - 256
     - in
     - east
     - clk
     - 400 ps
   * - ``rd_rid``
     - 6
     - in
     - east
     - clk
     - 400 ps
   * - ``rd_rresp``
     - 2
     - in
     - east
     - clk
     - 400 ps
   * - ``rd_rlast``
     - 1
     - in
     - east
     - clk
     - 400 ps. Ignored, since every read is one beat.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - south
     - pclk
     - 4.0 ns
   * - ``apb_paddr``
     - 12
     - in
     - south
     - pclk
     - 4.0 ns. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - 32
     - in
     - south
     - pclk
     - 4.0 ns
   * - ``apb_prdata``
     - 32
     - out
     - south
     - pclk
     - 4.0 ns. 0 except in the last cycle of a read.
   * - ``apb_pready``, ``apb_pslverr``
     - 1, 1
     - out
     - south
     - pclk
     - 4.0 ns
   * - ``irq``
     - 1
     - out
     - south
     - pclk
     - 4.0 ns. Level interrupt from a pclk register.
   * - ``clk``
     - 1
     - in
     - south
     - 
     - Core clock, 1.0 ns in ``func`` and 10 ns in ``shift``.
   * - ``pclk``
     - 1
     - in
     - south
     - 
     - APB clock, 10 ns in both modes, asynchronous to ``clk``.
   * - ``rst_n``
     - 1
     - in
     - south
     - async
     - Core reset, active low. Also the AXI reset of both masters.
   * - ``presetn``
     - 1
     - in
     - south
     - async
     - APB reset, active low.
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_in``
     - 17
     - in
     - south
     - clk, pclk
     - 4.0 ns in ``shift`` only. Bits 15:0 feed the ``clk`` chains, bit 16
       the ``pclk`` chain.
   * - ``scan_out``
     - 17
     - out
     - south
     - clk, pclk
     - 4.0 ns in ``shift`` only. Bits as for ``scan_in``. Constant 0 in
       ``func``.

The west edge carries 684 pins, the east edge 971 and the south edge 122.

AXI fields whose value never changes are not ports. The slave must take them
as follows.

=========================  ===========  ==========
Field                      Write (AW)   Read (AR)
=========================  ===========  ==========
``len``                    0            0
``size``                   6 (64 B)     5 (32 B)
``burst``                  1 (INCR)     1 (INCR)
``lock``                   0            0
``cache``                  0b0011       0b0011
``prot``                   0b010        0b010
``qos``                    0            0
``region``                 0            0
``wlast``                  1            (not used)
=========================  ===========  ==========

Cache 0b0011 is normal non-cacheable bufferable memory. Protection 0b010 is an
unprivileged, non-secure data access. Every write is one 64-byte beat and every
read is one 32-byte beat, so no transfer crosses a 4 KB boundary.


Ingress ports
-------------

Handshake
~~~~~~~~~

A beat is taken at a rising ``clk`` edge at which ``ing{p}_valid`` and
``ing{p}_ready`` are both 1. Once a sender raises valid it must hold valid,
header and data unchanged until the beat is taken. A sender may leave any
number of idle cycles between beats, including between the two beats of one
paste.

``ing{p}_ready`` is a register output, forced to 0 while the core reset is
asserted, even before a clock edge. It stays 0 after a core reset until the tag
clear has finished (``STATUS.init_done``) and ``CTRL.enable`` is 1, and it is 0
whenever ``CTRL.enable`` is 0. It may also fall when the port's data queue is
full (Sender status), and in every cycle in which it is 0 for that reason
``snd{p}_status`` shows 2 or 3. A paste whose first beat was taken before
``CTRL.enable`` fell completes normally once its second beat is taken.

Header
~~~~~~

A paste is two beats. The first carries the header and paste bytes 0 to 31, the
second carries paste bytes 32 to 63.

=======  ===========================  =============
Bits     First beat                   Second beat
=======  ===========================  =============
15:0     window ID ``W``              ignored
31:16    sender tag                   ignored
62:32    reserved, ignored            ignored
63       1 (first-beat mark)          0
=======  ===========================  =============

Paste byte ``i`` is ``ing{p}_data[8i+7:8i]`` of the first beat for ``i`` below
32, and ``ing{p}_data[8(i-32)+7:8(i-32)]`` of the second beat otherwise. It is
written to ``wr_wdata[8i+7:8i]``.

The window ID selects a cache bank, a set and a tag. Pastes to windows of
different banks never compete for a lookup slot.

=======  ============
Bits     Use
=======  ============
0        bank
8:1      set
15:9     tag
=======  ============

Framing
~~~~~~~

After a core reset each port expects a first beat. Bit 63 keeps the port in
step with its senders even when a reset falls between the beats of a paste.

==================  =========  ===================================================
Port expects        Bit 63     Outcome
==================  =========  ===================================================
first beat          1          Beat is held as the first beat of a paste.
first beat          0          Beat is taken and discarded.
second beat         0          Paste is complete and goes to lookup.
second beat         1          Held first beat is discarded. This beat starts a
                               new paste.
==================  =========  ===================================================

A discarded beat gets no response and makes no fault-log record.


Responses
---------

Every paste whose two beats were taken gets exactly one response on the port
that brought it, unless a core reset comes first. A response is a one-cycle
pulse of ``snd{p}_rsp_valid`` with ``snd{p}_rsp_nack`` and
``snd{p}_rsp_tag``, the tag being bits 31:16 of the paste's header. There is no
ready, and a port gives at most one response a cycle.

An ack means the paste has taken its FIFO slot and a credit, the window's write
offset has moved on, and the AXI write of the payload is committed. The write
may still be in progress when the ack appears. A NACK means the paste was
dropped because its window is invalid or has no credit. No AXI write is made
for it.

The time from paste to response is not fixed. For one port, the responses to
pastes of one window come in the order in which the port took the pastes.
Responses to different windows may come in any order.


Sender status
-------------

``snd{p}_status`` shows the highest-priority condition present on port ``p``.
It is registered, so it follows the conditions one cycle later, and it is 0
after a core reset.

======  ==========  ======================================================
Value   State       Condition
======  ==========  ======================================================
3       fault       The port's fault flag is set.
2       full        The port's data queue is full, or either bank has no
                    free pending entry, or no miss entry is free.
1       near-full   Either bank has at most ``NEAR_FULL.threshold`` free
                    pending entries, or at most 4 miss entries are free.
0       ready       None of the above.
======  ==========  ======================================================

A port's data queue holds four pastes, one in each of four slots that the
port takes in turn. A NACKed or parked paste frees its slot out of turn, so the
queue is full when the next slot in turn is in use, whether or not another
slot is free. Each bank has 64 pending entries, and
there are ``MISS_ENTRIES`` miss entries shared by both banks (``PARAMS``). An
entry or slot counts as used from the cycle a request that may need it is
issued, not only once it is filled, so the counts can change without any
traffic at the ports.

The fault flag of port ``p`` is set when a NACK leaves on that port, and is
cleared by writing 1 to ``FAULT`` bit ``p``. When both happen in one cycle the
flag stays set. The state of the ports is shown in ``STATUS`` as well.

When ``CTRL.status_log`` is 1, every change of a port's status makes a
status-change record in the fault log.


Window contexts
---------------

Context table
~~~~~~~~~~~~~

The context of window ``W`` is 16 bytes at ``CTX_BASE + 16W``, little-endian,
so byte ``k`` holds bits ``8k+7:8k``. Software writes the table in memory and
the unit reads it over the AXI read master. The unit writes back only bytes 11
to 15.

=========  ===================================================  ========
Bits       Field                                                Owner
=========  ===================================================  ========
45:0       FIFO base, address bits 51:6                         software
46         valid                                                software
47         reserved, 0                                          software
63:48      credit limit                                         software
79:64      FIFO size in 64-byte slots (0 means 65536)           software
87:80      owner (not checked by the unit)                      software
103:88     write offset, in slots                               unit
119:104    consumed count                                       unit
121:120    fault state: 0 none, 1 invalid, 2 no credit           unit
122        dirty, written back as 0                             unit
123        low-credit, reserved and 0 in this revision          unit
127:124    reserved, 0                                          unit
=========  ===================================================  ========

Software owns bytes 0 to 10 and the unit owns bytes 11 to 15. Software may
change its bytes in memory at any time. The change is seen by pastes ordered
after a flush of the window (see Flush), provided the memory write has
completed before ``FLUSH`` is written. Software may change the unit's bytes
only of a window that no sender is using, after flushing it, and must flush it
again afterwards. Software writes the dirty bit and bits 127:124 as 0, and a
fault state of 0, 1 or 2.

Paste outcome
~~~~~~~~~~~~~

Available credit is ``(limit - consumed) mod 65536``. Each paste is checked
against the window's context in the order in which the bank serves the pastes
of that window.

===========================  ========  ==============================================  ===============
Context                      Reply     Context change                                  Record
===========================  ========  ==============================================  ===============
valid 0                      NACK      fault state 1                                   kind 1, if the
                                                                                       fault state was
                                                                                       not already 1
valid 1, available 0         NACK      fault state 2                                   kind 2, if the
                                                                                       fault state was
                                                                                       not already 2
valid 1, available not 0     ack       offset and consumed count advance, fault        none
                                       state 0
===========================  ========  ==============================================  ===============

The payload of an acked paste is written at ``base * 64 + offset * 64``,
computed on 52 bits with any carry out of bit 51 dropped. The new offset is 0
when ``offset + 1`` equals the size (size 0 counting as 65536), and otherwise
``(offset + 1) mod 65536``. The consumed count advances modulo 65536. A NACK
that changes the fault state also makes the context dirty, so the new fault
state reaches memory at the next write-back. The one exception is a context
taken after a read error (see AXI read master), which never becomes dirty.

Flush
~~~~~

Writing a window ID to ``FLUSH`` makes the unit forget its cached copy of that
window's context and read it again, so that pastes ordered after the flush see
software's changes. The flush is ordered with the pastes to that window by the
bank, like a paste.

- If the window is cached and no miss is outstanding for it, a dirty context is
  written back, and the context is then read again once that write's response
  has arrived. A clean context is read again without a write.
- If a miss is outstanding for the window, the flush waits behind the pastes
  that were already waiting for it. When its turn comes it acts as above, and
  the pastes behind it follow once the context has been read again.
- If the window is neither cached nor missing, nothing happens.

``STATUS.flush_busy`` is 1 from the ``FLUSH`` write until the bank has taken
the flush in. A flush is taken in whether ``CTRL.enable`` is 0 or 1, but not
before the tag clear after a core reset has finished.


AXI write master
----------------

The write master carries paste writes (``wr_awid`` 0) and context write-backs
(``wr_awid`` 1) in one queue.

=============  ==========================================  ========================================================
Write          Address                                     Data and strobes
=============  ==========================================  ========================================================
paste          ``base * 64 + offset * 64``                 64 paste bytes, ``wr_wstrb`` all ones
write-back     ``(CTX_BASE + 16W)`` with bits 5:0 cleared  Context in bytes ``16L`` to ``16L+15`` with dirty 0,
                                                           other bytes 0. ``wr_wstrb`` bits ``16L+11`` to
                                                           ``16L+15`` set, all others clear.
=============  ==========================================  ========================================================

Here ``L`` is ``W[1:0]``. A write-back is made when a dirty context is evicted
to make room for another window, and when a dirty context is flushed.

For each write, ``wr_awvalid`` and ``wr_wvalid`` rise in the same cycle and
each stays 1 until its own handshake. The slave may take the address and the
data in either order or together. The next write is presented from the edge at
which the later of the two handshakes happened, so with ``wr_awready`` and
``wr_wready`` held at 1 the unit can write one beat every cycle. Writes leave
in the order in which the banks produced them. When both banks produce a write
in one cycle, bank 0's leaves first.

``wr_bready`` is 1 whenever the core is out of reset, so every response is
taken at once. Responses with ID 1 must come in write order, as AXI requires
for one ID. Responses with IDs 0 and 1 may interleave freely. A response other
than OKAY makes a write-error record. It does not withdraw the ack already
given for a paste. A write-back that ends in an error is not retried, and the
window's next read takes its unit bytes as memory holds them.


AXI read master
---------------

A read fetches the context of one window for a miss entry, or for a flush.
``rd_araddr`` is ``CTX_BASE + 16W`` with bits 4:0 cleared, and ``rd_arid`` is
the number of the miss entry, from 0 to ``MISS_ENTRIES - 1``. Each ID has at
most one read outstanding, so at most ``MISS_ENTRIES`` reads are outstanding.
Read data may return in any order across IDs.

The context is ``rd_rdata[128 * W[0] +: 128]``, and the other half is ignored.
``rd_rready`` is a register output. It is 1 while the unit's four-entry fill
queue, counting the register that holds each R beat for a cycle, has a free
place.
``rd_rlast`` is not looked at. A response other than OKAY makes a read-error
record, and the context is then taken as all zero, so pastes waiting for it are
NACKed as for an invalid window.

A context taken after a read error is never written back. Its NACKs change the
fault state of the cached copy only, and the window's bytes in memory keep
their values. When the context is evicted it is dropped without a write, and
the next miss on the window reads memory again. A flush reads it again at once,
as for any clean context.

A read for window ``W`` is never issued while a write-back of ``W`` is waiting
for its response.


APB registers
-------------

Access
~~~~~~

The APB slave runs on ``pclk`` and carries each access into ``clk`` and back,
so ``apb_pready`` stays 0 for several cycles. With ``clk`` at 1.0 GHz every
access takes 6 ``pclk`` cycles from its setup cycle to its completion, at every
phase of the two clocks, and never more than 32 while neither reset is
asserted. All accesses are 32 bits wide and ``apb_paddr[1:0]`` is ignored.

``apb_pslverr`` is 1 at the end of an access to an unmapped address, a write to
a read-only register, a ``FLUSH`` write while ``STATUS.flush_busy`` is 1, and
an access cut by a core reset. Such an access has no effect, and a read returns
0. Reading ``FLUSH`` returns 0 without an error.

Register map
~~~~~~~~~~~~

The registers are in the ``clk`` domain and are reset by ``rst_n`` only. Bits
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 15 7 12 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_0100
     - Identifies the revision. The value differs between revisions (Low-credit
       revision).
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable, [1] irq_en, [2] status_log
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0002
     - [0] init_done, [1] axi_idle, [2] flush_busy, [5:4] port 0 status,
       [7:6] port 1 status
   * - 0x00C
     - ``FAULT``
     - W1C
     - 0
     - [0] port 0 fault flag, [1] port 1 fault flag
   * - 0x010
     - ``CTX_BASE_LO``
     - RW
     - 0
     - [31:6] ``CTX_BASE[31:6]``, [5:0] read 0
   * - 0x014
     - ``CTX_BASE_HI``
     - RW
     - 0
     - [19:0] ``CTX_BASE[51:32]``
   * - 0x018
     - ``FLUSH``
     - WO
     - 
     - [15:0] window to flush
   * - 0x01C
     - ``NEAR_FULL``
     - RW
     - 8
     - [5:0] threshold
   * - 0x020
     - ``LOG_COUNT``
     - RO
     - 0
     - [8:0] records held (0 to 256), [31:16] records dropped (saturates at
       65535)
   * - 0x024
     - ``LOG_LO``
     - RO
     - 0
     - oldest record bits 31:0, 0 when the log is empty
   * - 0x028
     - ``LOG_HI``
     - RO
     - 0
     - oldest record bits 63:32, 0 when the log is empty. The read removes the
       record.
   * - 0x02C
     - ``PARAMS``
     - RO
     - ``MISS_ENTRIES``
     - [5:0] number of miss entries
   * - 0x030
     - ``TIME_LO``
     - RO
     - 0
     - time bits 31:0. The read latches bits 39:32 for ``TIME_HI``.
   * - 0x034
     - ``TIME_HI``
     - RO
     - 0
     - [7:0] time bits 39:32 as latched by the last ``TIME_LO`` read

``CTRL.enable`` lets the ingress ports take beats. ``CTRL.irq_en`` enables the
interrupt, and ``CTRL.status_log`` enables status-change records.

``STATUS.init_done`` is 1 once the tag clear after a core reset has finished,
256 ``clk`` cycles after the core leaves reset. ``STATUS.axi_idle`` is 1 when no
AXI write or read is outstanding (address, data or response) and no write is
waiting to be presented. ``STATUS.flush_busy`` is 1 while a flush waits to be
taken in by its bank. The two port fields equal ``snd0_status`` and
``snd1_status``.

``CTX_BASE`` must be 64-byte aligned, and must be written while ``CTRL.enable``
is 0 and before any paste or flush after a core reset. The unit reads it each
time it forms a context address.

``NEAR_FULL.threshold`` is a number of free pending entries per bank, from 0 to
63.

The time counter counts ``clk`` cycles from the end of a core reset and wraps
after 2^40 cycles, about 18 minutes at 1.0 GHz. The counter is 0 in the first
``clk`` cycle after the core leaves reset.

Interrupt
~~~~~~~~~

``irq`` is 1 while ``LOG_COUNT`` shows at least one record held and
``CTRL.irq_en`` is 1. It is synchronized into ``pclk`` and registered there,
and follows its condition within 4 ``pclk`` cycles. It is cleared by draining
the log or by clearing ``CTRL.irq_en``.


Fault log
---------

The unit writes a 64-bit record for each event below into a log of 256
records, which software drains through ``LOG_LO`` and ``LOG_HI``. A record is
read by reading ``LOG_LO`` and then ``LOG_HI``. The oldest record stays in
place until ``LOG_HI`` is read, and reading ``LOG_HI`` with the log empty has no
effect.

=======  ==========  ============================================================
Bits     Field       Use
=======  ==========  ============================================================
39:0     time        Time counter in the cycle in which the event was seen
55:40    window      Window ID, 0xFFFF for a paste write error, 0 for a status
                     change
57:56    port        Port of the paste, or of the status change. 0 for kinds 3
                     and 4.
59:58    detail      New status for kind 5, ``bresp`` for kind 3, ``rresp`` for
                     kind 4, 0 otherwise
63:60    kind        See below
=======  ==========  ============================================================

=====  ================  ========================================================
Kind   Event             Written when
=====  ================  ========================================================
1      invalid window    A paste is NACKed for valid 0 and the fault state was
                         not already 1. The window is the paste's.
2      no credit         A paste is NACKed for no credit and the fault state was
                         not already 2. The window is the paste's.
3      write error       A write response is not OKAY. The window is the
                         written-back window for ID 1, 0xFFFF for ID 0.
4      read error        A read response is not OKAY. The window is the one
                         read.
5      status change     A port's status changes while ``CTRL.status_log`` is 1.
                         The record carries the time of the first cycle in
                         which ``snd{p}_status`` shows the new value.
6      low-credit        Reserved. Never written in this revision.
other  reserved          Never written.
=====  ================  ========================================================

A replayed paste is logged with the port that brought it. Records made in one
cycle carry the same time and enter the log in this order: bank 0, bank 1,
write error, read error, status of port 0, status of port 1. Up to eight
records wait to be written into the log. The waiting records enter the log one
a cycle, except in the cycle in which the oldest record is fetched after a
``LOG_HI`` read. A record is dropped, and counted in
``LOG_COUNT`` bits 31:16, when it arrives while eight records are waiting, or
while the log and the waiting records together already hold 256.


Performance
-----------

The hit latency is measured from the edge ``E0`` that takes a paste's first
beat to the edge of its W handshake. It is 6 cycles when the window is cached
with credit, the second beat is taken at the next edge, ``wr_awready`` and
``wr_wready`` are 1, and no earlier write is waiting. When both ports' pastes
are taken at the same edge, one of the two writes leaves a cycle later, at 7
cycles. The limit is 7.

With both ports offering a paste every two cycles, both beats back to back, to
cached windows with credit spread evenly over both banks, and the AXI slave
always ready, ``ing{p}_ready`` stays 1 and the write master carries one beat a
cycle, which is 64 GB/s at 1.0 GHz.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one window, set,
way, memory line or channel. Where it says the order is free, the testbench
must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Pastes from one port to one window
     - Served in the order taken. FIFO slots, credits and responses follow
       that order.
   * - Pastes from both ports to one window
     - The order between the ports is the bank arbiter's and is free. Each
       port's own pastes keep their order, and slots, credits and the ack or
       NACK of each paste follow the one order chosen. Responses on the two
       ports are not ordered with each other.
   * - Pastes to different windows
     - Order free, for AXI writes and for responses, even on one port.
   * - A paste whose beats arrive with a gap
     - Takes its place in the window's order no earlier than the edge that
       takes its second beat.
       The other port's pastes to that window may pass it meanwhile.
   * - Pastes to a window whose context is being fetched
     - Wait, in order, and are served after the fetch. Pastes to other
       windows pass them.
   * - Pastes to windows of one set (same bank and ``W[8:1]``)
     - Independent while the set has a way free. While all four ways of the
       set are reserved by outstanding misses or flushes, requests to that set
       wait, and each port's later pastes wait behind them.
   * - A paste to window ``V`` just after a miss to another window chose
       ``V``'s way to replace
     - ``V``'s paste misses. ``V``'s dirty context is written back, and read
       again only after that write's response, so no offset or credit is
       lost.
   * - ``FLUSH`` and pastes to the same window
     - Ordered by the bank. A flush and a paste offered in the same cycle are
       taken flush first. Pastes before the flush use the old context, pastes
       after it use the context read again.
   * - ``FLUSH`` write while ``STATUS.flush_busy`` is 1
     - ``apb_pslverr`` 1, no effect.
   * - Write-backs of windows in one 64-byte line (same ``W[15:2]``)
     - Separate writes with disjoint strobes. Order free.
   * - Write-back and fetch of one window
     - The fetch is issued after the write-back's response.
   * - Software writes to bytes 0 to 10 and a write-back of the same context
     - Both take effect, since the strobes never cover bytes 0 to 10.
   * - Paste writes and write-backs on the write channel
     - One queue, in the order the banks produced them, bank 0 first within
       a cycle. Responses to IDs 0 and 1 may interleave.
   * - Reads of several miss entries
     - Address order and data order free.
   * - Any two accesses to one SRAM macro
     - Not visible at the ports. No macro is given two accesses in one cycle.
   * - Several records in one cycle
     - Logged in the fixed source order given in Fault log, with one time.
   * - A ``LOG_HI`` read and a new record in one cycle
     - Both take effect.
   * - A ``FAULT`` clear and a NACK on that port in one cycle
     - The flag stays set.
   * - ``CTRL.enable`` cleared between the beats of a paste
     - The first beat is held, and the paste completes once its second beat
       is taken.
   * - An APB access and a reset
     - See Resets.


Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in each clock that uses them. Both clocks must run while either
reset is asserted.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` and ``presetn`` must each be held low for at least 4 ``clk`` cycles
and at least 4 ``pclk`` cycles, which is 40 ns in ``func``. The clock side
needs one edge to clear its synchronously reset flops, the other domain needs
its synchronizer to see the reset, and the APB handshake needs the far side to
drop its request or acknowledge. Four cycles of each clock cover all three with
margin.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``ing{p}_ready``, ``snd{p}_rsp_valid``,
``wr_awvalid``, ``wr_wvalid``, ``wr_bready``, ``rd_arvalid`` and ``rd_rready``
are 0 from the moment it falls, before any clock edge. ``snd{p}_status`` goes
to 0 at the next ``clk`` edge.

Everything in the ``clk`` domain is lost: cached contexts, miss entries,
waiting pastes, queues, the fault log, the time counter and every register.
``CTRL`` returns to 0, so software must enable the unit again. Pastes that
were not yet answered get no response. The AXI write of an acked paste that has
not completed is lost as well. Dirty contexts are not written back,
so their unit bytes in memory are stale. ``rst_n`` is also the reset of the
AXI slave side, and the slave must not present a response to a transaction
issued before the reset.

The APB side sees the core reset through its own synchronizer, which the APB
reset does not clear, so that this view is right from the first ``pclk`` cycle
after an APB reset, whether the core is in reset then or not. An access in
progress when ``rst_n`` falls ends within 4 ``pclk`` cycles, with
``apb_pslverr`` 1 and ``apb_prdata`` 0 unless its acknowledge had already
reached the APB side, in which case it ends normally. An access made while the
APB side sees the core in reset ends with ``apb_pslverr`` 1 and ``apb_prdata``
0 without reaching the ``clk`` domain. Any write made before or during the
core reset is undone by it. ``irq`` falls within 4 ``pclk`` cycles.

After ``rst_n`` rises, the core leaves reset at the second ``clk`` edge. The
first cycle after that starts the tag clear, and ``ing{p}_ready`` stays 0 until
it has finished and ``CTRL.enable`` has been written 1. ``wr_bready`` and
``rd_rready`` may be 1 from that cycle. The APB side sees the core leave reset 4
``pclk`` edges after ``rst_n`` rises. An APB access whose access phase begins
within 5 ``pclk`` cycles after ``rst_n`` rises may therefore end either with
``apb_pslverr`` 1 and no effect, or normally. A later access is served
normally.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low, ``apb_pready`` is 0 from the moment it falls, and
``apb_pslverr``, ``apb_prdata`` and ``irq`` are 0 from the next ``pclk`` edge.
Core traffic goes on, and the registers keep their values.

An access cut by ``presetn`` gets no completion. A write that had already
reached the ``clk`` domain stays performed, and one that had not is lost, so
software repeats any write that was cut. A cut ``LOG_HI`` read may have
removed its record, and a cut ``TIME_LO`` read may have latched ``TIME_HI``.

After ``presetn`` rises, the APB side waits until any acknowledge from the
``clk`` side has dropped before it starts a new crossing. An access whose setup
cycle is the first ``pclk`` cycle after ``presetn`` rises is served normally.
``irq`` returns within 4 ``pclk`` cycles.

Both resets
~~~~~~~~~~~

When both are asserted, each domain resets as above. They may be released in
either order, and in either order an access that ends with ``apb_pslverr`` 1
has had no effect.


Test
----

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, and ``clk`` and
``pclk`` both run at 100 MHz. There are 16 mux-D scan chains in ``clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one in ``pclk`` (bit 16).
``test_mode`` turns every SRAM off and holds every clock gate open. In
``func`` mode ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is 0.


Low-credit revision
-------------------

The low-credit revision is delivered beside the base revision described
above. It behaves as the base revision at every port and register, except
that ``ID`` reads 0x5052_0101 and that the unit warns software when a window
runs low on credits. It sets the low-credit flag of the window's context and
writes a low-credit record into the fault log. The upper half of ``ID`` is
that of the base, and the low half marks the revision, so a driver can tell
from ``ID`` whether kind 6 records and a set context bit 123 can appear.

Low-credit flag
~~~~~~~~~~~~~~~

Context bit 123 is the low-credit flag, owned by the unit. In the cache it is
cleared by every fill, whatever memory holds, and set by an acked paste that
leaves its window with two credits or fewer, that is with
``(limit - consumed) mod 65536`` at most 2 after the paste. A NACK leaves it
as it is. The flag reaches memory with the unit's other bytes in every
write-back. A clean context is not written back, so memory holds the flag as
it stood at the last write-back, and a 1 in memory can belong to a warning
whose window has since been read again with new credits. A value that
software writes to bit 123 has no effect.

The paste outcome of this revision refines the ack row of Paste outcome, for
a context with valid 1. The NACK rows are unchanged.

=========================  =====  ============================================  ======
Available credit and flag  Reply  Context change                                Record
=========================  =====  ============================================  ======
1 to 3, flag 0             ack    offset and consumed count advance, fault      kind 6
                                  state 0, flag set
1 to 3, flag 1             ack    offset and consumed count advance, fault      none
                                  state 0
4 or more                  ack    offset and consumed count advance, fault      none
                                  state 0
=========================  =====  ============================================  ======

A window therefore makes at most one low-credit record for each time its
context is read. Software returns credits as in the base revision, by raising
the limit in memory and writing ``FLUSH``. The fill that follows clears the
flag, so the window warns again if it later falls to two credits or fewer.
Note that an eviction also leads to a fill, so a window that is evicted and
read again while it is low on credits can log a record after each read.

Low-credit record
~~~~~~~~~~~~~~~~~

Kind 6, which the base revision keeps reserved, is the low-credit record. Its
fields follow Fault log.

=======  ==========  ============================================================
Bits     Field       Value in a low-credit record
=======  ==========  ============================================================
39:0     time        Time counter in the cycle in which the paste was acked
55:40    window      Window ID of the paste
57:56    port        Port that brought the paste, for a replayed paste too
59:58    detail      0
63:60    kind        6
=======  ==========  ============================================================

The record comes from the bank of the window and takes that bank's place in
the source order of Fault log, with no priority over or under the other
records. It is dropped and counted like any other record when the log has no
room. A low-credit record raises ``irq`` like any record held, and it sets no
fault flag and changes no sender status.

Where low-credit requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Pastes from both ports to one window in consecutive cycles
     - One record, for the first ack in the bank's order that leaves two
       credits or fewer. Which port's paste that is follows the order
       between the ports, which is free. Every later paste of the window
       sees the flag set until the context is read again, whether its
       context comes from the previous paste, from a merged write in the
       write queue or from the SRAM.
   * - An ack with a low-credit record and a NACK of the same window
     - The records are logged in the order of the pastes, the NACK's record
       at least a cycle later.
   * - A low-credit record and a record of the other bank in one cycle
     - Both logged, bank 0 first, with one time.
   * - A low-credit record while the log has no room
     - The record is dropped and counted in ``LOG_COUNT`` bits 31:16. The
       flag is set all the same, so the window makes no further record until
       its context is read again.
   * - ``FLUSH`` and a paste to the same window in one cycle
     - The flush is taken first, as in the base revision. A flag set by an
       earlier paste goes to memory with the flush's write-back, and the
       paste sees the context read again, with the flag clear.
   * - An eviction of a window whose flag is set
     - The write-back carries the flag. The next paste to the window reads
       the context again with the flag clear.
   * - A core reset
     - Cached flags are lost with the cache. Flags in memory stay as the last
       write-back left them, and are not read back.
