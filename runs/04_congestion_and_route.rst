04 Congestion, clock slew and a clean route
===========================================

Commits 55737ed and ee3ef74, ``make eco`` from an empty build folder, 8 threads, about 6 minutes
from synthesis. A second rebuild gave the same placement checksum and figures.

Write bus
---------

Run 01 left 2,091 tracks of overflow, 1,506 of them on M6 over the macro row. Each write net has one
sink in each bank, and its Steiner trunk lies at the height of its sinks, so the trunk ran along the
row on M6 and, once M6 there was closed, along the foot of the strip. We read the overflow map in
20 um bins and the net classes on the overflowing edges before each change.

.. list-table::
   :header-rows: 1

   * - Change, judged at global route
     - Overflow
   * - run 01, bank regions
     - 2,091
   * - no signal M6 over the backs of the data macros (obstruction)
     - 3,168
   * - one repeater per write net and channel, in a narrow column a channel
     - 15,804
   * - the same repeaters in blocks over each channel, at one place in every block
     - 6,540
   * - global-route adjustments by layer (M2 0.30, M3 0.25, M4 and M5 0.15, M6 and M7 0.10)
     - 879
   * - bank stations in the repeater blocks, bank regions removed
     - 18
   * - channels without rows, port buffers, register-file pin margin
     - 24

The exclusive bank regions had closed the lowest 25 um of the strip to other cells, so every station
output and every repeater drop crossed the region's top edge (620 tracks of vertical overflow over
bank 2). Placing the stations in the repeater blocks removed both the regions and that edge. The
row guard is a global-route capacity adjustment, not an obstruction, since obstructions lay over the
M6 supply straps. Single-setting trials at the last step (pin margin 6 um, placement density 0.50 and
0.60, M4 0.12, M2 0.25) gave 27 to 41, so the remaining 24 one-track excesses beside the queue-state
pair stay open.

Routing
-------

The trial route of run 03 left 733 violations at the register-file pins, where an M5 track passes
just inside the pin edge and the router dropped vias from it onto the macro's own M4 stripes. An M5
obstruction over the first 0.1 um of each pin edge and a 4 um soft placement margin beside it took
this to 0.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrival (ps, SS)
     - Clock-pin slew (ps, SS)
   * - run 02, platform clock wire estimate
     - 306 to 381
     - up to 268
   * - clock wires priced on M5, no slew limit
     - mean 338, 69 apart
     - 88
   * - slew limit 52 ps on the tree
     - 297 to 340
     - 53.6

A repair of the clock nets after the tree also met the slew, but buffered only some branches and
spread the arrivals over 139 ps, so it was dropped. 15 of the 24 macro clock pins arrive before the
register mean, by up to 72 ps, and 9 after it, by up to 44 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Overflow, DRC
   * - place
     - 40,669
     - 6,015.3
     - +106.9 / 0
     -
     -
   * - groute
     - 40,669
     - 6,015.3
     - +90.1 / 0
     -
     - 24
   * - cts
     - 43,953
     - 6,341.2
     - +84.5 / 0
     - +13.1 / +5.5
     -
   * - route
     - 45,648
     - 6,498.4
     - +110.2 / 0
     - +7.4 / +2.5
     - 0
   * - eco
     - 45,711
     - 6,503.3
     - +110.2 / 0
     - +26.0 / +8.5
     - 0

Timing after the tree is on extracted parasitics. About 4,600 hold buffers stand in the layout: 2,514
on scan inputs, since the chains are stitched by location before the tree and neighbours sit on
different leaves, 903 on the ``seg_data`` capture registers against an input hold budget of 0, and
427 on macro inputs. Stitching each band by clock leaf after the tree is the next step for the scan
share.
