12 Read-chain links kept: detailed routing starts without excess
=================================================================

Flow runs of the layout stages, each in a work tree of its own from commit 05fb6cd (release 1.0's
layout) with one change, judged at the global-route stage and at the route stage's global route after
repair, where detailed routing starts. None of them ran sign-off; the figures are the router's and the
flow's own. Trial numbers go on from runs/08. The kept change is commit 50f973e.

Where the excesses lay
----------------------

Release 1.0 (run 11) started detailed routing from 16 tracks on 15 gcell edges over capacity, 9 at the
global-route stage. Read from the route stage's congestion report and the layout:

* Every horizontal excess lay in a 0.57 um column of gcells that holds a core M5 strap, within 0.2 um
  of it. The via stack from each M2 rail up to the strap puts a 104 nm pad on an M4 track every
  0.54 um, so these columns have the least horizontal capacity of the strip. They show where the
  demand first exceeds the capacity; they are not where it comes from. Trial 15 halved the columns,
  and the excesses moved into the next column.
* Ten of the 15 edges lay under and beside the queue-state pair (x 259 to 289 um, y 95 to 122 um)
  and at its two lower corners, three at the foot of the strip near x 196 to 198 um, and two at
  x 182 um. The pair
  closes M2 to M4 over 33.6 um of the strip's 82 um, so what passes it runs under it, over it on M6,
  or in the 10 um above it.
* 1,294 nets longer than 40 um had pins on both sides of the pair's column (x 272.2 to 288.9 um).
* Synthesis had merged the read chain's three OR links of each bit into one four-input gate (576
  AND4 cells). The placer put each at the middle of its five pins, the four stations at x 40, 161, 241
  and 362 um and the cell register, so at x 200 to 280 um, and the egress cell register followed
  them to x 224 to 281 um (mean 247), against the plan's east end. Frame data stood at x 275 to 307
  um. The 45 um column from x 250 to 295 um held 6,783 cells, 416 of them egress flops, with the
  queue control and its repair buffers.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global-route stage
     - Where detailed routing starts
     - Kept
   * - 14
     - every signal net that spans 40 um or more east to west (6,302 nets) on M5 to M7; M2 use fell
       from 33% to 21% and M4 from 42% to 31%, M6 rose from 29% to 48%
     - 11
     - 15
     - no
   * - 15
     - core M5 straps every 10.8 um a rail, in place of 5.4; all 8 excesses lay in the one strap
       column under the west half of the pair
     - 8
     - 16
     - no
   * - 16
     - the 103 nets that reach both files of a register-file pair on M5 to M7, over the pair
     - 14
     - 13
     - no
   * - 17
     - the read chain's two inner links kept as nets in synthesis (``rtl/voq_read_chain.sv``)
     - 4
     - 0
     - yes
   * - 18
     - trial 17, with the queue-state pair face to face across a 9 um channel
     - 3
     - 6
     - no

With the links kept, synthesis builds 30,546 cells in place of 28,933. Link 1 stands at bank 1's
stations (x 102 to 185 um), link 2 at bank 2's (x 220 to 268 um), the egress cell register at x 301
to 365 um (mean 332) and the frame data at x 311 to 371 um, as the plan has them. 1,351 long nets
still cross the pair's column, but the column from x 250 to 295 um holds 3,926 cells and no egress
flop. The route stage's global route is 4.9% shorter (1,308,131 um against 1,374,956 um), M2 is 30%
used, M4 40% and M6 27%, and the route after repair stored no excess. Detailed routing was clean.
Run 13 built the same layout from a clean clone and signed it off but for the views.

The 4 excesses left at the global-route stage lie at the east pin edge of the queue-state pair's east
file, whose read data wrap round the pair's corner to the queue control west of it; the route stage's
first global route had one, which the reroute after repair removed. The clock tree and repair come
between the two stages, so the global-route stage is not where detailed routing starts.

Check
-----

``make route-start`` (``scripts/route_start.py``) now holds the flow's rule: it traces every start of
detailed routing in the route and ECO stage logs to the last global route before it, and fails on any
edge over capacity there, on a route that says neither its excess nor that it has none, and on a router
message that it does not read. It runs in ``make signoff``. ``make route-start-fault`` runs it on an
excerpt of run 11's route log and passes only when it fails there; CI runs the fault target.
