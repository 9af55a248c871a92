28 Speed grade at 1.0 GHz
=========================

A chip that clocks the slice at 1.0 GHz gets 512 bits every 2 ns, 256 Gb/s each way. We timed
release 2.0's routed database at a period of 1.000 ns to find what stands in the way, without a
change to the design, its constraints or its flow. The command was::

    make speed-grade CHECKS_BUILD=<own folder> CHECKS_LAYOUTS=<rebuild>/voq_slice \
        SIGNOFF_OUT=<rebuild>/signoff/voq_slice

at 4 threads, on the tree of commit e8e0bff with the study's scripts added, at 03:57 by the session's
clock on 2026-12-26. The inputs were release 2.0's clean rebuild and its sign-off run (run 27, final
DEF SHA-256 f1bfd199e67f): the final database, sign-off's extracted ``SS.spef`` and ``FF.spef``, and
sign-off's own timing facts at 1.111 ns for the comparison. The cell libraries are the flow's SS and
FF files and the macros' Liberty, one corner a session. The four sessions and the report took 16 s.

The 1.0 ns constraints are not committed. ``scripts/speed_grade.py sdc`` copies
``constraints/voq_slice.sdc`` into the build folder and substitutes the functional branch's period
and its budget dictionary, each found by a pattern that must match exactly once, and stops if any
other line changed. Every budget keeps its share of the period: ``seg_`` 450 to 405 ps, ``lnk_``
500 to 450, ``frm_`` 550 to 495, ``sch_`` 600 to 540, ``reg_`` and ``scan_`` 500 to 450. The derates,
the SRAMs' doubled derate, the uncertainties, the ``rst_n`` bound and its false hold path are the
committed lines. A diff of the two files shows those two lines and nothing else.

Result
------

Nothing fails. At SS the worst setup slack at 1.0 ns is +8.0 ps, no endpoint of 18,630 fails, and
hold at FF stays at +9.9 ps. What stands closest is margin: the read clock gates of the queue-state
pair have 8.0 and 14.6 ps, and 40 endpoints have less than the 70 ps that a spare-cell change at full
reach costs (plan, Spare cells), against none at 1.111 ns. The worst path is a register to a clock
gate's enable, so the block would time at about 992 ps, 1.008 GHz, where that path runs out. Port
budgets shrink with the period, so the ports do not set that limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.111 ns
     - 1.000 ns
   * - Setup WNS at SS (ps)
     - +87.7
     - +8.0
   * - Setup TNS at SS (ps)
     - 0
     - 0
   * - Failing setup endpoints at SS
     - 0
     - 0
   * - Setup endpoints under 70 ps at SS
     - 0
     - 40
   * - Hold WNS at FF (ps)
     - +9.9
     - +9.9
   * - Failing hold endpoints at FF
     - 0
     - 0
   * - Hold WNS at SS (ps)
     - +26.9
     - +26.9
   * - Port registers from the register mean at SS, against sign-off's 5% of the period
     - 40.5 against 55.6 ps
     - 40.5 against 50.0 ps
   * - Throughput each way
     - 230.4 Gb/s
     - 256.0 Gb/s

The port register figure is sign-off's own at 1.111 ns (run 27). The clock tree does not move with
the period, so it stands at 1.0 ns as well.

Reproduction of sign-off
------------------------

The same script with the committed constraints gives sign-off's worst slacks within 0.13 ps, and the
same endpoints. ``make speed-grade`` stops if a worst slack here is more than 1 ps from sign-off's.

.. list-table::
   :header-rows: 1

   * - Check at 1.111 ns
     - Here (ps)
     - Sign-off (ps)
     - Endpoints, all in both
     - Endpoints more than 1 ps apart
     - Range of endpoint differences (ps)
   * - setup at SS
     - +87.72
     - +87.75
     - 18,630
     - 1,500
     - -37.9 to +0.3
   * - hold at FF
     - +9.93
     - +9.92
     - 18,629
     - 1,322
     - -22.2 to +0.7
   * - hold at SS
     - +26.88
     - +27.01
     - 18,629
     - 1,390
     - -37.6 to +0.7
   * - setup at FF
     - +277.31
     - +277.36
     - 18,630
     - 1,375
     - -22.3 to +0.7

Endpoint by endpoint our timer is never more than 0.7 ps kinder than sign-off's, and up to 38 ps
harsher. We traced two causes by hand in both timers:

* Output ports. An output budget counts from the reference register's clock pin. Our timer takes the
  capture edge there at its early arrival (289.5 ps at SS) with 16.0 ps of reconvergence credit, and
  sign-off's timer at its late arrival (336.7 ps) without credit. The 674 output endpoints are
  therefore 19 to 38 ps harsher here, so the output groups below are on the safe side.
