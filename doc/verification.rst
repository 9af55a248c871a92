Verification
============

We check ``voq_slice`` and, from release 5.0, ``voq_slice_d64`` at their ports against a reference
model written from the interface specification (Interface of voq_slice and voq_slice_d64). The
testbench drives the segmenter, link monitor, scheduler and register port, plays the framer, and
compares every cell that leaves the slice with the model. A run goes on after a mismatch and ends with
``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and an error. One bench serves both parts, at
the size that a define chooses (Two sizes).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/voq_ref_model.sv``
     - package with the reference model class, the common types and the bench's random numbers
   * - ``tb/voq_framer_model.sv``
     - framer of a given depth that returns a credit a given number of edges after each cell, or
       holds its credits and returns them together or one at a time, and flags an overflow
   * - ``tb/voq_protocol_checker.sv``
     - port rules that need no model, among them the reset edges
   * - ``tb/voq_tb.sv``
     - top level ``voq_tb``: clock, reset, drivers, monitor, scoreboard and the runs
   * - ``tb/voq_table_checker.sv``
     - checker of the in-flight table, bound into ``voq_queue_ctrl``, which only ``make table-bound``
       compiles
   * - ``tb/bench.f``
     - the bench's file list, after the RTL and the memory models

Every run starts with a reset of the minimum length, 4 edges, from whatever state the simulator gives
the slice, and judges no output before that reset has acted. The bench drives every input on the
falling edge and samples every output on the rising edge, so no gated register inside the slice can
see an input change on the edge that samples it. One process
applies the port events of each edge to the model in a fixed order: register request, egress,
ingress, grant, link event, credit. Link events come after ingress because a destination is down only
from the edge after its event.

Reference model
---------------

The model keeps the cells of each queue in arrival order, the down table, the credit count, every
counter and register, the ECC injection and the age of each queue's head. It applies the rules of the
specification at the edge of each transfer.

* A grant finds the head cell when it was taken at least 7 edges before the grant. A grant is judged
  at its launch, which the ports do not show, so a grant whose queue holds only younger cells, or a
  contended grant to an empty queue, stays open until the egress shows its outcome. An uncontended
  grant launches within 2 cycles, so one that finds its queue empty is dropped unless a cell arrives on
  its edge or the next. The scheduler model never grants a queue with an open grant again until that
  grant is settled.
* Every grant launches at most 16 cycles after a credit is free for it. We take its cell's beat 0 to
  follow within the grant-to-egress bound of 10 cycles once the cell ahead of it has left, so a grant
  that holds a credit and shows no cell 26 cycles later was dropped if its outcome was free, and is an
  error otherwise.
* A flush removes every cell of the destination at the edge of its down event. A grant for the
  destination that may not have launched before the event may be served with its cell or dropped, and
  a grant taken after the event and before the flush ends may still take a flushed cell. Each outcome
  is settled by the egress and counted as the specification says.
* The model's credit count falls at each grant and rises at each credit pulse and each dropped grant.
  A grant that finds no credit waits for one, and waiting grants take returned credits in order.
  The count stays 0 from a reset until the first ``CREDITS`` write takes effect, and a pulse sampled
  before that edge is lost. A ``CREDITS`` write is applied ahead of the grant and the pulse of the
  edge at which it takes effect, since a pulse sampled at edge ``t`` changes the count at ``t+1``.
* A register read returns what the register holds at the edge after the one that takes the request,
  and a write takes effect at that edge, for age ticks one edge later. An ``ECC_INJECT`` write arms
  the cell whose beat 1 is taken on that edge or later.
* The expected egress data is the received data, with the two injected bits inverted for a double
  error. ``frm_error`` is expected for a double error, and for descriptor parity when the cell became
  head behind a dequeued cell.
* Ages load and tick as the specification defines them, including the aliasing past 65,536 cycles.

The summary sampled at edge ``t`` is compared with the model's state after the events of edge
``t-1``. For every edge the model keeps the set of values that the slice may show, with the windows of
the specification counted to the sample edge:

* the old head's age, still ticking, up to 16 cycles after an uncontended grant, or after the edge
  that samples the cell's beat 0 for a contended one (a waiting grant launches by then),
* no cells for a queue up to 7 cycles after the beat 1 of its head,
* the ages of the flushed heads, still ticking, from a down event up to 16 cycles after the flush ends.

The summary must be in the set of its edge, any mix of the two classes allowed. Only a destination with
an open grant is not checked, up to 16 cycles after the grant is settled, because the bench cannot tell
which cell the slice has taken.

Checks
------

* Every cell: destination, class, data, stamp, length, tag and ``frm_error``, in grant order.
* Protocol: ``seg_ready`` never falls between beat 0 and beat 1, egress beats are consecutive with
  equal sideband, ``reg_ack`` lasts one cycle, ``reg_rdata`` is 0 without it, and
  the age groups follow 0 to 7 one a cycle (0 to 3 at 64 destinations).
* Reset: no ready or acknowledge output is 1 from edge e+3 to f+4, so no handshake completes while the
  logic behind it is in reset. ``frm_valid`` and ``frm_last`` are 0 from e+3, the other port reset
  values hold from e+4 to f+3, and a cut cell is allowed only when its beat 0 was sampled at e+2.
* Status: ``sch_nonempty`` against the model every edge. It rises at most 7 cycles after beat 1 and
  falls at most 4 cycles after an uncontended grant, at most 2 cycles after the edge that samples the
  cell's beat 0 after a contended one, and by the end of a flush.
