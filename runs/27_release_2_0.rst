27 Release 2.0
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 9590a68 with an empty ``build/``,
at 8 threads, from 02:07 to 03:06 by the session's clock on 2026-12-26. The flow built the layout
from the sources and gave run 26's final DEF, SHA-256 f1bfd199e67f, byte for byte; that is the hash
in ``eco/base_def.sha256`` for the next metal-only change. ::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 381 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    latency-sdf SS max: PASS
    latency-sdf FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 1018 hold buffers, at most 1500
    make signoff passed

The sign-off command passed every group with the release bars, ``record`` against run 26's
``runs/signoff.csv`` among them, and the goals of power less macros (17.53 mW against 21.81) and
cell area (5,863 um2 against 6,125). Every own check of ``make signoff`` passed: scan shift, the
four-state reset runs, SLVT share, bus plan, the clock report (all 24 macro clock pins 41.5 to 64.7
ps before the register mean), table bound, the delay-annotated latency at SS and FF, route start,
hold cells and the timing model comparison (6.0, 5.3 and 4.2 ps at SS, TT and FF). Release 2.0 is
commit 9590a68. The bus-plan table of this run differs from run 26's in its header only (the time
and the commit it names), and is committed.

CI, ``.ci/run`` with an empty environment and ``HOME``, passed 12 steps of 12 in 715 s by its own count on a clean
clone of commit d0d66bc, which differs from 9590a68 in a row of the review table only; it ran after
this release run, not beside it. The new step, ``route-start-silent-fault``, rejected its bad input
as it must.
