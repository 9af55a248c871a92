Interface of voq_slice and voq_slice_d64
========================================

The slice has one clock, ``clk`` (``core_clk``, 1.111 ns, or 1.000 ns in the 1.0 GHz grade), and one
reset input, ``rst_n``. Every port is sampled or driven by a register on the rising edge of ``clk``.
Below, "edge t" is a rising edge of ``clk``, and a transfer on a valid/ready interface happens at
the edge where both are 1. On these interfaces only the segmenter must hold an offer until it is
taken. The scheduler and the link monitor may change or withdraw theirs, and only the values at the
edge that takes the transfer count. Counts of cycles are counts of edges from the edge that takes a
transfer, so every bound below holds at both grades.

Every bound below counts cycles from the edge that takes a transfer to the edge at which the
neighbour samples the result. A "change after edge t" is seen by the neighbour at edge ``t+1``.

The slice is built in two parts from the same sources. ``voq_slice`` serves 128 destinations, as in
every release. From release 5.0 a second part, ``voq_slice_d64``, serves a fabric of 64 destinations.
Below, "the slice" is either part, ``NUM_DEST`` is its number of destinations and ``DEST_BITS`` is
``$clog2(NUM_DEST)``. The queue id is ``{dest[DEST_BITS-1:0], class}``, so queue ``q`` is destination
``q >> 1``, class ``q & 1``, and the slice has ``2 * NUM_DEST`` queues. The buffer holds 1,024 cells
of 64 bytes in both parts.

Parts
-----

At the ports the two parts differ only in the sizes of the table below. They have the same clock,
reset, timing and handshakes, the same latencies (grant to first egress beat at most 10 cycles, last
ingress beat to non-empty status at most 7, both without contention), the same throughput of one
cell in and one cell out every two cycles, and the same registers but for the number of down
registers (Registers). ``voq_slice_d64`` has one grade, that of 900 MHz, with ``core_clk`` at
1.111 ns. Every statement of this specification holds for both parts with the sizes of the table.

.. list-table::
   :header-rows: 1

   * - Item
     - Function of ``NUM_DEST``
     - ``voq_slice``
     - ``voq_slice_d64``
   * - destinations
     - ``NUM_DEST``
     - 128
     - 64
   * - queues, and bits of ``sch_nonempty``
     - ``2 * NUM_DEST``
     - 256
     - 128
   * - bits of ``seg_dest``, ``lnk_dest`` and ``frm_dest``
     - ``DEST_BITS``
     - 7
     - 6
   * - bits of ``sch_grant_queue``
     - ``DEST_BITS + 1``
     - 8
     - 7
   * - age groups per sweep
     - ``NUM_DEST / 16``
     - 8
     - 4
   * - bits of ``sch_age_group``
     - ``$clog2(NUM_DEST / 16)``
     - 3
     - 2
   * - down registers
     - ``NUM_DEST / 32``
     - 4, ``DOWN0`` to ``DOWN3``
     - 2, ``DOWN0`` and ``DOWN1``

