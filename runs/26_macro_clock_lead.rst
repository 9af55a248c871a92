26 Macro clock lead, recorded
=============================

``make signoff SIGNOFF_FLAGS=--record`` at 8 threads on the tree of commit bfb058c, with an empty
``build/``, from 01:15 to 02:01 by the session's clock on 2026-12-26. The flow built the layout from
the sources (final DEF SHA-256 f1bfd199e67f), and the run wrote ``runs/signoff.csv``. ::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 359 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, record
    latency-sdf SS max: PASS
    latency-sdf FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 1018 hold buffers, at most 1500
    make signoff passed

Every group of the sign-off command passed, the goals of power less macros and cell area among
them, and so did every own check of ``make signoff``: the clock report, which had failed in runs 24
and 25, passes with all 24 macro clock pins 41.5 to 64.7 ps before the register mean at SS.

Cause
-----

Run 24 left bank 3's data macros 25.0 and 29.2 ps before the register mean, under the plan's window
of 30 to 70 ps. The macro branch is chosen on placement estimates in the clock tree stage. A probe
of trial 1's clock tree database below (the clock path of each macro clock pin, and each candidate
feed tried in turn with its arrival and slew, on placement estimates) showed the following, with the
ingress branch and repair in place:

* The two gates stand at the die's east end, at x = 355 and 369 um, beside their macros' clock pins.
  Their own path runs from the root through the second level (``clknet_1_1_0_clk``, 130 ps at SS),
  the third (``clknet_2_2__f_clk``, 177 ps, nine loads and 44 ps of slew, with no room for a longer
  wire) and a leaf (234 to 237 ps), then the gate (27 ps) and the buffer that the tree builder put
  behind it (39 ps).
* No net of the tree within 150 um, fed directly or through one buffer at a quarter or half of the
  way, brought them nearer than 33 ps before the mean within the slew limit of 52 ps: fed directly,
  the nearest branch and tree nets gave 51 to 60 ps of slew and leads of 22 ps or less.
* Two buffers in a chain from the second level, a third and two thirds of the way, gave 46 and 49 ps
  before the mean with two BUFx12 and 36 ps of slew.
* The ingress branch, built after the macro branch, clocks about 1,200 registers 35 to 40 ps early
  and so lowers the register mean by about 6 ps; the macro branch had aimed at the mean before it.

Changes
-------

In ``flow/voq_slice/cts.tcl``, the macro branch (commit 924d0d1):

* aims at the register mean forecast for after the ingress branch, from the registers behind the
  three ingress gates and the leads that the ingress branch aims at;
* lets a gate whose own path leaves it more than 10 ps from the aimed lead try the tree's nets within
  150 um, the other gates' branch nets among them, and then its own path again through a chain of two
  buffers (BUFx8 or BUFx12).

In the flow and the route-start check (commits 4035553 and b718e74): on the first trial's layout the
route stage's global routes left no excess and no congestion marker, and the router said nothing of
excesses, so ``make route-start`` could not decide and failed, as it must. Each stage now states the
markers that the database holds after each global route, the check reads that statement, and
``make route-start-silent-fault`` shows that it still fails on the trial's log without it.

Trials
------

Both trials ran the clock tree, route and ECO stages in a work tree from run 25's placement, whose
inputs were unchanged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Bank 3's data macros at placement (lead, ps)
     - Result
   * - 1
     - forecast mean; nearby search with the branch nets, for gates outside the window only
     - 29.3 and 32.9
     - not kept: their nearby nets brought nothing nearer
   * - 2
     - as 1, the search for every gate more than 10 ps from the aim, and the chain of two buffers
     - 48.4 and 50.3 (all 24 pins 43.1 to 54.8)
     - kept; this run's layout

Three earlier tries, recorded in runs/24, were not kept: the ingress branch ahead of the macro
branch, a search up to 300 um, and larger macro gates with a BUFx16f.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - Macro clock pins before the register mean at SS
     - 25.0 to 48.7 ps, 22 of 24 in the window
     - 41.5 to 64.7 ps, 24 of 24
   * - Bank 3's data macros, A and B
     - 25.0, 29.2 ps
     - 59.4, 62.8 ps
   * - Register mean late arrival at SS, by the clock report
     - 331.9 ps
     - 333.4 ps
   * - Hold cells: all, seg_data, macro, scan, other
     - 1,308, 443, 297, 19, 549
     - 1,018, 494, 93, 18, 413
   * - Setup at SS, hold at FF (sign-off)
     - +73.5, +5.4 ps
     - +87.8, +9.9 ps
   * - Power less macros; total (mW)
     - 17.177; 81.623
     - 17.527 (72.3% of release 1.3's); 81.971
   * - Clock, sequential, combinational (mW)
     - 2.347, 4.618, 10.212
     - 2.390, 4.621, 10.516
   * - Placement and repair buffers; clock tree buffers (mW)
     - 5.212 (4,181 cells); 2.115 (563)
     - 5.482 (4,313); 2.166 (573)
   * - Cell area, placed cells
     - 5,821 um2, 37,870
     - 5,863 um2, 37,737
   * - SLVT share
     - 1.55%
     - 4.09%
   * - Port registers from the mean (sign-off, SS); clock slew at TT
     - 45.2 ps; 30.7 ps
     - 40.5 ps; 30.2 ps
   * - Static drop VDD, VSS
     - 1.42%, 1.30%
     - 1.42%, 1.30%
   * - M6 over the queue-state pair where detailed routing starts
     - 5.41
     - 5.30
   * - Timing model against the layout, largest difference at SS, TT, FF
     - 6.0, 5.3, 4.2 ps
     - 6.0, 5.3, 4.2 ps
   * - Write bus, worst setup at SS (bus plan)
     - 321.6 ps
     - 293.1 ps

The macros now take their clock about 15 ps earlier on average, which the plan means: their input
hold needs a fifth of the cells, and the write paths to the macros pay the lead. Route-stage repair
met those paths with larger and faster cells, which raised the SLVT share and the repair buffers'
power; the power goal keeps 4.3 mW of room. The spare cells stay 504 in the same 18 clusters, scan
has 16 chains of 466 or 467 flops, throughput is 230.4 Gb/s each way, and the latencies are 8 and 5
cycles in the bench, at gate level and with SDF at SS and FF. By group, from
``scripts/power_groups.py`` on this run's ``power/instances.tsv``:

.. include:: 26_power_groups.rst

The placement estimate came about 6 ps under the extracted register mean here, and overstated most
macro clock arrivals by 5 to 8 ps, so the leads came out about 10 ps larger than aimed; the largest,
bank 3's check macro at 64.7 ps, is 5.3 ps inside the window's far edge. This is listed in the README
as a weakness.
