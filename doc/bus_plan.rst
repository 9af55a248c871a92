Bus plan
========

The wide buses of the slice join the logic strip to the macro row below it. The write bus takes each
cell from the write register at the west end of the strip to the macros of all four banks. The read
chain brings a bank's read data up from its macros to the bank station in the strip, and along the
strip to the egress cell register at the east end. Narrower buses carry the bank addresses, the
descriptor reads and the register-file accesses of queue control. This note plans their layers,
repeaters and stations from the wire and the repeater at SS, and compares the plan with the routed
layout. The table at the end is generated from the routed layout and lists every segment longer
than 100 um.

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
     - one BUFx4 per net and channel, in a block above the channel, at the same place in every bank,
       and along the trunk at most every 160 um of M4 or 200 um of M6
   * - read chain
     - 576 from each bank
     - bank macros, to the bank station, to the egress cell register at the east end of the strip
     - two cycles, macro at G3 to station at G4, station to cell register at G5
     - up from the macro pins as the write bus comes down, then M4 and M6 along the strip
     - the stations stand in the repeater blocks, and the chain merges bank by bank on its way east,
       with repeaters at the spacing of the write bus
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
corner, and only the cells slow down at SS. We take both from the extraction rules that the layout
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
names gives 0.210 and 0.219 fF/um, close to the rules, and 22.0 and 15.4 ohm/um, as the median over
the single-load bus nets that run at least 40 um and mostly (over 80%) on M4 or on M6, 731 and 638
nets.
There the vias and the short jogs on other layers add resistance.

The repeater is BUFx4_ASAP7_75t_L, the cell of the planned write-bus repeaters. Its SS Liberty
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
carries the repeaters of all four banks over up to 400 um. Unrepeated, that is about 90 fF, which
would take the slew of a BUFx4 to about 270 ps, so the trunk needs repeaters at the spacing above
as well.

Stations
--------

A station is needed only where a segment cannot cross in one cycle. The write bus has the 1,111 ps
period less 35 ps of uncertainty, the macros' 50 ps setup, the early branch of the macro clocks (50
ps in the plan, 46.9 to 62.3 ps at the macros in the layout, by the clock report) and about 95 ps
for the write register's clock-to-output and the inverter behind it. That leaves about 860 ps, or
1.1 mm of repeated wire at 0.75 ps/um with the 5% late derate, nearly three times the die width of
405 um. The read chain from the station to the cell register has the period less 35 ps of
uncertainty, 16 ps of setup, about 35 ps of skew to the cell register, 120 ps for the station's
clock-to-output and 115 ps for the merge gates, which leaves about 790 ps, or 1.0 mm.

.. list-table::
   :header-rows: 1

   * - Segment
     - Reach in one cycle (um)
     - Longest routed bit (um)
     - Stations between the ends
   * - write register to macro
     - about 1,100
     - 515
     - none
   * - bank station to cell register
     - about 1,000
     - 363
     - none

So every segment crosses in one cycle from the register at one end to the register or macro at
the other, and the bus plan adds no station. The grant pipeline has room for one more station on
each path, as the slice plan's section on pipelines and latency shows, and it stays unused.

Plan against the routed layout
------------------------------

Unless a figure names another run, the figures of this section come from run 16, release 1.2's
routed layout, built from commit 0850fc3, whose final DEF has the SHA-256 877918febf07 (database
2672aeae6df3). The generated table is that of release 1.3's layout, the ECO on it, from run 19; the
ECO adds no bus, and the table's slacks lie within 0.2 ps of run 16's. From run 16 too are the
extracted wire, the macro clock leads and the longest bits in the sections above. The read chain's links are kept in synthesis, so the egress cell
register stands at the east end (runs/12). The summary at the head of the table gives the figures of each bus. ``make bus-summary`` (scripts/bus_summary.tcl)
measures the other figures on the same wires and in the same timing sessions, and takes the hold
slacks from ``make bus-plan``, so both are renewed together on a new layout. The layers' use in the
global route is the router's own report at the route stage, and the macro clock leads come from the
clock report.

Timing
  The worst setup slack at SS is 264 ps on the write bus (bank 3, data A), 380 ps on the read chain
  (bank 0's station, the farthest from the cell register) and 259 ps on the descriptor read (the
  parity check of bank 0). The other buses have at least 318 ps, the least on the register port's
  read data to its pins. The worst hold slack at FF is 17.8 ps, on the read chain from bank 3's
  station to the cell register beside it. From the register port's address pins to its request
  register it is 21.6 ps, and on the write bus 29.7 ps, to bank 0's data B macro. Paths that start
  or end at a macro rest on the macros' typical timing views, so their slacks are estimates.

