24 Release 2.0 candidate, recorded
==================================

``make signoff SIGNOFF_FLAGS=--record`` at 8 threads on the tree of commit 3c43f18, with the layout
that the flow built from it (final DEF SHA-256 87a478774eae). The layout carries the power measures
P1, P2, P3, P6 and P8 of the plan, the port stubs of the route stage and 10% of M4 held back for the
detailed router. The run wrote ``runs/signoff.csv`` (commit a92a949). Commit a92a949's flow rebuilds
the same final DEF, which we checked before the release run::

    PASS  equiv        6 of 6 items passed, 707 s
    PASS  faults       7 of 7 items passed, 431 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, record
    make signoff failed: clock-report

Every group of the sign-off command passed, the goals of power less macros and cell area among
them. Of the project's own checks, all passed but the clock report::

    Error: clock_report.tcl, 182 macro clock pins outside the plan's window of 30.0 to 70.0 ps:
    u_bank3.u_data_a.u_ram/clk 25.0 ps, u_bank3.u_data_b.u_ram/clk 29.2 ps

The other 22 macro clock pins lie 35.3 to 48.7 ps before the register mean. The macro branch chose
the feeds of bank 3's data macros 34.3 and 38.3 ps early on placement estimates. The ingress gates
then moved about 1,200 registers 40 ps early (P6), which lowered the register mean by about 6 ps,
and extraction took another 3 ps. Three changes were tried and not kept, each on a full layout: the
ingress branch ahead of the macro branch (bank 3's data macros 22.8 and 26.8 ps early at placement,
since the ingress branch buffers load the upper tree nets), a search of tree nets up to 300 um from
the gate, and the macro gates at size 4 with a BUFx16f and a branch point three quarters of the way
(33.5 to 37.1 ps at placement). The miss stands in ``signoff/pending``. Its cost is hold cells at the
macros' inputs: 297 of this layout's 1,308.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs/21)
     - Run 22
     - Run 24
   * - Power at the workload (mW)
     - 88.482
     - 88.925
     - 81.623
   * - Power less macros (mW)
     - 24.229
     - 24.674
     - 17.177, 70.9% of release 1.3's
   * - Clock, sequential, combinational (mW)
     - 2.780, 6.694, 14.754
     - 2.865, 6.667, 15.142
     - 2.347, 4.618, 10.212
   * - Cell area (um2)
     - 6,125
     - 6,227
     - 5,821
   * - Hold cells (seg_data)
     - 2,120 (714)
     - 1,652 (810)
     - 1,308 (443)
   * - Setup at SS, hold at FF (ps)
     - +101.0, +7.9
     - +52.2, +10.1
     - +73.5, +5.4
   * - Synthesised cells, placed cells
     - 32,021, 41,659
     - not run
     - 30,123, 37,870
   * - Static drop VDD, VSS
     - 1.53%, 1.30%
     - not run
     - 1.42%, 1.30%
   * - M6 over the queue-state pair where detailed routing starts
     - 5.7
     - not measured
     - 5.41
   * - Timing model against the layout, largest difference
     - 11.2 ps at SS, failed
     - not run
     - 6.0 ps SS, 5.3 TT, 4.2 FF

The spare cells stay 504 in 18 clusters, 1.67% of the synthesised cells, at the same centres; scan
has 16 chains of 466 or 467 flops. Throughput is 230.4 Gb/s each way, and the latencies are 8 and 5
cycles in the bench, at gate level and with SDF at SS and FF. The SLVT share is 1.55%.

By group, from ``scripts/power_groups.py`` on this run's ``power/instances.tsv``:

.. include:: 24_power_groups.rst

Against run 22, by measure, on the groups that each acts on:

.. list-table::
   :header-rows: 1

   * - Measure
     - Group
     - Run 22
     - Run 24
   * - P1
     - buffers kept from placement (rebuffer cells at the place stage)
     - 4,896
     - 463 in its first trial (runs/23)
   * - P2
     - bus repeaters of the write branches
     - 2.576 mW, 2,240 cells
     - none; the bank gates are among the synthesised logic
   * - P3
     - free-running flops
     - 1,764 flops, 2.310 mW
     - 362 flops, 0.595 mW
   * - P6
     - seg_data hold cells
     - 810
     - 443
   * - P8
     - bank 0's station flops; synthesised logic
     - 1.220 mW; 5.887 mW
     - 0.515 mW; 3.957 mW
   * - all
     - flops; clock tree buffers; placement and repair buffers
     - 6.627; 2.741; 5.351 mW
     - 4.577; 2.115; 5.212 mW

The measures overlap, so a group's change is not one measure's alone; runs/23 gives each trial's
own step. The macros' power rests on typical views and the specification's estimates.