``sch_age`` is 64 bits in both parts. Every value of a destination or queue field names a destination
or queue that the part has, so no port can carry an index beyond the part's tables.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``seg_valid``
     - in
     - 1
     - a beat is offered by the segmenter
   * - ``seg_ready``
     - out
     - 1
     - the slice takes the beat
   * - ``seg_data``
     - in
     - 256
     - beat data; beat 0 holds cell bytes 0 to 31, beat 1 bytes 32 to 63, byte ``k`` of a beat in
       bits ``8k+7`` to ``8k``
   * - ``seg_last``
     - in
     - 1
     - last beat of a cell
   * - ``seg_dest``
     - in
     - ``DEST_BITS``
     - destination, sampled with beat 0
   * - ``seg_class``
     - in
     - 1
     - class, sampled with beat 0
   * - ``seg_len``
     - in
     - 7
     - cell length in bytes, sampled with beat 0, carried and not checked
   * - ``seg_tag``
     - in
     - 8
     - source tag, sampled with beat 0, carried and not checked
   * - ``lnk_valid``
     - in
     - 1
     - a reachability event is offered by the link monitor
   * - ``lnk_ready``
     - out
     - 1
     - the slice takes the event
   * - ``lnk_dest``
     - in
     - ``DEST_BITS``
     - destination of the event
   * - ``lnk_up``
     - in
     - 1
     - 1 for reachable, 0 for unreachable
   * - ``sch_grant_valid``
     - in
     - 1
     - a grant is offered by the scheduler
   * - ``sch_grant_ready``
     - out
     - 1
     - the slice takes the grant
   * - ``sch_grant_queue``
     - in
     - ``DEST_BITS + 1``
     - granted queue
   * - ``sch_nonempty``
     - out
     - ``2 * NUM_DEST``
     - one bit a queue, 1 while the queue holds cells
   * - ``sch_age_valid``
     - out
     - 1
     - ``sch_age_group`` and ``sch_age`` are valid
   * - ``sch_age_group``
     - out
     - ``$clog2(NUM_DEST / 16)``
     - group ``g`` of 16 destinations, ``16g`` to ``16g+15``
   * - ``sch_age``
     - out
     - 64
     - age summary of destination ``16g+i`` in bits ``4i+3`` to ``4i``
   * - ``frm_valid``
     - out
     - 1
     - a beat is sent to the framer
   * - ``frm_data``
     - out
     - 256
     - beat data, corrected, in the byte order of ``seg_data``
   * - ``frm_last``
     - out
     - 1
     - last beat of a cell
   * - ``frm_dest``, ``frm_class``
     - out
     - ``DEST_BITS``, 1
     - queue of the cell
   * - ``frm_len``, ``frm_tag``
     - out
     - 7, 8
     - length and source tag as received
   * - ``frm_stamp``
     - out
     - 16
     - arrival stamp
   * - ``frm_error``
     - out
     - 1
     - the cell has an uncorrectable error
   * - ``frm_credit``
     - in
     - 1
     - the framer has freed the space of one cell
   * - ``reg_req``
     - in
     - 1
     - register request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - request complete, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1, else 0
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, not specified while ``scan_en`` is 0

Reset
-----

``rst_n`` may change at any time. The slice samples it through a synchroniser, so its effect is
counted from the first edge at which it is sampled low (edge ``e``) or high again (edge ``f``).

* The ready and acknowledge outputs (``seg_ready``, ``lnk_ready``, ``sch_grant_ready``,
  ``reg_ack``) and ``frm_valid`` and ``frm_last`` are 0 after edge ``e+2``.
* All other registers take their reset values at every edge from ``e+3`` to ``f+2``.
* The ready outputs may rise again after edge ``f+4``, not earlier.
* ``rst_n`` must be low for at least 4 edges. That clears every register. Memory contents are not
  cleared, and the slice uses no value read from a memory word that was not written since the
  reset.

So no transfer completes on an edge at which the logic behind its port takes reset values. A
transfer taken at ``e+1`` or ``e+2`` is lost with the rest of the state.

Reset values seen at the ports: ``frm_valid``, ``frm_last``, ``sch_nonempty``, ``sch_age_valid``,
``reg_ack`` and ``reg_rdata`` are 0. A reset of the
slice alone does the following, which the neighbours must allow for (see Integration notes):

* Every queued cell is lost, and the buffer is empty. ``FREE_LIST`` reads 0 and ``NEVER_USED``
  reads 1,024.
* The destination-down table is cleared. The link monitor must report every destination that is
  down again once ``lnk_ready`` rises.
* The credit count is 0 until software writes ``CREDITS``.
* A cell of which beat 0 was sent and beat 1 was not is cut: ``frm_valid`` falls without
  ``frm_last``, and the framer drops the cell.
* Counters are 0, ``CONTROL`` holds its reset value.

Ingress
-------

A cell is two beats, beat 0 with ``seg_last`` 0 and beat 1 with ``seg_last`` 1. Beats may come in
consecutive cycles or with gaps. The sideband is taken with beat 0 and ignored on beat 1.

* ``seg_ready`` falls only between cells, never between beat 0 and beat 1 of a cell, except in
  reset. It also stays 1 while an over-long cell is discarded, up to and including its beat with
  ``seg_last`` 1. It is 0 between cells while the buffer has no cell to reserve for the next cell. A
  cell freed by a grant can be reserved at the latest from the edge at which the framer samples its
  beat 0, and cells freed by a flush at the latest from the edge after the one at which ``lnk_ready``
  is sampled 1 again.
