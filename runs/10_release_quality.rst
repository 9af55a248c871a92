10 Release-quality run: SIGNOFF PASS from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 837b81f with an empty ``build/``, 37
minutes at 8 threads. Every stage was built from the committed files; the final layout came out with
the DEF SHA-256 9b73df4c71b7, the same as the working tree's, and the committed views equalled the
rebuilt ones. SIGNOFF PASS with 29 groups passed, and ``make signoff passed``: the own checks (scan
shift, four-state reset, SLVT share, bus plan, clock report, table bound, delay-annotated latency) all
passed. The run renewed ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (6b5ffbb)
     - Run 10 (837b81f)
   * - setup slack at SS
     - +98.2 ps
     - +102.0 ps
   * - hold slack (FF)
     - +8.0 ps
     - +9.0 ps
   * - clock-pin slew at TT
     - 38.4 ps
     - 39.0 ps
   * - static drop, VDD and VSS
     - 1.69%, 1.33%
     - 1.49% (10.4 mV), 1.28% (9.0 mV)
   * - synthesised and placed cells
     - 30,637 and 46,089
     - 28,933 and 41,176
   * - hold cells (hold repair's, ``scripts/hold_shares.py``)
     - 5,041
     - 1,547: scan inputs 19, macro inputs 136, seg_data capture 340, other 1,052
   * - macro clock pins 30 to 70 ps before the register mean (SS)
     - 19 of 24
     - 24 of 24, 38.7 to 57.6 ps
   * - global-route excesses where detailed routing starts
     - 24 (groute stage)
     - 16 tracks on 15 edges (9 at the global-route stage, working tree)
   * - power at the workload
     - 89.2 mW
     - 88.0 mW, 64.3 mW of it in macros
   * - DRC
     - 15 markers, M9.W.5
     - clean
   * - die area
     - 67,815 um2
     - 67,815 um2 (goal at most 70,000)

Latency: 8 cycles from grant to the first egress beat and 5 from the last ingress beat to non-empty
status, in the bench on the RTL, in sign-off's gate-level runs on the synthesised and final netlists,
and in ``make latency-sdf`` on the final netlist with SDF delays at SS and at FF, with no timing-check
violation.

Worst paths, from ``scripts/worst_paths.py`` on the run's timing reports:

::

    worst setup path, mode func, SS: slack +102.0 ps
      from sch_grant_valid (input port) to u_grant.slot_queue[0][7]$_DFFE_PP_
      capture clock 1392.3 ps; data arrival 1240.4 ps, required 1342.4 ps
      largest data-path steps: _35357_ (AO32x2, SLVT) 72.5 ps, the port buffer input7953 (HB1xp67) 67.1 ps,
      _35355_ (AND2x4) 47.8 ps
    worst hold path, mode func, FF: slack +9.0 ps
      from u_queue_ctrl.deq4_head[4]$_DFF_P_ to u_queue_ctrl.deq4_head[7]$_DFF_P_ (its scan input)
      launch clock 169.8 ps, capture clock 195.4 ps; data arrival 200.3 ps, required 191.3 ps

The setup margin lies on the scheduler's grant input, whose port buffer hold repair sized to a delay
cell (HB1xp67, 67 ps at SS) for the hold of the port's minimum budget of 0. The hold margin lies on a
scan link between two leaves of the tree. Static drop, worst points (``scripts/drop_worst.py``): VDD
10.42 mV at (124.6, 157.4) um beside the link pair, 10.08 mV at u_qstate0; VSS 8.98 mV at
u_bank0.u_desc, 8.90 mV at u_qstate0.

Open: the global route's 16 one-track excesses where detailed routing starts (``signoff/pending``,
own item). Detailed routing was clean.
