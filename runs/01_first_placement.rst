01 First placement and global route
===================================

Commit 794472c, ``make groute`` from an empty build folder, 8 threads.

Synthesis gave 30,720 cells and 7,723 flops (31,794 um2 with 27,681 um2 of macros), 0.6% SLVT. The
floorplan has a core of 402.9 x 165.2 um at 48.7% utilisation, with 7,109 taps and 2,110 of the 6,330
M7 tracks reserved. Placement reached 36,697 cells at 50.3% with +44.6 ps of setup slack at SS.

Bank regions
------------

An earlier placement without regions spread the bank stations over the whole die, and global route
overflowed by about 27,000 tracks. The bank-local cells now sit in regions above their channels, which
brought the overflow down to the figure below.

Global route
------------

::

    overflow  M2 113  M3 108  M4 225  M5 72  M6 1,506  M7 67  total 2,091
    M6 usage 51%, 0.5% of the die above 100%
    setup SS -44.3 ps, TNS -238.8 ps, FF +263.6 ps

The overflow is mostly on M6 over the macro row. The 608-bit write bus has four sinks a bit, one in
each bank, and the router runs it along the row on M6, the only east-west layer over the macros. The
worst path runs from ``u_bank0.u_desc.u_ram/rd_out`` through six inverters to the age reload, about
240 ps of macro clock to output and 330 ps of wire.

A trial with one repeater for each bit and bank in the strip (2,410 buffers) raised the overflow to
between 17,000 and 28,000, and was dropped. The next step is to keep both buses in the strip above
the row and bring each bank's wires down its channel once, as the plan says.
