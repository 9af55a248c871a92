Integration notes
=================

The chip carries four ``voq_slice`` blocks, one for each 200G ingress pipe. Each block is flat, runs
on one clock (``core_clk``, 900 MHz) and has one reset input. These notes say what the neighbours and
the top level must do, and what the hand-off views hold. The port behaviour itself is in the
interface specification.

Release 2.0 is a new base with the ingress pause of release 1.3 in its sources and with the power
and area of the layout recovered (plan, Power). Its pins keep release 1.2's edges and orders, and
some groups lie up to about 2 um from their places in release 1.3 (pin table); the outline is
release 1.2's, 405.108 by 172.530 um, and the timing models changed. Unless a figure
names another run, it comes from run 26 (``runs/26_macro_clock_lead.rst``), whose final DEF has the
SHA-256 ``f1bfd199e67f``, or from the own checks and views of that layout. Run 24's layout
(``87a478774eae``), release 2.0's first candidate, differed in the macro clock branch alone. Release 1.3 was the
metal-only ECO on release 1.2's layout (run 18, ``7b9834653536``); release 1.2's base had
``877918febf07``, release 1.1 (run 13) ``51c6254d4b6b`` and release 1.0 (run 11) ``9b73df4c71b7``.

Neighbours
----------

Segmenter
  Sends cells of exactly two beats and holds ``seg_valid`` and the beat until ``seg_ready``. It sees
  ``seg_ready`` fall only between cells, so it never has to hold a half cell back.

Link monitor
  Reports reachability changes one at a time over ``lnk_valid`` and ``lnk_ready``. After a reset of the
  slice alone the down table is empty, so the monitor must report every destination that is still
  down again once ``lnk_ready`` rises. Until it does, cells for such a destination are queued.

Scheduler
  Grants queues whose ``sch_nonempty`` bit it saw as 1. It may grant a queue that has just emptied,
  which costs one dropped grant and no credit. Age summaries arrive as eight groups of 16
  destinations, one group a cycle.

Framer
  Takes every beat without back-pressure and returns one ``frm_credit`` pulse for each cell it frees.
  A cell that ends without ``frm_last`` was cut by a reset and must be dropped. After a reset of the
  slice, software waits until the framer is empty and then writes its depth in cells into
  ``CREDITS``; credits returned before that write are ignored.

Software
  Writes ``CONTROL.age_shift`` (at most 12) and ``CREDITS`` after every reset. Counters wrap at 2^32 and
  are read, not cleared. From release 1.3 it drains the slice before a reset of the slice alone, as
  below. A write of ``CONTROL`` carries ``age_shift`` and ``ingress_pause`` together.

Reset
-----

``rst_n`` is asynchronous and is synchronised inside the block. It must be held low for at least four
cycles of ``clk`` with the clock running. The ready outputs stay low until four edges after ``rst_n``
is sampled high. The memories are not cleared, and the block never reads a word that was not written
since the reset, so no initialisation pass is needed. The wire from ``rst_n`` to the synchroniser is
bounded to 1 ns in the constraints, and no other timing applies to it.

A reset of the slice alone loses every queued cell and cuts a cell whose beat 1 has not come. From
release 1.3 software drains the slice first, so that no cell is lost:

#. Write ``CONTROL`` with ``ingress_pause`` set and the current ``age_shift``. From the second edge
   after the write takes effect, the slice starts no new cell; a cell whose beat 0 was taken is
   completed when its beat 1 comes.
#. Read ``CONTROL`` until ``ingress_busy`` reads 0: no cell is then open, and none will start.
#. Let the scheduler keep granting every queue whose ``sch_nonempty`` bit is 1, and the framer keep
   returning credits. Read ``FREE_LIST`` and ``NEVER_USED`` until their sum is 1,024. Every cell is
   then free; once every cell has been used since the last reset, ``FREE_LIST`` alone reads 1,024.
