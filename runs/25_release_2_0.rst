25 Release 2.0
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit a92a949 with an empty ``build/``,
at 8 threads, from 23:36 to 00:31 by the session's clock. The flow built the layout from the sources
and gave run 24's final DEF, SHA-256 87a478774eae, byte for byte; ``eco/base_def.sha256`` now holds
it for the next metal-only change. ::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 382 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    latency-sdf SS max: PASS
    latency-sdf FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 1308 hold buffers, at most 1500
    make signoff failed: clock-report

The sign-off command passed every group with the release bars, ``record`` against run 24's
``runs/signoff.csv`` among them, and the goals of power less macros (17.18 mW against 21.81) and
cell area (5,821 um2 against 6,125). Every own check passed but the clock report, which failed as in
run 24: bank 3's data macros are clocked 25.0 and 29.2 ps before the register mean at SS, below the
plan's 30 ps. The miss stands in ``signoff/pending``; release 2.0 is therefore not signed off in
full. The views, the bus-plan table (this run's, differing from run 24's in its header only) and the
timing model comparison (6.0, 5.3 and 4.2 ps at SS, TT and FF) came out as in run 24.

CI, ``.ci/run`` with an empty environment and ``HOME``, passed 11 steps of 11 in 801 s on a clean
clone of commit 66685ce, which differs from a92a949 in notes and the pending list only; it ran beside
this release run, at a lower priority.
