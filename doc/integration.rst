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

* It reads the grade's constraints at each corner, ``voq_slice_900mhz_SS.sdc`` and its TT and FF
  files or ``voq_slice_1ghz_SS.sdc`` and its TT and FF files (Hand-off views), or sets ``VOQ_GRADE`` to ``900mhz`` or ``1ghz`` where it sources the block's own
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
final layout the views are committed again. The views in ``views/`` are those of release 4.0's
layout, and sign-off's ``rebuilt`` check of run 34 found them equal to the views that run rebuilt.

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
layout's clock root buffer after the model was written, and the comparison then fails. On release
4.0's layout every port lies within 5.9 ps at SS, 4.9 ps at TT and 4.0 ps at FF.

The same target times the delivered constraints' budgets. At each corner it times the delivered
netlist with that corner's parasitics and each grade's delivered constraints, and the routed layout
with the same parasitics and the project's constraints of that grade, as sign-off times it, and
compares every port's worst setup and hold slack. It fails where the two differ by more than 1 ps,
where one side times a port that the other does not, or where a figure is missing.
``make views-compare-budget-fault`` takes the reference pin out of the delivered constraints, so that
every budget counts from the clock port, and the comparison must then fail.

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
``fa5549480c47``. Sign-off's figures come from the sign-off run of ``voq_slice_d64`` on that layout
that gave SIGNOFF PASS (runs/37, ``build/signoff/voq_slice_d64``). The clock report, the scan
shift, the latencies with SDF and the comparison of the timing models with the layout ran in the
``make signoff`` of run 37b on the same layout.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 405.108 by 165.240 um (66,940 um2, 2.452 times as wide as it is tall), 9.018 um narrower
and 3.780 um lower than the base's 414.126 by 169.020 um. The pins keep the base's edges, layers and
orders, and their positions are in the derivative's pin table at the end of these notes. Against the
base's pin table:

* west: the segmenter's pins stand at the base's heights up to ``seg_dest[5]``, and the 18 above it
  (``seg_last`` to ``seg_valid``) one pin pitch, 0.096 um, lower. The link monitor's nine pins lie
  5.088 to 5.184 um lower, at y 113.196 to 113.964 um, right above the segmenter's.
* east: the framer's pins stand on the east edge, 9.018 um further west, at the base's heights up to
  ``frm_dest[5]``, and the 34 above it (``frm_error`` to ``frm_valid``) 0.096 um lower.
* north: the scheduler's pins stand on the north edge, 3.780 um lower. Its group is 130 pins shorter
  and each pin lies 12.384 to 12.576 um east of its place in the base, so the group spans x 215.340
  to 234.828 um (base 202.764 to 234.732).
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
     - +126.2 ps, ``u_slice.u_regs.drop_down_event`` to bit 31 of ``g_counter[2].count``
     - sign-off ``slack``
   * - Worst hold slack
     - +10.4 ps at FF, the scan link from ``u_slice.u_freelist.spare[1][9]`` to ``spare[0][6]``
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
     - 223.7
     - 316.1
     - 315.7
   * - TT
     - 168.3
     - 243.8
     - 235.9
   * - FF
     - 136.5
     - 201.7
     - 190.4

Sign-off allows the port registers 5% of the period from their mean, 55.6 ps. Every port register
lies within 26.4 ps of the mean at SS (sign-off ``clocks``; 21.3 ps at TT and 20.3 ps at FF), where
the base's lie within 11.6 ps.