#. Wait 16 cycles, which covers the egress of the last cell and makes every counter exact.
   ``CELLS_IN`` then equals ``CELLS_OUT`` plus ``CELLS_FLUSHED``.
#. Hold ``rst_n`` low for at least four cycles. The reset clears ``ingress_pause``, and ``seg_ready``
   may rise from edge ``f+5``, before a new write of ``CONTROL`` can close ingress (from ``f+6``). A
   segmenter that must stay quiet after the reset holds ``seg_valid`` at 0.

Memories
--------

The link and queue-state memories are 1R1W register files with a bit write mask. A read of a word on
the edge that writes the same word must return the stored value in every bit that the mask protects.
The written bits may read as anything, and the block never uses them. Any replacement register file
must keep this property.

Scan
----

Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at 100 MHz with
``scan_en`` at 1. Each chain holds 466 or 467 flops, 7,458 in all, the 36 spare flops among them. The scan
flops (``SDFHx1``) have only an inverted output, so every flop inverts, and a pattern must give each flop the polarity of the inversions ahead of it on its
chain. Counting the flops and the inverters between them, every chain passes an even number of
inversions, so a bit leaves ``scan_out`` with the value it entered ``scan_in``. The chains are
stitched again along the clock tree once it stands, so their order follows the tree's leaves, not
the floorplan. These figures come from ``make scan-shift`` on run 26's final layout, which traced
all 16 chains in its netlist and shifted bits through each without error.

Spare cells
-----------

From release 1.2 the block carries 504 spare cells in 18 clusters over the logic strip (plan, Spare
cells), so that a functional change can be made in metal alone: the cells, their places, the pins
and the outline stay as they are, so the abstract does too, and the timing models change. The spare
gates drive nothing and their inputs are tied low. The 36 spare flops are on the clock tree and in
the scan chains, with their data inputs tied low, so they shift like every other flop and capture 0
in the functional mode.

Power and static drop
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at the workload, total
     - 82.0 mW
     - run 26, sign-off ``power``, ``test=workload``, mode ``func``, TT
   * - of it in the 20 macros
     - 64.4 mW
     - run 26, as above
   * - Static drop, VDD
     - 1.42% (10.0 mV), at ``u_qstate0.u_ram``
     - run 26, sign-off ``ir``
   * - Static drop, VSS
     - 1.30% (9.1 mV), at ``u_bank0.u_desc.u_ram``
     - run 26, sign-off ``ir``

Each macro's power is its typical-only Liberty power at the workload, raised to at least the
requirements' 4 mW for a 256x256 macro and 1.5 mW for each other macro, as the plan's power grid
section describes, so the power and drop figures are estimates. The drop is judged as that of a
flat level against the whole 3% limit of each rail, with ideal supplies at the bumps of
``signoff/voq_slice.power.toml``: 24 bumps a rail, each feeding the three M9 straps of its rail under
its pad, 72 points a rail. The top level counts its own drop, from the supply
to those bumps, separately and on top of the block's.

Clock
-----

The clock pin is at the centre of the south edge. The timing models give the clock insertion delay
from the clock pin, as the earliest and the latest arrival at any register or macro clock pin, without
derates. Sign-off gives the mean arrival at the port registers, with the 5% derates, from which the
port budgets count.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, earliest (ps)
     - Insertion, latest (ps)
     - Mean arrival at the port registers (ps)
   * - SS
     - 221.4
     - 313.4
     - 313.2
   * - TT
     - 167.2
     - 234.4
     - 234.0
   * - FF
     - 135.1
     - 192.4
     - 188.9

