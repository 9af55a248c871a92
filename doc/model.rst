Model checking of the queue protocol
=====================================

We check the queue protocol of the slice with two small Murphi models before
the queue-control RTL is written. ``model/voq_queue.m`` treats the queue
operations as messages between the segmenter, the slice, the scheduler, the
link monitor, the framer and software. ``model/voq_pipeline.m`` follows the
queue-state pipeline edge by edge, with its tables, memories, stalls and
bypasses. ``make model`` checks both with rumur on two threads and fails on
any error, any cover that is not reached, or a run longer than five minutes.
It is not part of CI.

Both models check ownership (every cell in exactly one place), data (every
cell leaves with its own sideband), order (first in, first out per queue) and
deadlock (from every state all accepted cells can still leave). Covers mark
the collisions each model must reach, so a model that stops reaching them
fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time, two threads
     - Result
   * - messages
     - 2 queues, 3 cells, 2 credits
     - 1,805,632
     - 8,055,300
     - 82 s
     - no error, 8 covers reached
   * - pipeline
     - 2 queues, 4 cells
     - 1,222,924
     - 3,812,903
     - 208 s
     - no error, 13 covers reached

About half of the pipeline run is the drain property, which rumur proves
after exploring on one thread.

Message model
-------------

Two destinations of one class give two queues. The slice takes beat 0 and the
last beat of a cell, reserves cells, takes grants, launches cells, sends beat 0
and the last beat, counts credit pulses and takes link reports. Each step is
atomic. The neighbours behave as follows:

- The segmenter sends any cell to either queue, as two beats.
- The scheduler grants a queue it has seen holding cells. Such a grant can
  still find the queue empty after waiting in the grant channel.
- The link monitor takes destination 0 down and up at will. After a reset of
  the slice it reports each down destination again once ``lnk_ready`` rises.
- The framer holds up to two cells and returns a credit pulse for each cell
  that it drains.
- Software loads the credit count.

A reset of the slice alone can come once per run, at any point. The neighbours
and the wires keep their state through it. A message that its receiver does
not expect in its state is an error. The errors are a beat 0 inside a cell, a
last beat without beat 0, a beat 0 into a full framer, and more credits than
the framer holds.

It leaves out:

- the order of the free list, which is left to the pipeline model
- more than one launched cell waiting for its beats
- cell tags wider than one bit per queue, which still catch a lost, repeated
  or swapped cell
- a down report for destination 1
- the length of the reset and the timing of the ports

Pipeline model
--------------

The model moves every step through its stages on alternating W and R edges,
as the slot schedule gives them. An enqueue runs I2 to I4 and a dequeue or
flush runs G1 to G7. Its state is as follows:

- the queue-state macro and the non-empty bitmap
- the merged in-flight entry of each queue
- the link macro, the descriptor macro and their output registers
- the free list (head, tail, count, the pending pop) and the never-used counter
- the reserved cell
- each dequeue's own head, next-pointer and sideband registers
- the age source of each queue
- the down table and the flush

A reference queue per queue and an owner per cell are kept beside the design
and checked against it on every edge.

The model keeps one entry per queue, so its two queues cannot fill the
in-flight table. The table is checked by a count instead. After every edge the
model counts the entries that its steps hold as if each step had a queue of its
own: a dequeue from G2 for 6 edges, an enqueue from I3 for 2 edges, and the step
that merges on the next edge. A step that finds its queue's entry takes no
other, so the count bounds the entries in use. An invariant holds it to the
table's five entries, and a cover shows that all five are taken.

A value the design must not use is held as unknown, and every use is checked.
The following are unknown:

- macro contents after reset
- the link entry of a popped cell or a list tail
- a field whose update is still due
- the written bits of a link word that is read on the edge that writes it
- a queue-state word read on the edge that writes it

Fields that no later stage reads are undefined, so states differ only in what
matters.

It leaves out:

- credits, the egress beats, the data path and ECC, which the message model
  and the testbench cover
- a second class per destination, so a flush splices one queue
- a second queue holding more than one cell, and a down report for it
- the two-entry allocation prefetch and the order between prefetched and
  never-used cells, since the model hands out never-used cells first and keeps
  one cell reserved
- the grant buffer and the wait for a credit, since a grant may launch on any
  R edge
- a reset of the slice as a separate rule (see below)
- the age counters' ticks, since the model tracks which cell's stamp the age
  comes from
