15 Room over the queue-state pair, with spare cells
====================================================

Release 1.2 puts spare cells into the base and gives it routing room over the queue-state pair for
metal-only changes. In release 1.1, M6 over the pair was close to full where detailed routing starts,
and one change of hold repair's padding put an edge over capacity (run record Clean record, trial
22). Every trial below is a work tree from commit e84d872 (release 1.1's layout) with the change
named, run from placement to the route stage at 8 threads, and judged where detailed routing starts:
the global route after the clock tree's repair (``groute_cts``), read by ``make strip-usage`` and by
the route stage's congestion report.

Over the register files M2 to M4 are closed, and M5 and M7 run north-south, so M6 alone carries the
wires that cross a pair east-west. The files stand 33.6 um tall in a strip of 81 um. The write bus to
bank 3 and the read chain from bank 2, about 1,200 bits, cross the queue-state pair's column at every
height of the strip, since each bit's trunk runs straight at the height of its row in the bus blocks.
In release 1.1's layout 369 wires crossed the pair on M6: 250 of the read chain, 74 of the write bus
and 43 of the queue-state files' own pins.

::

    release 1.1 (run 13), where detailed routing starts
    area                         layer   tracks  mean nets  max nets
    strip                        M6           9       3.21        17
    over the link pair           M6           9       6.87        15
    over the qstate pair         M6           9       7.13        16

Trials
------

Spare cells alone, placed before global placement as fixed clusters, moved the logic enough that
detailed routing started with one or two edges over capacity at the pair's pin edges (trials A and
B). Placed once the logic is placed (trial C), the logic stands as without them; the pair still
carried 7.26 nets a cell and two edges were over. The pair is the strip's weak point, and any change
of the layout moves an edge over there.

The lever on M6 over the pair is the height at which the trunks cross it. The bus blocks take a band
of rows at the files' height at a lower density, and the strip takes the rows given up (trials D to
K). Under the files the centre logic, the south pins' wires and the trunks meet, and the rows given up
there overflowed the centre instead. Above the files the scheduler's 334 pins enter the strip, and
rows given up there overflowed that. The die then grew by 19 rows, 5.13 um, the most that the
specification's die area of 70,000 um2 allows, with the files 10 um below the new edge, so the
rows given up have that room under the files (trial L). One edge stayed over, beside the centre
logic, after the route stage's incremental global route, which ran three passes when driven by
timing. Run without timing (trial M), it ran up to 50 passes and cleared it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from release 1.1
     - Edges over capacity where detailed routing starts
     - M6 over the queue-state pair, nets a cell of 9 tracks
     - M6 over the link pair
     - Setup at SS, route stage (ps)
   * - run 13
     - none
     - 0
     - 7.13
     - 6.87
     - +71.8 (run 12, same layout)
   * - A
     - spares fixed before global placement, rows of clusters at a third and two thirds of the strip
     - 2, at the pair's east pin edge
     - 7.31
     - 6.88
     - +116.7
   * - B
     - A with the rows of clusters under and over the files
     - 1, at the pair's west pin edge
     - 7.22
     - 6.96
     - +139.7
   * - C
     - B with the spares placed once the logic is placed
     - 2, over the pair
     - 7.26
     - 6.86
     - +86.6
   * - D
     - A with the bus rows at half density over the files
     - 1, at the pair's west pin edge
     - 7.11
     - 6.53
     - +86.7
   * - E
     - A with the bus rows at a quarter density over the files
     - 2, beside the centre logic
     - 6.23
     - 4.34
     - +112.4
   * - F
     - E with the files 15 um below the north edge
     - 1, under the pair
     - 6.48
     - 4.40
     - +124.4
   * - G
     - E with the files against the north edge, or 20 um below it, or on the macro row
     - 28, 36 and over 40, in the centre
     - 5.55 (against the edge)
     - 4.07
     - +81.5 (against the edge)
   * - H
     - B with the bus rows at a quarter density over the files
     - 9, in the centre
     - 6.00
     - 4.38
     - +68.4
   * - I
     - C with the band only in the blocks east of the pair, at a quarter or none
     - 13 or 4, around the pair
     - 7.04 or 6.55
     - 6.89 or 6.82
     - +112.2 or +68.5
   * - J
     - C with the files' own grid: a pair of M6 straps every 16.2 um over the files, not every 5.4 um
     - 1, under the pair
     - 8.64
     - 7.93
     - not read
   * - K
     - die 19 rows taller, files at the old height, band at a quarter, the rows given up all above the
       files; then with the scheduler pins spread over 200 um, or the bus rows 5 um off the north
       edge, or the cells kept out of the top 4 um under the scheduler pins
     - 3, 7, 6 and 20, under the scheduler pins
     - 5.92, 6.28, 7.02, 6.64
     - 5.04, 5.08, 5.38, 4.59
     - +112.7, +65.5, +64.1, +104.1
   * - L
     - C with the die 19 rows taller, the files 10 um below its edge, band at a quarter, the rows given
       up spread over the strip
     - 1, beside the centre logic
     - 5.65
     - 3.93
     - +92.6
   * - M
     - L with the route stage's first global route not driven by timing
     - 0, and 0 in both ECO rounds
     - 5.73
     - 3.94
     - +121.8

Trial J shows the router's use of capacity: freeing M6 over the files drew more wires over them, and
the edge over capacity moved under the pair. Over the pair the trunks were the demand that mattered.

Kept: trial M, commits 2569db6 (spares and band, die 19 rows taller) and 0850fc3 (the route stage's
first global route without timing). The trials' layouts were not signed off; run 16 signs off the
base built from these commits.

Not checked in the trials: the flow's timing at FF and sign-off's timing, the drop, DRC and LVS. The
two trial outlines against and under the north edge were stopped in detailed routing.
