Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults they could
show. A second round of cases came later from a reading of the plan, without runs. Each row below
gives the failing case, its severity, the fix, and the testbench run or layout run that covers it.
Run names are those of the testbench (see Verification, Runs) and of the flow stages (see Runs).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue q holds A and B. A grant reads queue state at edge 1 and writes at 7. Cell C for q reads
       at 2 and writes tail C at 4. The write at 7 stores tail B, so C leaks.
     - serious
     - One merged in-flight entry per queue, updated in read order. Every queue-state write stores
       the entry's current word.
     - ``samequeue`` (last beat one and three edges before G1, counts 1 and 2), the conservation
       check at the end of every run, the pipeline model
   * - R2
     - q holds A, B, C with grants at 0 and 2. The second dequeue has head B at 4, but B's
       descriptor arrives at 6, so B leaves with A's sideband.
     - serious
     - Each dequeue carries its own cell's stamp, length and tag in its own pipeline registers
       (see S1).
     - ``samequeue`` (grant spacings of one, two and three slots, every sideband field compared)
   * - R3
     - Two credits, q holds one cell, grants at 0 and 2. The second is dropped but its credit is
       never returned, and egress stops for good.
     - serious
     - A launch reserves a credit and a dropped grant returns it.
     - ``credits`` (framer depths 1 and 2, repeated grants to one-cell and flushed queues, count
       back to its start when idle)
   * - R4
     - A reset of the slice alone forgets down destinations, and credits restart while old credits
       are still returning.
     - serious
     - Interface rules: the link monitor replays down destinations after reset, credits are 0 until
       written, a cut cell leaves without ``frm_last``.
     - ``resets`` (one destination down, cells held in the framer model)
   * - R5
     - ``rst_n`` falls just before an edge with ``seg_valid`` and ``seg_ready`` high. The segmenter
       counts the beat as taken while the ingress loads its reset values.
     - serious
     - Reset synchronised on both edges. Ready and acknowledge flops enter reset one edge before the
       logic and leave it one edge after.
     - ``resets`` (``rst_n`` at each phase of a beat, a grant, a link event and a register access,
       with an assertion that no handshake completes while the logic behind it is in reset)
   * - R6
     - Beat 0 of X for d is taken at 200 and d goes down at 201. The flush waits for X, whose beat 1
       can be held off while the buffer is full of cells for d.
     - serious
     - The down bit is checked again at beat 1, the flush waits a fixed number of edges, and the
       cell is reserved at beat 0.
     - ``flush`` (buffer full of cells for d, down between the beats, 1,000 cycles before beat 1)
   * - R7
     - M6 and M8 both run east-west, so without M7 straps the grid falls apart into pieces.
     - serious
     - Narrow M7 straps on tracks the block keeps, with a via cut pitch the deck accepts.
     - placement stage (unconnected supply fails the flow), sign-off grid and ir, the floorplan check
       (no block M7 shape on a reserved track)
   * - R8
     - The macro Liberty already charges about 2.4 mW for each clock pin, and four register files
       beside control form one hot spot.
     - serious
     - Each macro clock pin behind an access-enabled clock gate. The configuration adds only the
       positive difference to the requirements' figure. Register files in two pairs over different
       bump cells.
     - power report on the netlist with the workload's activity, sign-off power and ir per rail
   * - R9
     - Only M6 runs east-west over the macros, so a read chain along the row overflows the bank
       channels.
     - serious
     - The read chain merges in the logic strip, and each station's outputs rise once.
     - global route of the placed floorplan, overflow per layer, zero required
   * - R10
     - Rows under 14 um beside a macro get no tap, and a 9 um channel breaks the 30 um tap rule.
     - minor
     - The channels carry no rows at all, so no cell needs a tap there. Station channels stay 14 um
       wide for the pin escapes.
     - ``--early`` on the placed layout (taps), the floorplan check of channel widths
   * - R11
     - Check and descriptor macros turned R90 put their M4 stripes parallel to the M5 grid.
     - minor
     - R0 and MY only, stacks of banks 0 and 1, and of 2 and 3, face each other.
     - floorplan check of orientations, sign-off macros and grid
   * - R12
     - The plan's flop total was about 7,000, not 6,000, and the grant path left out the early
       macro clock.
     - minor
     - Figures corrected.
     - first synthesis (flop count in Runs), the grant path in the bus plan's slack table
   * - R13
     - Full-rate cells of one queue read and write one queue-state word on one edge.
     - minor
     - The register-file model returns unknown for written bits, and entries are kept until the
       write is visible.
     - ``samequeue`` and ``workload`` on that model
   * - R14
     - A reload landed late on a refilled queue, and the summary counted empty queues.
     - minor
     - Reloads apply in dequeue order unless the queue was flushed or refilled, and the summary
       uses non-empty queues only (see S4).
     - ``age`` against the reference model
   * - R15
     - The planned link bypass could never be selected.
     - minor
     - Removed.
     - ``samequeue`` at full rate against the reference model
   * - R16
     - With a large ``age_shift`` a head older than the stamp range reads young.
     - minor
     - ``age_shift`` at most 12, and the aliasing is stated in the interface.
     - ``age`` (credits held for 70,000 cycles)
   * - R17
     - A counter behind a clock gate enabled by its increment keeps its value through reset.
     - minor
     - The reset is ORed into every gate's enable.
     - four-state reset simulation, ``resets`` (counters read right after reset)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - q holds only A. A's dequeue reads at t1 and leaves q empty. B's enqueue reads at t2 and the
       entry takes B as head at t3. At t5 the dequeue takes its sideband from the entry, so A
       leaves with B's stamp, length and tag.
     - serious
     - Each dequeue loads its own sideband at G2, from the entry or from the previous same-queue
       dequeue's descriptor read. Enqueues never change it.
     - ``samequeue`` (the enqueue one edge after the dequeue's read, count 1)
   * - S2
     - q holds A, B, C. D1 reads at t1, an enqueue of q at t2, D2 at t3. The rule "previous step
       was a dequeue" picks the entry, which still shows A, so A is sent and freed twice.
     - serious
     - A dequeue takes the link output exactly when a dequeue of the same queue in the preceding R
       phase left cells behind, whatever came in between.
     - ``samequeue`` (dequeue, enqueue, dequeue in consecutive phases), conservation check
   * - S3
     - Four links share one word. An enqueue writes link 4 while a pop reads link 5 of the same
       word on one edge, and the value read is used.
     - serious
     - Valid reads of mask-protected bits during a same-word write are a stated memory
       requirement. The model returns unknown for written bits only.
     - ``workload`` and ``samequeue`` on that model
   * - S4
     - Q is granted every slot with a young backlog. Every reload is discarded as stale, so the
       summary stays at 15 for about 800 cycles.
     - minor
     - Reloads apply in dequeue order, cancelled only by a flush or a refill of an emptied queue.
     - ``age`` (consecutive grants to one queue with a young backlog)

Third round
-----------

The plan as built (decode after the cell register, allocation from a two-cell prefetch, flushes that
write no queue state, queue-state reads skipped when the bitmap or an entry answers) was reviewed in
the same way. Each case was then run against the RTL in a directed simulation at the exact edge
alignment. None of the first five was a fault of the RTL, whose rules were stated less precisely in the
plan than in the code. The plan now states them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - q holds only c. The dequeue that empties q reads a stale next pointer at G3, and writes it and
       a stale descriptor into the entry at G4 and G6, over the head that an enqueue set at I3.
     - serious
     - None needed. G3 to G6 act only when the dequeue left cells behind, and an enqueue that gives
       the emptied queue a new head cancels them. The plan now says so.
     - ``samequeue`` (enqueue merging on each edge from G2 to G6 of the emptying dequeue)
   * - T2
     - The enqueue's I2 falls on the G2 of the dequeue that takes the last cell, so the enqueue
       appends behind a cell that is already free.
     - serious
     - None needed. Emptiness is decided at I3 from the merged entry, and an empty queue gets a whole
       head word without a link write.
     - ``samequeue`` (I2 on G2 with count 1)
   * - T3
     - A cell passes the beat-1 check on the down event's edge and merges on the flush's read edge,
       so the flush judges the queue empty and the cell leaks.
     - serious
     - None needed. The flush read sees a merge on the same edge. The first read is at least 4 edges
       after the event, one edge more than the latest merge needs.
     - ``flush`` (beat 1 on the event's edge at both phases)
   * - T4
     - A dequeue launched on the R edge before the flush step has its next pointer only on the link
       output, and a flush that takes the head from the entry splices a self-loop.
     - serious
     - None needed. A flush step takes its head by the dequeue rule.
     - ``flush`` (grant held at the event, launch two edges before the flush read)
   * - T5
     - The entry stays live after a flush and answers a later launch with a freed cell.
     - serious
     - None needed. A flush that hits the entry sets its count to 0, so a later launch is dropped.
     - ``flush`` (second grant held at the event), conservation check
   * - T6
     - A flush takes two R slots and delays an unrelated grant by 4 cycles, past the 10-cycle bound.
     - minor
     - The interface excludes a flush from "without contention".
     - ``latency`` (no flush in the measured window)
   * - T7
     - Link reads return lanes never written since reset.
     - minor
     - The interface says that no value from such a word is used.
     - four-state reset simulation, ``workload`` with the unknown-lane model
   * - T8
     - The in-flight table of the queue-state pipeline had eight entries, and entries 5 to 7 were never
       taken: a mutant that changed a tag bit of entry 6 survived every run of the bench (run 06,
       mutant 20). That is logic that serves no function.
     - minor
     - The table has five entries, its bound: at most four entries are live in a cycle, and a merging
       step needs one more, since the entry that expires on its merge edge still counts as live. The
       plan states the bound (Hazards, "In-flight table size").
     - ``make table-bound``: the bench's 12 runs with the checker ``tb/voq_table_checker.sv`` bound
       into the pipeline (never more than four entries live, and a free entry whenever a step takes
       one), which fails on a copy with four entries and on one whose entries live an edge longer;
       the pipeline model's invariant on the entries held
   * - T9
     - Synthesis merged the read chain's three links of each bit into one four-input gate. The placer
       put the gates, and the egress cell register with them, west of and under the queue-state
       pair, and detailed routing started from a global route with gcell edges over capacity
       beside the pair (15 in run 11). The plan has the chain merge bank by bank and the cell
       register at the east end.
     - minor
     - The links are kept as nets in the RTL, so the chain merges bank by bank and the cell register
       stands at the east end (runs/12). The plan says so (Long buses).
     - ``make route-start`` in ``make signoff``: every detailed route of the route and ECO stages
       starts from a global route without excess; ``make route-start-fault`` in CI fails on release
       1.0's route log, and ``make route-start-silent-fault`` on a log whose routes say nothing of
       excesses (runs/26)

Release 1.2: spare cells and the taller die
-------------------------------------------

The spare cells and the floorplan change of release 1.2 were reviewed by a reader who had no part in
them and had only the requirements, the plan and the interface specification. The findings and what
followed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U5
     - The plan bounds the distance from any point of the strip to a cluster centre at 52.3 um and let
       an ECO take a spare within 55 um, but a cluster's cells lie up to 3.5 um from its centre, so a
       change at a worst point whose spare of a kind sits at the cluster's far corner was refused.
     - minor
     - The ECO takes a spare within 56 um.
     - ``make metal-eco-fault``, and the ECO stage's report of each spare's distance
   * - U6
     - A change that adds a register fed straight from a nearby register can miss hold at FF, and
       the clusters hold none of the kit's delay cells, which the flow alone uses for hold repair.
     - serious
     - None in release 1.2: a new mix moves the base layout. An ECO mends hold with metal only, with a
       cluster's buffer or a pair of its inverters as delay or a farther spare's wire. Listed as a
       weakness.
     - sign-off's hold slack on the ECO's layout
   * - U7
     - The plan's delay for a far spare put the whole wire on the spare, while the driver of the
       change carries the way there and only the way back is the spare's.
     - minor
     - The plan budgets the two legs apart.
     - none; the ECO's paths are timed at sign-off
   * - U8
     - Columns at 44.8 um put two lower clusters inside the repeater and station blocks of banks 1
       and 2, where the rows are full.
     - minor
     - None needed: the clusters take the free sites nearest their centres once the bus cells and the
       logic are placed, and every cluster's cells lie within 3.5 um of its centre.
     - the placement stage's spare count and the placed layout
   * - U9
     - The plan's area paragraph, the strip height and the cell counts were those of the old
       outline.
     - wording
     - The plan gives the release 1.2 outline beside the one at RTL freeze.
     - none

Release 1.3: ingress pause
--------------------------

The same reader reviewed the specification of the ingress pause against the requirements and the
plan. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Software pauses ingress while a cell's beat 0 was taken and its beat 1 comes 100 cycles later.
       Every count then reads as drained, software resets, and the cell is cut: nothing at the
       register port showed the open cell.
     - serious
     - ``CONTROL.ingress_busy`` (bit 5, read-only) reads 1 while a cell is open, and the drain
       procedure of the integration notes waits for it to read 0.
     - ``pause`` (drain with a beat 1 100 cycles late, busy during a discard), faults f and g
   * - U2
     - After a reset while paused, ingress opens at ``f+5`` and a new pause can close it at ``f+6``
       at the earliest, while the specification let software believe it could keep ingress closed.
     - minor
     - The specification and the integration notes give the window, and a segmenter that must stay
       quiet holds ``seg_valid`` at 0.
     - ``pause`` (reset while paused)
   * - U3
     - The row for a pause during a flush said the held cell is always dropped at beat 1, against the
       Ingress rules when its beat 1 comes on the event's edge or after an up event.
     - minor
     - The row follows the Ingress rules.
     - ``pause`` (flush across a pause), ``flush``
   * - U4
     - The pause's wording left out the beats still taken at ``w`` and ``w+1``, gave the closed
       window no end, and said that ``seg_ready`` falls after a beat 1 taken at ``w``.
     - wording
     - Reworded: beats at ``w`` and ``w+1`` are taken as without the pause, and ``seg_ready`` is 0
       between cells from ``w+2`` until a clearing write takes effect.
     - ``pause`` (every beat phase, and the end of the pause)

The review also found seven places where two readers would build different behaviour: the sideband
bypass, the age edges, a reservation at beat 0 for a dropped cell, counter timing, the injected cell,
a dequeue cut by a flush and the first register request after reset. The interface specification now
states each of them as built.

Release 2.0: power recovery
---------------------------

The Power section of the plan was given, with the requirements and the baseline record (runs/21),
to one reader who had no part in it, before any RTL change. The faults V1 to V9 were fixed in the
plan before the RTL changed. Measure P8 came later, and a second reader with only the requirements
and the plan reviewed it once its RTL stood in a trial (V10 to V14); the fixes are in the plan and in
that RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A write to bank 3: the gate's select, registered with the write register at the west edge,
       crosses 300 to 360 um and fans out to 608 gates, so it arrives after every data bit and the
       write bus pays for its tree, against a macro clock 30 to 70 ps early.
     - serious
     - Each bank registers its own select with the write register's load, beside its gates.
     - sign-off ``slack`` at SS, and the write bus rows of the bus plan's table
   * - V2
     - The plan counted one repeater per net and bank, 2,432, against 2,240 in the group. If a block
       repeater fed the trunk onward, a write to bank 2 after one to bank 1 would store zeros, with
       valid check bits.
     - serious
     - Counted from the DEF: 512 repeaters per bank drive that bank's pins alone and 96 per pair
       drive the check and descriptor channel that two banks share (4 x 512 + 2 x 96). Every gate
       drives one bank's pins only; in a shared channel the two banks' gates of a bit are two
       members of the block there.
     - the place stage's gate groups, and every bench run, which checks each cell's data, check bits
       and descriptor at egress
   * - V3
     - Without padding, the causes left (inputs 795, gate skew 613, early macro clocks 260) hold more
       than the cap of 1,500.
     - serious
     - P6 feeds the beat and write gates from one net of the tree, early within the input budget.
     - ``make hold-cells`` on the final layout
   * - V4
     - Gains were measured against a reference whose figures the plan did not give, and no measure
       gave its area.
     - minor
     - The plan gives run 22's figures; each measure's power, area and hold cells come from the
       routed layout.
     - runs/22 onward
   * - V5
     - Each bank change drives the old branch to zero and the new one up, so evenly spread writes save
       1.35 mW, not 1.9 mW.
     - minor
     - The plan gives the gain as 1.8 - 0.6 p mW.
     - sign-off ``power`` on the release layout
   * - V6
     - P3 had no figure, and gating the free list's head, tail and count would move the one-cycle
       pop against splice onto a gate's enable.
     - minor
     - Figures from the measured duty; the free list, the step and lookup registers and the age
       reload registers stay on the free clock; resets are in the gates' enables.
     - the bench, coverage, equivalence and sign-off ``power``
   * - V7
     - Repair that spends slack for area would leave paths at +10 ps, where an ECO on a spare at
       full reach costs 70 ps.
     - minor
     - Dropped: repair aims at the target slack only.
     - sign-off ``slack``
   * - V8
     - A mutant that passes the write data to a bank unselected changes no port, since that bank's
       write enable is low, so the bench cannot catch it.
     - minor
     - None in the bench, which is locked for this release. Listed as a weakness if sign-off's
       mutant set takes that line.
     - sign-off ``mutants``
   * - V9
     - Flops draw 6.65 mW, not 6.45; the Clock section still gave about 1,500 hold cells against an
       aim of 2,000; P1 joined a cell count to an area that includes sizing.
     - wording
     - Corrected.
     - none
   * - V10
     - P8 as first written gave the mask register no place: kept beside the egress register, a mask
       bit would run 360 um west to bank 0 and the cell 360 um back east in one cycle.
     - serious
     - Each mask bit drives only its own bank's gates, so its flop stands at that bank's station;
       the chain's links stay kept nets.
     - sign-off ``slack`` at SS, and the read chain rows of the bus plan's table
   * - V11
     - The plan's closing sum counted P3 in the routed trial and again on top of it.
     - serious
     - The trial held P1, P2 and P6; the sum now says so, with and without P3.
     - runs/23
   * - V12
     - Reads alternating between banks 0 and 1 toggle bank 0's chain segment as often as the
       clearing did, so the chain does not save half everywhere.
     - minor
     - The gain is given per segment from the run length of reads, and measured on the layout.
     - sign-off ``power``
   * - V13
     - A mask that recorded a load after the fact would leave the cell register a cell behind and
       send a cell twice; a one-hot reset value would select an unknown station after reset.
     - wording
     - The mask loads at the station's own load edge from the load enables and resets to zero; the
       cell register keeps its own enable.
     - the bench's runs ``reset`` and ``workload``, ``make reset-x``
   * - V14
     - The masks' area was not counted against the cap of 6,125 um2.
     - minor
     - The stations' clearing gates go; the net area is measured on the layout.
     - sign-off ``goals`` (``cell_area_um2``)


Release 3.0: the 1.0 GHz grade
------------------------------

The plan's Speed grade section was reviewed, with the requirements and the run records of release
2.0's layout, by a reader who had no part in it. The review recomputed its budgets and found the four
faults below.
The plan carries the fixes (Clock, Spare cells, Speed grade). The grade needed no change of RTL, so
no RTL change was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The clock script keeps the moved ingress gates while their lead on its placement estimate is
       at most 50 ps, sized for 55.6 ps at 900 MHz. Sign-off's extracted lead reads about 5 ps more
       (runs 24 and 26), so a branch placed 48 ps early passes the flow and fails the 1.0 GHz grade's
       50 ps.
     - serious
     - The cap on the estimate is 40 ps, and the clock tree stage stops on a lead over it. The hold
       cells that the smaller lead costs are counted in the run record.
     - sign-off ``clocks`` (port registers) at both levels in the release run (runs/32); ``make
       cts-lead-fault``, which aims the beat gates 48 ps early and must see the stage stop (runs/31)
   * - W2
     - The 70 ps reserve was priced at the platform's 0.17 fF/um. The routed layout extracts 0.212
       fF/um on M4, so two 56 um legs from gates of size 1 cost about 105 ps, and an endpoint closed
       at +70 ps falls to about -35 ps after such a change.
     - serious
     - The reserve stays 70 ps. The plan's cost of a change is computed from the extracted wire of the
       release layout and the kit's SS tables (``scripts/spare_reach.py``): 70 ps covers legs of 25
       um. The fit over all nets gives 0.189 fF/um on M4, and bus bits at minimum spacing about 0.213
       (bus plan). A longer change takes a nearer spare, a path with the slack it needs, or a new
       closure; the cluster's buffer on a leg helps only beyond 44 um.
     - ``make spare-reach`` (runs/31) and the plan's Spare cells table; the goal
       ``setup_slack_func_SS_ns`` of at least 0.070 ns in ``signoff/voq_slice_1ghz.toml``
   * - W3
     - A port path at 900 MHz gains the period's growth less its budget's, 51 ps for ``sch_`` and 66
       ps for ``seg_``, not 111 ps. A scheduler input at +72.1 ps at 1.0 GHz is +123 ps at 900 MHz,
       not +138.
     - minor
     - The plan gives the gain per interface. The least margin of a port path at 900 MHz is 70 + 51
       = 121 ps.
     - both levels' slack reports on one layout, quoted per interface in the release record
       (runs/32)
   * - W4
     - Sign-off runs the workload at the SDC's period, so the 1.0 GHz level measures release 2.0's
       17.53 mW less macros as about 19.47 mW. A bound of 21.806 mW copied to that level would stand
       for about 19.6 mW at 900 MHz.
     - minor
     - ``voq_slice`` keeps the 900 MHz goals. ``voq_slice_1ghz`` takes the bound scaled by the clock,
       24.23 mW less macros at 1.0 GHz, and the same cell area.
     - the ``goals`` group of each level


Release 4.0: the outline at 2.5:1
---------------------------------

The plan's section on the outline at 2.5:1 was reviewed, with the requirements and the project's
floorplan, grid and spare-cell sections and the run record of the room over the queue-state pair, by
a reader who had no part in it. The review recomputed the outline and found the four faults below.
The plan carries the fixes (Floorplan, Register files, Power grid, Spare cells). No RTL changed, so
no RTL change was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - 611 rows leave a strip of 80.7 um, one row under release 1.1's, where 14 layouts of run 15 met
       neither zero global-route excess nor at most 5.7 nets a cell on M6 over the queue-state pair;
       only the 19 added rows did. The added width gives M6 over a file no track.
     - serious
     - The outline is the tallest that an aspect of at least 2.45 and 70,000 um2 allow, 618 rows
       (414.13 by 169.02 um, strip 82.5 um); outline and file placement were judged at global route
       before other work, each trial kept in the run record; neither congestion target is traded for
       the aspect, and three failed floorplans would have kept release 3.0's outline.
     - runs/33: eight trials at 618 rows with the route stage's congestion report and ``make
       strip-usage`` each; the kept layout starts detailed routing with no excess and 5.31 nets a
       cell over the queue-state pair; the release run's ``make route-start`` and ``make
       strip-usage`` (runs/34)
   * - O2
     - Rows of 6.35 um at each end of the macro row would put a cell at (3.7, 2.2) um about 122 um
       from the nearest spare cluster, against the plan's 52.3 um and the ECO's 56 um, and the spare
       script finds free rows only above the macro row.
     - serious
     - No rows beside the macro row; the added width goes into the station channels of banks 1 and
       2.
     - the floorplan check (channel widths, keep-outs) on the release layout, and the plan's spare
       coverage recomputed on it: 22.9 um east-west and 29.0 um north-south, 51.9 um together
   * - O3
     - Seven bank macros and every register file are off the site grid, since the macro widths are
       not whole sites. Forcing every macro onto the grid puts stack 0 0.014 um from data 0B, under
       the 0.018 um spacing, and the floorplan check, which accepts gaps up to 0.1 um, would pass it
       to DRC. The check also held the channels to 14.0 and 7.0 um, so either width option failed CI
       unchanged.
     - minor
     - The plan states the script's rules (a macro after a channel on the site grid, macros back to
       back abutting exactly), and the floorplan check holds the new channel widths: 18.482 and 18.536
       um for banks 1 and 2, 14.0 and 7.0 um for the others.
     - ``make check-floorplan`` with its bad inputs (``make check-floorplan-fault``), and DRC on the
       release layout (runs/34)
   * - O4
     - The outline arithmetic was loose: 612 rows exceed 70,000 um2 only at exactly 2.5 (at 2.497
       they fit), the aspect band allows up to 618 rows, and 611 rows on the site grid give 69,827
       um2, not 69,830.
     - minor
     - The plan gives the figures on the site grid and the range of 611 to 618 rows.
     - the floorplan check's aspect and die-area figures on the release layout (2.4502, 69,996 um2),
       and its rejection of release 3.0's outline (aspect 2.348)


Release 5.0: the derivative with 64 destinations
------------------------------------------------

The plan's section on the derivative with 64 destinations was reviewed, with the requirements and the
derivative's locked limits, by a reader who had no part in it. The review worked the derivative's
cases through the plan and the bench, recomputed its budgets against the kit's macro sizes, and found
the five faults below. The plan carries the fixes (Derivative with 64 destinations), and the bench
the fix of D4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At 64 the queue-state files need another wrapper, and the obvious code is a generate ``if`` on
       ``NUM_DEST`` in ``voq_slice``. A generate block is a scope even without a name (``genblk1``), so
       at 128 both queue-state macros and their nets gain a level in their names. Equivalence still
       holds, but the netlist names and the final DEF change, release 4.0's DEF (``6868ab988b06``) no
       longer rebuilds, and the ECO base hash no longer matches.
     - serious
     - No generate block in the base's elaboration. ``u_qstate0`` and ``u_qstate1`` instantiate
       ``voq_qstate_rf``, which two files define, and each level's file list names one:
       ``rtl/voq_qstate_rf.sv`` (128x64) for the base, ``rtl/d64/voq_qstate_rf.sv``
       (``fakeregfile_64x64``) for the derivative. Should the base's layout not rebuild byte for
       byte, the run record gives the cause, the ECO base hash is renewed with its fault case, and
       both base levels pass sign-off again.
     - runs/35: the base's netlist and final DEF (``6868ab988b06``) rebuilt byte for byte from an empty
       folder, the ECO base check passing, and ``make equiv-release``; the release run; ``make
       eco-base-check-fault`` in CI
   * - D2
     - Sign-off allows up to 1.5 times ``cells`` in synthesised cells, so the derivative's 70,000 lets
       105,000 pass, about four times the estimate of 26,000.
     - minor
     - None needed. The setting follows the base's rule of twice the cells planned after layout
       (96,000 for 48,000, 70,000 for 35,000), since synthesis settings alone move the count by half,
       and the ceiling catches only a gross error. The plan's own size check is the first synthesis
       at 64 against its estimate, and the plan is corrected to it. The plan says so.
     - runs/36: the first synthesis at 64, 25,797 cells against about 26,000, and the plan
       corrected to it
   * - D3
     - With a ceiling of 68,500 um2 the largest core at aspect 2.45 was 611 rows by 7,550 sites
       (67,258 um2), which at 50% holds 6,042 um2 of cells and taps, 242 um2 over the estimate of
       5,800 and not the 500 that the plan claimed. A first synthesis at 6,200 um2 would need 68,818
       um2 at 50%, over a locked ceiling that a correction of the plan cannot raise.
     - minor
     - The locked ceiling is 69,000 um2. The largest core at aspect 2.45 within it is 613 rows by
       7,568 sites, which holds up to 6,232 um2 of cells and taps at 50%. The plan gives this
       arithmetic, and above 6,232 um2 the die area is a listed miss with its figure and cause. The
       outline is set from the first synthesis at 50%, and the floorplan check holds it.
     - the floorplan check of the derivative on its placed and final layouts (50.0%, aspect 2.452,
       66,940 um2, runs/36 and 37), and its bad input of a 69,438 um2 die in CI
   * - D4
     - At 64, the third leading grant of the ``ecc`` run's refill case,
       ``2*((d+64) mod 64) + ((n+2)&1)``, is the case's own queue in all 64 cases with three leading
       grants, and its filler queue equals its second queue in 64 more, so 112 of 256 cases no longer
       test what they say. The parity-wait case's other destination ``d+77`` becomes ``d+13``, the
       destination of its first other queue. The ``regs`` run's edge destinations 64, 95, 96 and 127
       go out on a 6-bit port as 0, 31, 32 and 63, which are already down, so four steps check
       nothing. Every case still passes.
     - minor
     - Offsets and ranges scale with ``NUM_DEST``/128 in integer arithmetic, so every value at 128
       stays. The bench stops with an error when the queues that a case names coincide, or when it
       drives a destination of ``NUM_DEST`` or more.
     - the bench at 64 (runs/37), ``make bench-faults`` at both sizes in CI, each stop firing on its
       bad case; coverage and mutants of the derivative level in CI
   * - D5
     - The clock-pin slew bar is stated at TT only. A tree built to 60 ps at TT can read 70 to 80 ps
       at SS, and the requirements ask that a clock-path transition limit in the constraints be
       measured at every corner and mode, with the tree built to it at SS.
     - minor (wording)
     - None in the design. The 60 ps at TT is sign-off's clock-slew bar, and the constraints set no
       clock-path transition limit, so that requirement does not apply. The plan says so, and that a
       clock-path limit, if one is added, is measured at every corner and mode and met at SS.
     - sign-off's ``clocks`` group on the derivative (clock-pin slew 31.4 ps at TT in run 37a) and on
       its release layout

Over a register file the M6 density under even spreading does not depend on the file's height, and
only the free height beside the file helps. The review noted this without a fault: the queue-state
pair gets about 52 um beside it (release 1.2's condition), the link pair about 47 um (release 1.1's,
where 14 layouts missed), so the first trials report both pairs.
