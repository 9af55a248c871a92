Integration notes
=================

The chip carries four slices, one for each 200G ingress pipe, and may hold either part of the slice:
``voq_slice`` for a fabric of 128 destinations or, from release 5.0, ``voq_slice_d64`` for one of 64.
Both parts are built from the same sources, and each block is flat, runs on one clock (``core_clk``)
and has one reset input. From release 3.0 one layout of ``voq_slice`` serves two speed grades,
900 MHz and 1.0 GHz, and the chip clocks the block at one of them. ``voq_slice_d64`` has a layout of
its own and one grade, 900 MHz. These notes say what the neighbours and the top level must do, and
what the hand-off views hold. They describe ``voq_slice``, and the section on the derivative gives
what differs for ``voq_slice_d64``. The port behaviour of both parts is in the interface
specification.

Release 5.1 changes the RTL in one register: the credit count stays 0 from reset until the first
write of ``CREDITS``. Both parts were laid out again with release 5.0's floorplans and scripts, so
the outlines, the pin edges and orders, the power grids and the reserved M7 tracks are those of
release 5.0. Against release 5.0's pin tables:

* on ``voq_slice``, the framer's pins lie 0.960 um north, at y 87.180 to 115.788 um, and the
  scheduler's 4.224 um east, at x 206.988 to 238.956 um;
* on ``voq_slice_d64``, the scheduler's pins lie 11.808 um east, at x 227.148 to 246.636 um;
* every other pin stands where it was.

The timing models changed with the layouts. Unless a figure names another run, it comes from run 39,
the working sign-off of release 5.1, on the layout whose final DEF has the SHA-256
``613ce0a57417``, or from the project's checks and views of that layout.

Speed grades
------------

The grades differ only in the functional period and the port budgets, and each budget keeps its
share of the period. The shift mode, the uncertainty (35 ps setup, 8 ps hold), the 5% derates, the
10% derate on the SRAM macros and the 1 ns bound on ``rst_n`` are the same in both. Sign-off judges
each grade on the same layout as a level of its own (``voq_slice`` and ``voq_slice_1ghz``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - Functional period
     - 1.111 ns
     - 1.000 ns
   * - Budget of ``seg_``
     - 450 ps
     - 405 ps
   * - Budget of ``frm_``
     - 550 ps
     - 495 ps
   * - Budget of ``sch_``
     - 600 ps
     - 540 ps
   * - Budget of ``lnk_``, ``reg_`` and ``scan_``
     - 500 ps
     - 450 ps
   * - Throughput, each way
     - 230.4 Gb/s
     - 256.0 Gb/s
   * - Grant to first egress beat
     - 8 cycles, 8.9 ns
     - 8 cycles, 8.0 ns
   * - Last ingress beat to non-empty status
     - 5 cycles, 5.6 ns
     - 5 cycles, 5.0 ns

The throughput and the latencies were measured in the testbench at each grade's period, on the RTL
(sign-off ``bench``, runs ``workload`` and ``latency``) and on the final netlist with the layout's
delays at SS and FF (``make latency-sdf``). The latencies keep their cycle counts at both grades.

A chip picks its grade as follows:

* It reads the grade's constraints at each corner, ``voq_slice_900mhz_SS.sdc`` and its TT and FF
  files or ``voq_slice_1ghz_SS.sdc`` and its TT and FF files (Hand-off views), or sets ``VOQ_GRADE`` to ``900mhz`` or ``1ghz`` where it sources the block's own
  constraints.
* It clocks all four slices and their neighbours (segmenter, framer, scheduler, link monitor and
  register host) at that grade's period. The neighbours share the slice's clock, and the budgets
  above assume it.
* It takes the same GDS, netlist, abstract and timing models for either grade.

On run 39's layout the grades keep these margins in the functional mode (sign-off ``slack`` of each
level).

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - Worst setup slack at SS
     - +172.2 ps, ``sch_grant_valid`` to ``u_grant.slot_queue``
     - +121.2 ps, ``sch_grant_valid`` to ``u_grant.slot_queue``
   * - Worst setup slack at SS from an input
     - +172.2 ps, ``sch_grant_valid``
     - +121.2 ps, ``sch_grant_valid``
   * - Worst hold slack at FF
     - +9.1 ps, ``u_reset_sync.stage1`` to ``stage2``
     - +9.1 ps, the same path

