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
names gives 0.217 and 0.241 fF/um, close to the rules, and 22.0 and 15.3 ohm/um, as the median over
the single-load bus nets that run at least 40 um and mostly (over 80%) on M4 or on M6, 514 and 620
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
early branch of the macro clocks (aimed 46 ps before the register mean, 33.5 to 61.1 ps at the macro
clock pins on run 39's layout, by the clock report) and about 95 ps for the write register's
clock-to-output and the inverter behind it. At 1.0 GHz that leaves about 750 ps, or 950 um of
repeated wire at 0.75 ps/um with the 5% late derate, more than twice the die width of 414 um. The
read chain from the station to the cell register has the period less 35 ps of uncertainty, 16 ps of
setup, about 35 ps of skew to the cell register, 120 ps for the station's clock-to-output and 115 ps
for the merge gates, which leaves about 680 ps at 1.0 GHz, or 860 um.

.. list-table::
   :header-rows: 1

   * - Segment
     - Reach in one cycle at 1.0 GHz (um)
     - Reach in one cycle at 900 MHz (um)
     - Longest routed bit, run 39 (um)
     - Stations between the ends
   * - write register to macro
     - about 950
     - about 1,100
     - 494
     - none
   * - bank station to cell register
     - about 860
     - about 1,000
     - 379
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

The figures of this section come from the base's layout of run 39 (final DEF SHA-256 613ce0a57417).
``make bus-summary`` (scripts/bus_summary.tcl), run on that layout after run 39's ``make bus-plan``,
measured them on the same wires and in the same timing sessions as ``make bus-plan``, whose table
follows. Setup is timed at SS with the constraints of each grade and hold at FF, which does not
depend on the grade.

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
       - 291.2
       - 180.2
       - write register to bank 3's data B macro
       - 26.7
       - write register's check bits to bank 0's check macro
     * - read chain, station to cell register
       - 463.7
       - 352.7
       - from bank 0's station, the farthest from the cell register
       - 32.5
       - from bank 3's station, beside the cell register
     * - read chain, macro to station
       - 754.8
       - 643.8
       - bank 0's data B macro to its station
       - 126.1
       - bank 0's data B macro to its station
     * - bank address
       - 493.9
       - 382.9
       - write index of ingress to bank 3's data B macro
       - 22.4
       - write index of ingress to bank 1's descriptor macro
     * - descriptor read
       - 361.7
       - 250.7
       - bank 1's descriptor macro to the dequeue error flag
       - 216.7
       - bank 2's descriptor macro to a dequeue step
     * - queue-state and link read address
       - 549.9
       - 438.9
       - dequeue cell address to ``u_link0``
       - 62.6
       - enqueue queue of ingress to ``u_qstate0``
     * - queue-state and link read data
       - 538.4
       - 427.4
       - ``u_link0`` to the splice head
       - 166.4
       - ``u_qstate1`` to a dequeue step
     * - queue-state and link write
       - 728.7
       - 617.7
       - free-list tail to ``u_link0``
       - 27.6
       - enqueue tail to ``u_link0``
     * - other buses
       - 226.2
       - 170.2
       - ``frm_data`` register to its outputs
       - 26.6
       - ``seg_data`` inputs to the second beat register

Repeaters and gates
  Every write bit passes its bank's gate (a NOR2 of the bit's inverted trunk and the inverted
  select) and, besides it, 2.32 buffers and inverters, 2,259 cells counted once. Counted over both
  threshold voltages, most of them are BUFx12f (555), BUFx2 (472), INVx2 (301), BUFx3 (210) and
  INVx1 (181), and 32 are delay cells (HB1xp67 and HB2xp67). The longest wire between two cells of a
  write bit is 97 to 145 um in each segment, inside the planned spacing. Over the 625 write bits
  longer than 300 um, the delay from the register's output to the macro pin is 1.03 ps/um at the
  median and 0.66 to 1.63 ps/um in all, against 0.64 to 0.75 in the plan. The slower half of these
  bits carries more small inverters, 1.1 INVx1 or INVx2 a bit against 0.5 in the faster half. The
  slowest per um, write register bit 408 to bank 3's data B macro, runs 326 um in 532 ps through two
  BUFx2, two INVx1, two INVx2 and its gate at 296 um. The longest, bit 271 to the same macro, runs
  494 um in 372 ps (0.75 ps/um) through a BUFx4, a BUFx2, a BUFx6f and its gate at 371 um. The 180.2
  ps of slack at 1.0 GHz leaves this as it is.

  The read chain from the stations passes 1.60 buffers and inverters a bit, 2,504 cells counted
  once, mostly INVx1 (1,481), BUFx3 (256), INVx2 (218) and BUFx2 (204), and one delay cell
  (HB1xp67). The wires from a macro up to its station carry no repeater, and a bit runs up to 179 um
  from the macro pin to its station.