* Age summaries against the model's sets, every group as it is sent.
* Grants: a grant that holds a credit has its cell sent within 26 cycles, as above.
* Registers: every read against the model. A counter read includes every event seen at the ports 16
  cycles or more before it, and none seen 4 cycles or more after it, and is exact after 16 cycles
  without a transfer. ``GRANT_EMPTY`` and ``CELLS_FLUSHED`` count events that the ports do not show,
  so under traffic they are held to a 63-cycle window. ``DESC_PARITY`` counts when the cell is sent,
  with the window of the other egress counters.
* Framer: occupancy never exceeds the depth written to ``CREDITS``.
* Flush: ``lnk_ready`` is 0 two edges after a down event and is sampled 1 within 32 cycles.
* Conservation at the end of every run, before and after draining every queue, and after every
  directed case of the third review round:
  ``FREE_LIST`` + ``NEVER_USED`` + cells queued in the model = 1,024, with ``CREDITS`` back at its
  written value.
* A watchdog ends a run that passes its edge limit.
* In-flight table, in the runs of ``make table-bound`` only, as described below.

Every bound is counted, as in the specification, from the edge that takes a transfer to the edge at
which the bench samples the result. A grant is uncontended when the model has a free credit, no grant
is held or was taken in the 8 cycles before, and no flush runs or started in the 8 cycles before.

Runs
----

Every run takes ``+test=NAME`` and an optional ``+seed=N``. A run is a few seconds at most.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it covers
     - Review findings
   * - ``workload``
     - Both ways at full rate over all queues (256, or 128 at 64 destinations) for 16,000 cycles,
       with a backlog of about 300 cells.
       Prints ``FIGURE ingress_gbps`` and ``FIGURE egress_gbps`` from the beats taken and sent in the
       window, which must reach 230, and the window's start and end for the power activity.
     - S3
   * - ``latency``
     - 48 cells into empty queues at both slot phases, each granted 7 to 10 edges later without
       contention. Prints ``FIGURE grant_to_egress_cycles`` and ``FIGURE ingress_to_status_cycles``
       as the maxima and fails over 10 or 7.
     -
   * - ``samequeue``
     - An enqueue at every offset from 8 edges before to 8 after a grant, for queues of 0, 1 and 2
       cells. The dequeue of a queue's only cell with the next cell's queue-state read (I2) on every W
       edge from G1-1 to G1+7, so its merge (I3) falls on G1, G3, G5, G7 and G1+8, for grants taken on R
       and W edges, a later grant for the new cell and a count check after each case. Two and three
       dequeues of one queue one, two and three slots apart, with an enqueue at every offset between. A
       dequeue of another queue between two of one queue. Full rate through one queue, through both
       classes of one destination, and over twelve queues granted in random order.
     - R1, R2, R13, R15, S1, S2, S3, T1, T2
   * - ``flush``
     - 1,023 cells for one destination, beat 0 of the next, the down event, and beat 1 1,000 cycles
       later. With one free cell, a down event at every offset from 10 edges before to 30 after a beat 0,
       and a grant at every offset from 6 before to 16 after. Cells around the edges of down and up
       events. Directed cases, each closed by a count check: a cell with beat 1 from 3 edges before
       the down event to 1 after, into an empty queue and behind a cell, both classes, events on R and
       W edges; three cells with a grant taken from 4 edges before the event to 2 after, alone or with
       a second grant right after the event, then a grant to the down destination; the same with the
       grant held for a credit that arrives from 3 edges before the event to 3 after. Random down and
       up events under traffic.
     - R6, T3, T4, T5
   * - ``full``
     - Fills all 1,024 cells with no grants and checks that the next cell is held off for 300 cycles,
       then runs both ways with the buffer nearly full. From release 1.3 these steps run inside
       ``pause``, and ``full`` runs by hand only, since sign-off takes twelve runs at most.
     -
   * - ``ecc``
     - Single and double errors at word edges and random bits, a single error at each of the 512
       data bits and a double error at each even bit, descriptor parity for a cell into an empty queue
       and for a cell behind another, and armed errors under traffic. In 144 more cases a bad
       descriptor becomes the head behind a dequeued cell and waits 1 to 8 slots for its own grant,
       on R and W edges, while its queue takes a cell 0 to 8 edges after the earliest descriptor
       read and other queues are granted in every slot. Every third case flushes another destination
       with a bad head of its own, and ``DESC_PARITY`` is read while the head waits. In 256 cases a
       queue of one cell takes beat 1 of a new cell from 3 edges before to 4 after its grant, while
       another queue's bad head is granted one or two slots later, behind 0 to 3 grants to other
       queues, with and without a cell for one more queue in every slot, on R and W edges. The new
       cell must leave without ``frm_error``, and ``DESC_PARITY`` is read after each case.
     - D4
   * - ``regs``
     - Every address after reset, writes to every address, ``CONTROL`` above 12, ``CREDITS`` and
       ``ECC_INJECT`` read back, ``TIME`` back to back, ``DOWN0`` to ``DOWN3`` around events
       (``DOWN0`` and ``DOWN1`` at 64 destinations, where 0x16 and 0x17 are unused addresses that
       read 0), every destination down in turn with a cell that must be dropped and then up again,
       with every ``DOWN`` word read after each event, counters read on the edges around their
       increments, the credit count held at 63, and requests back to back under traffic. An armed
       ``ECC_INJECT`` read back after writes of ``CONTROL``, ``CREDITS``, ``ID`` and an unused
       address, once without and once with bit 10 set in them, and the next cell, the second of its
       queue, sent with exactly the armed error.
     - R17, D4
   * - ``resets``
     - A reset in traffic with two destinations down and cells held in the framer, then the replay of
       the down table and the credits returned after reset. Four resets with credits owed by the
       framer and a grant before the first ``CREDITS`` write (Credits owed across a reset), and one
       with none owed.
       Six resets of the minimum length from random states with a ``TIME`` read in the first cycle after.
       ``rst_n`` falling at each of seven edges around a beat 0, a beat 1, a grant, a link event and a
       register access. A cell cut between its beats.
     - R4, R5, R17
   * - ``credits``
     - Framer depths 1 and 2: grants two and three times to one-cell queues, grants to flushed queues,
       more grants than credits, no credit then one, the count held at 63, and random grants with few
       credits. ``CREDITS`` must read its written value when idle.
     - R3
   * - ``framing``
     - One-beat cells, over-long cells of up to five beats, over-long cells to a down destination,
       gaps of up to 200 cycles inside and between cells, and random framing errors under traffic.
     -
   * - ``age``
     - A queue drained and refilled 1 to 10 edges after a dequeue, one class drained beside a younger
       one, shifts 0, 1, 2 and 6 under traffic. With ``age_shift`` 12, heads held past 70,000 cycles with
       the framer holding its credits, then a queue with a 400-cell young backlog granted in every slot.
     - R14, R16, S4
   * - ``mixed``
     - Random traffic, link events, framing errors, grants to empty queues and register reads together.
     -
   * - ``pause``
     - From release 1.3. ``CONTROL`` read back with every ``age_shift`` and
       bit 4 at 0 and 1, upper bits ignored, the reset value 0x4 after a reset while paused, and
       ``ingress_busy`` during an open cell, a discard and at idle. A pause taking effect with the
       segmenter idle, on a beat 0, right before one, between the beats and on a beat 1, each beat
       checked against the edge that must take it, and the end of a pause at each phase. A flush
       across a pause, with grants for other destinations served while paused. An over-long cell of
       five beats whose last beat is taken at each edge from ``w-2`` to ``w+4``, with a new cell
       offered on the edge after it. From a last beat at ``w+1`` on, the new cell waits for the end
       of the pause. Drain and reset as the integration notes give it, with a beat 1 that comes 100 cycles after the pause: all 1,024
       cells used, ``FREE_LIST`` 1,024, cells out equal to cells in, traffic after the reset. The
       steps of ``full``. Every edge of every run checks that ``seg_ready`` is 0 between cells from
       ``w+2`` of a pause and 1 again from ``w+2`` of its end while the buffer has room.
     - U1, U2, U3, U4