- link words other than the one that holds all four cells
- a pop-side collision whose read value is used, which needs a fifth cell (see
  below)
- the table's hit logic and its choice of a free entry, since the model keeps
  one entry per queue and bounds the table by the count above

A reset of the slice at any edge sets every register the model holds to its
reset value and leaves every macro word unknown. That is the model's start
state, so the model has no reset rule: such a rule would add no state, and
would let the drain property hold by resetting. The message model covers the
reset of the slice alone against its neighbours.

Decisions for the specification
-------------------------------

We had to settle the following to write the pipeline model. With these rules
the model finds no error. The specification should state them.

- **Head forwarding.** A dequeue takes its head from the link macro output at
  G2 exactly when the dequeue of the same queue whose G1 was two edges earlier
  found cells and left at least one. In every other case it takes the head from
  the entry. An enqueue between the two does not matter.
- **Sideband registers.** Each dequeue loads stamp, length and tag into its
  own registers, and enqueues never change them. The sources are checked in
  this order:

  - When the head was forwarded, they come from the preceding dequeue's
    descriptor read at that dequeue's G6. This case comes first.
  - Otherwise they come from a dequeue whose G1 was four edges earlier, through
    its descriptor output at this dequeue's G2. That dequeue must have left
    cells and not been cancelled, and no other step of the queue may come
    between the two.
  - Otherwise they come from the entry.
- **Entry fields in read order.** A dequeue's next pointer (G4) and its new
  head's descriptor (G6) enter the entry only while no younger step has taken
  or replaced the head. The younger step can be a dequeue at G2, a flush at F2,
  or an enqueue that found the queue empty at I3. We keep a tag per field that
  names the dequeue whose update is due.
- **Age reload.** Every dequeue that left cells reloads the age at its G6, in
  dequeue order. The reload is cancelled only by a flush of the queue, or by an
  enqueue that found the queue empty, after the dequeue's G2.
- **Free list.** A dequeue appends its cell at G3 on the link write port, on
  the edge where it reads the cell's next pointer. A flush splices at F3. A pop
  reads the link at a W edge and completes at the next R edge, together with
  the append or splice of that edge, as the plan states.
- **Dropped grant.** A grant that finds its queue empty at G2 opens no entry
  and writes no queue-state word.
- **Flush step.** F1 reads in a dequeue slot. F2 takes head, tail and count
  (head forwarding as for a dequeue). It empties an entry it finds but opens
  none. It clears the bitmap and the age, and cancels the due updates and
  reloads of older dequeues. F3 splices, and the flush writes no queue state.
- **Flush wait.** A last beat sampled on the edge of the down report passes
  the ingress check, and its I2 can come three edges later. The flush's first
  read must therefore come on an R edge at least three edges after the down
  report. A wait of two edges fails (see below), and the plan's four edges
  have one edge of margin.
- **Link-monitor port.** ``lnk_ready`` stays low from a down report until its
  flush has read the queue. A repeated down report is accepted and flushes
  again. A repeated up report is accepted and changes nothing.
- **Entry lifetime.** An entry is kept while any step of its queue is in
  flight, and for two edges after its last write. The model also passes with
  zero or one edge, so two has margin.
- **In-flight table size.** The table holds five entries: three for dequeues,
  one for an enqueue, and one for the step that merges on the edge where an
  entry expires. With four entries the invariant fails (see below).
- **Dropped cell.** A cell dropped at its last beat leaves its reserved cell
  for the next cell.
- **Link macro.** A read of a link word on the edge that writes another entry
  of the same word must return the old value for the bits the write does not
  change. The design uses such reads. A next-pointer read against a free-list
  append is reached with its value used, and a pop read against an enqueue's
  link write is reached too. No value the design uses comes from written bits.
  Valid reads of mask-protected bits during a same-word write are therefore a
  macro requirement.
- **Queue-state macro.** A word read on the edge that writes it is never used.
  The entry supplies the value.
- **Interface rules from the message model.**

  - Software loads the credit count only when the framer holds no cell and
    owes no credit pulse.
  - A credit pulse during reset, or before the load, is lost.
  - The framer returns no credit for a cell cut by a reset, and the next
    cell's beat 0 takes its place.
  - A last beat with no beat 0 after a reset of the slice is dropped and
    counted as a framing error.

Counterexamples and testbench cases
-----------------------------------

