20 Timing model against the layout: the seg_dest[4] difference
==============================================================

``make views-compare`` fails on release 1.2's layout (run 16) and, run here by its two script
calls on run 19's ECO layout and views, on release 1.3's: the SS model's setup at ``seg_dest[4]``
lies 11.2 ps above the layout's and its hold 8.8 ps below, against the check's bound of 10 ps. No
layout was changed. The diagnosis used a scratch copy of ``scripts/timing_model_compare.tcl`` that
writes the model's figures of every port and, on both sides, a timing report from four inputs. The
copy is not committed, and its reports are quoted below.

Against the model's pin capacitance the difference shows no trend: the 48 inputs of more than 8 fF
differ by 1.0 ps on average (rise setup), the 290 of 3 fF or less by 3.2 ps. Two inputs stand out,
and each is a single wire from the west edge to one load about 100 um in:

.. list-table::
   :header-rows: 1

   * - Input
     - Pin capacitance (model)
     - Wire by layer (um)
     - Setup and hold difference, run 16 (ps)
     - Driving cell delay, model and layout (ps)
     - Wire delay in the layout (ps)
   * - ``seg_dest[4]``
     - 21.9 fF
     - M2 83.2, M3 4.4, M4 21.8
     - +11.1, -8.8
     - 32.8, 15.3
     - 45.5, slew 80 to 150 ps
   * - ``lnk_dest[3]``
     - 20.6 fF
     - M2 81.9, M3 4.0, M4 13.8
     - +6.8, -5.2
     - 31.0, 15.8
     - 37.3, slew 76 to 129 ps
   * - ``seg_valid``
     - 22.6 fF
     - M6 113.8
     - +0.0, +0.9
     - 33.8, 27.6
     - 15.3
   * - ``seg_dest[3]``
     - 14.8 fF
     - M6 90.2
     - -1.3, +2.1
     - 23.0, 19.4
     - 9.3

The two that differ run on M2, the others of the edge on M6. Of all port nets in run 19's final
DEF, only these two carry more than 20 um of M2 and M3. The model gives each pin as one lumped
capacitance, so a top that times it loads the driving cell with all of it. In the layout the M2
wire's resistance shields the driving cell from most of that load, and the delay lies in the wire
instead, where the model's arcs, characterised from an ideal ramp at the pin, already count it.
The model thus charges the driving cell for load that the layout hides behind the wire, and its
arrival is late, which is safe for setup and not for hold.

The layer figures were read from the final DEFs of runs 16 and 19 (the ECO touches neither net);
the delays from the SS reports of run 16's layout with its views. The integration notes keep the
advice of 9 ps more hold margin at ``seg_dest``, and note that a route of the two nets on M6, a
change of metal only, would remove the difference. It was not made, since the layout is released.
