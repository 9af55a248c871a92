09 Clean run of the closed layout, failing on four hold cells' slew
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit a31486b with an empty ``build/``,
34 minutes at 8 threads. The layout came out identical to the working tree's (final DEF SHA-256
530220b4913d), so the flow repeats exactly from a clean checkout. SIGNOFF FAIL: 28 groups passed,
electrical failed; the own checks (scan shift, four-state reset, SLVT share, bus plan, clock report,
table bound) all passed. With the failure the run recorded nothing in ``runs/signoff.csv``.

::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst hold12982/Y 0.3342 ns (at most 0.32), hold12719/Y 0.329 ns (at most 0.32)
          fail slew/shift/SS: 4 pins over; worst hold12982/Y 0.3342 ns (at most 0.32), hold12719/Y 0.329 ns (at most 0.32)
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL voq_slice (not signed off): 28 passed; failed: electrical

Cause: the ECO stage's hold repair added delay cells (HB1xp67) whose outputs, once routed, drove
their wires to 325 to 334 ps against the Liberty limit of 320 ps. The repair had timed them on
estimated wires, and the flow's own extraction after the ECO read their slews a few percent lower than
sign-off's, so the stage passed them. Commit 5d4fc96 runs the ECO in two rounds on extracted wires,
repairs slew and capacitance to 10% inside the limits, and fails the stage on any violation left; on
that layout sign-off's slack, electrical and clocks groups then passed (``--only`` run).

Figures of this run: setup slack +109.2 ps at SS, hold +9.0 ps at FF, clock-pin slew 39.0 ps at TT,
static drop 1.49% (10.4 mV), power 88.0 mW at the workload, 64.3 mW of it in macros, 28,933
synthesised and 41,168 placed cells, die 67,815 um2.

Worst paths, from ``scripts/worst_paths.py`` on the run's timing reports:

::

    worst setup path, mode func, SS: slack +109.2 ps
      from u_regs.event_amount[5][1]$_DFF_P_ to u_regs.g_counter[5].count[31]$_SDFF_PP0_
      launch clock 314.5 ps, capture clock 1401.4 ps; data arrival 1260.2 ps, required 1369.4 ps
      largest data-path steps: the flop's QN 101.2 ps, remap10567 (OR3x2) 51.1 ps, _36863_ (FAx1) 46.9 ps
    worst hold path, mode func, FF: slack +9.0 ps
      from u_queue_ctrl.deq4_head[4]$_DFF_P_ to u_queue_ctrl.deq4_head[7]$_DFF_P_ (its scan input)
      launch clock 169.8 ps, capture clock 195.4 ps; data arrival 200.3 ps, required 191.3 ps

The setup margin lies in the register port's event counters, a carry chain of full adders; the hold
margin on a scan link between two leaves of the tree, whose capture flop is clocked 25.6 ps after its
launch flop and which hold repair padded to 9 ps.