Each rule above replaces an earlier rule that fails in the case given. The
model produced each failure except the third, which follows from the plan's
timing. The model reaches that alignment and passes it with the rule above. Edges
are those of the plan's pipeline. ``t`` is the G1 edge of the first dequeue,
an R edge. Each last beat is sampled on a W edge, so I2 is the last beat
plus two, and each grant is sampled at G1 minus one.

.. list-table::
   :header-rows: 1

   * - Case
     - Alignment and queue contents
     - Earlier rule and its failure
     - Expected
   * - sideband after the queue empties
     - Queue q holds only A, whose I3 is at ``t``. The dequeue has G1 = ``t``
       and B for q has I2 = ``t + 1``.
     - Sideband from the entry at G5: A leaves at ``t + 5`` with B's stamp,
       length and tag.
     - A with its own sideband, then B with its own when granted.
   * - head after an enqueue
     - q holds A and B. D1 has G1 = ``t``, C for q has I2 = ``t + 1`` and D2
       has G1 = ``t + 2``.
     - Head from the entry when the previous step on q was an enqueue: D2 takes
       A again, so A leaves twice and is freed twice.
     - A, then B. Each is freed once, and C stays queued.
   * - head after another queue's dequeue
     - q holds A, B and C, and p holds one cell. q has G1 = ``t``, p has
       G1 = ``t + 2`` and q has G1 = ``t + 4``.
     - Link output whenever the previous step on q was a dequeue that left
       cells: q's second dequeue would take p's next pointer.
     - A, p's cell, then B.
   * - late descriptor after the queue empties
     - q holds A and B. D1 has G1 = ``t`` and D2 has G1 = ``t + 2`` (empties q).
       C for q has I2 = ``t + 3``, and q is granted again after ``t + 6``.
     - D1's descriptor read of B lands at ``t + 5`` over C's fields in the
       entry, so C would leave with B's sideband and age.
     - C leaves with its own sideband, and the age follows C.
   * - age under back-to-back grants
     - q holds four cells with stamps far enough apart to differ in age. q has
       G1 = ``t``, ``t + 2``, ``t + 4`` and ``t + 6``.
     - Reload only if its head is still the newest: the age stays at the first
       head's value for as long as grants continue.
     - After each G6 the summary follows the head that dequeue exposed.
   * - flush wait
     - Destination d is reported down on an R edge ``L``. A cell for d has its
       last beat at ``L`` (I2 = ``L + 3``). Repeat with ``L`` on a W edge.
     - Flush read two edges after the report: the cell is committed after the
       flush and stays in a down queue.
     - The cell is flushed with the rest of d's cells.
   * - credit load after a reset
     - Reset the slice alone while the framer holds a cell. Its credit pulse
       comes after reset ends, and the count is loaded.
     - Load as soon as the framer is empty: a pulse still due is counted on top
       of the load, and the framer can overflow.
     - Load only after the last pulse. The framer never holds more cells than
       the load.
   * - cut cell
     - Reset the slice alone one edge after beat 0 leaves, before the last
       beat. Load the count, then send a cell.
     - The framer returns a credit for the cut cell, and the count ends one
       above the framer's space.
     - The framer drops the cut cell without a credit, and the next cell takes
       its place.
   * - in-flight table size
     - Dequeues of queues p, q and r have G1 = ``t``, ``t + 2`` and ``t + 4``.
       Cells for queues s and u have I2 = ``t + 3`` and ``t + 5``.
     - Four table entries: the enqueue for u merges at ``t + 6`` while four
       entries are live, and takes a live one. The model's trace is 9 edges
       from reset.
     - Every step takes a free entry, and every cell leaves with its own
       sideband.

The testbench should also cover the collisions the model reaches without
error. Each has a cover in the model.

- A pop of the last free cell, on the W edge before a dequeue's G3 append, and
  before a flush's F3 splice.
- A dequeue whose next-pointer read shares its link word with the free-list
  tail appended on that edge. Run it with the memory model returning unknown
  for written bits.
- A queue-state read on the edge that writes the same word, for both an
  enqueue and a dequeue.
- A flush whose F1 comes one slot after a dequeue of the same queue that left
  cells.
- Five steps of five queues holding table entries at once, in the alignment of
  the table-size case.
- A last beat whose beat 0 was taken before a reset of the slice, and a down
  report waiting at ``lnk_ready`` through that reset. The monitor's repeat of
  the report must follow.
