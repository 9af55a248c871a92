Huckaback-VOQ slice plan
========================

``voq_slice`` is the virtual output queue manager and cell buffer of one 200G ingress pipe. It takes
64-byte cells from the packet segmenter as two 256-bit beats, stamps each with a 16-bit arrival
time, keeps them in 256 linked-list queues (128 destinations times two classes) over a shared buffer
of 1,024 cells, and sends a queue's head cell to the fabric cell framer when the scheduler grants
that queue. It is one flat block in ASAP7 with 20 SRAM macros, signed off at 900 MHz (1.111 ns)
and, from release 3.0, as a 1.0 GHz grade of the same layout. From release 5.0 the same sources also
build a part for 64 destinations, ``voq_slice_d64``, with a layout of its own (Derivative with 64
destinations).

The port behaviour is specified in the interface specification. This note gives the structure, the
pipelines and their hazards, clocking and reset, the floorplan and the budgets behind them.

Sizes
-----

* ``NUM_DEST`` is 128 in ``voq_slice``, so the queue id is 8 bits, ``{dest, class}``. The derivative
  ``voq_slice_d64`` has 64, and a queue id of 7 bits.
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
     - ``voq_sram_data``, ``voq_sram_check``, ``voq_sram_desc``, ``voq_rf_128x64`` (links),
       ``voq_qstate_rf`` (queue state, one file per size), ``voq_clock_gate``, ``voq_reset_sync``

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

In-flight table size
  A step takes a free entry when it merges (I3 or G2) and its queue has no live entry. The entry
  lives 2 edges from an enqueue's merge and 6 from a dequeue's, so it answers every read up to the
  edge of its queue-state write. Dequeues merge on W edges and enqueues on R edges, one step an edge,
  so at most four entries are live in any cycle: the dequeues whose G2 was 0, 2 and 4 edges back, and
  the enqueue whose I3 was 0 or 1 edge back. Steps of one queue share its entry, and flushes and
  dropped grants take none, which only lowers the count. The free entry is chosen in the merge cycle,
  while the entry that expires on the merge edge is still live, so the table needs a fifth entry. It
  has five (Design review, row T8).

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

* One clock, ``core_clk``, on port ``clk``. Mode ``func`` runs at 1.111 ns in the 900 MHz grade and
  at 1.000 ns in the 1.0 GHz grade, which the layout is implemented against (Speed grade). Mode
  ``shift`` runs at 10 ns with ``scan_en`` held at 1 in both grades. Uncertainty is 35 ps for setup
  and 8 ps for hold, with 5% derates early and late, and 10% on the macros, whose timing view is
  typical only.
* ``rst_n`` passes a four-flop chain in ``voq_reset_sync`` that is not scanned. The core reset is
  the third stage. The port reset, which clears the ready and acknowledge flops, asserts one edge
  before the core reset and releases one edge after it. Every flop has a synchronous reset or none,
  because ASAP7 scan flops have no asynchronous reset. A gated register's reset is ORed into its
  clock gate's enable.
* The minimum reset is four cycles. With the chain above, the core logic then takes its reset
  values on at least three edges, which clears every pipeline, since no state survives a single
  reset edge.
* Clock gates (``ICGx1``) with their test enable tied to ``scan_en`` sit on every macro clock pin and
  on the wide registers: the write register, bank stations, cell register, counters, and the register
  port's request, read data and settings.
* Full scan has 16 balanced chains. Flops are swapped to scan flops after the floorplan and
  stitched by location after global placement. Once the clock tree stands, the chains are stitched
  again along it: leaf by leaf, depth first through the tree, each leaf in falling clock arrival, so
  that a shift path's capture clock comes no later than its launch and few shift paths need hold
  cells (18 in the layout of runs/08, against 2,979 in run 06). The scan flops have only an inverted
  output, so the chains invert.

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

RTL freeze
----------

The RTL was frozen at commit 1d1b477, with ``NUM_DEST`` at 128 and the outline below. The first
synthesis gave 30,720 cells, and 128 destinations is the upper end of the accepted range, so the
destination count stays at 128. Later RTL changes need a reason from a report, a review or a failing
test, and their own design review when they change the architecture.

Floorplan
---------

The 16 bank macros form one row along the south edge, bank 0 at the west. Every macro faces the
channel beside it, so its pins (on its west edge in R0) open into that channel. From west to east:

* data 0A (MY), station channel 0, data 0B (R0), check and descriptor stack 0 (MY), shared channel,
  stack 1 (R0), data 1A (MY), station channel 1, data 1B (R0)
* data 2A (MY), station channel 2, data 2B (R0), stack 2 (MY), shared channel, stack 3 (R0), data 3A
  (MY), station channel 3, data 3B (R0)

A stack is the check macro on top of the descriptor macro, 84 um together, the height of a data
macro. Only R0 and MY are used, because R90 would turn the macros' M4 supply stripes parallel to the
M5 grid.

.. list-table:: Row width, release 4.0
   :header-rows: 1

   * - Item
     - Count
     - Width (um)
   * - ``fakeram7_256x256``
     - 8
     - 8 x 33.25 = 266.0
   * - stack (``fakeram_256x64`` over ``fakeram7_256x32``)
     - 4
     - 4 x 16.72 = 66.9
   * - station channels of banks 0 and 3
     - 2
     - 2 x 14.0 = 28.0
   * - station channels of banks 1 and 2
     - 2
     - 18.482 + 18.536 = 37.0
   * - shared channel
     - 2
     - 2 x 7 = 14
   * - row, with each channel's snap to the site grid
     -
     - 411.95, within a site of the core's 411.966

The channels carry no rows, so no cell or tap stands in them. They hold the macros' pin escapes and
the drops of the buses, and an early layout in which repair had moved logic into a station channel
overflowed there. Without rows, the kit's tap rule has no short row beside a macro to fail on.

Up to release 3.0 the core was as wide as the row at the least channel widths, 402.9 um. It was 165.2
um tall up to release 1.1, 2.44 times as wide as it is tall. Release 1.2 added 19 rows, 5.13 um, for
the bus rows that the register files give up (see Register files below), which made the die 405.1 by
172.5 um, aspect 2.35, 69,893 um2.