* Cells with state-dependent arcs. Our timer takes the slowest of them. The B1 to Y arc of
  ``_30828_`` (AO32x1) on the worst path is 33.4 ps here and 30.0 ps in sign-off's timer, so the
  queue-state clock-gate enables are 3.9 and 4.5 ps harsher than sign-off's. A hand run of the
  1.0 ns constraints in OpenROAD 26Q2, the timer that sign-off runs, on sign-off's copy of the layout
  gave +11.9 ps of setup slack at SS, against our +8.0. That run is not part of the make target.

Setup endpoints by group at 1.0 ns
----------------------------------

A path counts once, in the first group that fits: from an input port, to an output port, into a
macro pin, out of a macro's clock or output, or else by the unit of its end register. Endpoints in
a macro wrapper (``u_qstate*``, ``u_link*``) are the enables of the macros' clock gates. ``top``
holds the spare flops. Figures are from the report of ``make speed-grade``.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Failing
     - Under 70 ps
     - Worst (ps)
   * - input ``seg_``
     - 577
     - 0
     - 4
     - +21.7
   * - input ``lnk_``
     - 145
     - 0
     - 0
     - +91.5
   * - input ``frm_``
     - 1
     - 0
     - 0
     - +214.7
   * - input ``sch_``
     - 19
     - 0
     - 0
     - +72.1
   * - input ``reg_``
     - 23
     - 0
     - 0
     - +282.4
   * - input ``scan_``
     - 16
     - 0
     - 0
     - +196.8
   * - input ``rst_n`` (bound of 1 ns)
     - 1
     - 0
     - 0
     - +601.7
   * - output ``seg_``
     - 1
     - 0
     - 0
     - +222.8
   * - output ``lnk_``
     - 1
     - 0
     - 0
     - +175.0
   * - output ``frm_``
     - 298
     - 0
     - 0
     - +166.8
   * - output ``sch_``
     - 325
     - 0
     - 0
     - +160.1
   * - output ``reg_``
     - 33
     - 0
     - 0
     - +289.9
   * - output ``scan_``
     - 16
     - 0
     - 0
     - +117.1
   * - register ``top``
     - 35
     - 0
     - 0
     - +757.0
   * - register ``u_age``
     - 2,737
     - 0
     - 9
     - +36.8
   * - register ``u_bank*``
     - 2,335
     - 0
     - 0
     - +101.2
   * - register ``u_egress``
     - 1,867
     - 0
     - 1
     - +29.3
   * - register ``u_flush``
     - 143
     - 0
     - 0
     - +769.8
   * - register ``u_freelist``
     - 128
     - 0
     - 1
     - +66.7
   * - register ``u_grant``
     - 32
     - 0
     - 0
     - +311.9
   * - register ``u_ingress``
     - 1,867
     - 0
     - 0
     - +161.7
   * - register ``u_link*``
     - 4
     - 0
     - 0
     - +143.8
   * - register ``u_qstate*``
     - 4
     - 0
     - 2
     - +8.0
   * - register ``u_queue_ctrl``
     - 1,885
     - 0
     - 10
     - +52.2
   * - register ``u_read_chain``
     - 8
     - 0
     - 0
     - +274.8
   * - register ``u_regs``
     - 759
     - 0
     - 4
     - +44.3
   * - register ``u_reset_sync``
     - 3
     - 0
     - 0
     - +554.9
   * - register ``u_timebase``
     - 36
     - 0
     - 0
     - +282.6
   * - into macros
     - 2,990
     - 0
     - 5
     - +62.7
   * - out of macros
     - 2,341
     - 0
     - 4
     - +43.2

Ten worst paths at 1.0 ns
-------------------------

