Huckaback-VOQ slice plan
========================

``voq_slice`` is the virtual output queue manager and cell buffer of one 200G ingress pipe. It takes
64-byte cells from the packet segmenter as two 256-bit beats, stamps each with a 16-bit arrival
time, keeps them in 256 linked-list queues (128 destinations times two classes) over a shared buffer
of 1,024 cells, and sends a queue's head cell to the fabric cell framer when the scheduler grants
that queue. It is one flat block in ASAP7 at 900 MHz (1.111 ns) with 20 SRAM macros.

The port behaviour is specified in the interface specification. This note gives the structure, the
pipelines and their hazards, clocking and reset, the floorplan and the budgets behind them.

Sizes
-----

* ``NUM_DEST`` is 128, so the queue id is 8 bits, ``{dest, class}``.
* The cell id is 10 bits, ``{bank[1:0], index[7:0]}``. Bank ``b`` holds cells ``256b`` to
  ``256b+255``.
* One cell in and one cell out every two cycles gives 512 bits per 2.222 ns, which is 230.4 Gb/s
  each way. The requirement is 230 Gb/s, so the slot schedule has no spare slot and no stall is
  allowed at full rate.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``voq_ingress``
     - handshake, framing check, stamp, drop to down destinations, SEC-DED encode, write register
   * - ``voq_freelist``
     - free list over the link memories, allocation at beat 0, never-used counter, pop against
       append or splice
   * - ``voq_queue_ctrl``
     - queue-state pipeline for enqueue, dequeue and flush steps, merged in-flight table,
       non-empty bitmap, sideband and age reloads
   * - ``voq_flush``
     - link-monitor port, down table, flush sequencing
   * - ``voq_grant``
     - grant skid buffer, launch on the R phase with a credit, credit count
   * - ``voq_bank`` (x4)
     - the bank's four macros and clock gates, bank-local read station
   * - ``voq_read_chain``
     - merge of the four stations in the logic strip
   * - ``voq_egress``
     - SEC-DED decode, cell register, beat serialiser, sideband
   * - ``voq_age``
     - per-queue 4-bit ages, destination summaries, 16-per-cycle stream
   * - ``voq_regs``
     - register port, configuration, counters
   * - ``voq_timebase``
     - time counter, W/R phase, age tick
   * - ``voq_secded_enc``, ``voq_secded_dec``
     - (72,64) Hsiao code, eight of each per cell path
   * - wrappers
     - ``voq_sram_data``, ``voq_sram_check``, ``voq_sram_desc``, ``voq_rf_128x64``,
       ``voq_clock_gate``, ``voq_reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - cell data, beat 0 and beat 1
     - ``fakeram7_256x256`` (1RW)
     - 8, two a bank
     - 256 bits of one beat
   * - check bits
     - ``fakeram_256x64`` (1RW)
     - 4
     - 8 check bits for each 64-bit word of the cell
   * - descriptor
     - ``fakeram7_256x32`` (1RW)
     - 4
     - stamp 16, length 7, source tag 8, parity 1
   * - next-cell links
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 2
     - four 16-bit link entries holding a 10-bit pointer
   * - queue state
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 2
     - one queue: head 10, tail 10, count 11, head stamp 16, head length 7, head tag 8, head parity
       error 1

* The queue-state macro is selected by class and the word by destination. Queue state holds the
  head cell's descriptor fields, so a dequeue needs no descriptor read for its own cell.
* No macro content is trusted after reset. Allocation takes never-used cells from a counter until
  all 1,024 have been handed out, and the non-empty bitmap (flops) says which queue-state words are
  valid. No initialisation walk is needed.
* Each macro clock pin is behind its own clock gate, enabled by an access in that cycle. The macro
  Liberty charges clock energy on every edge, so this cuts macro power about fourfold at full rate.
* A register-file read of a word on the edge that writes it must return the stored value in the
  bits that the mask protects. Our model returns unknown for the written bits, and the design never
  uses them.

Slot schedule
-------------

Time is cut into two-cycle slots with a W edge and an R edge, kept by ``voq_timebase``. Every macro
port has at most one user on each edge.