The hold figures do not depend on the grade, since the grades differ in the period and the late port
budgets only.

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
  Each edge at which ``frm_credit`` is sampled 1 is one pulse. A cell that ends without ``frm_last``
  was cut by a reset and must be dropped. After a reset of the slice, software waits until the framer
  is empty and then writes its depth in cells into ``CREDITS``; credits returned before that write are
  lost.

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

Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at 100 MHz with ``scan_en``
at 1. Each chain holds 466 or 467 flops, 7,459 in all, the 36 spare flops among them. The scan flops
(``SDFHx1``) have only an inverted output, so every flop inverts, and a pattern must give each flop
the polarity of the inversions ahead of it on its chain. Counting the flops and the inverters
between them, the chains of ``scan_in[5]``, ``scan_in[10]``, ``scan_in[13]`` and ``scan_in[14]``
pass an odd number of inversions, so a bit leaves their ``scan_out`` inverted. The other 12 chains
pass an even number, and a bit leaves them with the value it entered ``scan_in``. The chains are
stitched again along the clock tree once it stands, so their order and their inversions follow the
tree's leaves, not the floorplan, and can change with every new layout. These figures come from
``make scan-shift`` on run 39's final layout, which traced all 16 chains in its netlist and shifted
bits through each without error.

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

Sign-off runs the workload at each level's own period, so each grade has its own power figures. The
static drop was analysed at 1.0 GHz, where the power is higher.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
     - Source
   * - Power at the workload, total
     - 82.6 mW
     - 91.8 mW
     - sign-off ``power`` of each level, ``test=workload``, mode ``func``, TT
   * - of it in the 20 macros
     - 64.4 mW
     - 71.6 mW
     - as above
   * - without the macros
     - 18.2 mW
     - 20.2 mW
     - as above
   * - Static drop, VDD
     - 1.36% (9.5 mV), at ``u_qstate0.u_ram``
     - 1.51% (10.6 mV), at ``u_qstate0.u_ram``
     - sign-off ``ir`` of each level
   * - Static drop, VSS
     - 1.29% (9.0 mV), at ``u_qstate0.u_ram``
     - 1.44% (10.1 mV), at ``u_qstate0.u_ram``
     - as above

Each macro's power is its typical-only Liberty power at the workload, raised to at least the
requirements' 4 mW for a 256x256 macro and 1.5 mW for each other macro at 900 MHz, and to the same
figures scaled with the clock, 4.44 and 1.67 mW, at 1.0 GHz, as the plan's power grid section
describes. Sign-off adds to every macro of a kind the difference between that figure and the Liberty
power of the least busy macro of the kind, which is 0.129 mW at both grades (``make power-estimate``
of each grade in run 39). The busiest data macro draws 2.18 mW by its Liberty at 900 MHz and 2.40 mW
at 1.0 GHz. The power and drop figures are therefore estimates. The drop is judged as that of a flat
level against the whole 3% limit of each rail, with ideal supplies at the bumps of each level's
power file (``signoff/voq_slice.power.toml``, ``signoff/voq_slice_1ghz.power.toml``). The bumps
stand on the 50 um grid, VSS 25 um east and north of VDD, each feeding the M9 straps of its rail
under its pad: 27 VDD bumps feed 78 points and 24 VSS bumps 72. The east VDD column, 410.58 um from
the west edge, keeps two of its three straps, since the third would lie beyond the core; under it
the drop stays at about a quarter of the die's worst (runs/34). The top level counts its own drop,
from the supply to those bumps, separately and on top of the block's.

Clock
-----