Layers
  The trunks are where the plan put them. The write bus has 61% of its wire on M4 and M6, and the
  read chain from the stations 80%.

  .. list-table::
     :header-rows: 1

     * - Bus (wire per bit summed over the bits)
       - M2
       - M3
       - M4
       - M5
       - M6
       - M7
     * - write bus (531.7 mm)
       - 6%
       - 7%
       - 27%
       - 17%
       - 34%
       - 9%
     * - read chain, station to cell register (357.8 mm)
       - 9%
       - 5%
       - 46%
       - 5%
       - 35%
       - 1%
     * - read chain, macro to station (242.5 mm)
       - 0%
       - 11%
       - 2%
       - 71%
       - 5%
       - 11%

  * The vertical runs were planned on M3 and M5, down the channels. Bank 0's and bank 3's station
    channels are 14.0 um wide and have about 381 M3, 277 M5 and 141 M7 tracks clear of the straps and
    the reserved M7 tracks, some 800 in all, against the 1,046 signal pins of the two data macros
    that face each. The station channels of banks 1 and 2 are 18.5 um wide (plan, Outline (release
    4.0)) and have about 502 M3, 363 M5 and 185 M7 tracks, some 1,050 in all. The vertical wire
    still spills over the macros, which block only M1 to M4, onto M5 and M7. The write bus runs
    34.6 mm over the macros and 44.6 mm in the channels, and the read chain from the macros up to
    the stations 98.9 mm over the macros (77.8 mm of it on M5) and 60.3 mm in the channels. Over the
    eight data macros 86% of the M5 tracks and 64% of the M7 tracks stay free.
  * M2 carries 6% of the write bus and 9% of the read chain from the stations, all of it in the
    strip, and three quarters of it in pieces shorter than 10 um. The extracted wire of single-load
    bus nets of 40 um or more reads 0.217 fF/um and 22.0 ohm/um on M4 and 0.241 fF/um and 15.3
    ohm/um on M6 at the median, close to the rules above.

The wire and repeater figures of the plan are a hand calculation from the kit's rules and Liberty,
not a simulation of a repeated line. The slacks come from the project's own timing sessions, which
extract and time as sign-off does, and not from a sign-off report.

Derivative with 64 destinations
-------------------------------

``voq_slice_d64`` has the base's buses and stations. Its RTL is the base's but for the destination
count, which leaves every bus of this plan as it is, except that the queue-state files take 6-bit
addresses. Its layout is its own, on a die of 405.1 by 165.2 um, and the station channels of all
four banks are 14.0 um wide, where the base's banks 1 and 2 have 18.5 um. Its longest routed bits,
477 um on the write bus and 362 um from a station to the cell register, lie well inside the reach of
one cycle at 900 MHz (Stations), so it needs no station either. Its generated table follows the
base's at the end of this note.

