19 Release 1.3
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 2b7880e with an empty ``build/``,
at 8 threads, from 17:30 to 18:30 by the log file's times. The base layout was built from the
sources, the ECO's patch applied to a copy of them, the ECO stage run on the rebuilt base, and the
sign-off command run with ``signoff/voq_slice_eco.toml``. The base's final DEF has the SHA-256
877918febf07, release 1.2's, and the ECO's 7b9834653536, as in run 18, so both layouts were rebuilt
exactly. The ECO stage took the same ten spare cells of cluster ``spare_5_1`` and routed the same 27
nets again as in run 18.

::

    PASS  frozen       6 of 6 items passed, 317 s
    PASS  equiv        6 of 6 items passed, 1236 s
    PASS  bench        15 of 15 items passed, 1334 s
    PASS  coverage     3 of 3 items passed, 1503 s
    PASS  mutants      2 of 2 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 2414 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 455 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS voq_slice_eco: 32 passed; not applicable: antenna, levels
    latency-sdf SS max: PASS
    latency-sdf FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    build/voq_slice/final/voq_slice.def: OK
    make signoff passed

Every own check of ``make signoff`` passed in the patched copy on the ECO's layout: scan shift,
four-state reset, SLVT share (3.50%), bus plan (its table written; ``doc/bus_plan_table.rst`` is
this run's), clock report, table bound, delay-annotated latency (8 and 5 cycles at SS and FF), route
start, and the base check, which compares the rebuilt base DEF with ``eco/base_def.sha256``.

The sign-off figures equal run 18's: setup +101.0 ps at SS (``seg_valid`` to
``u_ingress.seg_ready``), hold +7.9 ps at FF, drop 1.53%, power 88.48 mW, 41,659 cells placed, 0 cells
added, removed, resized or moved, 32 nets routed again. ``record`` found them equal to
``runs/signoff.csv``.

CI (``.ci/run`` with an empty ``HOME``) passed 12 steps of 12 on a clean clone of the same commit.
Its steps took 1,559 s in all, with this run beside it on the same cores; the ECO's bench step
alone took 879 s. That is over the 20 minutes that CI aims at; CI on release 1.2 alone took about
10 minutes (run 17).

After the run, CI on a clean clone of commit eb3fffc (notes only since 2b7880e), with idle cores,
took 24.5 minutes, eco-function 837 s of it. Commit 7b8b441 runs that step in a lane beside the
others, and CI on a clean clone of it passed 12 steps of 12 in 15.2 minutes (eco-function 907 s).
CI's steps, not the release's sources or layout, changed.

Not run here: ``make views-compare``, which fails on release 1.2's layout (run 16), and
``make signoff-base``, which run 17 ran for release 1.2.
