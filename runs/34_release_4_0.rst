34 Release 4.0
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 6bf10b1 with an empty ``build/``,
at 8 threads, from 15:42 to 17:23 by the session's clock on 2026-12-26 (100 minutes). The flow built
the layout from the sources and gave the final DEF of run 33's kept trial A8, SHA-256 6868ab988b06,
byte for byte. The sign-off command judged it twice, as ``voq_slice`` at 900 MHz and then as
``voq_slice_1ghz`` at 1.0 GHz, with the release bars, and the project's checks followed. Excerpts of
the run's output::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 513 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN-SHIFT PASS
    slvt-share: pass
    latency-sdf 900mhz SS max: PASS
    latency-sdf 900mhz FF min: PASS
    latency-sdf 1ghz SS max: PASS
    latency-sdf 1ghz FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 1153 hold buffers, at most 1500
    die 414.126 by 169.020 um, aspect 2.4502, 69996 um2
    row gaps 14.00 0.00 7.00 0.00 18.50 0.00 18.55 0.00 7.00 0.00 14.02
    M7: 2157 reserved tracks of 6471
    floorplan check: pass
    FAIL outline: aspect 2.3480, expected at least 2.45
    the floorplan check (placed) rejected release 3.0's outline, as it must
    FAIL outline: aspect 2.3480, expected at least 2.45
    the floorplan check (final) rejected release 3.0's outline, as it must
    the floorplan check rejected the faulty floorplan, as it must
    make signoff passed

Both levels passed every group with the release bars. ``record`` found every figure of
``runs/signoff.csv`` as commit 0cbb7a1 recorded it from the same layout, and ``rebuilt`` found the
committed abstract and timing models equal to the rebuilt ones. Every project check of ``make
signoff`` passed: scan shift, four-state reset, SLVT share, bus plan, clock report, table bound,
latency with SDF at SS and FF at both grades, route start, hold cells, views-compare, worst paths,
spare reach, and, new in this release, the floorplan check on the final layout and its bad inputs.
The clone's tree was left unchanged but for the bus-plan table's header, which names the commit and
time it was made from; that table is committed as the run wrote it (commit a144045).

The deck of sign-off's ``drc`` ran on 143 of the die's 714 windows, as sign-off draws them, and
found no violation there; 73,756 markers of 13 rules that stock blocks break too are not judged
(sign-off's own note). ``lvs`` traced the GDS's metal and vias to the cells' pins, since the kit has
no LVS deck: no short, no open of 43,928 nets, every port labelled.

Release 3.0 against release 4.0
-------------------------------

Release 3.0's figures are run 32's. The outline is the only planned change; the others follow from
the new layout. Nothing missed its target in this run, so no group needed a fix here; the misses of
the trials (the ingress cap, the excesses after the incremental update) and their causes and fixes
are in runs/33.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 32)
     - Release 4.0 (run 34)
     - Target
   * - Die (um), aspect, area (um2)
     - 405.108 by 172.530, 2.348, 69,893
     - 414.126 by 169.020, 2.450, 69,996
     - aspect at least 2.45, at most 70,000
   * - Station channels of banks 0 to 3 (um)
     - 14.0 each
     - 14.0, 18.5, 18.55, 14.0
     - added width where the data flow crowds (plan)
   * - Functional setup WNS at SS, 1.0 GHz and 900 MHz (ps)
     - +114.5, +177.8
     - +123.2, +176.8
     - at least 70 at 1.0 GHz (goal), 0 at 900 MHz
   * - Hold WNS at FF (ps)
     - +4.2, ``seg_len[2]`` input
     - +6.3, the scan link ``spare_2_1_1`` to ``spare_2_1_2``
     - at least 0
   * - Port registers from the register mean at SS (ps)
     - 31.2
     - 11.6
     - at most 50.0 at 1.0 GHz
   * - Clock-pin slew at TT (ps)
     - 29.2
     - 32.9
     - at most 60
   * - Macro clock pins before the register mean at SS (ps)
     - 42.0 to 67.0
     - 39.4 to 66.2
     - 30 to 70
   * - Hold cells
     - 1,090
     - 1,153
     - at most 1,500
   * - SLVT share of cells
     - 10.17%
     - 11.43%
     - at most 25%
   * - Standard-cell area (um2), placed cells
     - 6,017, 39,959
     - 6,049.5, 40,312
     - at most 6,125
   * - Power less macros, 900 MHz and 1.0 GHz (mW)
     - 17.926, 19.905
     - 18.073, 20.067
     - at most 21.806 and 24.23
   * - Total power, 900 MHz and 1.0 GHz (mW)
     - 82.37, 91.51
     - 82.50, 91.66
     - estimate
   * - Static drop VDD, VSS at 900 MHz
     - 1.40%, 1.30%
     - 1.36%, 1.29%
     - at most 3%
   * - Static drop VDD, VSS at 1.0 GHz
     - 1.56%, 1.44%
     - 1.51%, 1.44%
     - at most 3%
   * - Global-route excess where detailed routing starts, route stage and ECO rounds
     - 0, 0
     - 0 (after the full reroute), 0
     - 0
   * - M6 over the queue-state pair, nets a 9-track cell (run 31 and run 33)
     - 5.37
     - 5.31
     - at most 5.7
   * - Farthest point of the strip from a spare cluster (um)
     - 52.3
     - 51.9
     - at most 52.3
   * - Wire (m)
     - 1.143
     - 1.141
     - none
   * - Timing model against the layout, SS, TT, FF (ps)
     - 6.1, 5.4, 4.3
     - 5.9, 4.9, 4.0
     - within 10
   * - DRC, LVS
     - clean
     - clean
     - clean