Two sizes
---------

From release 5.0 the bench, the reference model and the project's reset and scan tests
(``tests/reset_x_tb.sv``, ``tests/scan_shift_tb.sv``) take the number of destinations from the define
``VOQ_NUM_DEST``, and compile at 128 when it is not given. The derivative's design file,
``design_d64.json``, gives ``VOQ_NUM_DEST=64``, so sign-off and the project's simulations at that
level compile at 64. The bench then instantiates ``voq_slice_d64`` in place of ``voq_slice``, as
``dut`` in both cases and with no parameter override. The port widths, the number of queues, the
age groups and the down registers follow from the size as the interface specification gives them
(Interface of voq_slice and voq_slice_d64, Parts).

At 128 nothing that the bench drives or checks has changed. The full port trace of each of the
twelve runs, written with ``+trace`` in Verilator built as sign-off builds it, is identical before
and after the change.

The cases name destinations for 128. Every offset and range of destinations goes through
``scaled(d) = d * NUM_DEST / 128`` in integer arithmetic, so every value at 128 stays and each is
halved at 64. A modulo alone would fold a case's queues onto each other at 64: ``dest + 64`` lands on
the case's own queue, and ``dest + 77`` on the destination of another of its queues (Design review,
D4). Two kinds of value are not scaled, on purpose:

* ``samequeue``'s queue offset of +101, taken modulo the number of queues. It cannot fold at 64, and
  being odd it keeps the other class.
* Destinations below 64 that a case names literally, such as 5 in the mid-traffic reset and 22 in
  ``samequeue``. They are valid on both parts.

Two stops end a run with ``BENCH FAIL`` and the stop's message where a case would test less than it
says.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Stop
     - Fails the run when
     - Cases
   * - ``require_distinct``
     - the queues, or the destinations, that a case names coincide
     - the refill and parity-wait cases of ``ecc``, ``samequeue``, the splice against the last free
       cell in ``flush``, the down-bit steps of ``regs``, the mid-traffic reset and the resets at each
       phase in ``resets``
   * - ``drivable``
     - ``push_beat``, ``push_link`` or ``push_grant`` queues a destination of ``NUM_DEST`` or more
       for ``seg_dest`` or ``lnk_dest``, or a queue of ``2 * NUM_DEST`` or more for
       ``sch_grant_queue``
     - every drive of those ports, since every drive goes through these three functions

``make bench-faults`` applies each bad case below to a copy of the bench and runs its run in the
four-state simulator at the size of the level that ``LEVEL`` names. A case passes when its run fails
with the stop's message. Each of the four does so at both sizes, and CI runs them at both. With the
stops taken out, all four runs print ``BENCH PASS``: the port folds the value onto one that the part
has, and the case tests less than it says without failing, as review row D4 found.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Bad case
     - Change
     - Run
   * - ``tests/cases/bench_queues_coincide.patch``
     - a parity-wait case flushes the destination of its first other queue, the fold of ``dest + 77``
       at 64
     - ``ecc``
   * - ``tests/cases/bench_segment_dest_out_of_range.patch``
     - cells to a destination ``NUM_DEST`` higher
     - ``latency``
   * - ``tests/cases/bench_link_dest_out_of_range.patch``
     - the last down-bit step at destination 128 before scaling
     - ``regs``
   * - ``tests/cases/bench_grant_queue_out_of_range.patch``
     - grants to a queue ``2 * NUM_DEST`` higher
     - ``latency``