The clock pin is at the centre of the south edge. The timing models give the clock insertion delay
from the clock pin, as the earliest and the latest arrival at any register or macro clock pin, without
derates. Sign-off gives the mean arrival at the port registers, with the 5% derates, from which the
port budgets count. The clock tree does not depend on the grade, so these figures serve both.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, earliest (ps)
     - Insertion, latest (ps)
     - Mean arrival at the port registers (ps)
   * - SS
     - 221.1
     - 306.0
     - 306.4
   * - TT
     - 166.9
     - 231.5
     - 228.4
   * - FF
     - 135.1
     - 188.6
     - 183.9

The first two columns are the models' figures at a clock slew of 0 ps, and the third is sign-off's
``clock_arrival_core_clk_func`` of the 1.0 GHz level. The earliest arrivals
are at the macro clock pins, which the plan puts on a branch 30 to 70 ps ahead of the register mean
and aims 46 ps ahead. In run 39 all 24 lie in that window at SS, 33.5 to 61.1 ps ahead (``make
clock-report``, against a mean of 327.7 ps over every register). The bank macros lead by 33.5 to
61.1 ps, and the link and queue-state register files by 44.0 to 60.7 ps.

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Pins
     - Lead on the register mean at SS (ps)
   * - data macros, ``u_bank*.u_data_a`` and ``u_data_b``
     - 8
     - 51.7 to 61.1
   * - check macros, ``u_bank*.u_check``
     - 4
     - 39.1 to 52.6
   * - descriptor macros, ``u_bank*.u_desc``
     - 4
     - 33.5 to 47.3
   * - link files, ``u_link*`` (``rclk`` and ``wclk``)
     - 4
     - 44.0 to 60.7
   * - queue-state files, ``u_qstate*`` (``rclk`` and ``wclk``)
     - 4
     - 52.4 to 60.6

