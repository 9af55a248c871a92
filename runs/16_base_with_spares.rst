16 Base with spare cells and room over the register files
=========================================================

``make views``, ``make views-commit`` and ``make signoff SIGNOFF_FLAGS=--record`` on the tree of
commit 0850fc3, with every stage rebuilt, since the stage scripts changed, at 8 threads. The layout
equals trial M of run 15, as the strip usage shows; its final DEF has the SHA-256 877918febf07.

SIGNOFF PASS in 29 groups, and every own check of ``make signoff`` passed.

::

    PASS  structure    7 of 7 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  ir           2 of 2 items passed, 1274 s
    PASS  mutants      2 of 2 items passed, 1514 s
    PASS  drc          3 of 3 items passed, 1635 s
    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    16 chains, 7520 scan flops, 470 to 470 a chain
    slvt-share: pass
    route-start: every detailed route starts from a global route without excesses
    make signoff passed

Sign-off's structure check lists nothing on the 504 spare cells, and its equivalence and RTL checks
pass with the 36 spare flops, whose data inputs are tied low. The worst setup path at SS runs from
``seg_dest[0]`` to ``u_ingress.drop_early``, and the worst hold path at FF from ``scan_in[5]`` into a
station register's scan input.

After the run, ``make views-compare`` failed: the SS model's setup at ``seg_dest[4]`` differs from the
layout's by +11.1 ps and its hold by -8.8 ps, against the bound of 10 ps (5.1 ps on run 13's layout).
The cause was not traced; the integration notes give the listing. The floorplan check of CI first
failed on the placed layout, because the 36 spare flops join the chains only along the clock tree;
commit 8695777 lets it count them apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13, release 1.1
     - Run 16
   * - setup slack at SS
     - +81.8 ps
     - +133.0 ps
   * - hold slack (FF)
     - +10.3 ps
     - +8.5 ps
   * - clock-pin slew at TT
     - 28.9 ps
     - 30.4 ps
   * - port-register skew (SS)
     - 18.3 ps
     - 10.5 ps, against 55.6 ps
   * - static drop, VDD and VSS
     - 1.43%, 1.28%
     - 1.53% (10.7 mV), 1.30% (9.1 mV)
   * - power at the workload
     - 88.6 mW
     - 88.5 mW
   * - macro clock leads at SS
     - 31.7 to 66.0 ps
     - 46.9 to 62.3 ps
   * - cells after layout, without taps and fill
     - 40,696
     - 41,659, with 504 spare cells
   * - hold cells
     - 1,428
     - 2,120
   * - SLVT share
     - 0.93%
     - 3.50%
   * - die area
     - 67,815 um2
     - 69,893 um2
   * - M6 over the queue-state pair, nets a global-routing cell of 9 tracks
     - 7.13
     - 5.73

Not run here: CI, and the release bars, which run 17 applies on a clean clone.