At 64 the twelve runs pass with sign-off's seed, in Verilator built as sign-off builds it. The
figures are those of the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice``
     - ``voq_slice_d64``
     - Limit
   * - ``ingress_gbps``, ``egress_gbps``
     - 230.4
     - 230.4
     - at least 230
   * - ``grant_to_egress_cycles``
     - 8
     - 8
     - 10
   * - ``ingress_to_status_cycles``
     - 5
     - 5
     - 7

Coverage and mutants at 64 run in CI's lane of the derivative. Their figures are given under Mutant
survivors. The four-state reset test passes at 64 on the RTL with no control output unknown, and fails as it
must on ``tests/cases/reset_x_lost_reset.patch`` at 64, with 59 control outputs unknown. The in-flight
table check runs at 128 only, since the table's depth and rules do not depend on the number of
destinations.

In-flight table
---------------

The queue-state pipeline keeps at most four live entries in its in-flight table in any cycle, and a
step that merges without a live entry of its queue takes a fifth (Huckaback-VOQ slice plan, Hazards,
In-flight table size). ``tb/voq_table_checker.sv`` holds the RTL to this. A ``bind`` places it in
every ``voq_queue_ctrl``, where it reads ``entry_timer``, ``table_touch`` and ``hit`` by name. From
the first reset edge on, at every rising edge outside reset, it reports a mismatch when

* more than four entries have a timer other than zero, or
* a step touches the table without a hit while no entry has a zero timer.

The sign-off bench must not look inside the design, and its design check fails on the ``bind``
(``bench/inside``). The checker is therefore not in the bench's file list, and the gate-level runs
have no such module to bind to. ``make table-bound`` runs the twelve runs again with the checker,
in the four-state simulator and in Verilator, built with the options that sign-off uses for the
bench. A run passes only when it prints the checker's start line and ends with ``BENCH PASS``.

``make table-bound-fault`` runs the workload on two patched copies of the RTL and expects the
checker's report on each.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - First report
   * - ``tests/cases/table_entry_short.patch``
     - four entries
     - edge 623, a step that misses the table finds no free entry, 4 of 4 live
   * - ``tests/cases/table_life_long.patch``
     - dequeue entries live 7 edges instead of 6
     - edge 625, 5 live entries

Both simulators pass the twelve runs with the checker on the present RTL. The four-entry copy also
fails the workload, ``samequeue`` and ``mixed`` runs in Verilator with the same report. With the
bound lowered to three in a scratch copy of the checker, the workload reports four live entries at
edge 623, so the bound of four is reached.

Clock-gated load conditions
---------------------------

Power measure P3 of release 2.0 put registers that load in some cycles behind clock gates, and many
of those gates open for more than one register's load condition: an in-flight table entry's gate
opens for every step and stage that points at the entry, and the register port's setting gate for
every write. A load condition held at 1 then loads only in the extra cycles in which the gate opens,
which a bench can miss. Sign-off's control mutant 110 was such a case in release 2.0.

For release 2.1 we held each such condition at 1, for one register and one generate index at a time,
in a copy of the RTL in a build folder, and ran the twelve runs of the bench on each variant. The
copy and its scripts are not part of the repository. The variants cover every entry of the in-flight
table, all 256 bits of the non-empty bitmap and age counters, the 128 down bits, the flush sequence
and the register port's settings, 1,757 in all, and 12 reset selects of gated registers besides. The
unchanged copy passed the twelve runs with the sign-off bench's logs, and mutant 110's variant
survived, as in sign-off. No variant was found that cannot change a stored value.

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught
     - Survived
   * - release 2.0
     - 1,748 of 1,757
     - 9
   * - with the waiting-head cases of ``ecc``
     - 1,754 of 1,757
     - 3
   * - release 2.1, with the refill and register cases
     - the 9 above, run again
     - none of them

The survivors, the port behaviour that shows them and the case that now catches each:

.. list-table::
   :header-rows: 1

   * - Register and condition held at 1
     - Seen at the ports
     - Case
   * - In-flight entry 3 or 4, descriptor error bit, descriptor write (mutant 110 is entry 4)
     - a cell with a good descriptor leaves with ``frm_error``, or a bad one without it, and
       ``DESC_PARITY`` is off by one
     - ``ecc``, a bad head waiting 1 to 8 slots
   * - In-flight entries 0 to 4, descriptor error bit, full write
     - a cell that entered an empty queue leaves with ``frm_error`` and counts in ``DESC_PARITY``,
       which the Errors section of the interface specification rules out
     - ``ecc``, a queue refilled around its last cell's grant next to another queue's bad head
   * - ``ECC_INJECT`` armed, cleared by a taken injection
     - a write of another address clears ``armed``, and the next cell is stored without the error
     - ``regs``, writes of other addresses while armed
   * - ``ECC_INJECT`` parity, written by a write of its address
     - bit 10 of a write of another address sets the descriptor parity fault
     - ``regs``, as above with bit 10 set in the other writes

The 1,748 variants that the release 2.0 bench caught were not run again on the final bench, which
adds cases and removes none. Several of them were caught by one run only: entries 0 to 2's descriptor error bit at the descriptor write and the whole descriptor error
bit by ``ecc``, ``splice_wait`` by ``flush``, the reset of ``ingress_pause`` by ``pause``, and the
double-error setting of ``ECC_INJECT`` by ``regs``.

Mutant survivors
----------------