* The slice takes at most one cell every two cycles, which the two-beat cell gives by itself, so
  ``seg_ready`` does not fall at full rate.
* The stamp of a cell is the value of the time counter (``TIME``) as sampled at the edge that took
  its beat 1, before that edge's increment. The time counter counts edges modulo 2^16.
* A beat with ``seg_last`` 1 taken where beat 0 was expected is a one-beat cell. The first beat
  after a reset is expected to be a beat 0. It is dropped and
  counts once in ``DROP_FRAMING``.
* A beat with ``seg_last`` 0 taken where beat 1 was expected starts an over-long cell. The cell is
  dropped and counts once in ``DROP_FRAMING``, and every beat up to and including the next one with
  ``seg_last`` 1 is discarded. It counts only there, even if its destination is down.
* A cell whose destination is down at the edge that takes its beat 0, or at the edge that takes its
  beat 1, is dropped and counts once in ``DROP_DOWN``. "Down at edge t" means that a down event was taken
  at an edge before ``t`` and no up event for that destination since.
* Every other cell is queued at the tail of queue ``{seg_dest, seg_class}`` and counts in
  ``CELLS_IN``.

From release 1.3, software can pause ingress with ``CONTROL.ingress_pause``. While the bit is 1 the
slice starts no new cell after the edges given below. Everything else goes on: grants, egress,
flushes, link events, credits and the register port. Below, edge ``w`` is the edge at which a write
of ``CONTROL`` takes effect, the edge after the one that takes the request.

* A beat that would be taken without the pause is still taken at ``w`` and ``w+1``, and its cell
  proceeds as above. From edge ``w+2`` until a write that clears the bit takes effect, ``seg_ready``
  is sampled 0 at every edge between cells, so no beat 0 is taken there.
* A cell whose beat 0 was taken keeps ``seg_ready`` at 1 until its beat 1 is taken, so a pause never
  splits a cell. Likewise an over-long cell is discarded up to and including its next beat with
  ``seg_last`` 1.
* After a write that clears the bit, ``seg_ready`` is sampled 1 again from edge ``w+2`` when the
  buffer has a cell to reserve, so the first new beat 0 can be taken at ``w+2``.
* A write of 1 while the bit is 1, or of 0 while it is 0, changes nothing at the port.
* ``CONTROL.ingress_busy`` reads 1 while a cell is open: its beat 0 was taken and its beat 1 was not,
  or an over-long cell is being discarded. With the pause in effect since ``w+2``, a read that returns
  ``ingress_busy`` 0 means that no cell is open and none will start.
* A reset clears ``ingress_pause``. After it, ``seg_ready`` rises as after any reset, from edge
  ``f+5`` at the earliest, while a write of ``CONTROL`` takes effect at ``f+4`` at the earliest, so it
  can close ingress only from ``f+6``. A segmenter that must stay quiet after a reset holds
  ``seg_valid`` at 0.

Queue status
------------

``sch_nonempty[q]`` is 1 while queue ``q`` holds at least one cell that no grant has taken.

* Ingress to status: after the edge that takes beat 1 of a cell for an empty queue ``q``,
  ``sch_nonempty[q]`` is 1 at an edge at most 7 cycles later, without contention.
* It falls at most 2 cycles after the launch of the grant that takes the queue's last cell, and at
  the latest when a flush of the queue ends. Without contention a grant launches at most 2 cycles
  after it is taken. A grant that waits launches at the latest when its cell's beat 0 is sampled,
  and every grant launches at most 16 cycles after a credit is free for it.

Grants and egress
-----------------

The scheduler grants a queue by a transfer on ``sch_grant_valid`` and ``sch_grant_ready``. The slice
holds up to two grants. ``sch_grant_ready`` is 0 while both places are full.

* A grant is launched when the slice has a credit. The launch reserves one credit.
* A grant that finds a cell takes the head cell of the queue, and the cell is sent to the framer.
  Cells leave in the order of their grants. ``CELLS_OUT`` counts sent cells.
