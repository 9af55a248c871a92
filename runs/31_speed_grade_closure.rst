31 The 1.0 GHz grade with the spare-cell reserve
================================================

Release 2.0's layout met 1.0 GHz with +8.0 ps of setup slack at SS, and 40 endpoints kept less than
the 70 ps that the base reserves for a metal-only change (runs/28). We made 1.0 GHz a sign-off level
of its own, ``voq_slice_1ghz``, and implemented the layout against its constraints, with setup repair
in every stage aimed at the reserve (``repair_timing -setup_margin``, 70 ps). The RTL did not change.
The 900 MHz level, ``voq_slice``, is judged on the same layout. Run 31 recorded both levels on the
candidate; the release run judges both with every group (runs/32).

Four trials were laid out in folders of their own, each with ``make gds FLOW_BUILD=<folder>`` at 8
threads, on the tree of the commit named in the table. Each took under 3 minutes from synthesis to
GDS. Trial 31a's layout was judged by sign-off's ``slack``, ``clocks`` and ``electrical`` groups at
1.0 GHz, trial 31c's by a whole sign-off run of the 1.0 GHz level, and every trial by the project's
clock report and hold-cell count. Trial 31d is the layout of release 3.0 (final DEF SHA-256
e0b6876b5c6c). The flow rebuilt it in ``build/`` byte for byte.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Result
   * - 31a
     - bceaed3
     - constraints and repair at 1.0 GHz with the 70 ps reserve
     - Setup +94.9 ps at SS and 1.0 GHz in sign-off's ``slack``. ``clocks`` and ``electrical``
       pass. 1,076 hold cells. The clock report fails at bank 0's check macro, 72.6 ps before the
       register mean, over the plan's window of 30 to 70 ps.
   * - 31b
     - 1b91c65 and an aim of 42 ps
     - macro branch aimed 42 ps before the mean, not 50
     - Macro leads 31.2 to 54.5 ps. 1,599 hold cells (seg_data 1,072, macros 106), over the bound
       of 1,500. Cell area 6,070 um2.
   * - 31c
     - b148f4b
     - macro branch aimed 46 ps before the mean
     - Macro leads 42.0 to 67.0 ps. 1,090 hold cells. A whole sign-off run of the 1.0 GHz level
       failed ``electrical`` on one pin (below), and ``rebuilt`` and ``record``, since no views and
       no recorded row existed yet.
   * - 31d
     - 50cb162
     - a third ECO round repairs slew and capacitance to 20% inside their limits
     - Two cells resized. The layout of release 3.0.

The flow's own figures at the end of the ECO stage, on its extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - 31a
     - 31b
     - 31c
     - 31d
   * - Setup WNS at SS, 1.0 GHz (ps)
     - +95.8
     - +109.8
     - +97.1
     - +97.1
   * - Hold WNS at FF (ps)
     - +10.1
     - +10.1
     - +9.8
     - +9.8
   * - Cells, without taps and fill
     - 39,434
     - 40,260
     - 39,959
     - 39,959
   * - Cell area (um2)
     - 5,959.5
     - 6,070.1
     - 6,017.0
     - 6,017.0
   * - SLVT share
     - 8.5%
     - 10.1%
     - 10.2%
     - 10.2%
   * - Hold cells (seg_data, macros, scan, other)
     - 1,076 (709, 15, 39, 313)
     - 1,599 (1,072, 106, 42, 379)
     - 1,090 (426, 6, 35, 623)
     - 1,090
   * - Macro clock leads, extracted (ps)
     - 43.9 to 72.6
     - 31.2 to 54.5
     - 42.0 to 67.0
     - 42.0 to 67.0
   * - Ingress branch
     - moved, 31.4 ps on the estimate
     - moved, 35.5 ps
     - left on its leaves
     - left on its leaves

What failed, and why
--------------------

Macro window (31a). The macro branch aims on placement estimates. The extracted leads came out 44 to
73 ps for an aim of 50 ps, about 10 ps larger on average, as in run 26, and up to 24 ps larger at bank
0's data and check macros, which the branch fed through a chain of three buffers. An aim of 42 ps
(31b) put every pin in the window but moved the macro clocks and the ingress branch so that the
hold cells rose to 1,599. An aim of 46 ps (31c) puts the pins 42.0 to 67.0 ps early and keeps 1,090
hold cells. The farthest, ``u_link1``'s write port, lies 3.0 ps inside the window's far edge.