All 24 macro clock pins lie in the plan's window of 30 to 70 ps ahead of the register mean at SS,
34.9 to 61.7 ps ahead (``make LEVEL=voq_slice_d64 clock-report``, against a mean of 333.6 ps over
every register).

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Pins
     - Lead on the register mean at SS (ps)
   * - data macros, ``u_slice.u_bank*.u_data_a`` and ``u_data_b``
     - 8
     - 43.6 to 60.1
   * - check macros, ``u_slice.u_bank*.u_check``
     - 4
     - 34.9 to 53.3
   * - descriptor macros, ``u_slice.u_bank*.u_desc``
     - 4
     - 46.2 to 51.2
   * - link files, ``u_slice.u_link*`` (``rclk`` and ``wclk``)
     - 4
     - 52.8 to 61.0
   * - queue-state files, ``u_slice.u_qstate*`` (``rclk`` and ``wclk``)
     - 4
     - 58.7 to 61.7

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
     - 79.7 mW
     - sign-off ``power``, ``test=workload``, mode ``func``, TT
   * - of it in the 20 macros
     - 62.5 mW
     - as above
   * - without the macros
     - 17.2 mW
     - as above
   * - Static drop, VDD
     - 0.97% (6.8 mV), at ``u_slice.u_qstate0.u_ram``
     - sign-off ``ir``
   * - Static drop, VSS
     - 1.50% (10.5 mV), at ``u_slice.u_bank0.u_desc.u_ram``
     - as above

The macro power follows the base's rule (Power and static drop above). Sign-off adds 3.871 mW to
each 256x256 macro and 1.371 mW to each other macro, but nothing to the two 64x64 register files,
which draw 2.32 and 2.34 mW by their Liberty power at the workload, above the 1.5 mW estimate
(``make LEVEL=voq_slice_d64 power-estimate``, runs/37). The power and drop figures are therefore
estimates. The bumps stand on the base's 50 um grid (``signoff/voq_slice_d64.power.toml``). Each
rail has 24 bumps, eight columns of three, and each bump feeds the three M9 straps of its rail under
its pad, so VDD and VSS are fed at 72 points each. The base's east VDD column is left out, as its
straps are. The top level counts its own drop on top of the block's, as for the base.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Scan has the base's 16 chains, with 412 or 413 flops each, 6,600 in all. Counting the flops and the
inverters between them, the chains of ``scan_in[1]``, ``scan_in[3]``, ``scan_in[5]``, ``scan_in[7]``,
``scan_in[9]``, ``scan_in[11]`` and ``scan_in[12]`` pass an odd number of inversions, and the other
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

The abstract, the models and the constraints carry the final DEF's SHA-256 ``fa5549480c47`` at their
head. The abstract and the models in ``views/`` are those of this layout, and sign-off's ``rebuilt``
check of the passing sign-off run found them equal to the views that ``make LEVEL=voq_slice_d64
views`` built.

Timing model against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=voq_slice_d64 views-compare`` compares the derivative's models with its routed layout
as the base's are compared, with the 900 MHz constraints on both sides. In run 37b every port lay
within 10 ps at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, model less layout (ps)
     - Port and figure
     - Clock insertion, model and layout (ps)
   * - SS
     - +6.3
     - ``frm_len[5]`` fall, clock to output, late
     - 244.2 and 239.3 earliest, 367.2 and 361.7 latest
   * - TT
     - +5.7
     - ``frm_data[44]`` fall, clock to output, late
     - 179.7 and 175.2 earliest, 278.0 and 272.9 latest
   * - FF
     - +4.4
     - ``frm_data[79]`` fall, clock to output, late
     - 142.9 and 139.3 earliest, 226.6 and 222.6 latest

The differences have the signs and sizes of the base's, which the section above traces to the clock
port's driving cell in front of the model's lumped clock capacitance. At SS the model is up to 6.3 ps
late at the outputs and 5.4 ps pessimistic for hold, and within 4.8 ps of the layout for setup at the
inputs. As on the base, 84 port figures are untimed on both sides.

No run on record has read the derivative's abstract back with OpenROAD's LEF reader, and no
top-level placement or routing has used it.

Pins
----

The pin tables are generated from the abstracts, that of ``voq_slice`` first and that of
``voq_slice_d64`` second.

.. include:: pin_table.rst

.. include:: pin_table_d64.rst