.. list-table::
   :header-rows: 1

   * - Memory
     - W edge
     - R edge
   * - data A, data B, check (bank of the cell)
     - write of the arriving cell
     - read of the dequeued cell
   * - descriptor
     - write of the arriving cell
     - read of the new head's descriptor after a dequeue
   * - link read port
     - pop of the free-list head
     - next pointer of the dequeued cell
   * - link write port
     - link from the old tail to the new cell
     - free-list append of the dequeued cell, or a flush splice
   * - queue-state read and write
     - enqueue step
     - dequeue step or flush step

Hazards
-------

Same queue, writes out of order
  Enqueue steps write queue state two edges after their read, dequeue steps six. The in-flight table
  keeps one merged entry per queue, updated field by field in read order, and every queue-state
  write stores the entry's current word. A later read of the same queue takes the entry, which is
  kept until two edges after its last write.

Dequeue loop
  Two dequeues of one queue one slot apart need the next pointer within two cycles. A dequeue takes
  the link macro output as its head exactly when a dequeue of the same queue on the preceding R edge
  left cells behind, whatever enqueue came in between. Otherwise it takes the head from the entry.

Sideband
  Each dequeue carries the stamp, length, tag and parity flag of its own cell in its own pipeline
  registers. Enqueues never change them. When the head was forwarded from the link output, the
  fields are loaded at G4 from the preceding dequeue's descriptor read. Otherwise they come from the
  same-queue dequeue four edges earlier, when that one left cells behind, was not cancelled and no
  other step of the queue came between. Otherwise they come from the entry at G2. The G4 load takes
  precedence, so a third dequeue in consecutive slots never takes the first one's descriptor.

Emptying dequeue
  A dequeue reads the next pointer at G3, writes the head at G4, reads the new head's descriptor at G5
  and writes its fields at G6 only when it left cells behind. An enqueue that gives the emptied queue a
  new head cancels these steps and the age reload. An enqueue decides at I3, from the merged entry,
  whether the queue is empty. An empty queue gets a whole head word and no link write.

Link reads
  Every link read comes at least one edge after the link write it depends on, so the link macro is
  read directly without a bypass. Reads of other entries of a word being written do happen, and
  rely on the mask property above.

Pop against append or splice
  The free-list head, tail and count are updated in one cycle from the completing pop and the
  append or splice issued on the same edge. When the popped entry is also the tail (the last free
  cell), the new head is the appended cell or the spliced list's head, and the stale link word is
  ignored. When the list is empty, an append or splice sets the head directly.

Flush
  A down event sets the destination's down bit at once. Ingress checks the bit at beat 0 and again
  at beat 1 and drops the cell at either. The flush then waits a fixed number of edges, enough for
  the last cell that passed the beat-1 check to commit. Each class queue then takes the place of one
  dequeue in the slot schedule: queue-state read, splice of the whole list onto the free-list tail
  with one link write, free count added, bitmap cleared. Ingress and allocation go on, so a pop and
  a splice can meet on the last free cell.

Allocation
  A cell is reserved at beat 0, so ``seg_ready`` falls only between cells and beat 1 never waits for
  a free cell.

Credits
  A launch needs a free credit and reserves it. A grant that finds its queue empty at G2 is dropped,
  counted, and returns its credit.

Age
  Reloads apply in dequeue order. A reload is cancelled only if the queue has since been flushed,
  or has emptied and taken a new head from an enqueue. The destination summary uses non-empty queues
  only.

Clocks, reset and modes
-----------------------

* One clock, ``core_clk``, on port ``clk``. Mode ``func`` runs at 1.111 ns. Mode ``shift`` runs at
  10 ns with ``scan_en`` held at 1. Uncertainty is 35 ps for setup and 8 ps for hold, with 5%
  derates early and late, and 10% on the macros, whose timing view is typical only.
* ``rst_n`` passes a four-flop chain in ``voq_reset_sync`` that is not scanned. The core reset is
  the third stage. The port reset, which clears the ready and acknowledge flops, asserts one edge
  before the core reset and releases one edge after it. Every flop has a synchronous reset or none,
  because ASAP7 scan flops have no asynchronous reset. A gated register's reset is ORed into its
  clock gate's enable.