Sign-off's mutant check draws its mutants at each size separately, so a number names a different
mutant in ``voq_slice`` and ``voq_slice_d64``. On commit 6029eed the check passed its bars at both
sizes and left four survivors, one of ``voq_slice`` and three of ``voq_slice_d64``. Two of them
change what is seen at the ports, and the bench now catches both, at each size where the fault
exists. The other two change no output under any inputs, as argued below the table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Seen at the ports
     - Case
   * - ``voq_slice`` 103, ``rtl/voq_flush.sv`` line 56: the compare of ``lnk_dest`` with
       destination 67 held at 0 in the down table
     - a down event for 67 still flushes its queues, but bit 3 of ``DOWN2`` stays 0 and later cells
       for 67 are queued, not dropped
     - ``regs``, every destination down in turn with a cell for it, and every ``DOWN`` word read
       after each event
   * - ``voq_slice_d64`` 98, ``rtl/voq_ingress.sv`` line 118: the end of a discard held off in
       ``discarding_next``
     - ``seg_ready`` is 1 on the edge after the last beat of an over-long cell, even from ``w+2`` of
       a pause or with no cell to reserve, so a new cell can start while paused
     - ``pause``, an over-long cell whose last beat is taken at each edge from ``w-2`` to ``w+4``
   * - ``voq_slice_d64`` 24, ``rtl/voq_queue_ctrl.sv`` line 417: ``!deq3_cancel`` held at 1 in
       ``head_update``
     - nothing
     - none possible
   * - ``voq_slice_d64`` 95, ``rtl/voq_freelist.sv`` line 133: no reset of ``pop_done``,
       ``pop_lane`` and ``pop_file``
     - nothing
     - none possible

Mutant 103 survived because destination 67 went down only once in the twelve runs, in a parity
case of ``ecc`` that sends no cell to it and reads no ``DOWN`` word while it is down. The down-bit
steps of ``regs`` name destinations 0, 31, 32, 63, 64, 95, 96 and 127, and the random link events of
the other runs draw from 16 destinations or fewer. The compare exists only at 128.

Mutant 98 shows only when a discard ends on an edge from which ``seg_ready`` must be 0 between cells,
and no case ended a discard inside a pause or with the buffer full. With the mutant applied by hand
at 128, the bench of commit 6029eed passes all twelve runs, so the mutant would have survived there
too.

Mutant 24 removes a cancel from the head update of a dequeue that left cells in its queue. The
cancel is set only when the queue-state step on the edge after the dequeue's, which is an enqueue,
finds the same queue empty. That enqueue always hits the in-flight entry that the dequeue wrote on
the edge before, with the count one lower, so it finds the queue empty only after the dequeue took
the last cell, and then ``deq3_left`` is 0 and holds the head update off by itself. The term is
redundant, and no register changes.

Mutant 95 lets the three registers load at the reset edges. Only at the first reset edge can they
take a pop, since the free-list count is 0 from then on, and that pop moves only the free-list head
one edge later. While the count is 0 the head is not used: no pop is issued, and the first cell
returned to the empty list loads the head again. From the second reset edge on ``pop_done`` loads 0,
and ``pop_lane`` and ``pop_file`` are used only while ``pop_done`` is 1. The check's proofs of both
mutants reached their frame limit undecided, which is why they were reported.

Each finding was checked in copies of the RTL with the mutant applied by hand, in Verilator with the
options of sign-off's bench at optimisation level 0, running the twelve runs at both sizes:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Mutant
     - ``voq_slice``
     - ``voq_slice_d64``
     - Runs
   * - 103, compare held at 0
     - caught by ``regs``
     - caught by ``regs`` (destination 33)
     - The compare for 67 exists only at 128, so at 64 the same fault was placed on 33.
   * - 98
     - caught by ``pause``
     - caught by ``pause``
     - ``seg_ready`` 1 between cells at ``w+2``, ``w+3`` and ``w+4``, and the cell behind taken there
   * - 24
     - passes
     - passes
     - In a copy that prints the cancel, it was set 656 times in the twelve runs at 64, always for a
       dequeue of the last cell.
   * - 95
     - passes
     - passes
     - In a copy that prints a pop on a reset edge, no reset edge of the twelve runs at 64 saw one.

With these cases, sign-off's function groups (``signoff run signoff/voq_slice.toml --only
lock,design,bench,coverage,mutants -j 2`` and the same with ``signoff/voq_slice_d64.toml``), on a copy
of the tree of commit 6029eed with the bench and this note changed, pass at both sizes. The lock group
did not run in that copy. The draw stayed as it was, and no new survivor appeared.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice``
     - ``voq_slice_d64``
   * - twelve runs
     - pass
     - pass
   * - lines and branches covered
     - 649 of 649, 307 of 307
     - 649 of 649, 307 of 307
   * - mutants, all modules
     - 30 of 30, 1 of them by a hang (1 more proved equivalent, 2 set aside)
     - 29 of 30 (2 more proved equivalent), 24 survives
   * - mutants, control logic
     - 20 of 20 (1 more proved equivalent), 103 by ``regs``
     - 19 of 20, 98 by ``pause``, 95 survives
   * - twelve runs together, by the simulator's own wall time
     - 2.7 s
     - 2.3 s

Credits owed across a reset
---------------------------

