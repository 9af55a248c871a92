33 The outline at 2.5:1
=======================

Release 4.0 takes the die back to the specification's shape: about 2.5 times as wide as it is tall,
at most 70,000 um2 (plan, Outline (release 4.0)). Every release since 1.2 had a die of 405.1 by 172.5 um,
aspect 2.35. The RTL, the locked bench and both levels' limits stay as they were for release 3.0.

Outline
-------

On the 0.054 um site grid and the 0.27 um rows, with the 1.08 um margin, an aspect of at least 2.45
within 70,000 um2 allows 611 to 618 rows. The tallest, 618 rows, keeps the most east-west tracks in the
logic strip: a core of 7,629 sites by 618 rows (411.966 by 166.860 um), a die of 414.126 by 169.020
um, aspect 2.4502, 69,996 um2. At 618 rows the area and the aspect leave exactly one width, so the
core is 9.07 um wider than release 3.0's macro row at its channel widths; the floorplan gives the
whole sites of that, 9.018 um, to the channels and ends the row within a site of the core's edge. The
strip above the macro row is 82.5 um tall, 13 rows under release 3.0's. Every trial below is at 618
rows; none of them needed a squarer outline, so the 611-row outline was not tried.

Trials
------

Each trial is a copy of the work tree with the change named, run from synthesis through the route
stage at 8 threads in a folder of its own (under 3 minutes each). Each is judged where detailed routing
starts, by the route stage's log and congestion report and by ``make strip-usage`` on the database
``groute_cts``. The channel widths are the station channels of banks 1, 2 and 3 (bank 0's keeps 14.0
um, the shared channels 7.0 um). The register-file pairs stand 78 um either side of the core's centre
and 10 um below the north edge unless the change says otherwise; the bus band over the files takes
rows at a quarter of their density unless it says otherwise. Edges over capacity are those that the
route stage's incremental update after repair leaves (the flow's rule until this run); trials A3b, A7
and A8 route again in full where it leaves any, and give both.

Trial A1 first stopped in the clock tree stage: the write gate of the ingress branch took a feed that
clocked its registers 50.4 ps before the register mean, over the 40 ps cap, and trial A3 stopped the
same way on a beat gate at 43.7 ps. Each gate now takes no feed that would put its registers over
the cap (``flow/voq_slice/cts.tcl``), and both trials were run again with that; in every trial below
the ingress gates stay on their leaves, since the write registers would end over 3 ps after the beat
registers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 20 12 10 10 12

   * - Trial
     - Change
     - Channels 1, 2, 3 (um)
     - Edges over capacity where detailed routing starts
     - M6 over the queue-state pair (nets a 9-track cell)
     - M6 over the link pair
     - Setup at SS, 1.0 GHz, route stage (ps)
   * - A1
     - the added width split between the station channels of banks 1 and 2, whose mouths carried
       the most wires in release 3.0's global route
     - 18.482, 18.536, 14.0
     - 1, at the mouth of bank 2's station channel (249.1, 91.8 um), 22 tracks of 21
     - 5.31
     - 4.12
     - +107.8
   * - A2
     - A1 with the bus band at 0.15 of the density
     - 18.482, 18.536, 14.0
     - 5, all around bank 2's station channel (233 to 258 um, 83 to 118 um)
     - 4.27
     - 3.07
     - +104.7
   * - A3b
     - all the added width in bank 2's station channel
     - 14.0, 23.018, 14.0
     - 3; none after the full route
     - 5.33
     - 4.00
     - +104.6
   * - A4
     - a third to bank 1's station channel and two thirds to bank 2's
     - 16.970, 20.048, 14.0
     - 5: two over bank 2's data macro A (227 to 228 um), one at the shared channel of banks 2 and 3 (314 um), and at 68 and 184 um
     - 5.53
     - 4.02
     - +89.3
   * - A5
     - the added width split between the station channels of banks 2 and 3
     - 14.0, 18.482, 18.536
     - 2, at (222.9, 94.1) and (98.0, 110.6) um
     - 5.35
     - 4.02
     - +107.4
   * - A6
     - A1 with the bus band at 0.30 of the density
     - 18.482, 18.536, 14.0
     - 2
     - 5.68
     - 4.33
     - +99.2
   * - A7
     - A1 with the register files 8 um below the north edge, and the full route
     - 18.482, 18.536, 14.0
     - 0 after the full route
     - 5.78, in cells of 8 tracks, over the bound
     - 4.29
     - +110.9
   * - A8
     - A1, with the route stage routing again in full where the incremental update leaves an excess
     - 18.482, 18.536, 14.0
     - 1 after the update, 0 after the full route, 0 in each of the ECO's three rounds
     - 5.31
     - 4.06
     - +108.9

In every trial the excesses lay at the foot of the strip around bank 2's station channel, where
the centre logic, the write drops and the read chain's links from bank 2 meet, and none lay over the
register files. The congestion reports name the links ``u_read_chain.link_2`` among the nets there.
Taking rows out of the bus band (A2) lowered M6 over both pairs by a fifth and moved the rows it gave
up into that corner, five edges. Putting them back (A6) brought M6 over the queue-state pair to 5.68,
next to the bound, and left two edges. Moving the files up by 2 um (A7) gave them 2 um more room below
but put the pair's M6 onto cells of 8 tracks, where it read 5.78.

Where the excess is one edge by one track, it is the incremental update's, not the netlist's: a full
route of trial A1's repaired netlist, with the same capacities and guards, left none. The route stage
therefore routes again in full where its incremental update leaves an excess, starting from that
route's markers alone (``flow/voq_slice/route.tcl``), and the route-start check reads a full route's
output (``tools/checks.mk``). The ECO's rounds keep their incremental routes.

Levers of the plan that were not needed
---------------------------------------

The plan named three levers that run 15 had not tried: the pairs' east-west position against the bank
drops, a register-file orientation that blocks less of the strip's height, and the bus blocks' bit
order at the files' height. On release 3.0's global route, 304 nets crossed the queue-state pair's
column on M6 at the files' height, 121 of them on the files' own pins, and no net crossed the column
at 388 um, east of bank 3's station channel (a layout query of the database ``groute_cts``). A pair
there would be crossed by few wires, but the station channel's bus block reaches to within 16.6 um of
the core's east edge at the new width, one file's width, and the queue-state loop would reach 110 um
further from the centre logic. M6 over the pair stayed at 5.31 in the kept layout, under the bound of
5.7, so none of the three was tried.

Kept
----

Trial A8: commits dd53398 (floorplan, clock tree cap, full route) and 48752b5 (floorplan check), with
d73d20b (the route-start check's messages). Its layout is run 34's.