* A grant that finds the queue empty is dropped. It counts in ``GRANT_EMPTY``, nothing is sent, and
  its credit is returned.
* A grant is judged when it launches, not when it is taken. A grant for queue ``q`` finds a cell if
  ``q`` holds a cell that no earlier grant took and whose beat 1 was taken at least 7 cycles before
  the grant was taken. It finds the queue empty if every cell of ``q`` whose beat 1 was taken before
  its launch has been taken by earlier grants. Between the two, either outcome may occur, so a grant
  that waits for a credit may take a cell that arrived after the grant; the order is free.
* A cell is sent as two beats in consecutive cycles, beat 0 first, with ``frm_valid`` 1 on both and
  ``frm_last`` 1 on beat 1. ``frm_dest``, ``frm_class``, ``frm_len``, ``frm_tag``, ``frm_stamp``
  and ``frm_error`` are valid and equal on both beats, and are those of the cell itself.
* Grant to egress: the first beat is sampled by the framer at most 10 cycles after the edge that
  took the grant, without contention. Without contention means that a credit is free, no other
  grant is held or was taken in the 8 cycles before, no flush is in progress or was started in the 8
  cycles before, and the cell was queued at least 7 cycles earlier.
* There is no back-pressure from the framer. The framer returns one ``frm_credit`` pulse for each
  cell whose space it frees.

Credits
-------

The credit count is 0 from reset until the first write of ``CREDITS`` takes effect. Software writes
``CREDITS`` with the framer's depth in cells once the framer holds no cell and owes no credit. Each
edge at which ``frm_credit`` is sampled 1 is one pulse. A pulse sampled at edge ``t`` changes the
count at edge ``t+1``. A pulse sampled during reset or before the edge at which that write takes
effect is lost. From then on the count falls by one at each launch and rises by one at each pulse
and at each dropped grant. Two of these on one edge add up. A write of ``CREDITS`` on an edge that
also launches or returns a credit sets the written value, and the launch or return of that edge is
lost, so software writes it only while egress is idle. The count is 6 bits and holds at 63.

Link events and flushes
-----------------------

* An event with ``lnk_up`` 0 marks the destination down from the edge after the one that takes it,
  and starts a flush of both its queues. ``lnk_ready`` is sampled 0 from the edge after a down event
  until the flush ends, and is sampled 1 again at most 32 cycles after the event was taken. An up
  event leaves ``lnk_ready`` at 1.
* A flush removes every cell of the destination whose beat 1 was taken at or before the edge that
  took the event. These cells are freed, not sent, and count in ``CELLS_FLUSHED``. A cell of the
  destination whose beat 1 comes later is dropped at beat 1 (see Ingress), so a cell never waits
  for its beat 1 while the flush runs.
* A grant for the destination that launched before the down event is served or dropped as in
  Grants. A grant that the slice still holds at the event, or that is taken after it and before
  ``lnk_ready`` rises, may be served or dropped; the order is free. A grant taken after
  ``lnk_ready`` rises is judged at its launch as in Grants, so it is dropped if it launches while the
  destination is still down.
* An event with ``lnk_up`` 1 marks the destination up from the edge after the one that takes it. It
  starts no flush. A down event for a destination that is already down flushes again.
* A flush and an allocation can meet on the last free cell. Both complete, and the free list stays
  whole.

Age summaries
-------------

Each queue has a 4-bit age. With ``s`` = ``CONTROL.age_shift``, an age tick is every edge at which
the time counter reaches a multiple of 2^s. After a write of ``age_shift`` takes effect, reloads use
the new value from the next edge and ticks from the edge after that. The reload uses the time counter
after the increment of the reload edge, and a tick on the reload edge counts once. When a cell becomes the head of its queue, the queue's
age is loaded with ``min(15, (T >> s) - (stamp >> s))`` computed modulo 2^(16-s), where ``T`` is the
time counter. Each tick then adds one, holding at 15. A head older than 65,536 cycles when it
becomes the head aliases to a younger age.

Reloads from dequeues apply in dequeue order. A reload is cancelled only when the queue has been
flushed or has become empty and taken a new head from an enqueue since the dequeue.

