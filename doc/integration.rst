Integration notes
=================

The chip carries four ``voq_slice`` blocks, one for each 200G ingress pipe. Each block is flat, runs
on one clock (``core_clk``) and has one reset input. From release 3.0 one layout serves two speed
grades, 900 MHz and 1.0 GHz, and the chip clocks the block at one of them. These notes say what the
neighbours and the top level must do, and what the hand-off views hold. The port behaviour itself is
in the interface specification.

Release 4.0 keeps the RTL of release 2.1, the two grades of release 3.0 and the pin edges and
orders, and has a new outline: 414.126 by 169.020 um, 2.450 times as wide as it is tall (release 3.0:
405.108 by 172.530 um, 2.35). Its layout is new, implemented as release 3.0's against the 1.0 GHz
constraints with setup repair aimed at a reserve of 70 ps at SS. Against release 3.0 (pin table):

* the framer's pins stand on the new east edge, 9.018 um further east, at the same heights;
* the link monitor's pins lie 1.440 um south, and the segmenter's stay where they were;
* the scheduler's pins lie 2.112 um east, and the register port's, the scan pins, ``clk`` and
  ``rst_n`` 4.3 to 5.2 um east, since the south and north pin groups follow the macro row's wider
  channels;
* VDD has 26 M9 straps, two of them in the east column, and VSS keeps 24;
* the block has 2,157 reserved M7 tracks across its width (2,110).

The timing models changed with the layout. Unless a figure names another run, it comes from run 34,
the release run, on the layout whose final DEF has the SHA-256 ``6868ab988b06`` (run 33's trial A8,
rebuilt byte for byte), or from the project's checks and views of that layout.

Earlier layouts had these final DEFs:

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Final DEF SHA-256
   * - 3.0
     - 31, rebuilt in run 32
     - ``e0b6876b5c6c``
   * - 2.0 and 2.1
     - 26, rebuilt in runs 27, 29 and 30
     - ``f1bfd199e67f``
   * - 2.0, first candidate
     - 24
     - ``87a478774eae``
   * - 1.3, metal-only ECO on release 1.2's layout
     - 18
     - ``7b9834653536``
   * - 1.2
     - 16, rebuilt in run 17
     - ``877918febf07``
   * - 1.1
     - 13
     - ``51c6254d4b6b``
   * - 1.0
     - 11
     - ``9b73df4c71b7``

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

* It reads the grade's constraints, ``voq_slice_900mhz.sdc`` or ``voq_slice_1ghz.sdc`` (Hand-off
  views), or sets ``VOQ_GRADE`` to ``900mhz`` or ``1ghz`` where it sources the block's own
  constraints.
* It clocks all four slices and their neighbours (segmenter, framer, scheduler, link monitor and
  register host) at that grade's period. The neighbours share the slice's clock, and the budgets
  above assume it.
* It takes the same GDS, netlist, abstract and timing models for either grade.

On release 4.0's layout the grades keep these margins in the functional mode (sign-off ``slack`` of
each level, run 34). Release 3.0's layout had +114.5 and +177.8 ps of setup slack and +4.2 ps of hold
slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - Worst setup slack at SS
     - +176.8 ps, ``sch_grant_valid`` to ``u_grant.slot_queue``
     - +123.2 ps, ``u_flush.wait_count[1]`` to the read clock gate of ``u_qstate1``
   * - Worst setup slack at SS from an input
     - +176.8 ps, ``sch_grant_valid``
     - +125.8 ps, ``seg_`` and ``sch_``
   * - Worst hold slack at FF
     - +6.3 ps, the scan link between two spare flops
     - +6.3 ps, the same path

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

Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at 100 MHz with ``scan_en``
at 1. Each chain holds 466 or 467 flops, 7,458 in all, the 36 spare flops among them. The scan flops
(``SDFHx1``) have only an inverted output, so every flop inverts, and a pattern must give each flop
the polarity of the inversions ahead of it on its chain. Counting the flops and the inverters
between them, the chains of ``scan_in[7]``, ``scan_in[12]`` and ``scan_in[14]`` pass an odd number
of inversions, so a bit leaves their ``scan_out`` inverted. The other 13 chains pass an even number,
and a bit leaves them with the value it entered ``scan_in``. The chains are stitched again along the
clock tree once it stands, so their order and their inversions follow the tree's leaves, not the
floorplan, and can change with every new layout. These figures come from ``make scan-shift`` on
release 4.0's final layout, which traced all 16 chains in its netlist and shifted bits through each
without error.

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
     - 82.5 mW
     - 91.7 mW
     - sign-off ``power`` of each level, ``test=workload``, mode ``func``, TT
   * - of it in the 20 macros
     - 64.4 mW
     - 71.6 mW
     - as above
   * - without the macros
     - 18.1 mW
     - 20.1 mW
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
of each grade). The busiest data macro draws 2.18 mW by its Liberty at 900 MHz and 2.40 mW at
1.0 GHz. The power and drop figures are therefore estimates. The drop is judged as that of a flat
level against the whole 3% limit of each rail, with ideal supplies at the bumps of each level's power
file (``signoff/voq_slice.power.toml``, ``signoff/voq_slice_1ghz.power.toml``). The bumps stand on
the 50 um grid, VSS 25 um east and north of VDD, each feeding the M9 straps of its rail under its
pad: 27 VDD bumps feed 78 points and 24 VSS bumps 72. The east VDD column, 410.58 um from the west
edge, keeps two of its three straps, since the third would lie beyond the core; under it the drop
stays at about a quarter of the die's worst (runs/34). The top level counts its own drop, from the
supply to those bumps, separately and on top of the block's.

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
     - 224.8
     - 314.9
     - 313.8
   * - TT
     - 170.1
     - 239.8
     - 235.0
   * - FF
     - 138.0
     - 196.6
     - 190.1

