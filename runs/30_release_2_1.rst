30 Release 2.1
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ad98b74 with an empty ``build/``,
at 8 threads, from 06:32 to 07:42 by the session's clock on 2026-12-26. Release 2.1 is release 2.0's
layout with the stronger bench. The flow built the layout from the sources and gave release 2.0's
final DEF, SHA-256 f1bfd199e67f, byte for byte, so only the bench differs from run 27. ::

    PASS  bench        15 of 15 items passed, 1942 s
    PASS  coverage     3 of 3 items passed, 1886 s
    PASS  mutants      2 of 2 items passed, 2538 s
    PASS  faults       7 of 7 items passed, 622 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    route-start: every detailed route starts from a global route without excesses
    PASS 1018 hold buffers, at most 1500
    make signoff passed

The sign-off command passed every group with the release bars. Its mutant draw gave 30 of 30 over all
modules and 20 of 20 in control logic, with control mutant 110 caught by ``ecc``; coverage is 644 of
644 lines and 303 of 303 branches; the bench's twelve runs passed on the RTL and, in ``gatesim``, on
the synthesised and final netlists; the seven faults of the pause logic each fail the bench.
``record`` found every figure of ``runs/signoff.csv`` as recorded in run 26, so that file is not
renewed. Every own check of ``make signoff`` passed, among them ``table-bound`` with the final bench
in both simulators and the new ``worst-paths``.

Worst paths, quoted by ``make worst-paths`` from this run's reports, the same as run 29's:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start and end
   * - setup at SS, ``func``
     - +87.8
     - ``seg_valid`` to ``u_ingress.seg_ready``
   * - setup at SS, ``shift``
     - +601.7
     - ``rst_n`` to ``u_reset_sync.stage1``, the 1 ns bound
   * - hold at FF, both modes
     - +9.9
     - ``u_ingress.cell_id[7]`` to ``cell_id[0]``, a scan path

Figures against run 27 (release 2.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 30
   * - Final DEF, SHA-256
     - f1bfd199e67f
     - f1bfd199e67f
   * - Setup at SS, hold at FF (ps)
     - +87.8, +9.9
     - +87.8, +9.9
   * - Power less macros (mW)
     - 17.527
     - 17.527
   * - Control mutants caught
     - 19 of 20
     - 20 of 20
   * - Lines and branches covered
     - 644 of 644, 303 of 303
     - 644 of 644, 303 of 303
   * - Twelve runs together on the RTL (s)
     - 3.4
     - 4.4

CI, ``.ci/run`` with an empty ``HOME``, passed 13 steps of 13 in 1,049 s by its own count on a clean
clone of commit 827bfaa, which differs from ad98b74 in notes only; it ran after this release run, not
beside it. The new step, ``worst-paths-fault``, rejected both bad inputs as it must. The bench lane
set the time: the four-state and Verilator runs of ``table-bound`` in the other lane took 528 s.
