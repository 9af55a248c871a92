21 Power baseline of release 1.3
================================

Before any change for release 2.0 we ran sign-off's power group alone on release 1.3's layout, the
ECO's final DEF of run 19 (SHA-256 7b9834653536), from a worktree of commit 2b7880e with run 19's
build folder::

    signoff run signoff/voq_slice_eco.toml --only power -j 8 --out build/signoff/power_baseline

The workload is the testbench run ``workload`` on the final netlist, at the typical corner, with the
extracted parasitics. It gave the release run's figures exactly::

    figures: power_mw=88.482
    SIGNOFF PARTIAL voq_slice_eco (not signed off): 1 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 88.482
   * - ``macro_power_mw`` (Liberty and the specification's estimates)
     - 64.253
   * - ``power_mw - macro_power_mw``
     - 24.229
   * - ``clock_power_mw``
     - 2.780
   * - ``sequential_power_mw``
     - 6.694
   * - ``combinational_power_mw``
     - 14.754
   * - ``internal_power_mw``
     - 23.477
   * - ``switching_power_mw``
     - 14.934
   * - ``leakage_power_mw``
     - 2.651

Internal, switching and leakage power are Liberty's alone and add up to 41.06 mW; the macro
estimates add 47.42 mW on top. Of the leakage, 2.07 mW is in the macros, so the cells leak about
0.06 mW at the typical corner and a change of threshold voltage has nothing to gain here.

By instance group
-----------------

The table below was written by ``scripts/power_groups.py`` from the run's ``power/instances.tsv``
and the final DEF. A flop is gated when its clock pin is reached from a clock gate's output through
buffers and inverters only.

.. include:: 21_power_groups.rst

Four groups make up two thirds of the power less macros:

* Synthesised logic, 5.71 mW, most of it switching on the 512-bit data path.
* Placement and repair buffers, 4.80 mW in 4,738 cells. Of these, 4,647 were already there after
  global placement. The placer's timing-driven mode runs two repair passes while the cells are still
  spread (at overflows of 0.3 and 0.18) and keeps what they add, 399 um2 or 9.6% of the cell area
  in run 19's log (``Total timing-driven delta area: 398.56 (+9.56%)``). Repair after placement then
  adds little: 79 buffers for slew and 497 for setup. Many of the kept buffers are pairs of
  inverters on nets that the placed layout drives without them.
* Clock tree buffers, 2.65 mW: 442 buffers of sizes 8 and 12 take 2.57 mW of it.
* Bus repeaters, 2.60 mW in 2,240 BUFx4 cells. These are the bus plan's.

Flops draw 6.65 mW. The gated flops of ingress, egress and bank 0 carry the workload's data and
toggle on most edges. The free-running flops number 1,763 and draw 2.31 mW, 1.265 mW of it in the
944 flops of the queue controller. A flop with a quiet input draws about 1.1 uW in its clock pin: the
36 spare flops, whose inputs are tied, draw 0.041 mW.

Hold cells
----------

``scripts/hold_shares.py`` on the same DEF. It now traces a chain back through port buffers, repair
buffers and inverters to an input port, so the seg_data share reads 714 where the README's earlier
figure, which stopped at the first cell, read 608. The count by stage comes from the stage DEFs of
run 19: 646 after the clock tree, 2,083 after the route stage's repair on global routes, 2,120 after
the two rounds on extracted wires. ::

    hold buffers: 2120
      scan          27
      macro         12
      seg_data     714
      other       1367
        other, register u_ingress.write_data               557
        other, register logic                              240
        other, register u_egress.stored_data                91
        other, register u_egress.stored_check               80
        other, register u_ingress.write_desc                56
        other, register u_egress.stored_stamp               48
        other, port reg_                                    42
        other, register u_ingress.cell_id                   39
        other, port seg_                                    38
        ...

By cause:

* Input budget minimum of 0, 714 at seg_data and 81 at the other inputs: the capture registers are
  clocked about at the register mean, so each input needs the hold time and 8 ps of uncertainty
  from its wire and cells.
* Skew between clock-gate branches, 557 at ``write_data`` and 56 at ``write_desc``: the write
  register loads from the beat registers through one XOR, and its gate's branch reaches the clock
  pins later than the beat gates' branches.
* Early macro clocks, about 260 at the egress ``stored_*`` registers, which the macros' read data
  feed: the macro branch clocks the macros 30 to 70 ps before the register mean.
* Padding beyond the need: hold repair runs with a margin of 5 ps on placement estimates and again on
  global routes, where 1,437 cells were added, and the layout ends with hold slack of +7.9 ps at FF
  on its worst end only.

The hold cells draw 0.335 mW, 1.4% of the power less macros. Their count matters for area and for
routing room more than for power.

Not run
-------

No layout was changed for this record. Glitch power is left out by sign-off, since the workload runs
without cell delays. The macro figures rest on the specification's estimates and typical-only
models.
