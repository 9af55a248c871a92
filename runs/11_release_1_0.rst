11 Release 1.0
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 4fdb0e2 with an empty ``build/``,
42 minutes at 8 threads, while CI ran beside it. The layout, its figures and its worst paths are those
of run 10 (final DEF SHA-256 9b73df4c71b7): every stage rebuilt from the committed files came out the
same. SIGNOFF PASS with the release bars, 30 groups passed, among them ``record`` (21 figures within
2% of ``runs/signoff.csv``) and ``rebuilt`` (the committed LEF and Liberty equal to the rebuilt ones);
``make signoff passed``, with every own check passing.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS voq_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Figures, the same as run 10: setup slack +102.0 ps at SS, hold +9.0 ps at FF, clock-pin slew 39.0 ps
at TT, static drop 1.49% (VDD) and 1.28% (VSS), 88.0 mW at the workload, 41,176 placed cells; every
macro clock pin 38.7 to 57.6 ps before the register mean; SLVT share 0.95%; latency 8 and 5 cycles on
the final netlist with SDF delays at SS and FF; scan shift through all 16 chains clean. The worst
paths are quoted in ``10_release_quality.rst``.

CI (``make ci``) on a clean clone of the same commit passed its 8 steps in about 12 minutes.

The own item in ``signoff/pending``, the global route's 16 one-track excesses where detailed routing
starts, stays open; the sign-off command's release bars do not judge it.
