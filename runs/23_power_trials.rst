23 Power measures, trial by trial
=================================

Each trial below is a full layout of the flow to its final stage, at 8 threads, from the sources of
the commit or working tree named. Power less macros comes from sign-off's ``power`` group where the
row says sign-off; otherwise it is ``scripts/power_stage.tcl`` at the clock-tree stage, which reads
the workload's activity of the trial's own synthesised netlist and times placement estimates. That
estimate read 24.645 mW on run 22's layout, against 24.674 mW at sign-off. Hold cells, cell area and
setup are the flow's figures at the end of the ECO rounds; route start is ``make route-start``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Power less macros (mW)
     - Cell area (um2)
     - Hold cells
     - Setup at SS (ps)
     - Route start
     - Kept
   * - Run 22, the reference
     - 24.645 (24.674 sign-off)
     - 6,227
     - 1,652
     - +40.9 (+52.2 sign-off)
     - 14 edges over
     -
   * - P1 with P4 (hold margin 0 before extraction)
     - 24.067
     - 6,128
     - 2,136
     - +74.8
     - pass
     - P1 only
   * - the same with slack spent for area (P5)
     - 24.043
     - 6,061
     - 1,663
     - +70.4
     - pass
     - no, see review V7
   * - P1, P2 with the select registered in ingress
     - 22.289
     - 6,025
     - 1,693
     - +104.1
     - 1 edge over
     - no, see review V1
   * - P1, P2 (commit 7d23aee)
     - 22.493
     - 6,050
     - 1,502
     - +114.4
     - pass
     - yes
   * - and P6, each gate moved alone (2c4e98f)
     - 22.470 (22.552 sign-off)
     - 6,013
     - 1,095
     - +73.4 (+86.8 sign-off, hold +1.1 at FF)
     - 1 edge over
     - changed, below
   * - and the input buffers kept by dont_touch
     - not measured
     - 6,110
     - 1,706
     - +105.4
     - pass
     - no
   * - and repair priced by the workload's power (P7)
     - 22.372
     - 6,185
     - not reached
     - +58.8
     - ECO ended with a slew violation
     - no
   * - P1, P2, P8, the ingress gates left on their leaves
     - 19.102 sign-off
     - 6,036
     - 3,263
     - +83.5 (+95.5 sign-off)
     - not judged
     - P8 yes
   * - the same with the tree's skew bound at 15 ps
     - not measured
     - 6,000
     - 2,144
     - +55.0
     - not judged
     - no
   * - P1 to P3, P6 moving the gates together, P8 (158c5f1)
     - see run 24
     - 5,824
     - 1,343
     - +88.4
     - 2 edges over
     - changed, below
   * - and 10% of M4 held back for the detailed router (run 24)
     - see run 24
     - 5,821
     - 1,308
     - +63.7
     - pass
     - yes

P1 removed 1,954 cells at placement and 123 um2, and setup rose, since the cells the placer had kept
were no help once the placement was done. P2 was the first large step: the trial estimate fell by
1.8 mW. With the select registered at the write register, its 608-load nets crossed the strip to
every bank; in the bank they start beside the gates (review V1).

P6 as first written moved each ingress gate on its own. It cut the seg_data hold cells from 855 to 11
in its first trial, but on the layout with P8 it found a feed for the second beat's gate alone, 46 ps
early, and the write register, which captures from both beats, then took 2,700 hold cells. The three
gates now move together or not at all, with the write gate no later than the earlier beat.

Keeping the input buffers with dont_touch, so that repair could not take one out (the cause of the
timing model's miss, runs/20), raised the hold cells by 600: repair had been turning many of those
buffers into delay cells. The route stage now buffers only an input whose nearest cell stands far
from its pin, which none did in these layouts.

P8 gave far more than its estimate of 0.5 to 0.8 mW: 3.45 mW against the P1, P2 and P6 trial at
sign-off. The clearing edge of the stations had driven the whole read chain, its repair buffers, the
and-or links and the egress register's inputs to zero and back on every read, and synthesised logic
fell from 5.67 to 4.24 mW, clock tree buffers from 2.79 to 2.43 mW and repair buffers from 5.55 to
5.10 mW. Its hold cells came from the short paths from bank 3's station to the egress register at
the east end, 30 ps of skew between the two gates' branches, and from the write register without P6.

Two tries at the route stage's last excess were not kept. Giving the incremental route's end its
full 50 rounds (``-congestion_iterations 50``) did not change the three rounds that it ran, and a
full global route of the repaired placement ended with one edge over as well. The excess lay on M4
in the bus band, which carried 35% of its tracks against 24% on M6; with 10% rather than 15% held
back on M4 the incremental route ran its 50 passes and cleared.

A tighter skew bound on the tree (15 ps) added 60 ps of insertion delay, and the seg_data inputs,
whose hold rests on the 5% OCV of the capture clock, took 1,072 hold cells.

Not run: sign-off's other groups on any trial. The hold slack of +1.1 ps at FF in the P6 trial came
from the seg_data inputs, where the flow's own extraction read +8.9 ps.