The first two columns are the models' figures at a clock slew of 0 ps, and the third is sign-off's
``clock_arrival_core_clk_func`` of run 26. The earliest arrivals are at the macro clock pins, which
the plan puts on a branch 30 to 70 ps ahead of the register mean (41.5 to 64.7 ps at SS in run 26,
all 24 in the window). The ingress beat and write registers are
clocked about 40 ps ahead of the mean as well, so the seg_data inputs need few hold cells.

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/voq_slice/views/``. Each corner's
timing model is written in a session of its own, from the functional constraints without their
``set_driving_cell`` lines, since the clock port's driving cell would otherwise be counted into every
arc of the model.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``voq_slice.gds``
     - the flow's merged GDS; the SRAM macros are empty cells, taken by their LEF
   * - Netlist
     - ``voq_slice.v``
     - the final netlist, with scan, clock tree and repair buffers; taps and fill cells are left out
   * - Abstract
     - ``voq_slice.lef``
     - committed as ``views/voq_slice.lef``
   * - Timing models
     - ``voq_slice_SS.lib``, ``voq_slice_TT.lib``, ``voq_slice_FF.lib``
     - committed as ``views/voq_slice_{SS,TT,FF}.lib``
   * - Parasitics
     - ``voq_slice_SS.spef``, ``voq_slice_TT.spef``, ``voq_slice_FF.spef``
     - the kit has one set of extraction rules, so the three differ only in name
   * - Constraints
     - ``voq_slice.sdc``
     - functional mode, standalone, in ps and fF

The abstract and the models carry at their head the generator and the SHA-256 of the final layout's
DEF that they were made from. They contain no date or path, and three builds from run 06's layout into
different folders gave identical files. ``make views-commit`` copies them into ``views/`` and renews
the pin table below. Sign-off's ``rebuilt`` check compares the committed views with the built ones,
so after every new final layout the views are committed again. The committed views are those of run
16's layout. On run 06's layout a run of that check alone, against one of the three builds, found
all four equal.

The abstract lists its pins by interface (``seg_``, ``lnk_``, ``frm_``, ``sch_``, ``reg_``, ``scan_``),
then ``clk`` and ``rst_n``, then the supplies, each group in name and bit order, which is also its order
along its edge. ``VDD`` and ``VSS`` are the M9 straps. M9 has no obstruction, since the straps are all
of the block's M9 metal. M7 is obstructed except on the reserved tracks, and every other layer that
the block uses is obstructed over the whole block.

The constraints name the clock and its uncertainty, the derates, the functional mode's case
analysis, each interface's port budgets, the driving cell of every input, the load of every output
and the reset's bound. They source no other file. Each budget counts from the mean arrival of the
clock at the block's registers, as in the table above. The derates on the SRAM macros name their
Liberty cells, so they apply only where the block is timed flat with the SRAM views loaded.

Pins
----

.. include:: pin_table.rst

Timing model against the layout
-------------------------------

``make views-compare`` times each corner's model (SS, TT and FF) as the top level will, inside a
shell of the block's ports with the hand-off constraints, and the routed layout at the same corner as
sign-off times it, and compares the two at every port. The models are of the functional mode, the
only one that a top level times against them. It fails where one side times a port that the other
does not, or where a figure differs by more than 10 ps, and it runs in ``make signoff``. ``make
views-compare-fault`` weakens the layout's clock root buffer after the model was written, and the
comparison then fails by 68 ps. On release 2.0's layout every port lies within 6.0 ps at SS, 5.3 ps
at TT and 4.2 ps at FF.

Releases 1.2 and 1.3 failed this comparison at ``seg_dest[4]``, by +11.2 ps of setup and -8.8 ps of
hold (runs/20). Repair had taken out that input's port buffer, and its only load stood 105 um in, at
the end of 83 um of M2 whose resistance shielded the top's driving cell from most of the lumped
21.9 fF that the model gives the pin. From release 2.0 the route stage puts a kept buffer at the pin
of any input whose nearest cell stands more than 15 um from it. In release 2.0's layout no input
beside a row had its nearest cell that far at the route stage, so none got one. The 9 ps of extra hold margin that the
notes of release 1.3 advised at ``seg_dest`` is no longer needed. The SS listing:

