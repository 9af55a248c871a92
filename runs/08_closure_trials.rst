08 Closure trials: global-route excesses, hold cells and the macro clock branch
==============================================================================

Flow runs of the layout stages in the working tree between commits 390bd7d and the merge b71312c,
each judged at the stage it changed, from the flow's own timing and the router's reports. None of them
ran sign-off. Figures are the flow's (placement estimates up to the clock tree, extracted wires from the
route stage on).

Global-route excesses
---------------------

The router's count of gcell edges over their adjusted capacity, at the global-route stage (before the
clock tree) and at the route stage's global route after repair, where detailed routing starts. Every
excess of every trial was of one or two tracks with free tracks left; detailed routing was clean in
every full run. Trial 0 is the layout with the five-entry table, the delay cells and the restitch.
``scripts/overflow_map.py`` summed each congestion report by tile.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global-route stage
     - Before detailed routing
     - Kept
   * - 0
     - none; 50 of the 81 excesses before detailed routing lay in one column of routing cells at
       x = 222.3 um, which held both rails' M5 straps and their via stacks; 10 lay in the die's margin
       under bank 1, the descriptor read data of banks 0 and 1
     - 101
     - 84
     - 
   * - 1
     - VDD and VSS straps on M5 2.7 um apart
     - 61
     - 74 (63 edges)
     - yes
   * - 2
     - descriptor macros at the back of their stacks, so that the pockets open onto the shared
       channel; the margin guarded by capacity adjustment
     - 81; 44 tracks in the margin under bank 1
     - not run
     - no
   * - 3
     - trial 2 without the margin guard
     - 81, the same: the adjustment does not reach outside the core
     - not run
     - no
   * - 4
     - trial 1, and M2, M4 and M6 closed in the south margin but for the pins
     - 59
     - 79
     - yes
   * - 5
     - trial 4, placement density target 0.40 in place of 0.55
     - 29
     - 35
     - yes
   * - 6
     - density target 0.30
     - 121
     - 179
     - no
   * - 7
     - trial 5, the register-file pairs 10 um below the north edge
     - 9
     - 20
     - yes
   * - 8
     - trial 7, the pairs face to face across a 9 um channel
     - 10
     - 21
     - no
   * - 9
     - trial 7 with the pairs 20 um below the north edge
     - 81
     - 58
     - no
   * - 10
     - trial 7, the placer's routability target at 0.9 of capacity in place of 1.0
     - 21
     - 14
     - no, no clear gain
   * - 11
     - trial 7, the queue-state pair 60 um east of the centre in place of 78, into its logic
     - 190
     - not run
     - no
   * - 12
     - the layout of run 10, with cells kept 8 um from the register files' pin edges in place of 4
     - 9
     - 15
     - no, no clear gain
   * - 13
     - the layout of run 10, with the global placer padding every cell by a site on each side
     - 42
     - 15
     - no

The kept changes (trials 1, 4, 5 and 7) are commit a19b03b. The layout of the last run, with every
change of this record, ends the global-route stage with 9 excesses and the route stage's global route
with 16 tracks on 15 edges. The remaining excesses lie west of and under the queue-state pair, where the
egress read data (``u_egress.frm_data``, ``u_egress.stored_data``, the bank 2 read stations) cross the
queue-state logic on their way to the framer pins on the east edge.

Hold cells by share
-------------------

``scripts/hold_shares.py`` on each final DEF. Run 06 is the last sign-off before this work.

.. list-table::
   :header-rows: 1

   * - Layout
     - Scan inputs
     - Macro inputs
     - seg_data capture
     - Other
     - All
   * - run 06 (eight-entry table, buffers only)
     - 2,979
     - 169
     - 712
     - 1,181
     - 5,041
   * - delay cells freed for hold repair (eight-entry table)
     - 2,688
     - 12
     - 372
     - 548
     - 3,620
   * - five-entry table, chains restitched along the tree
     - 18
     - 86
     - 613
     - 1,129
     - 1,846
   * - macro branch in window (before the excess changes)
     - 20
     - 17
     - 706
     - 548
     - 1,291

The seg_data share moves between 491 and 1,213 from one clock tree to the next. Its cause stands: the
input budget's minimum of 0 counts from the register mean, and the seg_data capture registers are
clocked on average 4 ps after it at FF (up to 12 ps), so each capture path needs the hold time and the
8 ps uncertainty in delay. A port register tree clocked early within sign-off's port skew was not
built in this session.

Macro clock branch
------------------

The clock report of run 06 timed the layout without wires (``scripts/check_layout.tcl`` extracted
without passing the result to the timer), and its register mean of 189 ps at SS was not the layout's;
sign-off gave 294 ps. With the extraction passed on, the report gives each macro clock pin against the
registers' mean. Leads below are before the register mean, extracted, at SS.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins in the window of 30 to 70 ps
     - Lowest and highest lead
   * - run 06's branch (own path, one buffer size)
     - 19 of 24
     - 3.9 and 78.5 ps
   * - three sizes, two passes, slew within 52 ps
     - 19 of 24
     - 15.0 and 95.6 ps (the four descriptor macros early)
   * - correction for the estimate's error, buffer at half or a quarter of the way, ungated nearby nets
     - 24 of 24
     - 40.9 and 63.6 ps