Ingress branch (31c). The ingress gates stay on their leaves in 31c, because the moved write gate
ended 6.7 ps after the earlier beat gate. The seg_data inputs then take 426 hold cells, fewer than in
31a (709), where the second beat gate reached only 15 ps of its 35 ps aim. The branch's cap of 40 ps
(review W1) therefore costs no hold cells on this layout. ``make cts-lead-fault`` aimed the beat
gates 48 ps early on 31a's placed layout, and the stage stopped with a lead of 62.2 ps over the cap,
as it must.

Slew at a port (31c). Sign-off's ``electrical`` group failed on one pin::

    FAIL  electrical   11 of 13 items passed, 1838 s
            fail slew/func/SS: 1 pins over; worst hold37694/Y 0.3417 ns (at most 0.32)

The hold cell ``hold37694`` (HB1xp67) drives the output ``reg_rdata[27]`` over 87 um from the logic
strip to the south edge. The flow's extraction gave its wire 10.2 fF and read 285 ps, 89% of the
limit, so the second ECO round, which repairs to 10% inside the limits, left it. Sign-off's own
extraction gave the wire 13.3 fF, among it a coupling to a clock pin, and read 342 ps. The ECO
stage now always runs a third round that repairs slew and capacitance alone to 20% inside the limits.
In 31d it resized two cells, ``hold37694`` to a BUFx2 at 88 ps.

Setup groups at 1.0 GHz
-----------------------

Each group that kept less than 70 ps at 1.0 GHz in the study of runs/28 has its worst endpoint below,
before on release 2.0's layout and after on 31d's. The groups are those of ``make worst-paths``.
The cause of every shortfall was the same: the layout had been repaired against 1.111 ns, and repair
stops at zero slack, so paths with a little slack at 900 MHz were left as synthesis mapped them. At
1.0 GHz with the reserve as its margin, repair sized and swapped the critical cells, took them to
SLVT where that helped, and buffered the shared decode nets. No group needed a change of RTL, of
the floorplan or of the clock.

.. list-table:: Worst functional setup slack at SS and 1.0 GHz by group (ps)
   :header-rows: 1

   * - Group
     - Release 2.0 (runs/28)
     - 31d
     - Worst path in 31d, and what repair did
   * - ``u_qstate*``, read clock gates
     - +8.0
     - +123.8
     - ``u_flush.wait_count[1]`` to ``u_qstate0.u_rgate.u_icg/ENA``, 17 cells, 13 of them SLVT. The
       shared decode net that cost 82 ps with 25 loads on an OR3x2 costs 65 ps with 20 loads on an
       SLVT OR3x2, and the OA332x2 with 11 loads left the path. The gate stays on the macro branch,
       since its early clock meets the macros' input hold.
   * - inputs ``seg_``
     - +21.7
     - +114.5
     - ``seg_dest[0]`` to ``u_ingress.drop_early``, 16 cells, all SLVT. ``seg_valid`` to
       ``seg_ready``, the study's path, keeps +133.3 ps with its 13 cells in SLVT.
   * - ``u_egress``
     - +29.3
     - +134.4
     - ``stored_data[442]`` to ``frm_error``. The two FAx1 cells used as XOR gates stay (136.9 and
       89.4 ps), since the kit has one size of them; repair sized and swapped the rest.
   * - ``u_age``
     - +36.8
     - +148.1
     - ``next_group[1]`` to ``sch_age[9]``, 20 cells, 12 SLVT. The group decode now drives its 44
       loads through a separate BUFx3 (65.4 ps).
   * - out of macros
     - +43.2
     - +135.5
     - bank 0's descriptor macro to ``u_age.reload_age[0]``: the macro's 239.8 ps, then 22 cells, all
       but one SLVT
   * - ``u_regs``
     - +44.3
     - +124.2
     - ``grant_empty_event`` to ``g_counter[4].count[31]``, 30 cells, 28 SLVT
   * - ``u_queue_ctrl``
     - +52.2
     - +165.5
     - ``step_queue[1]`` to ``g_entry[3].stamp[11]``, 18 cells, 14 SLVT; the class select reaches
       the entries through two repair buffers of 21 and 18 loads
   * - into macros
     - +62.7
     - +176.0
     - ``u_flush.wait_count[0]`` to ``u_qstate0.u_ram/ren_in``. Bank 0's descriptor write, the
       study's path through a hold cell at the macro pin, keeps +322.8 ps.
   * - ``u_freelist``
     - +66.7
     - +133.0
     - ``count[9]`` to ``count[10]``, 19 cells; the AND5x1 of the pop against the splice is SLVT
       (74.8 ps)

