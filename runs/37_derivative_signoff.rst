37 The derivative's first sign-off
==================================

The derivative's layout of runs/36 (trial A1, final DEF SHA-256 ac3764488499) was signed off as
``voq_slice_d64`` by the sign-off command, and the project's checks ran on it. Three runs followed,
each on what the one before had found.

37a, the first look
-------------------

``signoff run signoff/voq_slice_d64.toml`` at 8 threads, started right after the final layout was
written, before its GDS and views existed, on bump feed points drawn from the same DEF with a
provisional macro figure of 1.371 mW for the 64x64 register files.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 205 s
    PASS  bench        15 of 15 items passed, 1832 s
    PASS  gatesim      24 of 24 items passed, 2004 s
    PASS  mutants      2 of 2 items passed, 2126 s
    PASS  ir           2 of 2 items passed, 2172 s
    ERROR drc          0 of 1 items passed, 80 s
            error run: files.gds: there is no file build/voq_slice_d64/final/voq_slice_d64.gds
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for voq_slice_d64: run once with --record, and commit it
    SIGNOFF FAIL voq_slice_d64 (not signed off): 26 passed; failed: drc, lvs, rebuilt, record

The four failures are inputs that did not exist yet: the GDS, the committed views and the level's
rows in ``runs/signoff.csv``. Every other group passed, the bench, gate-level runs, coverage and
mutants at 64 among them, with setup +152.9 ps and hold +8.0 ps (FF).

The project's checks on a copy of that layout found one miss. ``make LEVEL=voq_slice_d64
clock-report``:

.. code-block:: text

    lead u_slice.u_bank0.u_desc.u_ram/clk            28.4 ps before the register mean
    Error: clock_report.tcl, 182 macro clock pins outside the plan's window of 30.0 to 70.0 ps

The clock tree stage had placed that macro's gate 40.8 ps ahead on its placement estimate, with the
base's correction of 24 ps for the descriptor macros' clock wire. The extracted leads of the four
descriptor macros came 12.4, 7.5, 2.1 and 3.7 ps under their estimates, 6.4 ps on average, so on this
die the placement estimate overstates that wire by about 17.6 ps, not 24. The correction is now a
setting of each part (commit f34d519): 24 ps for the base, whose DEF does not change, and 17.6 ps for
the derivative. With it every macro clock pin lies 34.9 to 61.7 ps ahead (trial C1). The new tree
moved the route start too: the queue-state pair's M6 rose from 5.52 to 5.63 nets a 9-track cell and
setup at the flow's last stage fell from +135.6 to +107.7 ps, with no excess where detailed routing
starts. The C1 layout, final DEF SHA-256 fa5549480c47, is the derivative's layout from here on.

37b, the kept layout with the project's checks
----------------------------------------------

``make LEVEL=voq_slice_d64 signoff SIGNOFF_FLAGS=--record`` on the kept layout, with its GDS, views
and power file built by make.

.. code-block:: text

    ERROR power        0 of 1 items passed, 2186 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 2186 s
    ERROR goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL voq_slice_d64 (not signed off): 26 passed; failed: power, ir, goals

The power estimate gives each macro the specification's figure less the Liberty power of its least
busy instance. The 64x64 register files draw 2.318 mW each by their Liberty power at the workload,
over the 1.5 mW estimate, so their figure came out 0.000, which sign-off refuses, and without power
the goal on power less macros could not be judged. The estimate now leaves out a macro whose Liberty
power alone reaches the estimate (commit 30f5d0d). The base's power files change in a comment only.

Every other group passed, among them ``drc`` (the deck on 140 of the die's 697 windows, as sign-off
draws them, in 2,825 s) and ``lvs``, with setup +126.2 ps and hold +10.4 ps (FF). Every project
check of ``make signoff`` passed on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - 16 chains of 412 or 413 flops, shift clean
   * - Four-state reset, RTL and netlist
     - 0 unknown control outputs in 600 edges
   * - SLVT share
     - 5.49% of cells
   * - Bus plan
     - 126 segments over 100 um, table ``doc/bus_plan_table_d64.rst``
   * - Macro clock pins
     - 24 of 24 in the window, 34.9 to 61.7 ps ahead
   * - Latency with SDF, SS and FF
     - 8 and 5 cycles at both corners
   * - Route start
     - no excess where any detailed route starts
   * - Hold cells
     - 1,448, at most 1,500
   * - Timing model against the layout
     - largest difference 6.3 ps at SS, 5.7 at TT, 4.4 at FF
   * - Spare reach, floorplan check on the final layout and its bad inputs
     - pass
   * - Spare cells
     - 504 in 18 clusters, 1.95% of the 25,797 synthesized cells

We also scanned the strip of the final DEF at 0.5 um for the point farthest from a spare cluster's
centre, east-west and north-south distances added: 50.5 um, under the plan's 52.3 um. The same scan
reads 51.7 um on release 4.0's layout, whose record gives 51.9 um, so the scan is not exactly the
earlier measure. It was a one-off script and is not kept.

The hold cells stand 52 under their bound, closer than the base's 1,153. The flow repairs hold on
the derivative as on the base; we did not look further into why it needs more.

37c, the power figures recorded
-------------------------------

``signoff run signoff/voq_slice_d64.toml -j 8 --record`` on the same layout with the corrected power
file, to judge power and drop and to write the level's figures into ``runs/signoff.csv``.

.. code-block:: text

    PASS  power        3 of 3 items passed, 1978 s
    PASS  ir           2 of 2 items passed, 2199 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voq_slice_d64: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power at the workload is 79.7 mW, 17.18 mW of it outside the macros (goal at most 21.806 mW), and
the static drop is 0.97% on VDD and 1.50% on VSS. The record check is not applicable in a run that
writes the record. The release run judges the level against these rows (runs/38).

.. list-table::
   :header-rows: 1

   * - Figure
     - 37a, trial A1
     - 37c, kept layout
     - Target
   * - Setup, ``func`` at SS (ps)
     - +152.9
     - +126.2
     - at least 70 (goal)
   * - Hold at FF (ps)
     - +8.0
     - +10.4
     - at least 0
   * - Macro clock pins ahead of the register mean (ps)
     - 28.4 to 61.2
     - 34.9 to 61.7
     - 30 to 70
   * - Power less macros (mW)
     - 17.17
     - 17.18
     - at most 21.806
   * - Cell area (um2)
     - 5,191.7
     - 5,158.2
     - at most 6,125
   * - Static drop VDD, VSS
     - 1.52% (VDD, provisional macro figures)
     - 0.97%, 1.50%
     - at most 3%

CI on this state
----------------

``.ci/run`` on a clean clone of commit 7fdcfec with an empty ``HOME`` passed 23 of 23 steps in 1,345 s,
while run 37b used 8 threads beside it. Both function lanes, with 6 and 5 threads, took about 1,340 s,
the base lane 766 s and the 1.0 GHz bench 650 s. The function lanes now take 6 threads each and the
base lane 2 (commit 554f4d8). CI's time on idle cores with this split was not measured in this run.