Cells are counted on the data path; the steps are the three largest, each a cell (instance and
master) or a wire, from the report of ``make speed-grade``.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Cells / wires (ps)
     - Largest steps (ps)
   * - +8.0
     - ``u_timebase.write_phase``
     - ``u_qstate1.u_rgate.u_icg/ENA``
     - 16
     - 726 / 37
     - ``_30757_`` OR3x2 82.0, ``write_phase`` SDFHx3 77.0, ``_30728_`` OA332x2 72.8
   * - +14.6
     - ``u_timebase.write_phase``
     - ``u_qstate0.u_rgate.u_icg/ENA``
     - 16
     - 724 / 34
     - ``write_phase`` SDFHx3 77.0, ``_30758_`` OR3x2 75.9, ``_30728_`` OA332x2 72.8
   * - +21.7
     - ``seg_valid``
     - ``u_ingress.seg_ready``
     - 12
     - 451 / 33
     - ``remap29310`` AND3x1 46.9, ``_52060_`` OR5x1 46.6, ``_52058_`` OR4x1 43.8
   * - +29.3
     - ``u_egress.stored_data[189]``
     - ``u_egress.frm_error``
     - 14
     - 895 / 9
     - ``_37484_`` FAx1 127.7, ``_37395_`` FAx1 119.3, ``stored_data[189]`` SDFHx1 96.8
   * - +34.6
     - ``seg_valid``
     - ``u_ingress.u_second_gate.u_icg/ENA``
     - 5
     - 211 / 31
     - ``_30662_`` AND3x2 54.3, ``remap29310`` AND3x1 46.9, ``load_slew27256`` BUFx3 40.6
   * - +36.8
     - ``u_age.next_group[2]``
     - ``u_age.sch_age[57]``
     - 20
     - 887 / 17
     - ``next_group[2]`` SDFHx1 110.9, ``_38200_`` OR3x4 74.4, ``_39317_`` OA332x1 65.0
   * - +43.2
     - ``u_bank0.u_desc.u_ram``
     - ``u_age.reload_age[3]``
     - 24
     - 883 / 38
     - macro clock to output 239.8, ``_39539_`` FAx1 42.1, ``_39494_`` OA331x1 39.6
   * - +44.3
     - ``u_regs.uncorrectable_event[0]``
     - ``u_regs.g_counter[6].count[31]``
     - 23
     - 844 / 29
     - ``uncorrectable_event[0]`` SDFHx1 68.7, ``remap30576`` OR5x1 54.2, ``remap29681`` OR4x1 47.6
   * - +44.5
     - ``u_age.next_group[2]``
     - ``u_age.sch_age[0]``
     - 21
     - 875 / 24
     - ``next_group[2]`` SDFHx1 110.9, ``_38261_`` OA332x1 69.2, ``rebuffer30096`` BUFx4 69.0
   * - +46.8
     - ``u_regs.uncorrectable_event[0]``
     - ``u_regs.g_counter[6].count[30]``
     - 23
     - 841 / 29
     - ``uncorrectable_event[0]`` SDFHx1 68.7, ``remap30576`` OR5x1 54.2, ``remap29681`` OR4x1 47.6

Register suffixes such as ``$_DFF_P_`` are left out above.

What would give margin
----------------------

No group fails, so no group needs a fix for 1.0 GHz at SS. We read the worst path of each group under
70 ps to say what would give it room, for a faster grade or for the ECO reach. None of them needs a
new pipeline register or another floorplan, so both latency bounds keep their room (8 of 10 cycles
from grant to the first egress beat, 5 of 7 from the last ingress beat to non-empty status).

.. list-table::
   :header-rows: 1

   * - Group, worst slack
     - What the path shows
     - What would give margin
   * - ``u_qstate*``, +8.0 ps
     - The read clock gate of each queue-state macro hangs on the macro branch, so it takes its clock
       at 187.3 ps, 156 ps before the launching ``write_phase`` flop (343.7 ps). The enable passes
       two shared decode nets, ``_30728_`` (OA332x2, 11 loads, 103 ps slew, 72.8 ps) and ``_30757_``
       (OR3x2, 25 loads, 82.0 ps)
     - Sizing or layout: split or drive harder the two shared nets. The gate's early clock is the
       macros' hold window and stays
   * - input ````seg_``,`` +21.7 ps
     - ``seg_valid`` reaches the ``seg_ready`` flop through 12 cells of 451 ps, among them AND3x1,
       AND4x1, OR4x1 and two OR5x1, in the 595 ps that the budget of 405 ps leaves
     - Sizing or layout. The ready flop answers the valid of the same cycle, so moving logic
       across the stage would change the handshake
   * - ``u_egress``, +29.3 ps
     - The SEC-DED check of the cell register to ``frm_error``: four FAx1 cells used as 3-input XOR
       gates take 424 of 895 ps (127.7, 119.3, 94.8, 82.1)
     - Sizing or layout: FAx1 has one size, so synthesis would map these gates to XOR2 and XNOR2
       cells or SLVT (4.1% of the cells are SLVT, against 25%)
   * - ``u_age``, +36.8 ps
     - The 3-bit group counter ``next_group`` selects 16 of 128 destinations' ages. Its decode
       drives 21, 21, 23 and 27 loads through ``_38200_`` (OR3x4) and three buffers, 220 ps
     - Moving logic across a stage: a one-hot copy of the counter, loaded from the counter's next
       value, which is known a cycle ahead. The summary reads the same ages on the same edge, so the
       stream and its latency do not change
   * - out of macros, +43.2 ps
     - Bank 0's descriptor macro to the age reload: the macro's clock to output is 239.8 ps of 883,
       then 23 cells of stamp arithmetic and selection
     - None needed on the typical macro view. A slow-corner view more than 43 ps slower would fail
       here first
   * - ``u_regs``, +44.3 ps
     - The uncorrectable-error event into its 32-bit counter: clock to output 68.7 ps, then a chain
       of 12 OR gates, ten of them x1 (OR3x1, OR4x1, OR5x1)
     - Sizing or layout. The counters are on no latency bound, so a carry register would cost nothing
       there either
   * - ``u_queue_ctrl``, +52.2 ps
     - The step's class bit selects between the two queue-state read words (20 and 17 loads), the
       merge follows, and a select net reaches the entries' stamp bits through ``rebuffer31886`` (26
       loads) and ``load_slew26926`` (23 loads, 77.4 ps) into an AO32x1 on 8.2 fF (82.4 ps)
     - Sizing or layout
   * - into macros, +62.7 ps
     - Bank 0's write select through its buffer tree (27, 22, 12 and 20 loads) to the write gate, then a
       hold cell ``hold31031`` (HB1xp67) that drives the 14.2 fF wire to the descriptor macro's pin
       in 125.9 ps with 265 ps of slew. The macro's clock lead is paid here
     - Sizing or layout: the hold cell at the macro pin behind a buffer that drives the wire
   * - ``u_freelist``, +66.7 ps
     - The free-list count, which resolves a pop against an append or splice in one cycle, through
       AND5x2 (70.9 ps) and AND5x1 (51.3 ps)
     - Sizing or layout