The ``resets`` run holds the slice to the rule of the interface specification (Credits) that the
credit count is 0 from a reset until the first write of ``CREDITS`` takes effect. In each of four
cases the framer holds three cells and their credits through a reset of the minimum length, with
``rst_n`` sampled low at edge ``e`` and high at ``f = e+4``. It returns the three credits at
``f+9``, ``f+11`` and ``f+13``, and it is empty before software writes ``CREDITS``. No destination
is down, so no flush follows the reset. The grant and the write are taken at the edges below, and
the bench fails the run if either is taken elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 8 28 22 42

   * - Case
     - Grant
     - ``CREDITS`` write
     - Checks
   * - 0
     - empty queue, taken at ``f+17``
     - 8, taken at ``f+60``, in effect at ``f+61``
     - ``CREDITS`` reads 0 at ``f+14`` and ``f+40``, ``GRANT_EMPTY`` 0 at ``f+44`` and
       ``CELLS_OUT`` 0 at ``f+48``. No beat is sampled from the reset up to ``f+61``. When idle after
       the write, ``CREDITS`` reads 8 and ``GRANT_EMPTY`` 1.
   * - 1
     - queue holding a cell whose beat 1 was taken at ``f+8``, taken at ``f+17``
     - as in case 0
     - as in case 0, then ``CREDITS`` 8, ``GRANT_EMPTY`` 0 and ``CELLS_OUT`` 1, the cell checked
       by the scoreboard
   * - 2
     - empty queue, taken at ``f+21``, a W edge
     - 31, taken on the grant's edge
     - ``CREDITS`` reads 0 at ``f+14``. When idle after the write, ``CREDITS`` reads 31 and
       ``GRANT_EMPTY`` 1.
   * - 3
     - empty queue, taken at ``f+20``, an R edge
     - as in case 2
     - as in case 2

``tests/cases/credits_before_write.patch`` takes the hold out of ``rtl/voq_grant.sv``, so that the
count takes every pulse after the reset. With the patch, ``resets`` fails with seed 1 at both sizes,
in Verilator and in the four-state simulator, with 11 mismatches:
``CREDITS`` reads 3 at ``f+14`` in every case and at ``f+40`` in cases 0 and 1, ``GRANT_EMPTY``
reads 1 at ``f+44`` in case 0, and in case 1 ``CELLS_OUT`` reads 1 at ``f+48`` and two beats are
sampled up to ``f+61``. In case 2 ``CREDITS`` reads 32 after the write. Case 3 fails only its read
at ``f+14``, and reads 31 after the write. The other eleven runs pass with the patch, at both sizes
in Verilator. Sign-off's bench group (``signoff run signoff/voq_slice.toml --only bench``) on a copy
of the tree with the patch fails ``resets`` alone, with the same 11 mismatches. Sign-off's faults
group of ``voq_slice`` plants the patch in each run (fault ``credits_before_write``) and needs the
bench to fail on it.

On the present RTL the twelve runs pass with seed 1 at both sizes, in sign-off's bench group of
``voq_slice`` and ``voq_slice_d64`` and in Verilator built with the options of ``make table-bound``.
In the four-state simulator they pass at 128, and at 64 all but ``pause``, which fails there on the
age summary for the reason given under Weaknesses.

Latency with delays
-------------------

``make latency-sdf`` runs the ``latency`` run on the final netlist with the delays of the routed
layout, once with the max delays at SS and once with the min delays at FF for hold. It rests on:

* the final netlist and database of the layout (``build/voq_slice/final``, or the folder that
  ``SDF_LAYOUT_DIR`` names),
* an SDF of each corner, which ``scripts/write_sdf.tcl`` writes from the wires extracted from the
  routed database, the functional constraints and the propagated clock tree,
* the kit's Verilog cell models with their timing blocks, which ``scripts/timed_cell_models.py``
  writes under the LVT and SLVT names into the build folder,
* the memory models in ``macros/``, which the simulator times at their pins from the SDF.

A corner fails when the bench fails, when either latency figure is missing, on any timing-check
violation, and when the SDF leaves out an instance of the netlist or the simulator leaves an SDF
cell, macro, path delay or timing check of it unapplied. The timing checks only report and do not
change the run, so ``scripts/latency_sdf.py`` counts them from the log. Tie cells have no delays
and are left out of the SDF. Wire delays to output ports below 0.5 ps round to nothing at the
bench's 1 ps resolution and are the only delays that may stay unapplied.

``make latency-sdf-fault`` writes the SS delays with ``tests/cases/latency_sdf_late_stamp.tcl``, which
raises the setup time of bit 0 of the stamp counter to 900 ps. The bench passes with both figures,
and the run must fail on its timing checks alone.

On the final layout built from the tree to which the run was added (41,196 instances, 20 of them
macros) both corners pass, and the target takes 49 s. From release 3.0 the target runs both corners
at each grade, the bench at 1.111 ns and at 1.0 ns with the same SDF, and each corner fails if the
bench ran at another period. On release 3.0's layout (runs/31, 39,979 instances) all four runs give
8 and 5 cycles with no violation of 321,358 timing checks. The table below gives the figures of the
layout to which the target was first added.

.. list-table::
   :header-rows: 1

   * - Corner
     - Grant to first egress beat
     - Last ingress beat to non-empty status
     - Timing-check violations
   * - SS, max delays
     - 8 cycles
     - 5 cycles
     - 0 of 321,778 checks
   * - FF, min delays
     - 8 cycles
     - 5 cycles
     - 0 of 321,778 checks
   * - SS, with the fault case
     - 8 cycles
     - 5 cycles
     - 895, all at the stamp counter's bit 0

The run does not cover the following.

* Only the ``latency`` run with seed 1 is run with delays, in the functional mode. Scan shift and
  the other runs are not.
* The SDF holds the delays without the constraints' 5% OCV derate and clock uncertainty, so the run
  has more margin than sign-off's timing, which remains the measure of slack.
* The memory macros have typical timing views only, so their delays and checks in the SDF are
  estimates at both corners.
* The cells' negative setup and hold limits are modelled by the simulator with delayed copies of the
  clock and data, which several checks of a cell share. At SS it reports about 36,000 of 91,000 such
  checks as looser than their own limit and 7,484 that it cannot place, so a violation of a few
  picoseconds there can pass unseen.
