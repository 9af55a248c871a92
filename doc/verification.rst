Verification
============

We check ``voq_slice`` at its ports against a reference model written from the interface
specification (Interface of voq_slice). The testbench drives the segmenter, link monitor, scheduler
and register port, plays the framer, and compares every cell that leaves the slice with the model. A
run goes on after a mismatch and ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL``
and an error.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/voq_ref_model.sv``
     - package with the reference model class, the common types and the bench's random numbers
   * - ``tb/voq_framer_model.sv``
     - framer of a given depth that returns a credit a given number of edges after each cell, and
       flags an overflow
   * - ``tb/voq_protocol_checker.sv``
     - port rules that need no model, among them the reset edges
   * - ``tb/voq_tb.sv``
     - top level ``voq_tb``: clock, reset, drivers, monitor, scoreboard and the runs
   * - ``tb/bench.f``
     - the bench's file list, after the RTL and the memory models

Every run starts with a reset of the minimum length, 4 edges, from whatever state the simulator gives
the slice, and judges no output before that reset has acted. The bench drives every input on the falling edge and samples every output on the rising edge, so no
gated register inside the slice can see an input change on the edge that samples it. One process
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
* A flush removes every cell of the destination at the edge of its down event.
* The model's credit count falls at each grant and rises at each credit pulse and each dropped grant.
  A grant that finds no credit waits for one, and waiting grants take returned credits in order.
* A register read returns what the register holds at the edge after the one that takes the request,
  and a write takes effect at that edge, for age ticks one edge later.
* The expected egress data is the received data, with the two injected bits inverted for a double
  error. ``frm_error`` is expected for a double error, and for descriptor parity when the cell became
  head behind a dequeued cell.
* Ages load and tick as the specification defines them, including the aliasing past 65,536 cycles.

The summary of a destination lags the ports in two windows that the specification allows. For every
edge the model keeps the set of summary values that the slice may show. A queue may show its present
age, the old head's age still ticking for 16 cycles after each grant, or no cells for 7 cycles after
the beat 1 of its only cells. The summary sampled at an edge must be in that edge's set. While a flush
runs, while an open grant is unsettled and while a contended grant waits, the destination's summary is
not checked, and for 18 edges after.

Checks
------

* Every cell: destination, class, data, stamp, length, tag and ``frm_error``, in grant order.
* Protocol: ``seg_ready`` never falls between beat 0 and beat 1, egress beats are consecutive with
  equal sideband, ``reg_ack`` lasts one cycle, ``reg_rdata`` is 0 without it, ``scan_out`` is 0, and
  the age groups follow 0 to 7 one a cycle.
* Reset: no ready or acknowledge output is 1 from edge e+3 to f+4, so no handshake completes while the
  logic behind it is in reset. ``frm_valid`` and ``frm_last`` are 0 from e+3, the other port reset
  values hold from e+4 to f+3, and a cut cell is allowed only when its beat 0 was sampled at e+2.
* Status: ``sch_nonempty`` against the model every edge. It rises at most 7 cycles after beat 1 and
  falls at most 4 cycles after an uncontended grant, by the edge that samples the cell's beat 0 after
  a contended one, and by the end of a flush.
* Age summaries against the model's sets, every group as it is sent.
* Registers: every read against the model. A counter read includes every event seen at the ports 16
  cycles or more before it, and none seen 4 cycles or more after it, and is exact after 16 cycles
  without a transfer. ``GRANT_EMPTY``, ``CELLS_FLUSHED`` and ``DESC_PARITY`` count events that the
  ports do not show, so under traffic they are held to a 63-cycle window.
* Framer: occupancy never exceeds the depth written to ``CREDITS``.
* Flush: ``lnk_ready`` is 0 two edges after a down event and is sampled 1 within 32 cycles.
* Conservation at the end of every run, before and after draining every queue:
  ``FREE_LIST`` + ``NEVER_USED`` + cells queued in the model = 1,024, with ``CREDITS`` back at its
  written value.
* A watchdog ends a run that passes its edge limit. A grant with no cell for 4,000 edges fails the
  run.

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
     - Both ways at full rate over all 256 queues for 16,000 cycles, with a backlog of about 300 cells.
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
       cells. Two and three dequeues of one queue one, two and three slots apart, with an enqueue at
       every offset between. A dequeue of another queue between two of one queue. Full rate through one
       queue and through both classes of one destination.
     - R1, R2, R13, R15, S1, S2, S3
   * - ``flush``
     - 1,023 cells for one destination, beat 0 of the next, the down event, and beat 1 1,000 cycles
       later. With one free cell, a down event at every offset from 10 edges before to 30 after a beat 0,
       and a grant at every offset from 6 before to 16 after. Cells around the edges of down and up
       events. Random down and up events under traffic.
     - R6
   * - ``full``
     - Fills all 1,024 cells with no grants and checks that the next cell is held off for 300 cycles,
       then runs both ways with the buffer nearly full.
     -
   * - ``ecc``
     - Single and double errors at word edges and random bits, descriptor parity for a cell into an
       empty queue and for a cell behind another, and armed errors under traffic.
     -
   * - ``regs``
     - Every address after reset, writes to every address, ``CONTROL`` above 12, ``CREDITS`` and
       ``ECC_INJECT`` read back, ``TIME`` back to back, ``DOWN0`` to ``DOWN3`` around events, counters
       read on the edges around their increments, the credit count held at 63, and requests back to back
       under traffic.
     - R17
   * - ``resets``
     - A reset in traffic with two destinations down and cells held in the framer, then the replay of
       the down table and the credits returned after reset. A reset with credits held, and one with none.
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
     - One-beat cells, over-long cells of up to five beats, gaps of up to 200 cycles inside and between
       cells, and random framing errors under traffic.
     -
   * - ``age``
     - A queue drained and refilled 1 to 10 edges after a dequeue, one class drained beside a younger
       one, shifts 0, 1, 2 and 6 under traffic. With ``age_shift`` 12, heads held past 70,000 cycles with
       the framer holding its credits, then a queue with a 400-cell young backlog granted in every slot.
     - R14, R16, S4
   * - ``mixed``
     - Random traffic, link events, framing errors, grants to empty queues and register reads together.
     -

Readings of the specification
-----------------------------

Where the specification leaves a point open we apply the reading below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Reading
   * - Launch of a contended grant
     - Not later than the edge that samples its cell's beat 0.
   * - Open grant that shows no cell
     - Dropped once it has held a credit for 100 cycles with no cell leaving.
   * - Summary while a flush runs or a contended grant waits
     - Not checked, and for 18 edges after.
   * - Over-long cell to a down destination
     - Not sent; over-long cells go only to destinations that stay up.

Results
-------

The twelve runs take about 5 s together, and give the same results in the four-state simulator.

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

Every check passes on the present RTL except two, so no run ends with ``BENCH PASS`` yet:

* The age summary sampled at an edge equals the definition at the edge before, so an age tick shows
  one edge late (every run).
* An armed ECC error goes to a cell whose beat 1 is taken on the edge at which the write takes
  effect, not after it (``ecc``).

With the bench changed to accept these two differences, all twelve runs end with ``BENCH PASS``.