The first two columns are the models' figures at a clock slew of 0 ps, and the third is sign-off's
``clock_arrival_core_clk_func`` of the 1.0 GHz level. The earliest arrivals
are at the macro clock pins, which the plan puts on a branch 30 to 70 ps ahead of the register mean
and aims 46 ps ahead. In run 34 all 24 lie in that window at SS, 39.4 to 66.2 ps ahead (``make
clock-report``). The bank macros lead by 39.4 to 62.5 ps, and the link and queue-state register
files by 52.2 to 66.2 ps.

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Pins
     - Lead on the register mean at SS (ps)
   * - data macros, ``u_bank*.u_data_a`` and ``u_data_b``
     - 8
     - 42.3 to 62.5
   * - check macros, ``u_bank*.u_check``
     - 4
     - 44.9 to 58.9
   * - descriptor macros, ``u_bank*.u_desc``
     - 4
     - 39.4 to 55.0
   * - link files, ``u_link*`` (``rclk`` and ``wclk``)
     - 4
     - 61.3 to 66.2
   * - queue-state files, ``u_qstate*`` (``rclk`` and ``wclk``)
     - 4
     - 52.2 to 59.7

Sign-off allows the port registers 5% of the period from the register mean, 55.6 ps at 900 MHz and
50 ps at 1.0 GHz. Every port register lies within 11.6 ps of the mean at SS (sign-off ``clocks``;
12.3 ps at FF). The ingress beat and write registers stayed on their leaves of the tree, since no
feed within the ingress branch's cap of 40 ps would have clocked the write registers within 3 ps of
the beat registers (run 33). The segmenter's port registers are clocked from 11.2 ps before to 5.3
ps after the register mean at SS (``make clock-report``).

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/voq_slice/views/``. One GDS, one
netlist, one abstract, and parasitics and a timing model for each corner serve both grades. Each
grade has a constraints file of its own. Each corner's timing model is written in a session of its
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
     - ``voq_slice_900mhz.sdc``, ``voq_slice_1ghz.sdc``
     - functional mode of each grade, stand-alone, in ps and fF

The abstract, the models and the constraints carry at their head the generator and the SHA-256 of
the final layout's DEF that they were made from. They contain no date or path. Three builds of the
abstract and the models from run 06's layout into different folders gave identical files, and a run
of sign-off's ``rebuilt`` check alone against one of them found all four equal. ``make
views-commit`` copies the abstract and the models into ``views/`` and renews the pin table below.
Sign-off's ``rebuilt`` check compares the committed views with the built ones, so after every new
final layout the views are committed again. The views in ``views/`` are those of release 4.0's
layout, and sign-off's ``rebuilt`` check of run 34 found them equal to the views that run rebuilt.

The abstract lists its pins by interface (``seg_``, ``lnk_``, ``frm_``, ``sch_``, ``reg_``, ``scan_``),
then ``clk`` and ``rst_n``, then the supplies, each group in name and bit order, which is also its order
along its edge. ``VDD`` and ``VSS`` are the M9 straps. M9 has no obstruction, since the straps are all
of the block's M9 metal. M7 is obstructed except on the reserved tracks, and every other layer that
the block uses is obstructed over the whole block.

Each grade's constraints name the clock and its uncertainty, the derates, the functional mode's case
analysis, each interface's port budgets, the driving cell of every input, the load of every output
and the reset's bound. The two files differ only in the period and the budgets, and they source no
other file. Each budget counts from the mean arrival of the clock at the block's registers, as in
the table above. The derates on the SRAM macros name their Liberty cells, so they apply only where
the block is timed flat with the SRAM views loaded.

Pins
----

.. include:: pin_table.rst

Timing model against the layout
-------------------------------