* Delays between two outputs of a cell (the carry to sum arc of the full adders) are not written,
  since the models have no such path. The models time the sum from the inputs directly.

Readings of the specification
-----------------------------

Where the specification leaves a point open we apply the reading below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Reading
   * - Launch to beat 0
     - Within the grant-to-egress bound of 10 cycles once the cell ahead has left, so a grant that holds
       a credit shows its cell within 26 cycles or was dropped.
   * - Summary of a destination with an open grant
     - Not checked, and for 16 cycles after the grant is settled.
   * - ``ingress_busy`` around a one-beat cell (release 1.3)
     - 0: the cell is dropped on the edge that takes it and is never open.

Results
-------

The 1.0 GHz level, ``voq_slice_1ghz``, runs the same bench with ``+period_ns=1.0``. Its figures
differ only in throughput, 256.0 Gb/s each way against the level's goal of 256, and its window in
nanoseconds; latency is 8 and 5 cycles (runs/31). The derivative level, ``voq_slice_d64``, runs the
twelve runs at 64 destinations, with the figures given under Two sizes. The rest of this section is of
``voq_slice``.

The figures below come from the sign-off run
``signoff run signoff/voq_slice.toml --only lock,design,bench,coverage,mutants --out build/tb-rerun/signoff -j 4``
on commit 53d4793 with uncommitted changes. The tree then held the table checker and its two fault
cases as new files, which that run does not read. Lock, design, bench, coverage and mutants pass. The ``latency`` run prints the maxima over its 48 cells as ``FIGURE grant_to_egress_cycles``
and ``FIGURE ingress_to_status_cycles`` (``bench/run.test=latency.log`` of that run). ``make
table-bound`` on the same tree gives the same two figures in the four-state simulator and in
Verilator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``ingress_gbps``
     - 230.4
     - at least 230
   * - ``egress_gbps``
     - 230.4
     - at least 230
   * - ``grant_to_egress_cycles``
     - 8
     - 10
   * - ``ingress_to_status_cycles``
     - 5
     - 7
   * - longest flush
     - 10 cycles
     - 32
   * - twelve runs together
     - 4.8 s
     - 40 s
   * - lines covered
     - 633 of 633 (100%)
     - 90%
   * - branches covered
     - 299 of 299 (100%)
     - 90%

The mutants of the same run:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 30 of 30, 2 of them by a hang (2 more set aside by the check's RAM rule and redrawn)
     - 26 of 30
   * - control logic
     - 19 of 20, 1 of them by a hang (1 more proved equivalent and redrawn)
     - 14 of 20

The one survivor, number 93, holds ``station_enable`` of bank 1 at 1 (``rtl/voq_bank.sv``).

The read chain's links were then kept as nets (``rtl/voq_read_chain.sv``, runs/12), which changes
no function. Sign-off's run 13 on commit 1e85c77 ran every check on that RTL: bench 12 of 12,
lines 633 of 633 and branches 299 of 299 covered, mutants 30 of 30 and 19 of 20 with the same
survivor, and the ``rtl`` check's proof and random runs of the final netlist without difference.
``make table-bound`` passed in that run too.

From release 1.3 the bench runs ``pause`` in place of ``full``. In release 1.3 it did so on the ECO's
patched sources, and sign-off's run 18 with ``signoff/voq_slice_eco.toml`` ran it on those sources: the twelve runs pass on the RTL
and, in ``gatesim``, on the patched RTL's synthesis and the ECO's final netlist; 638 of 638 lines and
302 of 302 branches are covered; the mutants are caught 30 of 30 and 19 of 20, with survivor 93 as
above; and each of the seven faults of the new logic in ``tests/cases/pause_fault_*.patch`` fails the
bench, six in ``pause`` and ``ingress_busy`` held at 0 in ``regs``. No mutant of that run fell on the
new logic, so the faults stand for mutants there. Writing ``pause`` showed that the reference model
switched its age ticks to a new ``age_shift`` one edge early; the model was mended in release 1.2,
and no run had shown it, since every run changed the shift with the queues empty.

From release 2.0 the pause is in the sources, and ``tb/`` is the locked bench, release 1.3's bench
byte for byte; it did not change for release 2.0. The seven faults of the pause logic are in the main
sign-off configuration and patch ``rtl/`` directly. The power measures changed the RTL in the banks,
the read chain, ingress, the queue controller, the age table, the flush engine and the register port
without changing what is seen at a port. Sign-off's run 24 on that RTL: the 15 runs pass on the RTL
and, in ``gatesim``, on the synthesised and final netlists; 100% of lines and branches are covered;
the mutants are caught 30 of 30 and 19 of 20; each of the seven faults of the pause fails the bench;
equivalence and the ``rtl`` check pass. The control survivor is now number 110, the load condition
of entry 4's descriptor error bit in the in-flight table held at 1 (``rtl/voq_queue_ctrl.sv`` line
473). Since that register went behind a clock gate (power measure P3), the mutant makes it load in
more cycles, which no run of the bench shows at a port, and the bench is locked for this release,
so no case was added for it. Run 24 did not report release 1.3's survivor 93 among its survivors. Run
26, on the same RTL with the new macro clock branch, gave the same results.

For release 2.1 the bench gained the cases of Clock-gated load conditions, with no change to the RTL.
Sign-off's function groups (``signoff run signoff/voq_slice.toml --only
lock,design,bench,coverage,mutants -j 4``) on the tree of commit 6b8330b with those cases added pass:
the twelve runs on the RTL, 644 of 644 lines and 303 of 303 branches, and mutants 30 of 30 and 20 of
20 in control logic, with mutant 110 caught by ``ecc``. The twelve runs take 4.4 s together, ``ecc``
the longest at 1.0 s. The in-flight table checker passed the twelve runs in both simulators
with the waiting-head cases (``make table-bound`` on commit 6b8330b, before the refill and register
cases). Release 2.1's run 30, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
ad98b74, repeated all of this on the final bench: the twelve runs on the RTL and in ``gatesim`` on the
synthesised and final netlists, the same coverage, mutants 30 of 30 and 20 of 20, the seven faults of
the pause, and ``make table-bound`` in both simulators.

