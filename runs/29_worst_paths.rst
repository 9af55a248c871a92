29 Worst paths in make signoff
==============================

``make signoff`` at 8 threads on a clean clone of commit 64ff8e5 with an empty ``build/``, from
04:29 to 05:26 by the session's clock on 2026-12-26, beside the bench and study work of the same
session. The commit adds ``worst-paths`` to the checks of ``make signoff`` and the speed-grade study,
and changes no source, constraint or flow script, so the flow gave release 2.0's final DEF again,
SHA-256 f1bfd199e67f. The bench of this commit is still release 2.0's. ::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    make signoff passed

The new step quotes sign-off's own reports of the run, ``timing/MODE/SS/setup.rpt``,
``timing/MODE/FF/hold.rpt`` and the endpoint slacks in ``timing/MODE/SS/sta.tsv``. In mode ``func``::

    worst setup path, mode func, SS
      from seg_valid
      to   u_ingress.seg_ready$_SDFF_PP0_
      group core_clk, slack +87.8 ps
      launch clock at reference u_queue_ctrl.g_entry[2].tail[5]$_DFFE_PP_/CLK: 336.7 ps, external delay +450.0 ps
      capture clock at u_ingress.seg_ready$_SDFF_PP0_/CLK: 1412.8 ps
      data arrival 1272.2 ps, required 1360.0 ps
      largest data-path steps, of 14:
          56.8 ps  remap29310/Y (AND3x1_ASAP7_75t_SL)
          53.3 ps  load_slew27256/Y (BUFx3_ASAP7_75t_SL)
          47.0 ps  _52060_/Y (OR5x1_ASAP7_75t_SL)
    worst hold path, mode func, FF
      from u_ingress.cell_id[7]$_DFF_P_
      to   u_ingress.cell_id[0]$_DFF_P_
      group core_clk, slack +9.9 ps
      launch clock at u_ingress.cell_id[7]$_DFF_P_/CLK: 157.6 ps
      capture clock at u_ingress.cell_id[0]$_DFF_P_/CLK: 181.6 ps
    20 worst setup endpoints, mode func, SS, of 18630
      inputs                                          16    +87.8 ps
        seg_                                           4    +87.8 ps
        sch_                                           5   +123.0 ps
        lnk_                                           7   +153.2 ps
      outputs                                          0           -
      register to register                             4   +122.9 ps
        u_qstate1                                      1   +122.9 ps
        u_qstate0                                      1   +130.1 ps
        u_egress                                       1   +140.6 ps
        u_regs                                         1   +155.6 ps
      into macros                                      0           -
      out of macros                                    0           -

The worst setup path is the segmenter's ``seg_valid`` into the ingress ready register, through the
input buffer, its load-slew buffer and ten stages of AND, OR, XNOR and inverter cells. The worst
register to register endpoints are the read clock gates of the queue-state pair, from the slot phase
register. Mode ``shift`` has its worst setup on the ``rst_n`` bound, +601.7 ps, and its shift paths
above 6.4 ns. The worst hold path in both modes is the scan path from ``u_ingress.cell_id[7]`` to
``cell_id[0]`` at FF, +9.9 ps.

``make worst-paths-fault`` (a CI step from this commit) stops the script on a run folder without
reports and on a setup report whose path lost its slack line (``tests/cases/worst_paths_no_slack``).

The sign-off bench of this run still let control mutant 110 survive (mutants 19 of 20 in control
logic); the bench cases that catch it came in the next commits.