``make views-compare`` times each corner's model (SS, TT and FF) as the top level will, inside a
shell of the block's ports with the hand-off constraints, and the routed layout at the same corner as
sign-off times it, and compares the two at every port. Both sides take the 1.0 GHz constraints, from
which the models were written. The models are of the functional mode, the only one that a top level
times against them. It fails where one side times a port that the other does not, or where a figure
differs by more than 10 ps, and it runs in ``make signoff``. ``make views-compare-fault`` weakens the
layout's clock root buffer after the model was written, and the comparison then fails. On release
4.0's layout every port lies within 5.9 ps at SS, 4.9 ps at TT and 4.0 ps at FF.

Releases 1.2 and 1.3 failed this comparison at ``seg_dest[4]``, by +11.2 ps of setup and -8.8 ps of
hold (runs/20). Repair had taken out that input's port buffer, and its only load stood 105 um in, at
the end of 83 um of M2 whose resistance shielded the top's driving cell from most of the lumped
21.9 fF that the model gives the pin. From release 2.0 the route stage puts a kept buffer at the pin
of any input whose nearest cell stands more than 15 um from it. In the layouts of release 2.0, of
run 31 and of release 4.0 no input beside a row had its nearest cell that far at the route stage, so
none got one (release 4.0's route log: ``port stubs: 0 inputs``). The
9 ps of extra hold margin that the notes of release 1.3 advised at ``seg_dest`` is no longer needed.
The SS listing:

::

    Port                 Edge  Figure                    Model   Layout   Diff.
    seg_class            rise  setup                    -125.9   -121.7    -4.1
    seg_dest[3]          rise  setup                      97.4    101.5    -4.1
    seg_ready            rise  clock to output, late     709.3    703.3    +5.9
    seg_ready            fall  clock to output, late     709.6    704.1    +5.5
    lnk_dest[0]          rise  setup                     -14.2    -10.1    -4.1
    lnk_dest[1]          rise  setup                      10.6     14.6    -4.1
    lnk_ready            rise  clock to output, late     626.4    621.1    +5.3
    frm_credit           rise  setup                     -95.6    -91.4    -4.1
    frm_class            rise  clock to output, late     587.4    582.1    +5.3
    frm_dest[6]          fall  clock to output, late     631.5    625.9    +5.6
    sch_grant_queue[0]   rise  setup                    -150.1   -145.9    -4.1
    sch_grant_valid      fall  setup                     -40.3    -36.2    -4.1
    sch_age[0]           rise  clock to output, late     512.4    506.8    +5.6
    sch_nonempty[127]    rise  clock to output, late     571.4    566.2    +5.2
    reg_addr[0]          rise  setup                    -154.6   -154.0    -0.6
    reg_req              rise  setup                     -91.0    -90.2    -0.8
    reg_ack              rise  clock to output, late     530.8    526.0    +4.9
    reg_rdata[30]        rise  clock to output, late     570.0    565.7    +4.3
    scan_in[0]           rise  setup                     -88.0    -86.3    -1.6
    scan_in[1]           rise  setup                     -38.4    -38.1    -0.4
    scan_out[0]          rise  clock to output, late     662.0    657.2    +4.8
    scan_out[15]         rise  clock to output, late     663.7    659.1    +4.6
    clk                  rise  insertion, earliest       242.4    238.0    +4.3
    clk                  rise  insertion, latest         362.6    357.8    +4.8
    
    Over every port         Edges  Mean |d|  Largest d  at
    setup                     676       3.8       -4.2  seg_data[21] rise
    hold                      676       4.5       +4.8  seg_data[236] rise
    clock to output, late    1348       5.3       +5.9  seg_ready rise
    clock to output, early   1348       4.0       +4.2  lnk_ready fall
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
  therefore about 4 to 5 ps slower in front of the model than in front of the routed wire, which
  makes the model up to 5.9 ps late at the outputs and 4.8 ps pessimistic for hold, and within 4.2
  ps of the layout for setup at the inputs (SS).
* An output's model carries the capacitance of its wire inside the block, which the top level's
  timer adds to the load.
* The figures do not depend on the grade, so the comparison holds for the 900 MHz grade as well.
* ``rst_n`` is left out of the comparison. It is asynchronous, and the hand-off constraints bound it
  by the 1 ns maximum delay alone. The model still gives it a setup arc to ``clk``, which is no
  requirement of the block.

The TT and FF models were compared in the same way, each in a session of its own. Their largest
differences are 4.9 ps (TT) and 4.0 ps (FF), by the same causes.

Top level
---------

* One M7 track in three is left free across the whole block for buses that cross the slice. The
  block's own M7 shapes lie only on the other tracks, and the abstract leaves the reserved tracks
  open. Their positions are in the pin table above.
* M8 and M9 carry power only. The block's grid expects bumps on a 50 um grid on M9, one per rail,
  with the two rails offset by 25 um, over the M9 straps of the pin table.
* The abstract was read back by OpenROAD's LEF reader. No top-level placement or routing has used it
  yet.
