06 Full sign-off of the strengthened grid
=========================================

Commit 6b5ffbb, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` in the working tree, where
the content-hashed stages rebuilt only the grid stage, whose result was unchanged by a comment.
SIGNOFF FAIL, 27 groups passed and one failed.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/M9.W.5: 15 of 'Max. width of M9 : 2000nm' at (285.58, 83.70) ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (release, ee3ef74)
     - Run 06 (6b5ffbb)
   * - setup slack at SS
     - +119.0 ps
     - +98.2 ps
   * - hold slack
     - +2.2 ps
     - +8.0 ps
   * - clock-pin slew at TT
     - 30.1 ps
     - 38.4 ps
   * - static drop, VDD and VSS
     - 5.96%, 10.85%
     - 1.69%, 1.33%
   * - placed cells
     - 45,711
     - 46,089
   * - power at the workload
     - 89.1 mW
     - 89.2 mW
   * - DRC
     - clean
     - 15 markers, M9.W.5

The 6 um M9 straps of run 05's second attempt break the deck's maximum M9 width of 2 um. The rule
was not seen in the ``--only power,ir`` runs that chose the width. The next grid splits each M9 strap
into parallel straps of at most 2 um, and is to be judged by drc and ir in one run. The item stands
in ``signoff/pending``. Timing moved because the grid change reran placement and repair.

Worst paths
-----------

Quoted with ``scripts/worst_paths.py`` from this run's timing reports (mode ``func``; ``shift`` has the
same worst hold path):

::

    worst setup path, mode func, SS: slack +98.2 ps
      from u_regs.g_counter[3].count[0]$_SDFF_PP0_
      to   u_regs.g_counter[3].count[31]$_SDFF_PP0_
      launch clock at its CLK: 332.1 ps; capture clock: 1403.9 ps
      data arrival 1290.4 ps, required 1388.6 ps
      largest data-path steps: the flop's QN 82.0 ps, full adders _41538_ 47.2 ps and _41544_ 46.7 ps
    worst hold path, mode func, FF: slack +8.0 ps
      from u_bank1.station_data[406]$_SDFF_PP0_
      to   u_bank1.station_data[423]$_SDFF_PP0_ (its scan input SI)
      launch clock 160.0 ps, capture clock 185.2 ps
      data arrival 189.2 ps, required 181.2 ps

The setup margin lies in a 32-bit event counter of the register port, a carry chain of full adders.
The hold margin lies on a scan link whose capture flop is clocked 25 ps after its launch flop, the
kind of link that the restitch along the clock tree removes (run 08).
