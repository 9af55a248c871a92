Release notes
=============

What each release changed is in the README's table of releases and in its run records. This file
lists the weaknesses that are known and that no check fails, newest release first. A figure names
the run that made it.

Release 4.0
-----------

* The outline is 2.45 times as wide as it is tall, the tallest that the specification's area allows
  at that aspect, and not 2.5. A squarer outline, down to 611 rows, was not tried, since the tallest
  met both congestion targets (runs/33).
* Detailed routing starts without excess only because the route stage routes again in full where
  its incremental update after repair leaves one. Across the trials of runs/33 the update left one to
  five gcell edges over capacity, all at the foot of the strip around bank 2's station channel. The
  ECO's rounds keep their incremental routes; in the kept layout each of its three rounds left none,
  but a later ECO could leave an excess that only a full route clears.
* M6 over the queue-state pair carries 5.31 nets a cell of 9 tracks where detailed routing starts,
  against the bound of 5.7. About two fifths of the M6 wires over the pair are the files' own: the
  east file's pins face away from the queue control. The plan's levers that would lower this (the
  pair east of bank 3's station, a turned file, the bus blocks' bit order) were not needed and not
  tried.
* Standard-cell area is 6,049.5 um2 against the goal of 6,125 (release 3.0: 6,017), and the layout
  has 1,153 hold cells against 1,500 (1,090).
* The east VDD bump column keeps two of its three M9 straps, since the third would lie beyond the
  core (plan, Power grid).
* The macro branch is aimed on placement estimates, and its extracted leads come out 39.4 to 66.2
  ps for an aim of 46 ps; the largest, ``u_link0``'s read port, lies 3.8 ps inside the window's far
  edge (run 33).
* The ingress branch stays on its leaves in this layout: no feed within the 40 ps cap brings the
  write registers within 3 ps of the beat registers. The hold slack at FF is +6.3 ps, on the scan
  link between two spare flops, ``spare_2_1_1`` to ``spare_2_1_2`` (run 34).

* Sign-off's DRC deck ran on the windows that sign-off draws, 143 of the die's 714 in run 34, and
  found no violation there; the other windows were not checked in that run.

Release 3.0
-----------

* The reserve covers legs of only 25 um from a gate of size 1, against the 51.9 um from the farthest
  point of the strip to a cluster on release 4.0's layout (52.3 um on release 3.0's). A change far
  from a cluster needs a nearer spare or slack beyond the reserve. The review had costed two 56 um
  legs at about 105 ps at 0.212 fF/um. The fit to the extracted wire gives 0.188 fF/um on M4, but the
  slower edges behind a loaded leg, which the estimate left out, add about 30 ps at full reach, 149
  ps in all (plan, Spare cells).
* Sign-off's extraction gave one output port's wire 30% more capacitance than the flow's (runs/31).
  The ECO's third round repairs to 20% inside the slew and capacitance limits; a larger gap elsewhere
  would show only at sign-off.
* The egress SEC-DED check still runs through full adders used as XOR gates (FAx1 on the
  ``frm_error`` path); repair cannot size them.
* The ECO's fourth round repairs slew and capacitance alone; no layout of releases 3.0 or 4.0
  needed it, so it has not run.

Release 2.x and earlier
-----------------------

* The power gain of P2 and P8 depends on how reads and writes spread over the banks; the workload
  uses banks 0 and 1 (plan, Power).
* The spare clusters hold none of the kit's delay cells, so a metal-only change mends a hold miss
  with a cluster's buffer or inverters or a farther spare's wire (design review U6).
* The bench cannot inject a descriptor parity error alone: an armed ``ECC_INJECT`` always inverts a
  data bit as well, as the specification defines it.
* Which in-flight table entry a case reaches is not seen at the ports. That the bench's cases reach
  all five rests on copies of the RTL with the fault in each entry, run by hand (release 2.1).
* Several gated-load variants are caught by one run only (doc/verification.rst).
* The run ``full`` runs by hand only, since sign-off takes twelve runs at most; its steps run inside
  ``pause``.
* The macros' timing views are typical only, so macro paths, power and drop are estimates.
* CI's equivalence check of the placed netlist takes an x of the RTL as any value (``golden_x:
  dont_care``), since the five-entry table reads x at indices 5 to 7, which its bound excludes.
* The ``rtl`` check rests some compare points on random cycles rather than proof.
* The planned 48,000 cells was an estimate; the design has 30,371 cells after synthesis and about
  40,000 after layout with the spares, and nothing was padded.
* Sign-off's ``utilisation_pct`` reads 97% because it takes the core as the rows alone; the macro row
  and channels carry no rows. Against the core less its margin the layout fills about 49%.
* In a clean checkout without the locked folder beside it, sign-off's ``lock`` check has nothing to
  compare.
