17 Release 1.2
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c81ec9e with an empty ``build/``,
at 8 threads, from 15:55 to 16:33 by the log's times. The final DEF has the SHA-256 877918febf07,
as in run 16, so the layout was rebuilt exactly.

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    route-start: every detailed route starts from a global route without excesses
    make signoff passed

Every own check of ``make signoff`` passed: scan shift, four-state reset, SLVT share, bus plan, clock
report, table bound, delay-annotated latency (8 and 5 cycles at SS and FF) and route start. The
figures are those of run 16.

CI (``.ci/run`` with an empty ``HOME``) passed 9 steps of 9 on a clean clone of the same commit in
about 10 minutes. Commit 59d63e1 after it changes the bus plan's notes only.

Not run here: ``make views-compare``, which fails on this layout (run 16).