The summary of a destination is 0 when neither of its queues holds a cell, else one plus the larger
age of its non-empty queues, at most 15. ``sch_age_valid`` is sampled 1 from edge ``f+4`` after a
reset, the first group is group 0, and the groups follow in the order 0, 1, ..., ``NUM_DEST/16 - 1``,
0, one a cycle: 0 to 7 in ``voq_slice`` and 0 to 3 in ``voq_slice_d64``.

The summary is computed from the slice's own view of each queue, which lags the ports by one edge
and more around dequeues, new cells and flushes:

* For 16 cycles after a grant is taken, or after it launches when it had to wait, a summary may still
  show the dequeued head's age, ticking. A waiting grant launches at the latest when its cell's beat 0
  is sampled.
* For 7 cycles after a cell's beat 1 is taken, a summary may still show its queue as empty.
* From a down event until 16 cycles after its flush ends, a summary may still show the destination's
  cells and ages.

Outside these windows the summary sampled at edge ``t`` equals the definition above with the ages as
they stand before edge ``t-1``, without that edge's tick or reload.

Registers
---------

A request is taken at an edge where ``reg_req`` is 1, ``reg_ack`` is 0 and no request is open. The
requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it samples ``reg_ack`` 1, which
comes for exactly one cycle at most 4 cycles after the request was taken (2 in this design). The next request can be
taken at the edge after the one that samples ``reg_ack``. Writes to read-only registers and to
unused addresses are acknowledged and ignored. Unused addresses and unused bits of defined
registers read 0, and writes to unused bits are ignored. A write takes effect at the edge after the
one that takes the request. After a reset, a request held by the requester is taken at the earliest
at edge ``f+3``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x564F5101
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x4
     - bits 3:0 ``age_shift``, a write above 12 stores 12; bit 4 ``ingress_pause``; bit 5
       ``ingress_busy``, read-only (bits 4 and 5 from release 1.3)
   * - 0x02
     - ``CREDITS``
     - RW
     - 0
     - bits 5:0 free credits
   * - 0x03
     - ``FREE_LIST``
     - RO
     - 0
     - bits 10:0 cells on the free list, including up to two cells fetched ahead for allocation
   * - 0x04
     - ``TIME``
     - RO
     - 0
     - bits 15:0 time counter
   * - 0x05
     - ``ECC_INJECT``
     - RW
     - 0
     - error injection, see below
   * - 0x06
     - ``NEVER_USED``
     - RO
     - 1024
     - bits 10:0 cells never handed out since reset
   * - 0x08
     - ``CELLS_IN``
     - RO
     - 0
     - cells queued
   * - 0x09
     - ``CELLS_OUT``
     - RO
     - 0
     - cells sent
   * - 0x0A
     - ``DROP_DOWN``
     - RO
     - 0
     - cells dropped for a down destination
   * - 0x0B
     - ``DROP_FRAMING``
     - RO
     - 0
     - cells dropped for framing
   * - 0x0C
     - ``GRANT_EMPTY``
     - RO
     - 0
     - grants that found the queue empty
   * - 0x0D
     - ``ECC_CORRECTED``
     - RO
     - 0
     - 64-bit words corrected
   * - 0x0E
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - 64-bit words with an uncorrectable error
   * - 0x0F
     - ``CELLS_FLUSHED``
     - RO
     - 0
     - cells freed by flushes
   * - 0x10
     - ``DESC_PARITY``
     - RO
     - 0
     - descriptor parity errors
   * - 0x14 to 0x17
     - ``DOWN0`` to ``DOWN3``
     - RO
     - 0
     - down bits of destinations 32k to 32k+31, ``DOWN0`` and ``DOWN1`` only in ``voq_slice_d64``

There is one down register for every 32 destinations, ``NUM_DEST / 32`` in all. ``voq_slice`` has
``DOWN0`` to ``DOWN3`` at 0x14 to 0x17. ``voq_slice_d64`` has ``DOWN0`` and ``DOWN1`` at 0x14 and
0x15, and 0x16 and 0x17 are unused addresses there: a read returns 0, and a write is acknowledged and
ignored, as at every unused address.

A read returns the value that the register holds at the edge after the one that takes the request.
For ``TIME`` this is the count sampled at that edge, before its increment.

