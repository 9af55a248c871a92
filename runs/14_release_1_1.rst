14 Release 1.1: SIGNOFF PASS with the release bars from a clean checkout
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 439f06d with an empty ``build/``,
43 minutes at 8 threads. The layout came out as run 13's, with the final DEF SHA-256 51c6254d4b6b,
and the committed views equalled the rebuilt ones. SIGNOFF PASS with the release bars, 30 groups
passed, ``record`` among them (21 figures within 2% of ``runs/signoff.csv``), and ``make signoff
passed``: every own check passed, the bus plan (128 segments) and route-start among them.

::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  electrical   13 of 13 items passed, 327 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  clocks       10 of 10 items passed, 724 s
    PASS  ir           2 of 2 items passed, 1246 s
    PASS  mutants      2 of 2 items passed, 1539 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    build/voq_slice/route/log.txt:173: detailed routing starts from a global route with 0 gcell edges over capacity (lines 154 to 171)
    build/voq_slice/eco/log.txt:100: detailed routing starts from a global route with 0 gcell edges over capacity (lines 96 to 98)
    build/voq_slice/eco/log.txt:275: detailed routing starts from a global route with 0 gcell edges over capacity (lines 271 to 273)
    route-start: every detailed route starts from a global route without excesses
    make signoff passed

The figures equal run 13's: setup +81.8 ps at SS, hold +10.3 ps at FF, clock-pin slew 28.9 ps at TT,
port-register skew 18.3 ps, static drop 1.43% and 1.28%, 88.6 mW at the workload, 30,546 synthesised
and 40,696 placed cells, 1,182 mm of wire. The bus-plan table of this run names commit 439f06d and is
otherwise that of run 13.

CI, ``.ci/run`` with an empty ``HOME`` on a clean clone of the same commit, passed 9 steps of 9 in 12
minutes, the route-start check's bad input among them.
