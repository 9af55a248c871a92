Bus plan
========

The wide buses of the slice join the logic strip to the macro row below it. The write bus takes each
cell from the write register at the west end of the strip to the macros of all four banks. The read
chain brings a bank's read data up from its macros to the bank station in the strip, and along the
strip to the egress cell register at the east end. Narrower buses carry the bank addresses, the
descriptor reads and the register-file accesses of queue control. This note plans their layers,
repeaters and stations from the wire and the repeater at SS, and compares the plan with the routed
layout. The tables at the end, one for each part, are generated from the routed layouts and list
every segment longer than 100 um.

Planned buses
-------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - From, to
     - Stations
     - Layers
     - Repeaters
   * - write bus
     - 608 to each bank
     - write register at the west end of the strip, to the data, check and descriptor macros of all
       four banks
     - one cycle, from the write register at I1 to the macro pins on the W edge
     - M4 and M6 along the strip, down to the macro pins in the bank's channel on M3 and M5, and on
       M5 and M7 over the macros
     - one gate per net and bank, which passes the bus to its bank alone, in a block above the
       channel, at the same place in every bank, and along the trunk a repeater at most every
       160 um of M4 or 200 um of M6
   * - read chain
     - 576 from each bank
     - bank macros, to the bank station, to the egress cell register at the east end of the strip
     - two cycles, macro at G3 to station at G4, station to cell register at G5
     - up from the macro pins as the write bus comes down, then M4 and M6 along the strip
     - the stations stand in the gate blocks and hold their cells, and the chain masks all but the
       last loaded and merges bank by bank on its way east, with repeaters at the spacing of the
       write bus
   * - bank address
     - 8 to each macro
     - write index of ingress and read cells of queue control, to the address pins of the 16 bank
       macros
     - one cycle
     - as the write bus
     - as repair places them
   * - descriptor read
     - 32 from each bank
     - descriptor macros, to the dequeue steps of queue control
     - one cycle, from the descriptor read to the dequeue step's registers
     - up as the read chain, then M4 and M6
     - as repair places them
   * - queue-state and link read address
     - 7 to each file
     - grant, ingress, flush and free list, to the four register files
     - one cycle
     - M4 to M7
     - as repair places them
   * - queue-state and link read data
     - 64 from each file
     - the four register files, to queue control and the free list
     - one cycle
     - M4 to M7
     - as repair places them
   * - queue-state and link write
     - about 150
     - queue control and the free list, to the four register files
     - one cycle, entry to the write edge
     - M4 to M7
     - as repair places them

The write bus and the read chain cross most of the die with M7 a third short, so their trunks run in
the logic strip and never along the macro row, where only M6 runs east-west and the pin escapes of
the channels need it. Both latencies are fixed by the grant pipeline, so no station is added on the
read side.

Wire and repeater at SS
-----------------------

The kit has one set of extraction rules, so a wire has the same resistance and capacitance at every
corner, and only the cells slow down at SS. Both come from the extraction rules that the layout
flow and its checks use: the resistance from the layer's RESOVER table, and the capacitance from the
table of a wire between the layers below and above it (M3 and M5 for M4, M5 and M7 for M6), with
neighbours on both sides at the minimum spacing, as inside a bus.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width and spacing (um)
     - r (ohm/um)
     - c (fF/um)
     - c, coupling to each neighbour and to the planes (fF/um)
   * - M4
     - 0.024, 0.024
     - 18.0
     - 0.224
     - 0.093, 0.038
   * - M6
     - 0.032, 0.032
     - 11.9
     - 0.217
     - 0.091, 0.036

The flow's estimates (the kit's ``set_layer_rc`` values) are within 20% of these, at 20.3 and 11.9
ohm/um and 0.189 and 0.176 fF/um. The extraction of the routed layout that the comparison below
names gives 0.215 and 0.234 fF/um, close to the rules, and 22.1 and 15.3 ohm/um, as the median over
the single-load bus nets that run at least 40 um and mostly (over 80%) on M4 or on M6, 544 and 633
nets. There the vias and the short jogs on other layers add resistance.

The repeater is BUFx4_ASAP7_75t_L, the cell of the write bus's branch repeaters up to release 1.3 and
a size that repair takes on the trunks. Its SS Liberty
(0.63 V, 100 C) gives, at an input slew of 40 ps and loads between 23 and 46 fF, a drive resistance
R_d of 1.14 kohm (1.29 rising, 0.99 falling) and an intrinsic delay t_0 of 38 ps. Pin A loads
C_in = 0.53 fF. A repeater that drives a length l of wire to the next repeater then takes

.. math::

   t(l) = t_0 + R_d (c l + C_{in}) + r l (0.38 c l + 0.69 C_{in})

where 0.38 r c l^2 is the 50% delay of a distributed wire. The delay per um, t(l)/l, is least at

