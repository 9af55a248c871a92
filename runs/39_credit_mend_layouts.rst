39 The credit count's mend and the new layouts
==============================================

The credit count took the framer's returned credits from the first edge after a reset, so a grant
could launch on a credit owed from before the reset, ahead of the first ``CREDITS`` write (interface
specification, Credits). The mend is one flop in ``rtl/voq_grant.sv``, which reset clears and a
``CREDITS`` write sets, and which gates the count's update (commit 84b9f9f). The mended RTL was laid
out again at both sizes from synthesis with the same floorplans and scripts, rather than by an ECO,
and signed off in a working run. The bench's case for the fault came later (commit 422689d), so
this run's function groups ran the bench of release 5.0.

The base's first layout
-----------------------

Synthesis of the mended RTL at 128 gave 30,501 cells and 7,427 flops (release 4.0: 30,371 cells).
The layout started detailed routing without excess (``make route-start``) and closed in the flow's
own timing with setup +104.4 ps at SS at 1.0 GHz and hold +10.1 ps at FF after the ECO rounds. The
hold cells were the miss:

.. code-block:: text

    hold buffers: 1495
      scan          21
      macro          3
      seg_data     850
      other        621
    PASS 1495 hold buffers, at most 1500

The clock tree stage's log gave the cause. The ingress branch had tried to clock the two beat
registers' gates 35 ps before the register mean and the write register's gate 5 ps before the
earlier beat, and then put all three gates back on their leaves:

.. code-block:: text

    u_ingress.u_first_gate.u_icg: registers clocked from 328.1 to 302.7 ps, 29.0 ps before the register mean 331.7, fed from ingress_branch_net_1
    u_ingress.u_second_gate.u_icg: registers clocked from 329.7 to 299.9 ps, 31.8 ps before the register mean 331.7, fed from clknet_1_0__f_clk
    u_ingress.u_write_gate.u_icg: registers clocked from 330.0 to 305.9 ps, 25.7 ps before the register mean 331.7, fed from ingress_branch_net_3
    ingress gates left on their leaves, since the moves put the write registers 6.0 ps after the earlier beat registers

The write registers may be at most 3 ps after the earlier beat registers. With all three gates on
their leaves, the seg_data inputs met their minimum input delay of 0 by 850 hold cells.

The branch now tries again (commit 218f420): the gates go back on their leaves and the beats are
aimed 30 ps and then 25 ps before the mean, and a retry offers each gate the feeds that the earlier
tries took. The first version of the retry, without those feeds, and the committed one gave the
same arrivals on this layout:

.. code-block:: text

    beats aimed 35.0 ps before the register mean: the write registers 6.0 ps after the earlier beat registers
    u_ingress.u_first_gate.u_icg: registers clocked from 328.1 to 304.1 ps, 27.6 ps before the register mean 331.7, fed from ingress_branch_net_4
    u_ingress.u_second_gate.u_icg: registers clocked from 329.7 to 330.2 ps, 1.5 ps before the register mean 331.7, fed from ingress_branch_net_5
    u_ingress.u_write_gate.u_icg: registers clocked from 330.0 to 302.6 ps, 29.1 ps before the register mean 331.7, fed from ingress_branch_net_6
    ingress gates moved, the beats aimed 30.0 ps before the register mean

The second try holds the rule, but only the first beat's registers end early; the second beat's gate
found no feed nearer its aim than one at its leaf's time. Hold cells fell to 1,415 (seg_data 829),
and setup at SS at 1.0 GHz rose to +114.4 ps on the flow's timing. The final DEF's SHA-256 is
613ce0a57417. The derivative's first try holds as before, and its final DEF, 9a4e4a4d4405, is the
same under the clock tree script before and after the change.

The change also broke a fault case that CI runs. ``make cts-lead-fault`` aimed the beats 48 ps ahead
with a floor of 60 ps so that the stage would stop on a lead over the 40 ps cap, but on this
placement no feed within reach clocks a beat gate's registers more than 38.0 ps ahead, so the stage
passed. The case now lowers the cap to 20 ps under the normal aim (commit 7be71fd), and the stage
stops: ``ingress branch: registers clocked 31.8 ps before the register mean, over the cap of 20.0
ps``.