The figures below come from the derivative's layout of run 39, whose final DEF has the SHA-256
``9a4e4a4d4405``. ``make LEVEL=voq_slice_d64 bus-summary``, run on that layout after run 39's ``make
LEVEL=voq_slice_d64 bus-plan``, which wrote the generated table, measured them on the same wires and
in the same timing sessions. The part has one grade, so setup is timed at SS at 900 MHz alone, and
hold at FF.

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup at SS, 900 MHz (ps)
     - Worst setup path
     - Hold at FF (ps)
     - Worst hold path
   * - write bus
     - 320.9
     - write register to bank 3's data A macro
     - 28.3
     - write register to bank 0's data A macro
   * - read chain, station to cell register
     - 466.3
     - from bank 0's station, the farthest from the cell register
     - 36.6
     - from bank 3's station, beside the cell register
   * - read chain, macro to station
     - 747.7
     - bank 0's data A macro to its station
     - 121.3
     - bank 3's check macro to its station
   * - bank address
     - 553.9
     - write index of ingress to bank 1's data B macro
     - 54.5
     - write index of ingress to bank 2's descriptor macro
   * - descriptor read
     - 307.4
     - bank 1's descriptor macro to the dequeue error flag
     - 216.6
     - bank 2's descriptor macro to a dequeue step
   * - queue-state and link read address
     - 542.7
     - dequeue cell address to ``u_slice.u_link1``
     - 68.3
     - dequeue cell address to ``u_slice.u_link1``
   * - queue-state and link read data
     - 490.1
     - ``u_slice.u_link0`` to a dequeue step
     - 175.2
     - ``u_slice.u_qstate1`` to the splice tail
   * - queue-state and link write
     - 654.1
     - free-list tail to ``u_slice.u_link0``
     - 29.6
     - enqueue tail to ``u_slice.u_link0``
   * - other buses
     - 229.2
     - ``frm_tag`` register to its outputs
     - 11.9
     - ``reg_addr`` inputs to the request address register

Against the base at 900 MHz the write bus has 29.7 ps more setup slack, and the read chain from the
stations and the other buses about the same, 2.6 and 3.0 ps more. The base's layout was repaired
against the 1.0 GHz constraints and the derivative's against those of 900 MHz, both with a reserve
of 70 ps at SS. We have not traced how much of these differences that accounts for. Paths that
start or end at a macro rest on the macros' typical timing views, so their slacks are estimates, as
for the base.

Every write bit passes its bank's gate and, besides it, 2.18 buffers and inverters, 2,112 cells
counted once. Counted over both threshold voltages, most of them are BUFx2 (442), BUFx3 (384),
BUFx12f (274) and BUFx4 (243), and 118 are delay cells (HB1xp67 to HB3xp67). The longest wire
between two cells of a write bit is 100 to 150 um in each segment. Over the 583 write bits longer
than 300 um, the delay from the register's output to the macro pin is 1.08 ps/um at the median and
0.64 to 1.53 ps/um in all. The longest, bit 271 to bank 3's data B macro, runs 477 um in 537 ps.
The read chain from the stations passes 1.57 buffers and inverters a bit, 2,447 cells counted once.
Most are INVx1 (1,280), BUFx4 (425) and BUFx2 (316), and 89 are delay cells. The wires from a macro
up to its station carry no repeater and run up to 177 um.

The write bus has 56% of its wire on M4 and M6, and the read chain from the stations 80% (base 61%
and 80%). Each station channel has about 800 M3, M5 and M7 tracks clear of the straps and the
reserved M7 tracks, against the 1,046 signal pins of the two data macros that face it. The vertical
wire spills over the macros onto M5 and M7 as on the base, 42.6 mm of the write bus and 100.7 mm of
the read chain from the macros up to the stations. Over the eight data macros 86% of the M5 tracks
and 64% of the M7 tracks stay free. The extracted wire of single-load bus nets of 40 um or more
reads 0.214 fF/um and 22.0 ohm/um on M4 (393 nets) and 0.240 fF/um and 15.2 ohm/um on M6 (577 nets)
at the median.

Generated tables
----------------

The base's table comes first and the derivative's second.

.. include:: bus_plan_table.rst

.. include:: bus_plan_table_d64.rst
