22 The new sources on release 1.3's flow
========================================

Commit cac47af takes the ingress pause into ``rtl/`` and ``tb/`` and changes no layout script. We
laid it out with ``make final`` and ran sign-off's ``power`` and ``slack`` groups on it::

    signoff run signoff/voq_slice.toml --only power,slack -j 6 --out build/signoff/ref22
    figures: power_mw=88.925 period_ns=1.111 setup_slack_ns=0.052246 hold_slack_ns=0.01012

This layout is the reference against which each power measure of release 2.0 was judged. It is
not release 1.3's layout, which is the ECO on release 1.2's base, so its figures differ from run 21's
by what a new placement and tree give as well as by the pause logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs/21)
     - Run 22
   * - Power less macros (mW)
     - 24.229
     - 24.674
   * - Placement and repair buffers (mW, cells)
     - 4.80, 4,738
     - 5.35, 5,258
   * - Setup at SS (ps, sign-off)
     - +101.0
     - +52.2
   * - Hold at FF (ps, sign-off)
     - +7.9
     - +10.1
   * - Cell area (um2, flow)
     - 6,125
     - 6,227
   * - Hold cells
     - 2,120
     - 1,652
   * - Global-route excess where detailed routing starts
     - 0
     - 14 edges at the route stage

The rebuilt layout misses the flow's own rule of no global-route excess where detailed routing
starts, which ``make route-start`` holds, and it is over release 1.3's cell area. Its hold cells,
1,652, show how much the count moves with a new placement: 810 of them pad the seg_data inputs.

Sign-off's lock, design, bench, coverage and mutants groups on the same commit passed: 15 of 15
bench runs, 100% of lines and branches, mutants 100% and control mutants 95%, with the survivor of
release 1.3 (a bank station's clock gate held open). No other group was run on this layout.