Macros against the cycle
------------------------

Every macro has a typical view only, with the same flat tables. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Clock to output, Liberty (ps)
     - As timed at SS, 10% derate (ps)
     - Setup (ps)
     - Hold (ps)
     - Output and setup, of 1.0 ns
   * - ``fakeram7_256x256``
     - 8
     - 218
     - 239.8
     - 50
     - 50
     - 29.0%
   * - ``fakeram_256x64``
     - 4
     - 218
     - 239.8
     - 50
     - 50
     - 29.0%
   * - ``fakeram7_256x32``
     - 4
     - 218
     - 239.8
     - 50
     - 50
     - 29.0%
   * - ``fakeregfile_128x64``
     - 4
     - 218
     - 239.8
     - 50
     - 50
     - 29.0%

The macros' minimum period is 157 ps, 843 ps under the cycle, and the narrowest clock pulse (a clock
gate's low phase) has 384 ps to spare at SS.

Clock tree
----------

Arrival of the rising edge with the corner's derates, from the report of ``make speed-grade``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Late mean (ps)
     - Late min (ps)
     - Late max (ps)
     - Spread (ps)
     - Deviation (ps)
     - Early mean (ps)
   * - register ``clock`` pins, SS
     - 7,462
     - 335.0
     - 291.1
     - 359.2
     - 68.1
     - 16.3
     - 291.3
   * - macro clock pins, SS
     - 20
     - 281.7
     - 272.4
     - 295.8
     - 23.4
     - 7.7
     - 247.3
   * - register ``clock`` pins, FF
     - 7,462
     - 201.8
     - 174.2
     - 218.4
     - 44.2
     - 10.1
     - 176.1
   * - macro clock pins, FF
     - 20
     - 170.1
     - 161.9
     - 183.9
     - 22.0
     - 6.5
     - 149.7

Most of the register spread is the ingress branch, which clocks the beat and write registers early
on purpose (plan, Clock). By hand from the same pin table, the 1,131 registers named
``u_ingress.first_data``, ``second_data`` and ``write_*`` average 299.9 ps at SS, and the other 6,331
average 341.3 ps with a deviation of 6.9 ps, 294.9 to 359.2 ps. The macro clock pins lead the
register mean by 53 ps on average.

Hold
----

The period does not enter a hold check, so hold is the release's: +9.9 ps at FF, on scan shift paths
into ``u_ingress.cell_id[0]`` and bank 2's station registers, and +26.9 ps at SS.

Not checked
-----------

* The sign-off command was not run at 1.0 ns: its configuration holds the specification's period of
  1.111 ns. The period-bound limits that it applies were read off its run 27 figures only (the port
  registers' 40.5 ps), and the electrical limits do not depend on the period.
* Figures into and out of the macros rest on their typical view with a 10% derate.
* TT was not timed, nor the shift mode, whose clock is 10 ns.
* Power and static drop at 1.0 GHz were not estimated. Their dynamic part grows with the clock, by
  about 11%.
* Our timer is harsher than sign-off's on output ports and on cells with state-dependent arcs, by
  up to 38 ps at an endpoint. Only the worst slacks are held to sign-off's, within 1 ps.
* ``make speed-grade-fault`` fed four bad inputs and saw each rejected: constraints with the
  functional branch twice, a missing FF parasitics file, an empty worst-path report, and a committed
  worst slack moved by 5 ps.