Outline (release 4.0)
  The specification sets the outline at about 2.5 times as wide as it is tall, at most 70,000 um2.
  On the 0.054 um site grid and the 0.27 um rows, with the 1.08 um margin, a die aspect of at least
  2.45 within that area allows 611 to 618 rows (611 rows: 417.80 by 167.13 um, 69,827 um2, aspect
  2.50; 612 rows exceed the area only at exactly 2.5). The taller the die, the more east-west tracks
  the logic strip keeps, so the core is the tallest, 618 rows by 7,629 sites (411.966 by 166.860 um):
  a die of 414.126 by 169.020 um, aspect 2.4502, 69,996 um2, with a strip of 82.5 um above the macro
  row, 13 rows under release 3.0's. At 618 rows the area and the aspect leave this one width. The
  core is 9.07 um wider than the macro row at the least channel widths (14.0 um for a station
  channel, 7.0 um for a shared one), and the floorplan gives the whole sites of that, 9.018 um, to
  the station channels of banks 1 and 2, about half each: their mouths carry the centre logic's
  wires, the write drops and the read chain's links, and carried the most wires in release 3.0's
  global route. No rows stand beside the macro row, since cells there would lie over 100 um from
  every spare cluster and outside the rows that the spare script fills. The floorplan script keeps
  its rules: a macro after a channel starts on the site grid, macros back to back abut exactly (their
  widths are not whole sites: 33.25 um is 615.74 sites), and the bank macros take R0 and MY only. It
  stops unless the row ends within a site of the core's edge and the die keeps an aspect of at least
  2.45 within 70,000 um2. The floorplan check holds the outline and the channel widths on the placed
  layout (``make check-floorplan``, in CI) and on the final layout (``make check-floorplan-final``,
  in ``make signoff``), and rejects release 3.0's outline in both (``make check-floorplan-fault``).
  The trials are in runs/33.

.. list-table:: Area at RTL freeze (run 04)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 20 macros
     - 27,681
   * - standard cells and taps after the clock tree
     - about 6,400
   * - core
     - 66,583
   * - utilisation
     - about 51%

At RTL freeze the macros alone filled 41.6% of the core, so the outline follows from the macro row
and the 50% target: the row fixes the width, and a height of 165 um leaves the logic strip of 81 um
above the row for about 6,000 um2 of cells, repeaters and the tree. The planned 48,000 cells were an
estimate before synthesis. Synthesis gives about 31,000 cells, and layout brings this to about 43,000
with repeaters, hold buffers and the tree, before taps and fill. The planned size is corrected to these
figures, and nothing is padded. In release 1.2 the core is 68,642 um2, of which the macros fill 40.3%, and
the strip above the row is 86 um tall.

Logic strip
  Ingress and the write register stand at the west, queue control in the middle under the north
  pins, and the read-chain end, decode and egress at the east. The register port logic sits over the
  centre of the row. The strip is about a fifth full; the placer's density target of 0.40 spreads the
  logic at the centre, which at 0.55 crowded the wires across it. The die's margin under the macro
  row is closed to M2, M4 and M6 but for the south pins, so no wire runs along the row under the
  macros.