The die is 9.0 um wider and 3.5 um lower, and the strip above the macro row 13 rows lower. The
1.0 GHz slack grew by 8.7 ps: its worst path moved from a ``seg_`` input (+125.8 ps now, against the
same budget) to a register path into the read clock gate of ``u_qstate1``. The port registers lie
closer to the mean than in release 3.0; this run did not look into why. The macro leads moved within
their window and stay 3.8 ps inside its far edge, at ``u_link0``'s read port. The cell area and the
hold cells grew by 0.5% and 63 cells.

Worst functional setup slack at SS by interface (ps), ``scripts/worst_paths.py`` over every
endpoint of each level's ``sta.tsv`` in this run:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz
     - 900 MHz
     - Gain
   * - inputs ``seg_``
     - +125.8
     - +191.8
     - 66
   * - inputs ``sch_``
     - +125.8
     - +176.8
     - 51
   * - inputs ``lnk_``
     - +164.6
     - +225.6
     - 61
   * - inputs ``frm_``
     - +230.5
     - +286.5
     - 56
   * - inputs ``scan_``
     - +234.5
     - +295.5
     - 61
   * - inputs ``reg_``
     - +266.0
     - +327.0
     - 61
   * - outputs ``frm_``
     - +179.9
     - +235.9
     - 56
   * - outputs ``sch_``
     - +202.1
     - +253.1
     - 51
   * - register to register
     - +123.2
     - +234.2
     - 111

Worst paths, quoted by ``make worst-paths`` from this run's reports:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slack (ps)
     - Start and end
   * - 1.0 GHz, setup at SS, ``func``
     - +123.2
     - ``u_flush.wait_count[1]`` to the read clock gate of ``u_qstate1``, 17 steps, the largest the
       scan flop's output (75.7 ps) and two OA332 gates (66.3 and 57.4 ps)
   * - 900 MHz, setup at SS, ``func``
     - +176.8
     - ``sch_grant_valid`` (600 ps budget) to ``u_grant.slot_queue[0][7]``, 10 steps, the largest an
       AO32x2 (52.7 ps) and the input's buffer, an HB2xp67 (43.4 ps)
   * - both, setup at SS, ``shift``
     - +603.8
     - ``rst_n`` to ``u_reset_sync.stage1``, the 1 ns bound
   * - both, hold at FF, both modes
     - +6.3
     - the scan link from spare flop ``spare_2_1_1`` to ``spare_2_1_2``, whose capture clock arrives
       25.7 ps after its launch clock

Static drop by the east bump column
-----------------------------------

The east VDD bump column keeps two of its three M9 straps (plan, Power grid). Sign-off's voltage maps
of this run were read with ``scripts/drop_worst.py --band``, over the strip from 400 um to the east
edge, under that column, and over the strip from the west edge to 25 um, under the west VDD column,
which keeps all three straps:

.. list-table::
   :header-rows: 1

   * - Rail and grade
     - x 0 to 25 um: points, mean, worst
     - x 400 um to the east edge: points, mean, worst
     - Worst of the die
   * - VDD, 900 MHz
     - 7,483, 1.69 mV, 4.25 mV at an input buffer (1.5, 106.1)
     - 4,836, 1.15 mV, 2.13 mV at an output buffer (412.7, 96.9)
     - 9.53 mV (1.36%) at ``u_qstate0``
   * - VDD, 1.0 GHz
     - 7,483, 1.88 mV, 4.72 mV
     - 4,836, 1.27 mV, 2.36 mV
     - 10.59 mV (1.51%) at ``u_qstate0``
   * - VSS, 900 MHz
     - 7,483, 1.62 mV, 7.08 mV at ``u_bank0.u_data_a``
     - 4,836, 0.68 mV, 1.78 mV at an output buffer (412.7, 86.4)
     - 9.04 mV (1.29%) at ``u_qstate0``
   * - VSS, 1.0 GHz
     - 7,483, 1.80 mV, 7.86 mV
     - 4,836, 0.76 mV, 1.98 mV
     - 10.05 mV (1.44%) at ``u_qstate0``

Under the east column the mean VDD drop is two thirds of that under the west column, which keeps its
three straps, and the worst VDD drop there is half the west strip's and under a quarter of the die's
worst. The worst points there are output buffers at the east edge. VSS has no column in that strip
(its easternmost, at 385.58 um, keeps three straps) and reads lower still. The worst drop of both
rails stays at the queue-state file ``u_qstate0``, as in every release since 1.2.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit a144045, which differs from 6bf10b1 in
notes, the bus-plan table's header and ``scripts/drop_worst.py`` (a report script that no build step
runs), passed 15 steps of 15 in 560 s by its own count, 566 s with its package installs, after this
run, on otherwise idle cores. Run 32's CI took 1,248 s. The table-bound check, 601 s of the base
lane there, no longer runs in CI (``scripts/ci.sh`` gives the reason), and the function lane of
``voq_slice`` now has 10 threads and the base lane 3. The function lane set the time: bench 461 s,
coverage 520 s and mutants 558 s from its start, against 1,248 s in run 32. How much of that gain
comes from the two more threads and how much from the base lane's shorter load was not measured. The
second level's bench took 495 s in its own lane, and the base lane's early checks 208 and 187 s.