::

    Port                 Edge  Figure                    Model   Layout   Diff.
    seg_class            rise  setup                    -122.1   -117.8    -4.3
    seg_valid            rise  setup                     199.1    203.4    -4.3
    seg_ready            rise  clock to output, late     653.5    647.5    +5.9
    seg_ready            fall  clock to output, late     655.8    650.2    +5.6
    lnk_dest[0]          rise  setup                      37.8     42.1    -4.3
    lnk_dest[4]          rise  setup                      88.0     92.3    -4.3
    lnk_ready            rise  clock to output, late     663.2    657.3    +5.9
    frm_credit           rise  setup                     -78.0    -73.7    -4.3
    frm_class            rise  clock to output, late     605.9    600.3    +5.6
    frm_dest[4]          fall  clock to output, late     620.6    614.7    +5.9
    sch_grant_queue[0]   rise  setup                    -115.8   -111.5    -4.3
    sch_grant_valid      rise  setup                      18.0     22.3    -4.3
    sch_age[0]           rise  clock to output, late     477.7    472.1    +5.6
    sch_nonempty[144]    rise  clock to output, late     588.6    583.1    +5.5
    reg_addr[0]          rise  setup                    -140.7   -141.1    +0.3
    reg_req              rise  setup                    -103.0   -101.3    -1.7
    reg_ack              rise  clock to output, late     538.9    534.0    +4.8
    reg_rdata[8]         rise  clock to output, late     548.6    543.6    +5.1
    scan_in[0]           rise  setup                     -63.0    -61.2    -1.8
    scan_in[1]           rise  setup                     -10.3     -8.6    -1.7
    scan_out[0]          rise  clock to output, late     487.6    482.6    +5.0
    scan_out[12]         rise  clock to output, late     720.7    715.5    +5.2
    clk                  rise  insertion, earliest       240.8    236.4    +4.5
    clk                  rise  insertion, latest         363.1    358.1    +5.0

    Over every port         Edges  Mean |d|  Largest d  at
    setup                     676       4.0       -4.3  seg_data[107] fall
    hold                      676       4.6       +5.0  seg_data[159] rise
    clock to output, late    1348       5.5       +6.0  frm_tag[6] fall
    clock to output, early   1348       4.1       +4.3  sch_nonempty[236] fall
    84 port figures are untimed on both sides.

For each interface the table gives the first port in name order and the port with the largest
layout figure. Times count from the clock edge at the input of the clock port's driving cell, with
every port delay at 0, and setup and hold leave out the clock uncertainty. The 84 untimed figures
are those of ``scan_en``, held at 0 in the functional mode, and of the unread ``reg_wdata[30:11]``.

We draw these points from it for the top level:

* The model's setup and hold carry the block's derates. Its clock to output and clock tree figures
  carry none, and the top level's 5% derate on delays brings them to the layout's. A top that times
  the model without derates sees clock to output about 5% early.
* The model presents the clock input as one lumped capacitance. The clock port's driving cell is
  therefore about 5 ps slower in front of the model than in front of the routed wire, which makes the
  model up to 6.0 ps late at the outputs and 5.0 ps pessimistic for hold, and within 4.3 ps of the
  layout for setup at the inputs (SS).
* An output's model carries the capacitance of its wire inside the block, which the top level's
  timer adds to the load.
* ``rst_n`` is left out of the comparison. It is asynchronous, and the hand-off constraints bound it
  by the 1 ns maximum delay alone. The model still gives it a setup arc to ``clk``, which is no
  requirement of the block.

The TT and FF models were compared in the same way, each in a session of its own; their largest
differences are 5.3 ps (TT) and 4.2 ps (FF), by the same causes.

Top level
---------

* One M7 track in three is left free across the whole block for buses that cross the slice. The
  block's own M7 shapes lie only on the other tracks, and the abstract leaves the reserved tracks
  open. Their positions are in the pin table above.
* M8 and M9 carry power only. The block's grid expects bumps on a 50 um grid on M9, one per rail,
  with the two rails offset by 25 um, over the M9 straps of the pin table.
* The abstract was read back by OpenROAD's LEF reader. No top-level placement or routing has used it
  yet.