Repeaters
  The flow places the planned BUFx4, one per write net and channel, so every bit of the write bus
  passes exactly one of them. Besides them, 3.1 buffers and inverters stand on each write bit's
  path. Counted once each, they are 3,192 cells, most of them INVx2 (1,303) and INVx1 (841). They
  are the inverter behind the inverted output of each scan flop of the write register, and the
  cells that repair added. None of them is one of the delay cells (HB1xp67) that hold repair may
  use, against 4 in run 13. The longest wire between two cells of a write bit is 104 to 157 um in
  each segment, inside the planned spacing.

  The delay per um is higher than planned. Over the 777 write bits longer than 300 um, the delay
  from the register's output to the macro pin is 1.11 ps/um at the median and 0.68 to 1.63 ps/um in
  all, against 0.64 to 0.75 in the plan. The slower half of these bits passes 6.4 repeaters each,
  3.8 of them INVx1 or INVx2, and the faster half 5.1 and 2.6. The slowest per um, bit 238 to bank
  3's data A macro, runs 334 um in 546 ps through an INVx1, three INVx2, an INVx11 and two BUFx2
  between 5 and 253 um, and its planned BUFx4 at 315 um. The longest, bit 15 to the same macro,
  runs 515 um in 482 ps (0.94 ps/um) through an INVx1, three INVx2 and an INVx6, and its BUFx4 at
  377 um. So the bits that pass more of the small inverters are the slower ones, and the trunk also
  carries the repeaters of all four banks. The 264 ps of slack leaves this as it is.

  The read chain has no planned repeaters. From the stations to the cell register, 1.22 buffers and
  inverters stand on each of its 2,240 bit paths, 1,828 cells counted once, mostly INVx1 (823),
  BUFx2 (474), INVx2 (201) and the delay cell HB1xp67 (171). The paths are the 576 bits of each
  station, less bank 3's 64 check bits, which run under 100 um and are left out of the table.
  Besides the repeaters, a bit passes three of the chain's links from the stations of banks 0 and
  1, two from bank 2's and one from bank 3's. The wires from a macro up to its station carry no
  repeater, and a bit runs up to 195 um from the macro pin to its station.

Layers
  The trunks are where the plan put them. The write bus has 56% of its wire on M4 and M6, and the
  read chain from the stations 79%. The router differs from the first plan in two places.

  .. list-table::
     :header-rows: 1

     * - Bus (wire per bit summed over the bits)
       - M2
       - M3
       - M4
       - M5
       - M6
       - M7
     * - write bus (586 mm)
       - 13%
       - 5%
       - 30%
       - 14%
       - 26%
       - 12%
     * - read chain, station to cell register (365 mm)
       - 14%
       - 4%
       - 41%
       - 2%
       - 38%
       - 0%
     * - read chain, macro to station (250 mm)
       - 1%
       - 13%
       - 3%
       - 65%
       - 5%
       - 13%

  * The vertical runs were planned on M3 and M5, down the channels. Of the write bus's 181.2 mm of
    vertical wire, summed over the bits, M5 carries 82.1 mm, M7 70.5 mm and M3 28.5 mm. M7 is the
    least used layer of the die in the global route, with 11% of its capacity used against 21% on
    M5, which is likely why the router takes it for long vertical runs. Below the top of the macro
    row, the write bus runs 45 mm over the macros and 38 mm in the channels, and the read chain
    from the macros up to the stations runs 93 mm over the macros (73 mm of it on M5) and 65 mm in
    the channels. A station channel is 14 um wide. Clear of the power straps and the reserved M7
    tracks, it has about 381 M3, 277 M5 and 141 M7 tracks, some 800 in all, against the 1,046
    signal pins of the two data macros that face it. The vertical wire therefore spills over the
    macros, which block only M1 to M4, onto M5 and M7, where 86% and 64% of the tracks are free.
    The plan counts M5 and M7, over the macros as well as in the channels, as the layers of the
    drops.
  * M2 carries 13% of the write bus and 14% of the read chain from the stations, against 11% and
    13% in run 13, 16% and 16% in release 1.0 and 10% and 13% in run 06, and all of it lies in the
    strip. Of the M2 wire on these nets, 45% is in pieces of 2 to 10 um and 37% in pieces of 10 to
    50 um. M4 is the busiest layer of the die in the global route, with 36% of its capacity used
    against 29% on M2 and 24% on M6, which is likely why the router keeps short horizontal hops
    next to the cells on M2 rather than climbing to M4 or M6. The slacks above show no cost that
    matters.

We ran ``make bus-plan``, ``make bus-summary`` and the clock report on this layout. The wire and
repeater figures of the plan are a hand calculation from the kit's rules and Liberty, not a
simulation of a repeated line. The slacks come from the project's own timing sessions, which
extract and time as sign-off does, and not from a sign-off report.

Generated table
---------------

.. include:: bus_plan_table.rst