Register files
  The link pair and the queue-state pair stand back to back 10 um below the north edge, 78 um either
  side of the centre, so each pair draws from a different 50 um bump cell and neither stands in the
  repeater blocks of a channel. The 10 um above each pair let wires pass it; against the edge they
  all went under it and crowded the global route there (runs/08). Over the files M6 is the only
  east-west layer, since they close M2 to M4, which gives their height of the strip about a quarter
  of the east-west tracks of the rest. From release 1.2 the bus blocks therefore take rows there at
  a quarter of their density, and the rest of the strip takes the rows given up. Where detailed
  routing starts, M6 over the queue-state pair then carries 5.7 nets a global-routing cell of 9
  tracks, against 7.1 in release 1.1, and over the link pair 3.9 against 6.9 (run record Room over
  the queue-state pair). The bound of 5.7 is the room that the plan keeps over the pair for
  metal-only changes. On the present outline, 13 rows shorter than release 3.0's, the same placement
  of the files and the band gives 5.56 over the queue-state pair and 3.84 over the link pair where
  detailed routing starts (``make strip-usage`` on run 39's layout). Of the 304 nets that crossed
  the queue-state pair's column on M6 at the files' height in release 3.0's global route, 121 were
  on the files' own pins: the east file's pins face east, away from the queue control. Taking rows
  out of the band lowers M6 over the pair and crowds the foot of the strip at bank 2's station
  channel; putting more in raises it to the bound.

Pins
  Every interface keeps its plan's edge, ordered by name and then bit.

  .. list-table::
     :header-rows: 1

     * - Edge
       - Layer
       - Interfaces
     * - west
       - M4
       - ``seg_``, then ``lnk_``
     * - east
       - M4
       - ``frm_``
     * - north
       - M5
       - ``sch_``
     * - south
       - M5
       - ``reg_``, ``clk``, ``rst_n``, ``scan_``, over the two centre macros

M7 reservation
  One M7 track in three is kept free for the top level across the whole block, 2,157 of 6,471 tracks
  on the base and 2,110 of 6,330 on the derivative (``make check-floorplan-final`` in run 39).
  The router sees them as M7 obstructions on the track grid, which a script finds by query. The
  block's own M7 power straps sit on the two tracks after a reserved one.

Long buses
----------

The write bus has 608 bits (512 data, 64 check, 32 descriptor) from the write register at the west to
all four banks in one cycle. The read chain has 576 bits from the four bank stations to the egress cell
register at the east in one cycle. Over the macros only M6 runs east-west, and the pin escapes of every
channel need it, so neither bus may run along the row.

* Each bank's write nets drop into the bank's channel once, through one gate per net placed in a
  block above the channel. The gate passes the bus only while its bank is selected (Power, P2), and
  the blocks put each net's gate at the same place in every bank, so the trunk runs straight along
  the strip.
* The bank stations stand in the same blocks, between the gate rows, so each station's outputs
  rise once and merge along the strip. A station holds its cell, and the chain masks every station
  but the one that loaded last (Power, P8).
* Synthesis keeps the chain's links as nets of their own, so each bit merges bank by bank and the
  egress cell register stands at the east end. Merged into one gate per bit, the links stood at the
  middle of their five pins, west of the queue-state pair, and drew the cell register there. The
  45 um column beside and under the pair then held 6,783 cells against 3,926 with the links kept,
  and the wires that pass the pair found too few tracks there (runs/12).
* Global routing keeps signal wires off M2, M4 and M6 over the backs of the data macros, so that M6
  there stays for the pin escapes.

The bus plan lists each bus over 100 um with its stations, layers, repeaters and post-route slack
per segment.

Clock
-----

* The clock enters at the south centre. The tree is built with wire resistance estimated on M5 and
  BUFx4 to BUFx12 buffers, with a skew bound of 30 ps.
* The macro clock gates hang on a branch that arrives 30 to 70 ps before the register tree, so the
  macros' 50 ps input hold is met with few buffers. A macro read path gains that lead and a macro
  write path pays it. Every macro clock pin lies within the window of 30 to 70 ps before the
  registers' mean late arrival at SS, extracted, and the clock report lists each pin's lead and
  fails outside the window. The branch is chosen on placement estimates, which overstate the clock
  wire to a descriptor macro 40 um down the row by 19 to 30 ps, so the branch aims those macros 24 ps
  later. The extracted leads come out about 10 ps larger than the estimates, so the branch aims 46
  ps before the mean (runs/31). It aims at the register mean that the ingress branch below will
  leave, about 6 ps under the mean before it. Each gate tries the nets up its own path, directly or through a buffer; a gate
  that ends more than 10 ps from the aimed lead then tries the tree's nets within 150 um, the other
  gates' branch nets among them, and then its own path again through a chain of two buffers. The
  chain reaches the tree's upper levels within the slew limit: bank 3's data macros, in the die's
  east, found no nearer feed than 34 ps early on one buffer or none, and ended under the window in
  release 2.0's first candidate (runs/24 and 26).
* The three ingress gates, of the two beat registers and the write register, are fed together from a
  net of the tree, or through branch buffers of their own, aimed 35 ps before the register mean at
  SS. The seg_data inputs then need fewer hold cells, and the write register captures no later than
  the beat registers it loads from (Power, P6). Sign-off allows port registers 5% of the period from
  the mean, 50 ps at 1.0 GHz, and its extracted lead reads about 5 ps over the placement estimate,
  so the lead on the estimate is capped at 40 ps and the clock tree stage stops over the cap. Where
  the three cannot be moved together, with the write register no later than the beat registers,
  they go back on their leaves and are tried again with the beats aimed 30 and then 25 ps before the
  mean, each gate also offered the feeds of the earlier tries; if no try holds, they stay on their
  leaves, as in release 3.0's layout (runs/31 and 39).
* Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, and nothing else may. From release
  2.0 the layout has at most 1,500 hold cells; runs/21 gives their causes.
* Clock-pin slew is held under 60 ps at the typical corner, the sign-off bar. Run 39's layouts
  reach 32.4 ps on the base and 34.9 ps on the derivative (sign-off ``clocks``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails along the rows
   * - M5
     - straps 0.12 um wide every 5.4 um for each rail, VSS 2.7 um from VDD, and every 2.7 um over
       the macros
   * - M6
     - straps 0.288 um wide every 5.4 um
   * - M7
     - narrow straps on two kept tracks after every 28th reserved track, joining M6 to M8
   * - M8
     - straps 1.2 um wide every 5.4 um for each rail, with the M6 straps
   * - M9
     - three straps 1.8 um wide and 4.4 um apart under each bump column, every 50 um for each rail,
       the rails 25 um apart

M6 and M8 both run east-west, so only the M7 straps join them. They are as narrow as an M7 track, so
M8 repeats with M6 and no M7 run is longer than 2.7 um. Vias from M6 up keep a cut pitch that the rule
deck accepts. Run 05 gives the derivation: with M8 every 25 um and M9 1.6 um wide, the drop was 5.96%
on VDD and 10.85% on VSS, against 3%. Static drop is judged with the chip's bumps as feed points, one per rail on a 50
um grid on M9, the rails offset by 25 um; a bump feeds each of the three straps of its rail under its
pad. A single 6 um strap for each rail brought the drop to 1.69% and 1.33% (run 06) but broke the
deck's 2 um maximum M9 width (M9.W.5); the three 1.8 um straps, 1 um or more apart as M9.S.8 wants,
gave 1.91% and 1.32% with M9.W.5 clean (run 07).

The grid's straps count from the core's west edge, so on the base's die of 414.126 um they stand on
the same 50 um grid: nine VDD bump columns and eight VSS ones, and the bump feed points come from
the final DEF (``scripts/bump_sources.py``). The east VDD column, centred 410.58 um from the die's
west edge, keeps two of its three straps, since the third would lie 0.9 um beyond the core. The 27
VDD bumps feed 78 points and the 24 VSS bumps 72, 150 in all (run 39). The drop map at that column
was read on release 4.0's layout, whose grid and bumps the base keeps (runs/34).

Each macro is taken at the requirements' power, 4 mW for a 256x256 macro and 1.5 mW for each other.
The sign-off configuration adds to every macro of a kind the difference between that figure and the
Liberty power of the least busy macro of the kind at the workload, so that every macro reaches the
figure and the busy ones lie above it. At the workload, ``u_bank0.u_check``, ``u_bank0.u_desc``,
``u_qstate0`` and ``u_qstate1`` are already above 1.5 mW by their Liberty alone.

Spare cells
-----------

From release 1.2 the base layout carries spare cells, so that a functional change after hand-off can
be made in metal alone. They stand in 18 clusters, nine columns across the strip, 45.8 um apart on
the base's die, one row midway between the macro row and the register files (y 104.9 um) and one
midway between the files and the north edge (y 162.9 um), so that no cluster stands at a file's pin
edge. A script places them once
the logic is placed, at the free sites nearest each centre, with one free site between cells, and fixes
them, so the logic stands as it would without them. A cluster covers about 3 by 4 um.

.. list-table:: One cluster
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - ``SDFHx1``
     - 2
     - a change of one or two register bits, as a scan flop like every other register
   * - ``INVx2``, ``AND2x2``
     - 3 each
     - a fifth and an eighth of the synthesised cells
   * - ``OR2x2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - the next most used simple gates
   * - ``AO21x1``, ``OA21x2``, ``AO22x1``, ``AOI22x1``, ``OAI21x1``, ``AO32x1``
     - 1 each
     - and-or gates, of which ``AO32`` alone is 6% of the synthesised cells
   * - ``XNOR2x1``, ``AND3x1``, ``NOR3x1``
     - 1 each
     - wider gates
   * - ``BUFx4``
     - 1
     - a long wire of a change
   * - ``TIELOx1``
     - 4
     - each ties up to 16 inputs low

The 18 clusters hold 504 cells, 1.66% of the 30,371 synthesised cells of release 3.0 (1.65% of the
30,546 of release 1.2). Gate inputs are tied low, and gates and tie nets stand under dont_touch so
that repair leaves them. The flops take D from a tie cell, their clock from the clock port's net
before the tree is built, and the scan enable of the nearest scan flop, so the tree builder balances
them with the other registers and the chains take them in when they are stitched along the tree. A
used spare flop therefore keeps its clock and its place in its chain: an ECO changes no clock wire
and no chain.

Every point of the strip lies within 22.9 um east-west and 29.0 um north-south of a cluster centre,
51.9 um together on the base's die, and a cluster's cells lie within 3.5 um of its centre. An ECO
takes a spare only within 56 um of the point where the change needs it, and stops with the name of
the nearest spare otherwise. At the full reach a change adds two legs of up to 56 um of wire. The
driver of the change drives the wire to the spare, and the spare drives the wire back. Until release
3.0 the plan costed this at the platform's estimate of 0.17 fF an um, about 70 ps. The cost is now
computed from the extracted wire of the release layout. ``make spare-reach``
(``scripts/spare_reach.py``) fits each layer's capacitance and resistance per um to the nets'
extracted totals at SS against their routed lengths, and times the legs with the kit's SS tables,
rise and fall apart, with the wire's own delay and the slower edges that it leaves. Nets of 20 to
60 um run 61% on M4 and M5, so a leg is computed on M4. On run 39's layout M4 extracts 0.189 fF and
18.0 ohm an um over all nets, and M6, the costliest layer, 0.211 fF and 11.9 ohm. Bus bits that run
beside each other at minimum spacing read more, about 0.217 fF an um on M4 (bus plan). A 56 um leg
on M4 with one input pin (0.55 fF, the median of the cluster's inputs) loads its driver with
11.1 fF.

.. list-table:: Delay that two legs of equal length on M4 add at SS, against the same gates without
   wire (``make spare-reach`` on run 39's layout)
   :header-rows: 1

   * - Leg
     - ``NAND2x1``
     - ``NOR3x1``
     - ``NOR3x1``, ``BUFx4`` on the way back
   * - 16 um
     - 42 ps
     - 45 ps
     - 67 ps
   * - 24 um
     - 63 ps
     - 67 ps
     - 83 ps
   * - 28 um
     - 74 ps
     - 79 ps
     - 91 ps
   * - 40 um
     - 105 ps
     - 112 ps
     - 115 ps
   * - 56 um
     - 150 ps
     - 159 ps
     - 148 ps

``NOR3x1`` is the slowest gate of size 1 in a cluster. Of the 150 ps of a ``NAND2x1`` pair at full
reach, 108 ps is the two drivers' delay into the larger load, 12 ps the wires' own delay and 30 ps
the slower edges at the spare and at the gate that the change reaches. The reserve stays 70 ps,
which covers legs of 25 um from any gate of size 1 (27 um from ``NAND2x1``), or 23 um where a leg
runs on M6. The farthest points of the strip lie 51.9 um from a cluster centre, so the reserve
covers a change at full reach only near a cluster.

A change whose legs are longer takes the nearest spare of its kind within that reach, if there is
one. Otherwise its path must have the table's figure in slack, which the ECO's sign-off checks. On
run 39's layout the worst functional path at 1.0 GHz keeps 121.2 ps (Integration notes, Speed
grades), which covers legs of about 43 um. The cluster's ``BUFx4`` on the way back costs 33 ps with
no wire and is faster only on legs over about 44 um, and neither arrangement meets 70 ps at that
length. A change that no nearer spare and no slack can carry is a new closure of the base, not a
metal-only ECO. The clusters hold none of the kit's delay cells, so an ECO mends a hold miss with a
buffer or a pair of inverters of the cluster, or a farther spare's wire.

A change is made as follows. Its RTL and bench changes are a patch in eco/ that make applies to a copy
of the sources. The copy is synthesised on its own, which gives equivalence its reference. A script in
eco/ finds the nets of the change from the registers of the RTL by query, takes the nearest free spare
of each kind, and rewires it. The ECO stage connects the spares on the base's final database, routes
again only the nets that the change touched, with the global route started incrementally, and adds,
removes, resizes and moves no cell. The ECO has its own sign-off configuration with a [frozen] table
that holds the base layers, placement, pins, outline and clock tree to the base.

Power
-----

Release 2.0 is a full-mask revision that recovers power and area on a new base, with the ingress
pause in the sources. The goal is power less macros at the workload (``func``, TT) of at most 90% of
release 1.3's 24.229 mW, that is 21.806 mW, with no more than release 1.3's 6,125 um2 of standard
cells and at most 1,500 hold cells. The constraints stay as they are: the input minimum of 0, the
uncertainties and the OCV are the specification's.

The baseline (runs/21) splits the 24.229 mW as follows: synthesised logic 5.71 mW, placement and
repair buffers 4.80, clock tree buffers 2.65, bus repeaters 2.60, flops 6.65 (2.31 of it in 1,763
free-running flops), rebuilt logic 0.80, port buffers 0.51, hold cells 0.34, clock gates 0.13 and
spare cells 0.04. The cells leak 0.06 mW at TT, so the threshold voltage has nothing to give. The
new sources alone, laid out by the unchanged flow (run 22), draw 24.674 mW less macros, with
6,227 um2 of cells, 1,652 hold cells and setup slack of +52 ps at sign-off; each measure below is
measured against that layout, and the goal against release 1.3's figure.

.. list-table:: Measures
   :header-rows: 1

   * - Measure
     - Group it acts on
     - Cause in the baseline
     - Estimated gain and cost
   * - P1. Placement keeps none of its own repair passes
     - placement and repair buffers, 4.80 mW
     - the timing-driven placer keeps what two repair passes add while the cells are still spread:
       4,647 buffers, and with the sizes 399 um2 or 9.6% of the cell area; repair after placement
       then sizes for the placed wires
     - 0.58 mW and 113 um2 at the clock-tree stage, in a trial against run 22's flow on the same
       sources (estimate from the workload's activity)
   * - P2. The write bus is gated by bank
     - bus repeaters, 2.60 mW
     - each write drives all four banks' branches though one bank takes it: 512 repeaters drive one
       bank's pins each and 96 drive the shared check and descriptor channel of two banks, and
       each bank's branches draw 0.59 to 0.61 mW
     - the gated branches draw about 0.6 (1 + p) mW, where p is the share of writes to another bank
       than the last, so the gain is about 1.8 - 0.6 p mW: 1.6 mW at the workload (p about 0.28,
       from the stations' power), 1.35 mW with writes spread evenly. The gates are smaller than the
       repeaters they replace
   * - P3. Clock gates on free-running registers that load in some cycles only
     - free flops, 2.31 mW
     - a free flop with a quiet input draws 1.1 uW in its clock pin; the load duty of each group was
       counted in the workload on the RTL
     - 1.1 mW, after about 40 gates at 4 uW: the in-flight table (0.22), the nonempty bitmap
       (0.22), the age table's copy of it (0.22), the flush table (0.14), the register port
       (0.09), the dequeue and splice pipeline (0.13); and 0.085 mW from 75 flops of the register
       port whose inputs are constant
   * - P4. Hold repair pads only what the extracted layout needs
     - hold cells, 0.34 mW, 2,120 cells
     - padding beyond the need: repair adds 1,437 cells on global routes with a margin of 5 ps
     - 0.1 mW; the count is the aim here, and it needs P6 as well

P3 gates a register only where the gate replaces its load enable or an every-cycle load of an
unchanged value. A register that must load during reset gets the reset in its gate's enable. An
enable that comes late, from a macro's read data or a port, is left out or taken from an earlier
term: the nonempty bitmap's gate does not see ``dequeue_left``, and the in-flight entries' gates
open on any valid step at their index. The free list's head, tail, count and spare registers, the
queue-state step and lookup registers and the age reload registers stay on the free clock: they load
in most slots, and the first resolves a pop against a splice in one cycle.

With P2, each bank's write data pass a gate whose other input is the bank's select, in place of the
branch repeater. The select is registered in the bank with the write register's load, so it starts
beside the bank's gates, and the gates stand where the repeaters stood, in the block above each
channel. A bank that is not written sees zeros on its data, check and descriptor pins, which it
ignores since its write enable is low. The gate's select arrives from a local register, and the
data arrive as before, so the write bus keeps its timing; its slack is in the bus plan's table.

P6 takes on the two larger causes of hold cells. The seg_data capture registers of both beats, and
the write register that loads from them, are clocked through gates that are all fed from one net
of the tree, so the beat and write branches leave no skew between them to pad. The input budget's
minimum of 0 is met by clocking those gates early, within the room of the input budget
(1,111 - 450 - 35 ps).

P8 acts on the read side in the same way. A bank's station loaded a cell and was clocked again on
the next edge to clear it, since the read chain ORs the four stations and counted on the idle ones
being zero. Each read so drove the chain, its repair buffers and the egress register's inputs to zero
and back, and clocked the station twice. In the trial of P1, P2 and P6 the station outputs of bank 0
drove 458 repair buffers that drew 1.15 mW, and the station flops 1.09 mW. The stations now hold
their cells and need no reset. The read chain keeps a one-hot register of the station that loaded
last: it loads at the edge where a station loads, from exactly the stations' load enables, and
resets to zero, so after a reset every station is masked, including the unknown ones of the
four-state run. Each bit drives only its own bank's mask gates, so its flop stands at that bank's
station. The chain's links stay kept nets, one AND-OR merge a bank. The egress cell register still
loads on its own enable from the dequeue pipeline, at the edge after its station loaded, so it sees
the same cell as before; a mask that follows a load cannot make a cell leave twice.

The gain is not half of the chain's switching everywhere. A change of the mask drives the chain
segments between the two banks to zero or up from zero, as the clearing did, so a segment saves
about 1/2 - 1/(2n) of its toggling, where n is the mean run of reads that keep the mask on or west of
it. The station clocks save half their edges in every workload, about 0.3 mW, and the station flops'
data half their toggles. The estimate for the workload, with reads mostly from bank 0 and random
payloads, is 0.7 to 0.9 mW, and about 0.5 mW with reads spread over all banks. The cells that cleared
the stations go (about 2,300 gates), and the masks add 2,304 and-or inputs, so the net area is
measured on the layout.

P7, repair priced by the workload's power, was tried and not kept: at the clock-tree stage it saved
0.1 mW, for 56 um2 more cells, and the ECO rounds ended with a slew violation (runs/23).

Two groups are left alone. The spare flops draw 0.04 mW behind the free clock; a gate held off would
save that, but an ECO that uses a spare flop would then change a clock wire. Repair does not give
slack beyond the target for area: a change on a spare at full reach costs about 70 ps, so the
slack stays for the next ECO.

P1, P2 and P6 together came to 2.1 mW against run 22 on the routed layout (22.55 mW less macros,
runs/23), short of the goal by 0.75 mW. P3 and P8 carry the rest, about 1.1 and 0.7 to 0.9 mW, which
gives 20.5 to 20.8 mW; without P3 the goal rests on P8 alone. P4, hold repair with no margin before
extraction, was tried and not kept: it gave more hold cells, 2,136 against 1,652 (runs/23). Each
measure is measured on the routed layout. With all five kept measures, run 24's layout draws 17.18
mW less macros, 70.9% of release 1.3's; P8 gave far more than its estimate, about 3.4 mW in the
trials, since the clearing edge had driven the whole read chain, its buffers and the egress
register's inputs on every read (runs/23). The macro clock branch of run 26, which brought bank 3's data macros into
their window, costs 0.35 mW of that (17.53 mW, 72.3%), mostly in setup repair buffers, and saves 290
hold cells.

Speed grade
-----------

A chip variant clocks the four slices at 1.0 GHz. The slice then takes and sends one cell every two
cycles, 256 Gb/s each way, and both latencies keep their cycle counts. One layout serves both grades:
one GDS, netlist, abstract and set of timing models, signed off at 900 MHz as ``voq_slice`` and at
1.0 GHz as ``voq_slice_1ghz``. Each level has its own limits and design file, and the constraints
take the grade from ``VOQ_GRADE``.

* At 1.0 GHz ``func`` runs at 1.000 ns. Every port budget keeps its share of the period, because the
  segmenter, framer, scheduler, link monitor and register host move to the same clock: ``seg_`` 405
  ps, ``frm_`` 495, ``sch_`` 540, and ``lnk_``, ``reg_`` and ``scan_`` 450. ``shift`` stays at 10 ns
  with 3 ns budgets. The uncertainty, the 5% derates, the macros' 10% and the ``rst_n`` bound of 1 ns
  do not shrink with the period.
* The layout is implemented against the 1.0 GHz constraints. Placement, the clock tree stage, the
  route stage and the ECO rounds repair setup towards the reserve of 70 ps at SS, the time that a
  metal-only change may spend (Spare cells). The 1.0 GHz level's goal ``setup_slack_func_SS_ns``
  holds every functional path to at least 70 ps. Hold does not depend on the period.
* At 900 MHz a register path then keeps at least 70 + 111 = 181 ps. A port path gains the period's
  growth less its budget's: 66 ps for ``seg_``, 61 for ``lnk_``, ``reg_`` and ``scan_``, 56 for
  ``frm_`` and 51 for ``sch_``, so at least 121 ps. The ``rst_n`` bound gains nothing.
* Port registers must lie within 5% of the period of the register mean at SS, 50 ps at 1.0 GHz
  against 55.6 at 900 MHz. The cap on the ingress branch (Clock) keeps the extracted lead below that.
* Power follows the clock, since sign-off runs the workload at the level's period. The macro
  estimates for drop grow with the access rate to 4.44 mW for a 256x256 macro and 1.67 mW for each
  other. ``voq_slice`` keeps release 2.0's goals at 900 MHz, 21.806 mW less macros and 6,125 um2 of
  cells. ``voq_slice_1ghz`` takes 21.806 x 1.111 = 24.23 mW less macros and the same cell area.

Release 2.0's layout, repaired against 1.111 ns, met 1.0 GHz with +8.0 ps, and 40 endpoints kept
less than the reserve (run record Speed grade at 1.0 GHz). Repair stops at zero slack, so paths with
a little slack at 900 MHz had been left as synthesis mapped them. Repaired against 1.0 ns with the
reserve, the same RTL meets it with room in every group (runs/31).

.. list-table:: Release 3.0's layout, sign-off at SS unless named (runs/31)
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - Functional setup WNS (ps)
     - +177.8
     - +114.5
   * - Worst group
     - input ``sch_``, +177.8
     - input ``seg_``, +114.5
   * - Hold WNS at FF (ps)
     - +4.2
     - +4.2
   * - Port registers from the register mean (ps)
     - 31.2 of 55.6
     - 31.2 of 50.0
   * - Power less macros at the workload, TT (mW)
     - 17.926 of 21.806
     - 19.905 of 24.23
   * - Throughput each way (Gb/s)
     - 230.4
     - 256.0
   * - Macro clock to output and setup, of the cycle (estimate, runs/28)
     - 26.1%
     - 29.0%

The layout spent for this 10.2% of its cells in SLVT (4.1% in release 2.0) and 154 um2 more cells,
6,017 um2 against the cap of 6,125. The worst functional path at 1.0 GHz keeps 114.5 ps, and the
least of a register path 123.8 ps, so a change there may take legs of about 40 um before it needs a
nearer spare (Spare cells). Hold at FF fell from +9.9 to +4.2 ps, on a ``seg_len`` input, since the
ingress branch stays on its leaves in this layout (Clock, runs/31).

Derivative with 64 destinations
-------------------------------

A second chip serves a fabric of 64 destinations with the same four 200G pipes. From release 5.0 its
slice is this design at ``NUM_DEST`` = 64, the low end of the range that the specification accepts,
with queue-state memories of that size. It is a third sign-off level, ``voq_slice_d64``, at 900 MHz,
built from the same sources and scripts, with an outline, a layout and views of its own. The buffer,
the banks, the slot schedule, the pipelines, the clock, the throughput (230.4 Gb/s each way) and both
latency bounds are the base's. The base levels ``voq_slice`` and ``voq_slice_1ghz`` keep their own
layout, whose final DEF has the SHA-256 ``613ce0a57417`` (run 39). At 128 destinations the RTL
elaborates to the base's logic.

The figures marked as planned below are estimates made before the first synthesis at 64. The first
synthesis and the floorplan trials decide them, and their run records give the measured figures.

Names
  The level and the top cell are ``voq_slice_d64`` in every view (GDS, abstract, timing models,
  netlist, parasitics and constraints), so one chip can hold both parts. The clock is ``core_clk``,
  the modes are ``func`` and ``shift``, and the port prefixes and budgets are those of ``voq_slice``
  at 900 MHz. The level has its own locked limits, ``signoff/voq_slice_d64.limits.toml``. The top
  module in ``rtl/d64/voq_slice_d64.sv`` has the ports at 64 destinations and holds
  ``voq_slice #(.NUM_DEST(64))`` as ``u_slice``, so every name in the derivative's flat netlist
  begins with ``u_slice.``.

What scales
  Every table kept per destination or per queue takes its size from ``NUM_DEST``: the age counters,
  the occupancy and non-empty bits, the down table and the register words that list destinations.
  At the ports ``seg_dest``, ``lnk_dest`` and ``frm_dest`` have ``$clog2(NUM_DEST)`` bits, 6 at 64,
  ``sch_grant_queue`` has 7 and ``sch_nonempty`` 128, and the age stream sweeps four groups of 16
  destinations on a 2-bit ``sch_age_group``. At 64 the addresses of ``DOWN2`` and ``DOWN3`` (0x16 and
  0x17) are unused and read 0. The interface specification gives both parts (Parts). The sources
  write these widths as functions of ``NUM_DEST``, and at 128 release 5.0's RTL was proved equal to
  release 4.0's by the equivalence check (runs/35).

Memories
  The queue state moves to two ``fakeregfile_64x64``, one per class with one word per destination,
  and keeps its word layout (Word layouts). The other macros stay. The links hold a word for every
  four cells, whatever the destination count, so they keep two ``fakeregfile_128x64``.

  .. list-table::
     :header-rows: 1

     * - Use
       - ``voq_slice``
       - ``voq_slice_d64``
     * - queue state
       - two ``fakeregfile_128x64``
       - two ``fakeregfile_64x64`` (1R1W, bit mask, 6-bit address, 8.36 by 28.0 um)
     * - next-cell links
       - two ``fakeregfile_128x64``
       - the same
     * - data, check and descriptor
       - 16 macros
       - the same
     * - macro area, 20 macros
       - 27,681 um2
       - 27,587 um2

Queue-state wrapper
  ``u_qstate0`` and ``u_qstate1`` instantiate ``voq_qstate_rf``, which two files define. Each level's
  file list names one of them. The base's list is ``rtl/*.sv``, whose ``rtl/voq_qstate_rf.sv`` is a
  128x64 register file like the link wrapper ``voq_rf_128x64``. The derivative's list is ``rtl/*.sv``
  without that file, with ``rtl/d64/voq_qstate_rf.sv`` (a ``fakeregfile_64x64``) and the top
  ``rtl/d64/voq_slice_d64.sv``. The simulation model ``macros/fakeregfile_64x64.sv`` is written like
  the 128x64 model, with the pins of the kit's abstract.

  The file list chooses the wrapper because a generate block is a scope even when it has no name. A
  generate ``if`` on ``NUM_DEST`` in ``voq_slice`` would put a level (``genblk1``) into the names of
  both 128x64 queue-state macros and their nets. The logic would stay equal, but the base's netlist
  names and final DEF would change, the base's layout would no longer rebuild, and the ECO base
  hash would no longer match (Design review, D1). No generate block is added to the base's
  elaboration, and release 4.0's final DEF was rebuilt byte for byte from the sources of both parts
  (runs/35).

Size
  What moves with ``NUM_DEST`` is mainly the age table (256 4-bit counters at 128 destinations, with
  their compare and stream logic), the occupancy and non-empty bits, the down table and the port
  registers of ``sch_nonempty``. At 64 these lose about 750 flops and 3,000 to 4,000 cells. The
  plan's estimate is in the table below. The first synthesis at 64 is the plan's own size check. It
  is recorded against the estimate, and this section is corrected to it.

  The derivative's locked ``cells`` is 70,000, twice the 35,000 cells planned after layout, by the
  base's rule of 96,000 for its planned 48,000. Synthesis settings alone move the count by half, so
  the ceiling is loose on purpose and catches only a gross error (Design review, D2).

Outline
  The outline is set from the first synthesis at 64 for 50% utilisation, counted as cells, taps and
  macros over the core (the project's own measure, which the floorplan check holds). The die aspect
  is at least 2.45, and the die area at most 69,000 um2, the derivative's locked ceiling. On the
  0.054 um sites and 0.27 um rows with the 1.08 um margin, the largest core at aspect 2.45 within
  that ceiling is 613 rows by 7,568 sites (408.67 by 165.51 um), in a die of 410.83 by 167.67 um,
  68,884 um2. Half of that core, less the 27,587 um2 of macros, holds up to 6,232 um2 of cells and
  taps (Design review, D3). A first synthesis that needs more makes the die area a listed miss, with
  its figure and cause.

  On the planned 5,800 um2, 50% gives 610 rows by 7,531 sites (table below). The core is then 3.8 um
  wider than the macro row at its least channel widths (402.9 um), and the strip above the row is
  about 80.3 um tall. A first synthesis well under the estimate leaves the width to the macro row,
  and the aspect then rises above 2.45.

Register files
  A strip of about 80 um is release 1.1's height. That layout routed without excess but left 7.1 M6
  nets a 9-track cell over the 128x64 queue-state pair and 6.9 over the link pair. Over a file the M6
  density under even spreading does not depend on the file's height, and only the free height beside
  the file helps. The 64x64 queue-state files are 5.6 um shorter, 28.0 um against 33.6, which leaves
  about 52 um of the strip beside them. That is release 1.2's condition, which met both route
  targets, and ``sch_nonempty`` has 128 fewer north pins and port registers. The link files stay
  33.6 um tall with about 47 um beside them, release 1.1's condition, and the 512-bit buses do not
  change, so at 64 destinations the link pair is the harder one. The first trials report both pairs.

Route targets
  The targets are the base's: zero global-route excess where detailed routing starts, and M6 over
  each register-file pair at most 5.7 nets a 9-track global-routing cell, the room that the plan
  keeps for metal-only changes over the pairs. The outline and the files' placement are judged at
  global route before any other layout work, and each trial is kept in a run record. The levers
  are:

  * the queue-state pair's east-west position (a shorter pair east of bank 3's station channel is
    crossed by the read chain alone)
  * the files' height in the strip, and their arrangement
  * the density of the bus band at the files' height
  * where the few microns of added width go

  If three different, well-founded floorplans miss either target within the ceiling, the derivative
  takes the smallest outline at an aspect of at least 2.45 that meets both, at most release 4.0's
  414.1 by 169.0 um. The die area then stays a listed miss with its figure and cause, and the rest of
  the job goes on.

.. list-table:: Planned and measured figures of ``voq_slice_d64``
   :header-rows: 1

   * - Figure
     - Plan, before the first synthesis at 64
     - Measured
   * - cells after synthesis
     - about 26,000
     - 25,824, with 6,569 flops (run 39)
   * - cells after layout
     - about 35,000
     - 33,216 (run 39)
   * - standard cells and taps
     - about 5,800 um2
     - 5,258 um2: 5,162.2 of cells and 95.6 of its 3,278 taps (run 39)
   * - core at 50% utilisation
     - 610 rows by 7,531 sites, 406.67 by 164.70 um
     - 604 rows by 7,462 sites, 402.95 by 163.08 um (runs/36)
   * - die
     - 408.83 by 166.86 um, aspect 2.450, 68,218 um2
     - 405.11 by 165.24 um, aspect 2.452, 66,940 um2
   * - core width beyond the macro row at its least channel widths
     - 3.8 um
     - 0.04 um: the macro row sets the width
   * - logic strip above the macro row
     - about 80.3 um
     - 78.8 um
   * - global-route excess where detailed routing starts
     - 0
     - 0 (``make route-start``, run 39)
   * - M6 over the queue-state pair and the link pair, nets a 9-track cell
     - at most 5.7 each
     - 5.53 and 4.79 (``make strip-usage`` on run 39's layout, whose cell over the 64x64 files
       holds 8 tracks)

Synthesis at 64 comes 858 flops and 4,677 cells under the base (run 39), more than the 750 flops and
3,000 to 4,000 cells that the plan expected, and the cells and taps of the layout come about 540 um2
under the estimate. At 50% the core is then narrower than the plan's 7,531 sites: the macro row at
its least channels sets the width, 7,462 sites, and an aspect of at least 2.45 then allows 604 rows
at most. Every other outline that was tried is in runs/36.

The derivative's timing, clock and power targets are those of ``voq_slice`` at 900 MHz, with the
reserve for metal-only changes and the base's 900 MHz power and area bounds.

.. list-table:: Targets of ``voq_slice_d64``
   :header-rows: 1

   * - Target
     - Bound
   * - Setup at SS (0.63 V, 100 C, 5% OCV, 35 ps uncertainty), 1.111 ns
     - slack at least 0 in ``func`` and ``shift``
   * - Functional setup slack at SS, the spare-cell reserve
     - at least 70 ps at 900 MHz
   * - Hold at SS and FF, 8 ps uncertainty
     - slack at least 0
   * - Port registers from the register mean at SS
     - within sign-off's 5% of the period, 55.6 ps
   * - Macro clock pins before the register mean at SS
     - 30 to 70 ps
   * - Clock-pin slew at TT
     - at most 60 ps, sign-off's clock-slew bar
   * - Hold cells
     - at most 1,500
   * - SLVT share
     - at most 25% of cells
   * - Static drop per rail
     - at most 3%, with the base's bump grid and macro power (4 mW for a 256x256 macro, 1.5 mW for
       each other)
   * - Power less macros at the workload, ``func``, TT
     - at most 21.806 mW
   * - Standard-cell area
     - at most 6,125 um2
   * - Spare cells
     - 1 to 2% of the synthesised cells, no point of the strip farther than 52.3 um from a cluster
       centre
   * - Throughput each way, and latencies without contention
     - 230 Gb/s, grant to first egress beat at most 10 cycles, last ingress beat to status at most 7
   * - Outline
     - 50% utilisation, die aspect at least 2.45, die area at most 69,000 um2
   * - Route start
     - zero global-route excess, M6 over each register-file pair at most 5.7 nets a 9-track cell
   * - M7
     - one track in three kept free for the top level

The 60 ps clock-pin slew at TT is sign-off's bar. The design's constraints set no transition limit on
clock paths, so the requirement to measure such a limit at every corner and mode does not arise. The
clock tree stage builds the tree to a limit of 52 ps of its own, which is a setting of that stage and
not one of the design's constraints. If a clock-path limit is added to the constraints, it is
measured at every corner and mode on the final layout, and the tree is built to meet it at SS (Design
review, D5).

Verification
  The bench takes the size from the define ``VOQ_NUM_DEST``. Without it the bench compiles at 128 and
  instantiates ``voq_slice``. The derivative level gives ``VOQ_NUM_DEST=64``, and the bench then
  instantiates ``voq_slice_d64``. Either is instantiated as ``dut``, with no parameter override. At 128
  every case and check of release 4.0's bench stays as it is. At 64 each case takes destinations
  chosen for that size: offsets and ranges scale with ``NUM_DEST``/128 in integer arithmetic, so
  every value at 128 stays. A modulo alone is not enough, because at 64 ``dest + 64`` folds onto a
  case's own queue and ``dest + 77`` onto the destination of another of its queues. The bench
  therefore stops with an error when the queues that a case names coincide, or when it drives a
  destination of ``NUM_DEST`` or more (Design review, D4). At 64 the workload must give 230 Gb/s each
  way and the latency run at most 10 and 7 cycles. The derivative level runs the bench group,
  mutants included, in CI. The Murphi models do not depend on the size.

Views
  ``voq_slice_d64`` has its own GDS, abstract, timing models at SS, TT and FF, netlist, parasitics
  and constraints. Its models are compared with its layout within 10 ps at every port
  (``views-compare``), and it has its own pin table, a bus plan with slack per segment at SS, the
  latencies measured on the final netlist with the layout's delays, and a section in the integration
  notes.