Weaknesses
----------

* Release 1.3's drain case in ``pause`` drains with many cells still queued, so it does not show by
  itself that the procedure would end before a late beat 1 without the poll of ``ingress_busy``. The
  fault that holds ``ingress_busy`` at 0 fails ``regs``, not ``pause``. A later version of the case,
  which lets grants bring the buffer down to 16 cells first, caught that fault in ``pause`` too, in
  the bench author's own runs, but came after the patch was fixed for the release and is not in it.
* ``FREE_LIST`` plus ``NEVER_USED`` reads 1,024 while a cell is open, since its reserved cell counts as
  free, so the poll of ``ingress_busy`` alone keeps the drain from cutting it.
* After a reset while paused the slice took the held cell at ``f+5`` in every case; the other allowed
  outcome, the cell waiting until the pause clears, is accepted by the bench but never occurs.

* Release 2.0's bench caught control mutant 110 with seeds 2, 4 and 11 of ``ecc`` but not with the
  seed that sign-off uses, so its catch rested on the seed. The release 2.1 cases are directed and
  catch it with seeds 1 to 13.
* An armed ``ECC_INJECT`` always inverts a data bit as well as the descriptor parity, as the
  specification defines it, so every parity case also counts a corrected word.
* Which in-flight table entry a case reaches is not seen at the ports. That the waiting-head cases
  reach all five rests on copies of the RTL with the fault in each entry in turn, run by hand.
* The refill cases reach entry 4 at 16 of their 256 points, and their beat offsets of 3 edges before
  to 4 after the grant leave one or two edges of room on each side of the window in which the fault
  shows. A change of the pipeline's timing can move those points.
* The bench's general check of an ``ECC_INJECT`` read applies only while the slice is idle; the
  register cases compare their own reads, since the general check skipped the first read after a
  ``CONTROL`` write.
* The table checker does not run in sign-off's bench, coverage, mutants or gate-level runs, only in
  ``make table-bound``.
* The summary of a destination with an open grant is not checked until 16 cycles after the grant is
  settled.
* The specification gives no bound from a launch to its beat 0. We use the grant-to-egress bound,
  so a late launch is seen only as a cell more than 26 cycles after its credit.
* The equivalence check of the placed netlist in CI (``make equiv-place``) takes an x of the RTL as
  any value that serves (``golden_x: dont_care`` in ``tools/equiv.mk``). The five-entry in-flight
  table is read with a 3-bit index, and an index of 5 to 7, which the table's bound excludes but a
  power-up state can hold, reads x in the RTL. With the stricter setting the check found no register
  relation within 900 s. Sign-off's ``rtl`` check, which compares the final netlist with the RTL by
  proof and over random cycles, passed in runs 09 and 10.

From release 5.0 the bench's author found the following. No check fails on them at sign-off's seeds.

* The reference model's age summary has two flaws, inherited from release 4.0, at both sizes. Seed
  sweeps with seeds 2 to 9 in Verilator failed 1 of 96 runs at 128 (``pause``, seed 8) and 4 of 96
  at 64 (``resets`` seed 3, ``pause`` seed 4, ``mixed`` seeds 6 and 7). In the four-state simulator
  ``mixed`` seed 7 failed at 128, and at 64 ``mixed`` seed 6, ``resets`` seed 3 and ``pause`` seeds 1
  and 7. The two causes:

  * A write of ``age_shift`` that takes effect between a new head's grant or beat 1 edge and the
    slice's reload, 4 to 6 edges later. The model reloads with the old shift at the earlier edge, the
    slice with the new one. The specification does not say on which edge a reload happens.
  * Beat 1 on the same edge as its destination's down event, on a tick edge. The model's flush shadow
    ticks the just-loaded age on the load edge, which the queue's own age skips, so the model is one
    too high.

  The model was left as it is, because the checks at 128 must not change in this release. Sign-off's
  runs (seed 1) pass at both sizes. No check runs ``pause`` in the four-state simulator at 64, where
  it fails with seed 1.
* The two simulators do not run the same stimulus. The traces of Verilator and of the four-state
  simulator differ from their first lines, at 128 too, so the four-state runs (``make table-bound``,
  the fault targets) are a different test from sign-off's. A comment in the reference model says that
  its own generator keeps runs equal across simulators; it is wrong.
* At 64 the scaling halves some random ranges: the link destinations from 12 to 6 in ``resets`` and
  ``mixed`` and from 16 to 8 in ``flush``, and the destinations without traffic from 8 to 4.
  ``resets`` sees 73 flushes against 321 at 128 and cuts 1 cell between its beats against 2 (the
  check asks for at least 1), and ``mixed`` sees 34 flushes against 40.
* Two kinds of value are not scaled, on purpose: ``samequeue``'s queue offset of +101 and the
  destinations below 64 that cases name literally (Two sizes).
* The queue stop covers only the queues that a case names, not the random background traffic, and
  in the resets at each phase around a grant and around a register access (kinds 2 and 4) it checks
  nothing. The range stop acts when ``push_beat``, ``push_link`` or ``push_grant`` queues an item,
  not at the port. Every drive goes through these three functions.
* The RTL keeps four ``DOWN`` words at both sizes. At 64 the upper two are tied to zero, so 0x16 and
  0x17 read 0 as unused addresses do.