* The minimum reset is four cycles. With the chain above, the core logic then takes its reset
  values on at least three edges, which clears every pipeline, since no state survives a single
  reset edge.
* Clock gates (``ICGx1``) with their test enable tied to ``scan_en`` sit on every macro clock pin and
  on the wide registers: the write register, bank stations, cell register and counters.
* Full scan has 16 balanced chains. Flops are swapped to scan flops after the floorplan and
  stitched by location after global placement. The scan flops have only an inverted output, so the
  chains invert.

Pipelines and latency
---------------------

Edges are counted from the one that takes the transfer. W and R edges alternate, and the first edge
after reset is a W edge.

.. list-table:: Enqueue
   :header-rows: 1

   * - Edge
     - Action
   * - I0
     - beat 1 taken, stamp and allocated cell id into the beat registers, down check, commit decision
   * - I1 = I0+1
     - write register loads 512 data bits, 64 check bits, the descriptor with parity and the cell id
   * - I2, first W edge from I0+2
     - data, check and descriptor written, queue-state read unless the bitmap or a live entry answers
   * - I3 = I2+1
     - merge into the entry (tail, count, or a whole head word for an empty queue), non-empty bit set,
       age reload presented
   * - I4 = I2+2
     - queue-state write of the entry's current word, link from the old tail written

.. list-table:: Dequeue
   :header-rows: 1

   * - Edge
     - Action
   * - G0
     - grant taken into the two-entry buffer
   * - G1, first R edge from G0+1 with a credit
     - credit reserved, queue-state read
   * - G2
     - merge, head from the link output or the entry, sideband into the step's own registers, count
       less one, non-empty bit cleared on the last cell, or the grant dropped with its credit
   * - G3
     - data and check read, next pointer read, cell appended to the free list
   * - G4
     - next pointer into the entry, bank station loads
   * - G5
     - read chain into the egress cell register with the sideband, new head's descriptor read
   * - G6
     - decode into the beat register, ``frm_valid`` with beat 0, descriptor fields and age reload
       into the entry
   * - G7
     - beat 1, queue-state write of the entry's current word

The write register always loads at I1 and waits there for the W edge, because the next cell's beat 0
may arrive at I1. The decode sits after the cell register, which keeps the station-to-cell path to
the read chain alone.

Ingress to status is 4 edges, or 5 with the phase wait, against the bound of 7. Grant to the framer
sampling beat 0 is 7 edges, or 8 with the phase wait, against the bound of 10. Both leave room for one
more station on each path if layout needs it.

Free list and flush
-------------------

* Cell ``c`` keeps its link in file ``c[9]``, word ``c[8:2]``, lane ``c[1:0]``. A link write enables
  one 16-bit lane in the mask, so reads of the other lanes of a written word rely on the memory
  property above.
* Allocation takes a cell from a two-entry prefetch of popped free-list cells, or else from the
  never-used counter. ``FREE_LIST`` counts the prefetched cells too.
* Pops happen on W edges, appends and splices on R edges. When a pop took the last free cell, the
  appended or spliced cells become the list, and the link word of the popped cell is never used.
* A flush step takes an R slot in place of a launch, at least 4 edges after the down event, so a
  cell that passed the beat-1 check on the event's edge has merged and written its link before the
  splice. The two class queues take consecutive slots, and ``lnk_ready`` is 1 again at most 10 edges
  after the event.
* A flush writes no queue state. The bitmap marks the word invalid, and in-flight dequeues of the
  queue are cancelled, with their head updates and age reloads. A dequeue launched at or before two
  edges ahead of the flush read still sends its cell.
* The flush read sees an enqueue that merges on the same edge, takes its head by the dequeue rule,
  and sets the count of an entry it hits to 0, so a grant that launches after it is dropped.

Word layouts
------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
   * - queue state
     - head 9:0, tail 19:10, count 30:20, head stamp 46:31, head length 53:47, head tag 61:54, head
       parity error 62, bit 63 zero
   * - descriptor
     - stamp 15:0, length 22:16, tag 30:23, parity 31 (even over the word)
   * - link
     - lane ``l`` holds the next cell in bits ``16l+9`` to ``16l``
