38 Release 5.0
==============

The release run signs off all three levels from a clean clone with an empty ``build/`` and the
release bars.

First attempt, commit 14bda57
-----------------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12`` on a clean clone of commit 14bda57,
from 20:55 by the session's clock. The flow rebuilt the base's layout with the final DEF
6868ab988b06, and the sign-off command gave ``SIGNOFF PASS voq_slice: 31 passed`` after 45 minutes.
The second level then stopped in its mutant step:

.. code-block:: text

    ERROR mutants      0 of 1 items passed, 55 s
            error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
    rtl/voq_slice.sv:413:3: error: unknown module 'voq_qstate_rf'

The 1.0 GHz level has a design file of its own, ``design_1ghz.json``, and release 5.0 had added the
queue-state wrapper to the file lists of ``design.json`` and ``design_d64.json`` only. CI runs only
the 1.0 GHz level's bench, whose build searches ``rtl/`` for a module by its file name and so found
the wrapper that the list lacked, and the omission showed only here. The file now names the wrapper (commit 5f2dc48), and its list equals ``design.json``'s. We
stopped the run at that point, since the level could no longer pass, and started again.

Release run, commit 5f2dc48
---------------------------

A clean clone of commit 5f2dc48 with an empty ``build/``, from 21:46 by the session's clock. The two
halves of ``make signoff`` ran side by side in that clone, to end within the session: ``make
signoff-current SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8``, the base at both grades, and ``make
LEVEL=voq_slice_d64 FLOW_BUILD=build/voq_slice_d64 signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=7``, the derivative. These are the two calls that ``make signoff`` makes one after
the other; the parts share no build folder. The flow rebuilt both layouts byte for byte: the base's
final DEF 6868ab988b06 (release 4.0's) and the derivative's fa5549480c47 (runs/37).

The derivative's half ended after 49 minutes:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2584 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice_d64: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN-SHIFT PASS
    latency-sdf 900mhz SS max: PASS
    latency-sdf 900mhz FF min: PASS
    PASS 1448 hold buffers, at most 1500
    floorplan check: pass
    the floorplan check (placed) rejected the die over its area, as it must
    the floorplan check (final) rejected the die over its area, as it must
    make signoff passed

The base's half:

.. code-block:: text

    PASS  faults       7 of 7 items passed, 586 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS voq_slice_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN-SHIFT PASS
    latency-sdf 900mhz SS max: PASS
    latency-sdf 900mhz FF min: PASS
    latency-sdf 1ghz SS max: PASS
    latency-sdf 1ghz FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 1153 hold buffers, at most 1500
    floorplan check: pass
    the floorplan check (placed) rejected release 3.0's outline, as it must
    the floorplan check (final) rejected release 3.0's outline, as it must
    the floorplan check rejected the faulty floorplan, as it must
    make signoff passed

The base's half ended after 113 minutes, the derivative's after 49, and both ended with exit 0. All
three levels gave SIGNOFF PASS with the release bars, and ``record`` found every figure of
``runs/signoff.csv`` at each level: run 34's for the base, run 37c's for the derivative. Every
project check of both halves passed, the table-bound check with the base's. The clone's tree was left
unchanged but for the headers of the two bus-plan tables, which name the commit and time they were
made from; both are committed as the run wrote them.

The figures of release 5.0 are those of runs 34 (the base, whose layout did not change) and 37c (the
derivative), which this run repeated. Not run here: CI on idle cores, and ``make equiv-release``,
which ran in runs/35 on commit 8c04a4b and does not belong to ``make signoff``.