.. math::

   l_{opt} = \sqrt{\frac{t_0 + R_d C_{in}}{0.38 r c}}

.. list-table::
   :header-rows: 1

   * - Layer
     - l_opt (um)
     - Stage delay at l_opt (ps)
     - Load at l_opt (fF)
     - Delay per um at l_opt (ps/um)
     - at 100 um
     - at 300 um
   * - M4
     - 159
     - 119
     - 36
     - 0.75
     - 0.80
     - 0.85
   * - M6
     - 199
     - 128
     - 44
     - 0.64
     - 0.74
     - 0.67

The minimum is flat, so the plan places a repeater at most every 160 um of M4 or 200 um of M6 and
takes 0.64 to 0.75 ps/um for a bus that uses both. At l_opt the repeater drives 36 to 44 fF, and
its output slew is about 110 to 135 ps, well inside the Liberty's 320 ps. The trunk of a write bit
carries the gates of all four banks over up to 400 um. Unrepeated, that is about 90 fF, which
would take the slew of a BUFx4 to about 270 ps, so the trunk needs repeaters at the spacing above
as well.

Stations
--------

A station is needed only where a segment cannot cross in one cycle. The layout is built for the
1.0 GHz grade, so the reach is taken at its 1,000 ps period, and the 900 MHz grade adds 111 ps to
every segment. The write bus has the period less 35 ps of uncertainty, the macros' 50 ps setup, the
early branch of the macro clocks (aimed 46 ps before the register mean, 39.4 to 66.2 ps at the macro
clock pins on release 4.0's layout, by the clock report) and about 95 ps for the write register's clock-to-output
and the inverter behind it. At 1.0 GHz that leaves about 750 ps, or 950 um of repeated wire at
0.75 ps/um with the 5% late derate, more than twice the die width of 414 um. The read chain from
the station to the cell register has the period less 35 ps of uncertainty, 16 ps of setup, about
35 ps of skew to the cell register, 120 ps for the station's clock-to-output and 115 ps for the
merge gates, which leaves about 680 ps at 1.0 GHz, or 860 um.

.. list-table::
   :header-rows: 1

   * - Segment
     - Reach in one cycle at 1.0 GHz (um)
     - Reach in one cycle at 900 MHz (um)
     - Longest routed bit, release 4.0 (um)
     - Stations between the ends
   * - write register to macro
     - about 950
     - about 1,100
     - 505
     - none
   * - bank station to cell register
     - about 860
     - about 1,000
     - 388
     - none

So every segment crosses in one cycle at either grade from the register at one end to the register
or macro at the other, and the bus plan adds no station. The grant pipeline has room for one more
station on each path, as the slice plan's section on pipelines and latency shows, and it stays
unused.

Plan against the routed layout
------------------------------

From release 2.0 the write bus drops into each bank's channel through a gate, not a repeater: the
gate passes the bus only while its bank is selected, from a select registered in the bank (plan,
Power, P2). The gates stand in the blocks where the repeaters stood, one per net and bank, and the
two banks that share a check and descriptor channel have a gate each there. The read stations hold
their cells, and the read chain masks every station but the one that loaded last (P8), so the chain's
links are and-or gates, still kept as nets of their own.

The figures of this section come from release 4.0's layout, the kept trial A8 of run 33 (final DEF
SHA-256 6868ab988b06), which the release run rebuilt byte for byte (run 34). ``make bus-summary``
(scripts/bus_summary.tcl) measures them on the same wires and in the same timing sessions as ``make
bus-plan``, whose table follows. Setup is timed at SS with the constraints of each grade and hold at
FF, which does not depend on the grade.

Timing
  The worst slack of each bus is given below. Every path inside the block gains exactly the 111 ps of
  the longer period at 900 MHz. A path from or to a port gains the period's growth less its budget's,
  66 ps at the segmenter's inputs, 61 ps at the register port and 56 ps at the framer's outputs.
  Paths that start or end at a macro rest on the macros' typical timing views, so their slacks are
  estimates.

  .. list-table::
     :header-rows: 1

     * - Bus
       - Setup at SS, 900 MHz (ps)
       - Setup at SS, 1.0 GHz (ps)
       - Worst setup path
       - Hold at FF (ps)
       - Worst hold path
     * - write bus
       - 333.5
       - 222.5
       - write register to bank 3's data A macro
       - 27.9
       - write register's check bits to bank 1's check macro
     * - read chain, station to cell register
       - 355.9
       - 244.9
       - from bank 0's station, the farthest from the cell register
       - 22.4
       - from bank 3's station, beside the cell register
     * - read chain, macro to station
       - 748.7
       - 637.7
       - bank 0's data A macro to its station
       - 128.5
       - bank 3's check macro to its station
     * - bank address
       - 469.9
       - 358.9
       - dequeue cell address to bank 1's data B macro
       - 50.3
       - dequeue head to bank 2's descriptor macro
     * - descriptor read
       - 318.1
       - 207.1
       - bank 1's descriptor macro to the dequeue error flag
       - 209.6
       - bank 3's descriptor macro to a dequeue step
     * - queue-state and link read address
       - 535.5
       - 424.5
       - flush destination to ``u_qstate0``
       - 50.9
       - enqueue queue of ingress to ``u_qstate1``
     * - queue-state and link read data
       - 482.9
       - 371.9
       - ``u_link0`` to the splice head
       - 210.0
       - ``u_link0`` to the free-list head
     * - queue-state and link write
       - 724.3
       - 613.3
       - free-list tail to ``u_link0``
       - 44.4
       - enqueue tail to ``u_link1``
     * - other buses
       - 250.2
       - 194.2
       - ``frm_stamp`` register to its outputs
       - 23.0
       - ``seg_data`` inputs to the first beat register

