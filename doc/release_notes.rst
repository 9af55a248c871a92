Release notes
=============

What each release changed is in the README's table of releases and in its run records. This file
lists the weaknesses that are known and that no check fails, newest release first. A figure names
the run that made it.

Release 5.1
-----------

Both parts were laid out again for the credit count's mend. The items below come from run 39 and
from the runs that they name; release 5.0's items stand where this list does not replace them.

* The derivative's hold at FF is +1.5 ps, on the register port's ``reg_wdata[31]`` into the request
  register (release 5.0: +10.4 ps). Sign-off counts the budgets from the register nearest the mean at
  each corner, and at FF that register is clocked 18.1 ps before the port register. The flow's ECO
  rounds time every corner in one session with one reference register and read +24.2 ps there, so
  they added no hold cell.
* The base's ingress branch holds its rule only at the second try, with the first beat's registers
  27.6 ps ahead and the second beat's at its leaf's time, since the second beat's gate found no
  earlier feed. The seg_data inputs keep 829 hold cells, and the base uses 1,415 of its 1,500 (release
  4.0's layout: 1,153). The retry's offer of the earlier tries' feeds did not change this layout.
* The port budgets count from one register's clock pin, as sign-off's helper chooses it. The timer
  removes the pessimism of the clock path that this register shares with each port register, which a
  register of the top level never shares: about 8 ps on ``seg_ready`` at SS on a working layout of
  this release. The delivered constraints reproduce sign-off's timing, this credit included.
* The delivered constraints are one file per grade and corner, so a timer that loads several corners
  in one session cannot take one file for all, and within a top level the reference pin takes the
  block instance's path. ``make views-compare-budget-fault`` runs at the first grade, at SS and FF.
* The interface specification now has ``lnk_ready`` sampled 0 from the edge after a down event; the
  bench checks it at the second edge after the event only.
* The bench's same-edge case of a ``CREDITS`` write and a grant fails the unmended RTL on a W edge
  only; the R-edge case fails it only on its read before the write.
* The bounds added to the interface specification on when a freed cell can be reserved, and when
  ``ECC_INJECT.armed`` reads 0, rest on a few directed cases each, outside the bench.
* ``make equiv-release`` applies to checkouts up to release 5.0: the mend changes the logic.
* The mutant checks of release 5.1's commit passed their bars with survivors: control mutant 103 at
  128, and mutants 24, 95 and 98 at 64 (run 40). The cases that catch 103 and 98 came after the
  release commit (ff965b2). Mutants 24 and 95 change no port behaviour and stay survivors, by the
  argument in the verification notes, Mutant survivors; the check's proofs of both ended undecided
  at their frame limit.

Release 5.0
-----------

The bench's weaknesses below were found by its author when the bench took the derivative's size
(Verification, Two sizes and Weaknesses). No check fails on them at sign-off's seeds. The last two
items come from the derivative's layout so far.

* The reference model's age summary has two flaws, inherited from release 4.0, at both sizes. When a
  write of ``age_shift`` takes effect between a new head's grant or beat 1 edge and the slice's
  reload, 4 to 6 edges later, the model reloads with the old shift at the earlier edge and the slice
  with the new one. The specification does not say on which edge a reload happens. When beat 1 comes
  on the same edge as its destination's down event, on a tick edge, the model's flush shadow ticks
  the just-loaded age on the load edge, which the queue's own age skips, so the model is one too high.
  Seeds 2 to 9 in Verilator failed 1 of 96 runs at 128 and 4 of 96 at 64. The four-state simulator
  failed ``mixed`` seed 7 at 128 and four runs at 64, ``pause`` with seed 1 among them. Sign-off's
  runs (seed 1, Verilator) pass at both sizes. The model was left as it is, because the checks at 128
  must not change in this release.
* The two simulators do not run the same stimulus, at 128 too, so the four-state runs
  (``make table-bound``, the fault targets) are a different test from sign-off's. A comment in the
  reference model says the opposite.
* At 64 the scaling halves some random ranges (link destinations 12 to 6 in ``resets`` and
  ``mixed``, 16 to 8 in ``flush``, destinations without traffic 8 to 4). ``resets`` sees 73 flushes
  against 321 at 128 and 1 cut cell against 2, the least that its check takes, and ``mixed`` 34
  flushes against 40.
* ``samequeue``'s queue offset of +101 and the destinations below 64 that cases name literally are
  not scaled, on purpose.
* The bench's queue stop covers only the queues that a case names, not the random background
  traffic, and checks nothing in the resets at each phase around a grant or a register access. The
  range stop acts when ``push_beat``, ``push_link`` or ``push_grant`` queues an item, not at the port.
  Every drive goes through these three.
* The RTL keeps four ``DOWN`` words at both sizes. At 64 the upper two are tied to zero, so 0x16 and
  0x17 read 0 as unused addresses do.
* M6 over the derivative's queue-state pair reads 5.52 to 5.63 nets a 9-track cell where detailed
  routing starts, against the bound of 5.7, depending on the clock tree (runs/36).
* The derivative's descriptor macros needed a clock correction of their own, 17.6 ps against the
  base's 24 ps, after its first layout read bank 0's descriptor macro 28.4 ps ahead of the register
  mean, under the window of 30 ps (runs/37). The correction was derived from that one layout.
* The derivative's layout takes 1,448 hold cells against the bound of 1,500 (the base takes 1,153).
  We did not look into why it needs more.
* The derivative's port registers lie up to 26.4 ps from the register mean at SS, inside sign-off's
  55.6 ps but more than twice the base's 11.6 ps.
* The derivative's worst VSS drop, 1.50%, is at bank 0's descriptor macro, where the base's is at a
  queue-state file. Its 64x64 register files draw 2.3 mW each by their typical-only Liberty power,
  above the specification's 1.5 mW estimate, so they carry no added figure.
* The route figures M6 and the route start of the derivative rest on one placement at 8 threads. The
  trials of runs/36 show that a change of the tree or of one row can move an excess of one track in
  or out where detailed routing starts.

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
