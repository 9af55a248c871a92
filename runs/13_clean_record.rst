13 Clean run of the layout with the kept read-chain links
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 1e85c77 with an empty ``build/``,
46 minutes at 8 threads. The synthesised netlist equalled that of run 12's trial 17, byte for byte, so
the layout is that trial's; its final DEF has the SHA-256 51c6254d4b6b.

SIGNOFF FAIL, 28 groups passed and ``rebuilt`` failed: the committed views were still release 1.0's.
Of the own checks, ``bus-plan`` failed and all others passed, ``route-start`` among them.

::

    FAIL  rebuilt      0 of 4 items passed, 4 s
          fail views/voq_slice.lef: differs from build/voq_slice/views/voq_slice.lef
    PASS  electrical   13 of 13 items passed, 486 s
    PASS  slack        36 of 36 items passed, 491 s
    PASS  clocks       10 of 10 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1594 s
    PASS  mutants      2 of 2 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 1922 s
    SIGNOFF FAIL voq_slice (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

    Error: bus_plan.tcl, 680 Descriptor read: segment u_bank0.u_desc.u_ram to _40659_ has 1 bits but 0 timed paths, so it cannot be traced
    route-start: every detailed route starts from a global route without excesses

Causes and fixes:

* ``rebuilt``: a new final layout needs its views committed. ``make views-commit`` copied the four
  files of this layout into ``views/`` and renewed the pin table. The ``lnk_`` pins moved 7.1 um down
  the west edge, since the pin placer follows the new netlist; every interface keeps its edge and
  order.
* ``bus-plan``: the fanout of bank 0's descriptor bits ends, among other places, at the open sum
  output of a full adder (``_40659_``, FAx1) whose carry alone synthesis uses. The bus plan took that
  end as a bit of the bus without a timed path. Commit 1ddd405 passes over a cell output that drives
  nothing, as it passes over scan inputs; on this layout the bus plan then ran through (128
  segments), and ``make bus-plan-fault`` still failed on its bad input, as it must.

The run wrote ``runs/signoff.csv``, which the release run's ``record`` check reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (837b81f), release 1.0's layout
     - Run 13 (1e85c77)
   * - setup slack at SS
     - +102.0 ps
     - +81.8 ps
   * - hold slack (FF)
     - +9.0 ps
     - +10.3 ps
   * - clock-pin slew at TT
     - 39.0 ps
     - 28.9 ps
   * - port-register skew (SS)
     - 15.6 ps
     - 18.3 ps, against 55.6 ps
   * - static drop, VDD and VSS
     - 1.49% (10.4 mV), 1.28% (9.0 mV)
     - 1.43% (10.0 mV), 1.28% (9.0 mV)
   * - synthesised and placed cells
     - 28,933 and 41,176
     - 30,546 and 40,696
   * - routed wire
     - 1,244 mm
     - 1,182 mm
   * - hold cells (``scripts/hold_shares.py``)
     - 1,547: scan inputs 19, macro inputs 136, seg_data capture 340, other 1,052
     - 1,428: scan inputs 23, macro inputs 4, seg_data capture 959, other 442
   * - macro clock pins 30 to 70 ps before the register mean (SS)
     - 24 of 24, 38.7 to 57.6 ps
     - 24 of 24, 31.7 to 66.0 ps
   * - global-route excesses where detailed routing starts
     - 16 tracks on 15 edges
     - none, at the route stage and both ECO rounds (``make route-start``); 4 at the global-route
       stage, before the clock tree
   * - SLVT share
     - 0.95%
     - 0.93%
   * - power at the workload
     - 88.0 mW, 64.3 mW of it in macros
     - 88.6 mW, 64.3 mW of it in macros
   * - DRC, LVS
     - clean
     - clean
   * - die area
     - 67,815 um2
     - 67,815 um2

Latency: 8 cycles from grant to the first egress beat and 5 from the last ingress beat to non-empty
status, in the bench and in ``make latency-sdf`` on the final netlist with SDF delays at SS and at FF,
with no timing-check violation. Scan: 16 chains of 467 or 468 flops, 257 or 258 bits shifted through
each without error.

Worst paths, from ``scripts/worst_paths.py`` on the run's timing reports:

::

    worst setup path, mode func, SS: slack +81.8 ps
      from seg_dest[3] (input port clocked by core_clk)
      to   u_ingress.drop_early$_SDFFE_PP0P_
      capture clock at u_ingress.drop_early$_SDFFE_PP0P_/CLK: 1375.8 ps
      data arrival 1235.9 ps, required 1317.7 ps
      largest data-path steps: hold10531/Y (HB2xp67_ASAP7_75t_L) 61.2 ps, _55299_/Y (OR3x2_ASAP7_75t_SL) 54.7 ps, _55321_/Y (OA332x1_ASAP7_75t_L) 54.0 ps
    worst hold path, mode func, FF: slack +10.3 ps
      from u_age.occupied[38]$_DFF_P_
      to   u_queue_ctrl.nonempty[14]$_SDFFE_PP0P_ (its scan input)
      launch clock 162.3 ps, capture clock 188.0 ps; data arrival 197.6 ps, required 187.3 ps

The setup margin lies on the segmenter's destination input to the early-drop register, through a
delay cell that hold repair put on the port's path for the port's minimum budget of 0. The hold
margin lies on a scan link between two leaves of the tree. Static drop, worst points
(``scripts/drop_worst.py``): VDD 10.00 mV at u_qstate0, 9.93 mV at u_qstate1; VSS 8.97 mV at
u_bank0.u_desc, 8.88 mV at u_qstate0.

Hold cells: the seg_data share rose from 340 to 959, within the 491 to 1,213 that runs/08 saw from
one tree to the next, for the same cause: the input budget's minimum of 0 counts from the register
mean, and the capture registers are clocked about at it.

Trial 19, not kept: a port-register branch
------------------------------------------

The capture registers hang on two clock gates, one a beat, which also clock 49 registers of the
cell's sideband, stamp and id. In a work tree from this layout, the clock tree stage fed the two
gates from higher up the tree, as it feeds the macro gates, aiming their registers 25 ps before the
register mean at SS, within 15 to 45 ps; sign-off allows port registers 55.6 ps from the mean, and
the paths from these registers to the write register had 27 ps of hold slack at FF.

* The first beat's gate reached 24 to 26 ps. With it alone, hold repair put 452 cells on the
  seg_data inputs, against 959, and 952 in all (flow's ECO layout).
* The second beat's gate found no feed in the window. Through any branch buffer its registers came
  about 30 ps later than the first gate's from the same net, since its subtree has one more level of
  BUFx4 and reaches the cell stamp and id registers near x = 200 um; fed directly from a higher net
  its clock pin's slew was 67 ps or more, over the tree's limit of 52.
* The moved gates changed the load on the tree, and the clock report of that layout failed: bank 3's
  data A and data B clock pins came 80.7 and 23.5 ps before the register mean, outside the window of
  30 to 70. Moving the port gates ahead of the macro gates in each pass still left bank 3's data B
  at 24.4 ps in the estimate.

The change was reverted. The seg_data share stays a weakness.

Trials 20 and 21, not kept: where hold repair pads the seg_data inputs
----------------------------------------------------------------------

Timed on the flow's extraction of the routed wires, the seg_data capture paths of this layout end
with at least 34.8 ps of hold slack at FF: ``seg_data[0]`` to
``first_data[0]`` passes the port buffer and four delay cells (HB3xp67 twice, HB1xp67 twice) for
44.7 ps of slack, where about 48 ps of delay meets the hold time. Hold repair runs in the clock tree
stage on placement estimates (500 of the 959 cells) and in the route stage on the global route's
wires (459), and the cells it adds stay. Two trials in work trees from this layout, judged by the
flow's ECO figures and by the same timing, with the constraints read after the extraction:

* Trial 20: the route stage reads the constraints again once the global route's wires are estimated,
  and each ECO round once the wires are extracted, so that the port budgets' reference pin is taken
  on those wires. The route stage added 227 cells to the seg_data inputs in place of 459: 1,255 hold
  cells in all (scan 25, macro 1, seg_data 727, other 502), setup +92.4 ps at SS and hold +10.2 ps at
  FF by the flow. The capture paths still end with 24.8 ps or more at FF. In the extracted timing the
  reference pin's arrival moved by only 2 ps (164.6 to 166.7 ps at FF, early derate included), so the
  new reference alone does not explain the 232 cells; the cause was not traced further.
* Trial 21: trial 20 without hold repair in the clock tree stage. The route stage then put 975 cells
  on the seg_data inputs (1,406 in all), so its repair on the global route's wires pads these inputs
  by itself.

Neither went through sign-off, and neither is kept. The padding of 35 ps or more beyond the need at
FF is listed as a weakness.

Trials 22 and 23, not kept: hold repair that pads only missing ends
--------------------------------------------------------------------

After release 1.1, in work trees from commit 2836773 (the layout of runs 13 and 14):

* Trial 22: hold repair in the clock tree and route stages pads only the ends that miss its margin
  (the layout tool's own option for that; by default it also keeps slack in hand at ends that meet
  the margin narrowly), and the ECO on extracted wires repairs the rest. Hold cells fell from 1,428
  to 889 (scan 11, macro 0, seg_data 597, other 281), the ECO adding 219 of them, and the flow's
  setup slack at SS rose from +71.8 to +110.2 ps, hold at FF +10.2 ps. But detailed routing started
  from a global route with one edge over capacity, on M6 over the west pin edge of the queue-state
  pair (x 271.9 um, y 139.7 um, capacity 8), and ``make route-start`` failed on it.
* In that layout's global route, 366 wires cross the pair's column (x = 280 um) within the pair's
  height (y 122.7 to 156.3 um), all on M6, since the files close M2 to M4: 6.2 a gcell row on
  average and 9 at most, against about 8 tracks. West of the pair (x = 265 um) 907 wires cross the
  same height on M2, M4 and M6. The write bus to bank 3 and the read chain from bank 2 to bank 3 run
  at every height of the strip, and both cross the pair's column.
* Trial 23: trial 22 with the rows of the write-bus repeaters and the read stations kept out of the
  register files' height, from 1 um under them to 1 um over them. The rows then crowd the rest of
  the strip (17 rows of the write bus in 42 um), and the global route ended with 11 edges over
  capacity at its stage and 141 where detailed routing starts.

Neither is kept. The zero-excess start of run 13's layout has little room: M6 over the queue-state
pair is close to full, and a change of the repair's padding moved one edge over.
