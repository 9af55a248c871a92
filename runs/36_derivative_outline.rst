36 The derivative's outline
===========================

Release 5.0 adds the 64-destination part, ``voq_slice_d64`` (plan, Derivative with 64 destinations).
Its outline is set from the first synthesis at 64 for 50% utilisation, with a die at least 2.45
times as wide as it is tall and at most 69,000 um2, and it must start detailed routing with no
global-route excess and at most 5.7 M6 nets a 9-track cell over each register-file pair. This record
keeps every trial, the failed ones too. All of them use the netlist of commit 54b7df0 (SHA-256
4598b03c6db6), so they differ only in the floorplan.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Synthesis at 64 (commit 54b7df0)
     - Base, release 4.0
   * - Cells, macros left out
     - about 26,000
     - 25,797
     - 30,371
   * - Flops
     - about 750 fewer than the base
     - 6,568 (858 fewer)
     - 7,426
   * - Cell area at the floorplan, taps left out (um2)
     -
     - 3,865.2
     - 4,498.6
   * - Cells and taps after layout (um2)
     - about 5,800
     - 5,287 (trial A1: 5,191.7 of cells and 95.6 of taps)
     - 6,049.5 of cells

The count falls by 4,574 cells against the base, more than the plan's 3,000 to 4,000. The area of
cells and taps after layout stays under the 6,232 um2 that 50% fits inside the die-area ceiling, so
the die area is no miss. The plan now gives these figures.

Outline
-------

The macro row at its least channel widths (station 14.0 um, shared 7.0 um) is 402.91 um long, 7,462
sites. At that width a die aspect of at least 2.45 allows 604 rows at most, and that core, 402.948 by
163.080 um, is the smallest that holds the row at the plan's aspect. Any taller core needs more
sites and only lowers the utilisation. Trial A1 at 604 rows by 7,462 sites placed at 49.8% and
finished at 50.0%, so it is the outline at 50%, with no width left over for the channels.

Trials
------

Each trial is a copy of the work tree with the change named, run from synthesis to the final layout
at 8 threads in a folder of its own (under two minutes each). Each is judged where detailed routing
starts, by the route stage's log and by ``make strip-usage`` on the database ``groute_cts``. The
register-file pairs stand 10 um below the north edge, the link pair 78 um west of the core's centre
and the queue-state pair 78 um east of it, unless the change says otherwise. Setup is the flow's
figure after the ECO rounds, at SS and 900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 12 10 10 10 10

   * - Trial
     - Change
     - Utilisation placed, final
     - Edges over capacity where detailed routing starts
     - M6 over the queue-state pair
     - M6 over the link pair
     - Setup (ps)
     - Cell area (um2)
   * - A0
     - the plan's estimate, 610 rows by 7,531 sites (die 408.83 by 166.86 um)
     - 48.8%, 49.1%
     - 0
     - 5.56
     - 4.57
     - +110.3
     - 5,210.9
   * - A1
     - 604 rows by 7,462 sites (die 405.11 by 165.24 um, 66,940 um2)
     - 49.8%, 50.0%
     - 0
     - 5.52
     - 4.51
     - +135.6
     - 5,191.7
   * - A3
     - A1 with the queue-state pair east of bank 3's station channel, 187 um east of the centre
     - 49.7%, 50.1%
     - 1, at the link pair's pin edge (116.3, 123.1 um)
     - 2.79
     - 4.42
     - +116.5
     - 5,213.1
   * - A4
     - A1 with the queue-state pair 120 um east of the centre
     - 49.7%, 50.2%
     - 0
     - 5.30
     - 4.68
     - +96.7
     - 5,313.7
   * - A5
     - 605 rows by 7,470 sites (die 405.54 by 165.51 um)
     - 49.7%, 49.8%
     - 1, at the queue-state pair's pin edge (272.5, 128.8 um)
     - 5.46
     - 4.52
     - +112.6
     - 5,161.9

There is no trial A2: the name was held for a run that was not started.

Diagnosis
---------

The tightest global-routing cells of every trial lie at the pin edge of a register file, by its
lower corner, where the pins' wires turn down into the strip. With the queue-state pair 78 um east
of the centre, that pair's edge is the tightest spot (A1, A5). With it moved to the east end (A3),
the M6 over it halves, since only the read chain crosses there, but the link pair's edge takes the
excess instead, one track over at the start of detailed routing. We did not trace which nets moved
there. A4, between the two, met both targets but added 122 um2 of repair cells and lost 39 ps of
setup; the pair's wires to the queue pipeline in the centre are 42 um longer there, which we take
to be the cause without having traced the paths. A5, one row taller, gave an excess of one track at
the queue-state pair, so the extra row did not buy room there.

The incremental route after repair left excesses in A3 and A5, and the full route that follows then
left one. The base's flow routes again in full in that case (runs/33) and the derivative's shares it;
it does not route a third time, so A3 and A5 fail the route-start check.

Decision
--------

We keep A1: the outline at 50%, with both route targets met and the best setup and area of the
trials. The queue-state pair's 5.52 nets is 0.18 under the bound. The flow is the same at 8 threads
from the same sources, so the kept layout starts detailed routing as the trial did; the final DEF of
the main build equals the trial's byte for byte (SHA-256 ac3764488499). The exit of the plan (three
floorplans missing a target) did not arise.