Counters are 32 bits and wrap. A read excludes an increment made on the edge at which it samples the
counter, which shows in the next read. A counter includes an event in every read taken 16 cycles or
more after the edge at which the event is seen at the ports (the edge that takes beat 1 for ingress
counters, or the second beat 0 of an over-long cell, the edge that samples beat 0 for egress and
error counters, the launch of the grant for ``GRANT_EMPTY``, the end of the flush for
``CELLS_FLUSHED``), and in no read taken 4 cycles or more before that edge. After 16 cycles without
a transfer at any port, every counter is exact.

``ECC_INJECT`` holds bits 8:0 ``bit``, bit 9 ``double``, bit 10 ``parity`` and bit 31 ``armed``.
While ``armed`` is 1, the next cell that is queued (counted in ``CELLS_IN``) and whose beat 1 is
taken at or after the edge at which the write takes effect is stored with cell data bit ``bit``
inverted (bit ``b`` is byte ``b >> 3`` of the cell), with bit ``bit ^ 1`` inverted too when
``double`` is 1, and with its descriptor parity inverted when ``parity`` is 1. ``armed`` then
clears, so a read taken after the edge that takes that cell's beat 1 returns ``armed`` 0 unless a
write has armed it again. Dropped cells leave it armed. The check bits are those of the data as
received.

Errors
------

Each 64-bit word of a cell (word ``w`` is cell bits ``64w+63`` to ``64w``) is protected by 8 check
bits of a (72,64) Hsiao code.

The check bits of word ``w`` are bits ``8w+7`` to ``8w`` of the cell's 64 check bits. The code's
data columns are the 56 columns of weight 3 in ascending order for data bits 0 to 55, then the eight
rotations of 0x1F for bits 56 to 63.

* A word with one error is corrected, and counts once in ``ECC_CORRECTED``.
* A word with two errors is sent as stored, counts once in ``ECC_UNCORRECTABLE``, and sets
  ``frm_error`` for the cell.
* Three or more errors in one word are outside the code. They may be miscorrected or counted as
  corrected.
* A descriptor word with wrong parity sets ``frm_error`` for that cell and counts once in
  ``DESC_PARITY`` when the cell is sent. A descriptor is read only when its cell becomes the head
  behind a dequeued cell, so a cell that entered an empty queue never shows a descriptor parity
  error, and a bad head that is flushed is not counted.

Memories
--------

The link and queue-state memories are 1R1W register files with a write mask. The design requires
that a read of a word on the edge that writes the same word returns the stored value for every bit
that the mask protects. Bits being written may read as any value, and the design never uses them.
The project's model of the register file returns unknown for those bits.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - enqueue and dequeue of one queue in one slot
     - both complete, the queue keeps every cell in arrival order
   * - dequeues of one queue in consecutive slots
     - each sends its own cell with its own sideband
   * - pop of the last free cell and an append or splice on one edge
     - both complete, the free list holds the appended cells
   * - grant and enqueue of the queue's first cell within 7 cycles
     - served or dropped, order free
   * - grant to an empty or flushed queue
     - dropped, counted, credit returned
   * - flush and cells in flight
     - cells taken before the event are flushed, later ones dropped at beat 1
   * - credit return, launch and dropped grant on one edge
     - all count
   * - ``CREDITS`` write and a credit change on one edge
     - the write wins
   * - counter read and increment on one edge
     - the read returns the old value
   * - any handshake on a reset edge
     - none completes while the logic behind it is in reset
   * - ``CONTROL`` write that sets ``ingress_pause``, and beats at ``w`` and ``w+1``
     - each beat that would be taken without the pause is taken, and its cell proceeds as in Ingress
   * - pause that takes effect between beat 0 and beat 1 of a cell
     - beat 1 is taken and the cell is queued or dropped as in Ingress; from ``w+2`` ``seg_ready`` is
       sampled 0 between cells
   * - pause while a flush runs for the destination of a cell whose beat 0 was taken
     - beat 1 is taken; the cell is dropped at beat 1 if the destination is down at that edge,
       otherwise queued, and flushed if its beat 1 was taken at or before the event's edge
   * - reset while paused
     - the reset clears ``ingress_pause``; a write of ``CONTROL`` taken after the reset closes ingress
       from ``f+6`` at the earliest