Repeaters and gates
  Every write bit passes its bank's gate (a NOR2 of the bit's inverted trunk and the inverted
  select) and, besides it, 2.37 buffers and inverters, 2,340 cells counted once. Counted over both
  threshold voltages, most of them are BUFx12f (490), BUFx2 (389), INVx2 (349), BUFx3 (276) and INVx1
  (220), and 23 are delay cells (HB1xp67). The longest wire between two cells of a write bit is 102 to
  153 um in each segment, inside the planned spacing. Over the 647 write bits longer than 300 um,
  the delay from the register's output to the macro pin is 1.05 ps/um at the median and 0.74 to
  1.56 ps/um in all, against 0.64 to 0.75 in the plan. The slower half of these bits carries more
  small inverters, 1.2 INVx1 or INVx2 a bit against 0.7 in the faster half. The slowest per um, bit
  213 to bank 3's data A macro, runs 316 um in 494 ps through three BUFx2, a BUFx4 and its gate at
  269 um. The longest, bit 16 to the same macro, runs 505 um in 437 ps (0.87 ps/um) through an
  INVx11, an INVx5, a BUFx2, two INVx2, its gate at 361 um and a BUFx2 behind it. The 222.5 ps of
  slack at 1.0 GHz leaves this as it is.

  The read chain from the stations passes 1.91 buffers and inverters a bit, 2,768 cells counted
  once, mostly INVx1 (1,749), BUFx4 (321), INVx2 (191) and BUFx2 (111), and 57 delay cells (HB1xp67).
  The wires from a macro up to its station carry no repeater, and a bit runs up to 181 um from the
  macro pin to its station.

Layers
  The trunks are where the plan put them. The write bus has 56% of its wire on M4 and M6, and the
  read chain from the stations 78%.

  .. list-table::
     :header-rows: 1

     * - Bus (wire per bit summed over the bits)
       - M2
       - M3
       - M4
       - M5
       - M6
       - M7
     * - write bus (545 mm)
       - 10%
       - 6%
       - 26%
       - 17%
       - 30%
       - 11%
     * - read chain, station to cell register (366 mm)
       - 13%
       - 5%
       - 43%
       - 4%
       - 34%
       - 0%
     * - read chain, macro to station (245 mm)
       - 0%
       - 12%
       - 2%
       - 67%
       - 6%
       - 14%

  * The vertical runs were planned on M3 and M5, down the channels. Bank 0's and bank 3's station
    channels are 14.0 um wide and have about 381 M3, 277 M5 and 141 M7 tracks clear of the straps and
    the reserved M7 tracks, some 800 in all, against the 1,046 signal pins of the two data macros
    that face each. From release 4.0 the station channels of banks 1 and 2 are 18.5 um wide (plan,
    Outline (release 4.0)) and have about 502 M3, 363 M5 and 185 M7 tracks, some 1,050 in all. The
    vertical wire still spills over the macros, which block only M1 to M4, onto M5 and M7. The write
    bus runs 43 mm over the macros and 38 mm in the channels, and the read chain from the macros up
    to the stations 96 mm over the macros (72 mm of it on M5) and 64 mm in the channels. Over the
    eight data macros 86% of the M5 tracks and 64% of the M7 tracks stay free.
  * M2 carries 10% of the write bus and 13% of the read chain from the stations, all of it in the
    strip, and two thirds of it in pieces shorter than 10 um. The extracted wire of single-load bus
    nets of 40 um or more reads 0.215 fF/um and 22.1 ohm/um on M4 and 0.234 fF/um and 15.3 ohm/um on
    M6 at the median, close to the rules above.

The wire and repeater figures of the plan are a hand calculation from the kit's rules and Liberty,
not a simulation of a repeated line. The slacks come from the project's own timing sessions, which
extract and time as sign-off does, and not from a sign-off report.

