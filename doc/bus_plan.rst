Bus plan
========

Every bus of the slice that runs more than 100 um is listed here with its stations, layers and
repeaters. The buses were planned from the data flow, and the table at the end is generated from the
routed layout, with the post-route slack of each segment at the slow corner.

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
     - 608
     - write register at the west end of the strip, to the data, check and descriptor macros of all
       four banks
     - one cycle, write register to macro pins at the W edge
     - M4 and M6 along the strip, down the bank's channel on M3 and M5, into the pins on M4
     - one buffer per net and bank, in a block above the bank's channel, at the same place in every
       bank
   * - read chain
     - 576
     - bank stations, to the egress cell register at the east end of the strip
     - one cycle, station register at G4 to cell register at G5
     - up the channel to the station, then M4 and M6 along the strip
     - the stations stand in the repeater blocks, and the chain merges bank by bank on its way east
   * - grant to queue-state address
     - 8
     - grant buffer in the strip, to the queue-state register files
     - one cycle, launch to the G1 read
     - M4 to M6
     - as repair places them
   * - queue-state and link write
     - about 150
     - queue control, to the four register files
     - one cycle, entry to the write edge
     - M4 to M6
     - as repair places them

The write bus and the read chain cross most of the die with M7 a third short, so they run in the
logic strip and never along the macro row, where only M6 runs east-west and the channels' pin escapes
need it. Both latencies are fixed by the grant pipeline, so no station is added on the read side.

Generated table
---------------

.. include:: bus_plan_table.rst