No endpoint of the 18,630 keeps less than 70 ps at 1.0 GHz, against 40 on release 2.0's layout.
Repair spent 10.2% of the cells in SLVT, against 4.1%, and 154 um2 more cells, 6,017 um2 against
the goal of 6,125. The paths were read in sign-off's timer from its own parasitics of trial 31c,
which has the same cells on these paths as 31d, with ``report_checks`` from and to each group's worst
pins.

Sign-off
--------

Four sign-off runs judged the candidates, at 8 or 4 threads: 31a's timing groups, a whole run of
the 1.0 GHz level on 31c, and a record run of each level on 31d. The whole run of the 1.0 GHz level on
31c's layout, before the third ECO round, ended::

    FAIL  electrical   11 of 13 items passed, 1838 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 2924 s
    SIGNOFF FAIL voq_slice_1ghz (not signed off): 27 passed; failed: electrical, rebuilt, record

``rebuilt`` failed because no views had yet been built for the new layout, and ``record`` because
``runs/signoff.csv`` had no row for the new level. Every other group passed, among them ``drc``,
``lvs``, ``equiv``, ``gatesim``, ``mutants`` (30 of 30 and 20 of 20), ``coverage`` (100% of lines and
branches), ``clocks`` (port registers 31.2 ps from the mean against 50), ``ir`` (VDD 1.56%, VSS
1.44%) and ``goals``.

On 31d's layout, ``signoff run ... --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals`` for each level wrote
``runs/signoff.csv`` (commit 2b5af68)::

    figures: ... power_mw=82.365 period_ns=1.111 setup_slack_ns=0.17779 hold_slack_ns=0.004242 ... power_less_macros_mw=17.926
    figures: ... power_mw=91.507 period_ns=1 setup_slack_ns=0.11449 hold_slack_ns=0.004242 ... power_less_macros_mw=19.905

The project's checks of ``make signoff`` but ``worst-paths``, which needs whole runs, passed on
31d's layout in ``build/``: scan shift, four-state reset, SLVT share (10.17%), bus plan and its
summary, clock report (42.0 to 67.0 ps), table bound, latency with SDF at both grades (8 and 5
cycles at SS and FF, no violation of 321,358 timing checks on 39,979 instances), route start, hold
cells (1,090), views-compare (6.1, 5.4 and 4.3 ps) and spare reach. ``make eco-base-check-fault``
and ``make metal-eco-fault`` rejected their bad inputs on the placed layout, which all four trials
share.

.. list-table:: Release 2.0's layout (runs/26 to 30) against 31d
   :header-rows: 1

   * - Figure
     - Release 2.0
     - 31d
   * - Setup WNS at SS, 900 MHz (ps)
     - +87.8
     - +177.8
   * - Setup WNS at SS, 1.0 GHz (ps)
     - +11.9, by hand in sign-off's timer (runs/28)
     - +114.5
   * - Hold WNS at FF (ps)
     - +9.9
     - +4.2
   * - Port registers from the mean at SS (ps)
     - 40.5
     - 31.2 (31c)
   * - Power less macros, 900 MHz and 1.0 GHz (mW)
     - 17.527, not measured
     - 17.926, 19.905
   * - Cell area (um2)
     - 5,863
     - 6,017
   * - Hold cells
     - 1,018
     - 1,090
   * - SLVT share
     - 4.1%
     - 10.2%
   * - Macro clock leads (ps)
     - 41.5 to 64.7
     - 42.0 to 67.0
   * - Timing model against layout, SS, TT, FF (ps)
     - 6.0, 5.3, 4.2
     - 6.1, 5.4, 4.3

Hold at FF fell to +4.2 ps, on the input ``seg_len[2]``. With the ingress branch on its leaves, the
capture register is clocked 34.8 ps after the register that the input budget counts from, and the
input buffer and one hold cell carry the path. The release run (runs/32) judges the same layout with
every group.

Not checked
-----------

* Trial 31b was not judged by sign-off. Before the release run, 31d was judged only by the groups
  of the record runs and the own checks; its layout differs from 31c's in two resized cells.
* The figures of trials 31a to 31d are sign-off's. The release 2.0 column of the group table comes
  from the retired study's timer, which read +8.0 ps where sign-off's timer read +11.9 ps.
* On 31d, sign-off's ``electrical``, ``clocks``, ``drc``, ``lvs``, ``ir`` and ``equiv`` groups ran
  only in the release run (runs/32), where they passed at both levels, the repaired pin at
  ``reg_rdata[27]`` among them. The 900 MHz level ran whole only there.
* Figures into and out of the macros rest on their typical view with a 10% derate, and are estimates.