Derivative with 64 destinations
-------------------------------

``voq_slice_d64`` has the base's buses and stations. Its RTL is the base's but for the destination
count, which leaves every bus of this plan as it is, except that the queue-state files take 6-bit
addresses. Its layout is its own, on a die of 405.1 by 165.2 um, and the station channels of all
four banks are 14.0 um wide, where the base's banks 1 and 2 have 18.5 um. Its longest routed bits,
510 um on the write bus and 356 um from a station to the cell register, lie well inside the reach of
one cycle at 900 MHz (Stations), so it needs no station either. Its generated table follows the
base's at the end of this note.

The figures below come from the derivative's layout whose final DEF has the SHA-256
``fa5549480c47``. ``make LEVEL=voq_slice_d64 bus-summary`` measured them on the same wires and in the
same timing sessions as ``make LEVEL=voq_slice_d64 bus-plan``, which wrote the generated table from
that layout in the ``make signoff`` of run 37b. The part has one grade, so setup is timed at SS at
900 MHz alone, and hold at FF.

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup at SS, 900 MHz (ps)
     - Worst setup path
     - Hold at FF (ps)
     - Worst hold path
   * - write bus
     - 307.3
     - write register to bank 3's data A macro
     - 24.6
     - write register's check bits to bank 1's check macro
   * - read chain, station to cell register
     - 452.3
     - from bank 0's station, the farthest from the cell register
     - 29.3
     - from bank 3's station, beside the cell register
   * - read chain, macro to station
     - 748.8
     - bank 2's data A macro to its station
     - 116.2
     - bank 3's check macro to its station
   * - bank address
     - 528.9
     - dequeue cell address to bank 1's data B macro
     - 48.5
     - write index of ingress to bank 0's descriptor macro
   * - descriptor read
     - 302.3
     - bank 0's descriptor macro to the dequeue error flag
     - 222.8
     - bank 2's descriptor macro to a dequeue step
   * - queue-state and link read address
     - 574.5
     - dequeue cell address to ``u_slice.u_link1``
     - 48.8
     - dequeue cell address to ``u_slice.u_link0``
   * - queue-state and link read data
     - 515.8
     - ``u_slice.u_link0`` to the splice head
     - 168.1
     - ``u_slice.u_qstate1`` to a dequeue step
   * - queue-state and link write
     - 728.8
     - free-list tail to ``u_slice.u_link1``
     - 29.6
     - enqueue tail to ``u_slice.u_link0``
   * - other buses
     - 182.0
     - ``frm_data`` register to its outputs
     - 26.0
     - ``reg_rdata`` register to its outputs

Against the base at 900 MHz the write bus has 26.2 ps less setup slack and the other buses 68.2 ps
less, while the read chain from the stations has 96.4 ps more. The base's layout was repaired
against the 1.0 GHz constraints and the derivative's against those of 900 MHz, both with a reserve
of 70 ps at SS. We have not traced how much of these differences that accounts for. Paths that
start or end at a macro rest on the macros' typical timing views, so their slacks are estimates, as
for the base.

Every write bit passes its bank's gate and, besides it, 2.19 buffers and inverters, 2,095 cells
counted once. Counted over both threshold voltages, most of them are BUFx3 (560), BUFx2 (529) and
BUFx8 (234), and 98 are delay cells (HB1xp67 to HB3xp67). The longest wire between two cells of a
write bit is 99 to 151 um in each segment. Over the 634 write bits longer than 300 um, the delay
from the register's output to the macro pin is 1.14 ps/um at the median and 0.67 to 1.56 ps/um in
all. The longest, bit 16 to bank 3's data A macro, runs 510 um in 498 ps. The read chain from the
stations passes 1.82 buffers and inverters a bit, 2,627 cells counted once. Most are INVx1 (1,316),
BUFx4 (374) and BUFx2 (351), and 236 are delay cells. The wires from a macro up to its station
carry no repeater and run up to 177 um.

The write bus has 54% of its wire on M4 and M6, and the read chain from the stations 79% (base 56%
and 78%). Each station channel has about 800 M3, M5 and M7 tracks clear of the straps and the
reserved M7 tracks, against the 1,046 signal pins of the two data macros that face it. The vertical
wire spills over the macros onto M5 and M7 as on the base, 43.6 mm of the write bus and 100.7 mm of
the read chain from the macros up to the stations. Over the eight data macros 86% of the M5 tracks
and 64% of the M7 tracks stay free. The extracted wire of single-load bus nets of 40 um or more
reads 0.213 fF/um and 21.8 ohm/um on M4 (386 nets) and 0.237 fF/um and 15.3 ohm/um on M6 (550 nets)
at the median.

Generated tables
----------------

The base's table comes first and the derivative's second.

.. include:: bus_plan_table.rst

.. include:: bus_plan_table_d64.rst