Sign-off allows the port registers 5% of the period from the register mean, 55.6 ps at 900 MHz and
50 ps at 1.0 GHz. Every port register lies within 26.3 ps of the mean at SS (sign-off ``clocks``;
19.0 ps at TT and 15.3 ps at FF). The farthest are the first beat's registers
(``u_ingress.first_data``), which the ingress branch clocks early. The clock tree stage moved the
three ingress gates at its second try, with the beats aimed 30 ps before the register mean, since
the first try, at 35 ps, put the write registers 6.0 ps after the earlier beat registers, over the
3 ps allowed. On the stage's placement estimate the first beat's registers are then clocked 27.6 ps
and the write registers 29.1 ps before the mean, and the second beat's gate, which found no earlier
feed, 1.5 ps before it (the clock tree stage's log). The segmenter's port registers are clocked from
27.4 ps before to 13.8 ps after the register mean at SS (``make clock-report``).

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/voq_slice/views/``. One GDS, one
netlist, one abstract, and parasitics and a timing model for each corner serve both grades. Each
grade has a constraints file of its own at each corner. Each corner's timing model is written in a session of its
own, from the 1.0 GHz grade's functional constraints without their ``set_driving_cell`` lines, since
the clock port's driving cell would otherwise be counted into every arc of the model. The models'
figures count from the clock edge with every port delay at 0, so the period and the port budgets do
not enter them, and they serve the 900 MHz grade alike.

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
     - written with the 1.0 GHz constraints, for both grades; committed as
       ``views/voq_slice_{SS,TT,FF}.lib``
   * - Parasitics
     - ``voq_slice_SS.spef``, ``voq_slice_TT.spef``, ``voq_slice_FF.spef``
     - the kit has one set of extraction rules, so the three differ only in name
   * - Constraints
     - ``voq_slice_900mhz_{SS,TT,FF}.sdc``, ``voq_slice_1ghz_{SS,TT,FF}.sdc``
     - functional mode of each grade at each corner, stand-alone, in ps and fF

The abstract, the models and the constraints carry at their head the generator and the SHA-256 of
the final layout's DEF that they were made from. They contain no date or path. Three builds of the
abstract and the models from run 06's layout into different folders gave identical files, and a run
of sign-off's ``rebuilt`` check alone against one of them found all four equal. ``make
views-commit`` copies the abstract and the models into ``views/`` and renews the pin table below.
Sign-off's ``rebuilt`` check compares the committed views with the built ones, so after every new
final layout the views are committed again. The abstract and the models in ``views/`` are those of
the layout with the final DEF ``613ce0a57417``, byte for byte the files that run 39's ``make views``
built from it.

The abstract lists its pins by interface (``seg_``, ``lnk_``, ``frm_``, ``sch_``, ``reg_``, ``scan_``),
then ``clk`` and ``rst_n``, then the supplies, each group in name and bit order, which is also its order
along its edge. ``VDD`` and ``VSS`` are the M9 straps. M9 has no obstruction, since the straps are all
of the block's M9 metal. M7 is obstructed except on the reserved tracks, and every other layer that
the block uses is obstructed over the whole block.

Each grade's constraints name the clock and its uncertainty, the derates, the functional mode's case
analysis, each interface's port budgets, the driving cell of every input, the load of every output
and the reset's bound, and they source no other file. Each budget counts from the mean arrival of
the clock at the block's registers, as in sign-off: every port delay names, with ``-reference_pin``,
the clock pin of the register whose arrival lies nearest the mean at that corner, which the
delivered netlist holds. A top level that instantiates the block prefixes the pin with the
instance's path. The pin differs by corner, and so does the clock path that it shares with each port
register, whose pessimism the timer removes, so each corner has its file; the files of one corner
differ only in the period and the budgets. The derates on the SRAM macros name their Liberty cells, so they apply only where
the block is timed flat with the SRAM views loaded.

Timing model against the layout
-------------------------------

``make views-compare`` times each corner's model (SS, TT and FF) as the top level will, inside a
shell of the block's ports with the hand-off constraints, and the routed layout at the same corner as
sign-off times it, and compares the two at every port. Both sides take the 1.0 GHz constraints, from
which the models were written. The models are of the functional mode, the only one that a top level
times against them. It fails where one side times a port that the other does not, or where a figure
differs by more than 10 ps, and it runs in ``make signoff``. ``make views-compare-fault`` weakens the
layout's clock root buffer after the model was written, and the comparison then fails. On run 39's
layout every port lies within 5.4 ps at SS, 4.5 ps at TT and 3.7 ps at FF (``make views-compare``).

The same target times the delivered constraints' budgets. At each corner it times the delivered
netlist with that corner's parasitics and each grade's delivered constraints, and the routed layout
with the same parasitics and the project's constraints of that grade, as sign-off times it, and
compares every port's worst setup and hold slack. It fails where the two differ by more than 1 ps,
where one side times a port that the other does not, or where a figure is missing.
``make views-compare-budget-fault`` takes the reference pin out of the delivered constraints, so that
every budget counts from the clock port, and the comparison must then fail. On run 39's layout
``make views-compare`` found every port's worst slack from the delivered constraints equal to the
project's, at each corner and grade (largest difference +0.00 ps). It timed 2,025 port figures on
both sides, and 43 on neither: ``scan_en``, ``rst_n``'s hold and the unread ``reg_wdata[30:11]``.

Releases 1.2 and 1.3 failed this comparison at ``seg_dest[4]``, by +11.2 ps of setup and -8.8 ps of
hold (runs/20). Repair had taken out that input's port buffer, and its only load stood 105 um in, at
the end of 83 um of M2 whose resistance shielded the top's driving cell from most of the lumped
21.9 fF that the model gives the pin. From release 2.0 the route stage puts a kept buffer at the pin
of any input whose nearest cell stands more than 15 um from it. In run 39's layout it put one at 50
inputs, whose nearest cells stood 15.1 to 22.3 um from their pins: 42 bits of ``seg_data``, four of
``seg_len``, three of ``seg_tag`` and ``lnk_dest[3]`` (the route stage's log, ``port stubs: 50
inputs``). The derivative's layout has none. The 9 ps of extra hold margin that the notes of release
1.3 advised at ``seg_dest`` is no longer needed. The SS listing:

::

    Port                 Edge  Figure                    Model   Layout   Diff.
    seg_class            rise  setup                     -45.5    -41.7    -3.7
    seg_dest[2]          fall  setup                      99.0    102.6    -3.6
    seg_ready            rise  clock to output, late     639.6    634.2    +5.4
    lnk_dest[0]          rise  setup                     -16.2    -12.6    -3.6
    lnk_up               fall  setup                      19.9     23.5    -3.6
    lnk_ready            rise  clock to output, late     632.3    627.4    +4.9
    frm_credit           rise  setup                     -70.2    -66.5    -3.7
    frm_class            rise  clock to output, late     581.4    576.4    +4.9
    frm_data[32]         fall  clock to output, late     624.1    619.0    +5.1
    sch_grant_queue[0]   rise  setup                     -82.0    -78.2    -3.8
    sch_grant_valid      rise  setup                     -24.5    -20.7    -3.8
    sch_age[0]           rise  clock to output, late     463.6    458.6    +5.0
    sch_nonempty[220]    rise  clock to output, late     554.5    549.8    +4.7
    reg_addr[0]          rise  setup                    -129.0   -127.1    -1.9
    reg_req              rise  setup                     -87.4    -87.4    +0.0
    reg_ack              rise  clock to output, late     538.8    534.8    +4.0
    scan_in[0]           rise  setup                     -81.4    -80.5    -0.9
    scan_in[3]           rise  setup                     -22.4    -20.9    -1.5
    scan_out[0]          rise  clock to output, late     609.3    605.1    +4.2
    clk                  rise  insertion, earliest       238.0    234.1    +3.9
    clk                  rise  insertion, latest         352.5    348.2    +4.4
    
    Over every port         Edges  Mean |d|  Largest d  at
    setup                     676       3.4       -3.8  seg_data[159] rise
    hold                      676       4.0       +4.4  seg_data[145] fall
    clock to output, late    1348       4.8       +5.4  seg_ready rise
    clock to output, early   1348       3.6       +3.8  sch_nonempty[117] fall
    84 port figures are untimed on both sides.

For each interface the table gives the first port in name order and the port with the largest
layout figure. Times count from the clock edge at the input of the clock port's driving cell, with
every port delay at 0, and setup and hold leave out the clock uncertainty. The 84 untimed figures
are those of ``scan_en``, held at 0 in the functional mode, and of the unread ``reg_wdata[30:11]``.

The top level takes these points from it:

* The model's setup and hold carry the block's derates. Its clock to output and clock tree figures
  carry none, and the top level's 5% derate on delays brings them to the layout's. A top that times
  the model without derates sees clock to output about 5% early.
* The model presents the clock input as one lumped capacitance. The clock port's driving cell is
  therefore about 4 ps slower in front of the model than in front of the routed wire, which makes
  the model up to 5.4 ps late at the outputs and 4.4 ps pessimistic for hold, and within 3.8 ps of
  the layout for setup at the inputs (SS).
* An output's model carries the capacitance of its wire inside the block, which the top level's
  timer adds to the load.
* The figures do not depend on the grade, so the comparison holds for the 900 MHz grade as well.
* ``rst_n`` is left out of the comparison. It is asynchronous, and the hand-off constraints bound it
  by the 1 ns maximum delay alone. The model still gives it a setup arc to ``clk``, which is no
  requirement of the block.

The TT and FF models were compared in the same way, each in a session of its own. Their largest
differences are 4.5 ps (TT) and 3.7 ps (FF), by the same causes.

Top level
---------

* One M7 track in three is left free across the whole block for buses that cross the slice. The
  block's own M7 shapes lie only on the other tracks, and the abstract leaves the reserved tracks
  open. Their positions are in the pin table below.
* M8 and M9 carry power only. The block's grid expects bumps on a 50 um grid on M9, one per rail,
  with the two rails offset by 25 um, over the M9 straps of the pin table.
* The abstract was read back by OpenROAD's LEF reader. No top-level placement or routing has used it
  yet.

Derivative with 64 destinations
-------------------------------

A chip for a fabric of 64 destinations holds ``voq_slice_d64``, the same design at ``NUM_DEST`` =
64 with two 64-word queue-state register files (``fakeregfile_64x64``) in place of the 128-word
ones. It is built from the same sources and layout scripts as ``voq_slice``, and it has an outline,
a layout and views of its own. Its top cell is ``voq_slice_d64`` in every view, so one library can
hold both parts, and every instance inside it is named under ``u_slice.`` (for example
``u_slice.u_qstate0.u_ram``). What the sections above ask of the neighbours, of software, of the
reset and of the top level holds for it as well, with the sizes of the interface specification
(Parts). So the scheduler receives the age summaries as four groups of 16 destinations, and software
finds the down registers ``DOWN0`` and ``DOWN1`` alone.

The figures of this section come from the derivative's layout whose final DEF has the SHA-256
``9a4e4a4d4405``. Sign-off's figures come from run 39's sign-off of ``voq_slice_d64`` on that layout
(``build/signoff/voq_slice_d64``). The clock report, the scan shift, the latencies with SDF and the
comparison of the timing models with the layout ran in run 39's ``make signoff`` on the same layout,
and the comparison of the delivered budgets in ``make LEVEL=voq_slice_d64 views-compare`` on it.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 405.108 by 165.240 um (66,940 um2, 2.452 times as wide as it is tall), 9.018 um narrower
and 3.780 um lower than the base's 414.126 by 169.020 um. The pins keep the base's edges, layers and
orders, and their positions are in the derivative's pin table at the end of these notes. Against the
base's pin table:

* west: the segmenter's pins stand at the base's heights up to ``seg_dest[5]``, and the 18 above it
  (``seg_last`` to ``seg_valid``) one pin pitch, 0.096 um, lower. The link monitor's nine pins lie
  5.088 to 5.184 um lower, at y 113.196 to 113.964 um, right above the segmenter's.
* east: the framer's pins stand on the east edge, 9.018 um further west, 0.960 um lower than the
  base's up to ``frm_dest[5]``, and the 34 above it (``frm_error`` to ``frm_valid``) 1.056 um lower.
* north: the scheduler's pins stand on the north edge, 3.780 um lower. Its group is 130 pins shorter
  and each pin lies 19.968 to 20.160 um east of its place in the base, so the group spans x 227.148
  to 246.636 um (base 206.988 to 238.956).
* south: the register port's pins, the scan pins, ``clk`` and ``rst_n`` lie 4.272 to 5.184 um
  further west, around the centre of the shorter south edge. ``clk`` is at x 202.572 um.
* VDD has 24 M9 straps, since the base's east column (x 406.180 and 410.580 um) would lie beyond
  this die, and VSS keeps its 24. The other straps stand at the base's positions.
* The block has 2,110 reserved M7 tracks across its width (base 2,157), at the base's pitch from
  x 0.016 um.

Six ports are narrower than the base's: ``seg_dest``, ``lnk_dest``, ``frm_dest``,
``sch_grant_queue``, ``sch_nonempty`` and ``sch_age_group``, with the widths of the table in the
interface specification (Parts). The block has 902 signal pins against the base's 1,035. Every other
port has the base's width.

Grade and port budgets
~~~~~~~~~~~~~~~~~~~~~~

``voq_slice_d64`` has one grade, 900 MHz, with a functional period of 1.111 ns. Its port budgets,
uncertainty, derates, shift mode and reset bound are the base's at 900 MHz (Speed grades), and its
constraints files are ``voq_slice_d64_900mhz_{SS,TT,FF}.sdc`` (Hand-off views below). The layout was built for
this grade alone, with setup repair aimed at a reserve of 70 ps at SS, and the sign-off run keeps
that reserve.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice_d64``, 900 MHz
     - Source
   * - Worst setup slack at SS, functional mode
     - +154.1 ps, ``u_slice.u_regs.cell_in_event`` to bit 31 of ``g_counter[0].count``
     - sign-off ``slack``
   * - Worst hold slack
     - +1.5 ps at FF, the input ``reg_wdata[31]`` to ``u_slice.u_regs.request_arm``
     - as above
   * - Throughput, each way
     - 230.4 Gb/s
     - sign-off ``bench``, run ``workload``
   * - Grant to first egress beat
     - 8 cycles, 8.9 ns
     - sign-off ``bench``, run ``latency``, and ``make LEVEL=voq_slice_d64 latency-sdf`` at SS and FF
   * - Last ingress beat to non-empty status
     - 5 cycles, 5.6 ns
     - as above

Clock
~~~~~

The clock pin is at the centre of the south edge, as on the base. The figures below are read as
those of the Clock section above: the insertion delays from the timing models
``views/voq_slice_d64_{SS,TT,FF}.lib`` at a clock slew of 0 ps, and the mean arrival at the port
registers from sign-off's ``clock_arrival_core_clk_func``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, earliest (ps)
     - Insertion, latest (ps)
     - Mean arrival at the port registers (ps)
   * - SS
     - 219.0
     - 301.6
     - 296.1
   * - TT
     - 166.9
     - 231.3
     - 218.9
   * - FF
     - 135.6
     - 190.4
     - 175.2

Sign-off allows the port registers 5% of the period from their mean, 55.6 ps. Every port register
lies within 31.1 ps of the mean at SS (sign-off ``clocks``; 23.5 ps at TT and 19.6 ps at FF), where
the base's lie within 26.3 ps. The farthest are the second beat's registers
(``u_slice.u_ingress.second_data``).

All 24 macro clock pins lie in the plan's window of 30 to 70 ps ahead of the register mean at SS,
35.7 to 59.1 ps ahead (``make LEVEL=voq_slice_d64 clock-report``, against a mean of 320.7 ps over
every register).

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Pins
     - Lead on the register mean at SS (ps)
   * - data macros, ``u_slice.u_bank*.u_data_a`` and ``u_data_b``
     - 8
     - 35.7 to 56.9
   * - check macros, ``u_slice.u_bank*.u_check``
     - 4
     - 46.0 to 51.2
   * - descriptor macros, ``u_slice.u_bank*.u_desc``
     - 4
     - 41.4 to 59.1
   * - link files, ``u_slice.u_link*`` (``rclk`` and ``wclk``)
     - 4
     - 47.7 to 52.2
   * - queue-state files, ``u_slice.u_qstate*`` (``rclk`` and ``wclk``)
     - 4
     - 51.4 to 55.0

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the workload at 1.111 ns and analyses the static drop at the same grade, against the
whole 3% limit of each rail, as for the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice_d64``, 900 MHz
     - Source
   * - Power at the workload, total
     - 79.8 mW
     - sign-off ``power``, ``test=workload``, mode ``func``, TT
   * - of it in the 20 macros
     - 62.5 mW
     - as above
   * - without the macros
     - 17.3 mW
     - as above
   * - Static drop, VDD
     - 0.98% (6.9 mV), at ``u_slice.u_qstate0.u_ram``
     - sign-off ``ir``
   * - Static drop, VSS
     - 1.50% (10.5 mV), at ``u_slice.u_bank0.u_desc.u_ram``
     - as above

The macro power follows the base's rule (Power and static drop above). Sign-off adds 3.871 mW to
each 256x256 macro and 1.371 mW to each other macro, but nothing to the two 64x64 register files,
which draw 2.32 and 2.34 mW by their Liberty power at the workload, above the 1.5 mW estimate
(``make LEVEL=voq_slice_d64 power-estimate`` in run 39). The power and drop figures are therefore
estimates. The bumps stand on the base's 50 um grid (``signoff/voq_slice_d64.power.toml``). Each
rail has 24 bumps, eight columns of three, and each bump feeds the three M9 straps of its rail under
its pad, so VDD and VSS are fed at 72 points each. The base's east VDD column is left out, as its
straps are. The top level counts its own drop on top of the block's, as for the base.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan has the base's 16 chains, with 412 or 413 flops each, 6,601 in all. Counting the flops and the
inverters between them, the chains of ``scan_in[1]``, ``scan_in[3]``, ``scan_in[5]``, ``scan_in[7]``,
``scan_in[8]``, ``scan_in[10]`` and ``scan_in[14]`` pass an odd number of inversions, and the other
nine an even number (``make LEVEL=voq_slice_d64 scan-shift``, which shifted bits through all 16
without error). The final DEF holds the base's 504 spare cells in 18 clusters, the 36 spare flops
among them.

Hand-off views
~~~~~~~~~~~~~~

``make LEVEL=voq_slice_d64 views`` builds the derivative's views from its final layout into
``build/voq_slice_d64/views/``. They are made as the base's are, but the part has one grade, so the
timing models are written with the constraints of the 900 MHz grade and there is one constraints
file at each corner. The models' figures count from the clock edge with every port delay at 0, as the base's do.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``voq_slice_d64.gds``
     - top cell ``voq_slice_d64``; the SRAM macros are empty cells, taken by their LEF
   * - Netlist
     - ``voq_slice_d64.v``
     - the final netlist in one module ``voq_slice_d64``; taps and fill cells are left out
   * - Abstract
     - ``voq_slice_d64.lef``
     - committed as ``views/voq_slice_d64.lef``
   * - Timing models
     - ``voq_slice_d64_SS.lib``, ``voq_slice_d64_TT.lib``, ``voq_slice_d64_FF.lib``
     - committed as ``views/voq_slice_d64_{SS,TT,FF}.lib``
   * - Parasitics
     - ``voq_slice_d64_SS.spef``, ``voq_slice_d64_TT.spef``, ``voq_slice_d64_FF.spef``
     - one set of extraction rules, so the three differ only in name
   * - Constraints
     - ``voq_slice_d64_900mhz_{SS,TT,FF}.sdc``
     - functional mode at each corner, stand-alone, in ps and fF

The abstract, the models and the constraints carry the final DEF's SHA-256 ``9a4e4a4d4405`` at their
head. The abstract and the models in ``views/`` are those of this layout, byte for byte the files
that run 39's ``make LEVEL=voq_slice_d64 views`` built from it.

Timing model against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=voq_slice_d64 views-compare`` compares the derivative's models with its routed layout
as the base's are compared, with the 900 MHz constraints on both sides. In run 39 every port lay
within 10 ps at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, model less layout (ps)
     - Port and figure
     - Clock insertion, model and layout (ps)
   * - SS
     - +6.5
     - ``lnk_ready`` fall, clock to output, late
     - 235.7 and 230.7 earliest, 347.6 and 341.9 latest
   * - TT
     - +5.3
     - ``sch_nonempty[14]`` fall, clock to output, late
     - 175.7 and 171.6 earliest, 261.9 and 257.3 latest
   * - FF
     - +4.2
     - ``sch_nonempty[60]`` rise, clock to output, late
     - 140.4 and 137.2 earliest, 212.8 and 209.2 latest

The differences have the signs and sizes of the base's, which the section above traces to the clock
port's driving cell in front of the model's lumped clock capacitance. At SS the model is up to 6.5
ps late at the outputs and 5.6 ps pessimistic for hold, and within 4.9 ps of the layout for setup at
the inputs. As on the base, 84 port figures are untimed on both sides.

The delivered constraints' budgets are compared as the base's are. On run 39's layout ``make
LEVEL=voq_slice_d64 views-compare`` found every port's worst slack from the delivered constraints
equal to the project's at each corner (largest difference +0.00 ps), with 1,759 port figures timed
on both sides and 43 on neither. Its smallest hold slacks at FF lie at the inputs: 2.0 ps at
``reg_``, 4.4 ps at ``seg_``, 4.8 ps at ``scan_`` and 5.7 ps at ``sch_``.

No run on record has read the derivative's abstract back with OpenROAD's LEF reader, and no
top-level placement or routing has used it.

Pins
----

The pin tables are generated from the abstracts, that of ``voq_slice`` first and that of
``voq_slice_d64`` second.

.. include:: pin_table.rst

.. include:: pin_table_d64.rst
