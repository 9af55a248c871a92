02 First clock tree
===================

Commit 794472c, ``make cts`` on run 01's global placement, 8 threads.

::

    cells 40,098   latency 306 to 381 ps   skew 74.9 ps   hold buffers 2,877
    setup SS +34.2 ps, TNS 0   hold SS +13.6 ps, FF +5.0 ps

Setup and hold are met, but the tree does not yet meet its targets:

* Clock-pin slew reaches 268 ps at SS, and 510 clock pins are over the 60 ps that sign-off allows at
  the typical corner.
* The macro clock gates are not on the early branch of the plan, so the macros' 50 ps input hold is
  met by hold buffers, 2,877 of them.

The next tree uses lower-resistance clock wiring on M5 and larger tree buffers, and hangs the macro
clock gates on an early branch.