Working sign-off
----------------

A clean clone of commit 218f420 with an empty ``build/``, from 05:48 by the session's clock: the two
halves of ``make signoff`` side by side with ``SIGNOFF_FLAGS=--record``, ``make signoff-current``
(``SIGNOFF_THREADS=7``) and ``make LEVEL=voq_slice_d64 FLOW_BUILD=build/voq_slice_d64 signoff``
(``SIGNOFF_THREADS=7``). The clone lay outside the project's parent folder, so the lock group had
nothing to compare (N/A); the release run compares it.

.. code-block:: text

    SIGNOFF FAIL voq_slice (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rebuilt; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF FAIL voq_slice_1ghz (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF FAIL voq_slice_d64 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` failed because the views in ``views/`` were release 5.0's. The four function groups
failed on one run, ``resets``, at every level:

.. code-block:: text

    fail run/test=resets: BENCH FAIL: 11053 mismatches, watchdog at 300000 edges, after: MISMATCH at edge 1593: grant at 1566 for q85 (dest 42 class 1) held a credit from 1566 and its cell has not left

The reference model of release 5.0 counted credits returned before the first ``CREDITS`` write, as
the unmended RTL did, and ``resets`` held a case that expected ``CREDITS`` to read 8 after eight
credits came back before any write, against the specification. So the bench of release 5.0 passed
the fault and failed the mend. The bench's new cases and the model's mend (commit 422689d) are in
``doc/verification.rst``, Credits owed across a reset. ``make table-bound`` failed in the same run
for the same reason. Every other group and project check passed, faults 7 of 7 among them.

Figures, sign-off unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice``
     - ``voq_slice_1ghz``
     - ``voq_slice_d64``
   * - Setup, func, SS
     - +172.2 ps, ``sch_grant_valid`` to ``u_grant.slot_queue[0][4]``
     - +121.2 ps (goal >= 70)
     - +154.1 ps (goal >= 70), ``u_regs.cell_in_event`` to ``g_counter[0].count[31]``
   * - Hold, FF
     - +9.1 ps, ``u_reset_sync.stage1`` to ``stage2``
     - +9.1 ps
     - +1.5 ps, ``reg_wdata[31]`` to ``u_regs.request_arm``
   * - Port registers from the mean, SS
     - 26.3 ps (limit 55.6)
     - 26.3 ps (limit 50.0)
     - 31.1 ps (limit 55.6)
   * - Clock-pin slew, TT
     - 32.4 ps
     - 32.4 ps
     - 34.9 ps
   * - Macro clock pins before the mean (``make clock-report``)
     - 33.5 to 61.1 ps
     - the same tree
     - 35.7 to 59.1 ps
   * - Drop VDD, VSS
     - 1.36%, 1.29%
     - 1.51%, 1.44%
     - 0.98%, 1.50%
   * - Power less macros (goal)
     - 18.215 mW (21.806)
     - 20.225 mW (24.23)
     - 17.250 mW (21.806)
   * - Cell area (goal 6,125 um2)
     - 6,063.2 um2
     - one layout
     - 5,162.2 um2
   * - Hold cells (``make hold-cells``, at most 1,500)
     - 1,415
     - one layout
     - 803
   * - Synthesised cells
     - 30,501
     - one layout
     - 25,824

The derivative's hold at FF, +1.5 ps, is its register port's ``reg_wdata[31]`` into the request
register: sign-off's reference register at FF, ``u_freelist.spare[1][3]``, is clocked at 164.0 ps
and the port register at 182.1 ps. The flow's ECO rounds read +24.2 ps at FF there, since the flow
times all corners in one session and so counts every budget from one register for all of them. The
figure is above zero and was left as it is.

``runs/signoff.csv`` was written by this run (commit bcbdd0d), with the bus-plan tables it wrote. The
views were committed from ``make views-commit`` on the same layouts (commit dc060d6); they equal the
ones this run built. The release run is run 40.
