03 First full sign-off run
==========================

Commit 794472c for the flow up to the clock tree, with the trial detailed route of that flow (733
router violations, mostly M4 at the link register-file pins) and the first finishing stage. The RTL
and testbench were those of commit 8ff7bcf. ``signoff run signoff/voq_slice.toml -j 4``, 58 minutes,
SIGNOFF FAIL. The run was made on a dirty layout on purpose, to see every group fail or pass once.

Passed: lock, size, structure, design, grid, crossings, equiv, coverage, bench, parasitics, corners,
macros, exceptions, constrained, sdc, goals. The figures were 30,720 synthesised cells, a core of
66,583 um2, setup slack +98.5 ps at SS and hold slack -4.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - gatesim
     - ``MISMATCH at edge 3: cell for q83 sent without a grant that finds it``
     - the scoreboard judged an egress beat at the third edge, before the first reset had cleared the
       egress registers of the netlist's random start
     - the scoreboard starts at the third edge after ``rst_n`` is first sampled low (d8c4b9e)
   * - power, ir
     - ``MISMATCH at edge 4: scan_out ffff in functional operation``
     - the bench checked ``scan_out`` at 0, which only the RTL ties low
     - ``scan_out`` is unspecified while ``scan_en`` is 0 (568de49)
   * - mutants
     - ``workload fails on the RTL as Yosys reads it``
     - a part-select with a computed base in the link mask became a negative-index select
     - the mask is written as a shift (1d1b477)
   * - rtl
     - ``60 of 7732 registers' next states differ``
     - the layout predates the change of the credit write
     - rebuilt layout
   * - routing, lvs, drc
     - 733 router violations, 3 shorts, M4, M5 and V5 spacing at the link pins
     - wires in the register files' pin margin touching their own M4 stripes
     - route stage of runs 04 and later
   * - electrical
     - ``port_buffers: lnk_valid, rst_n, seg_valid``, 242 pins over the slew limit at SS
     - no buffer at the ports, slow nets on the write bus before its repeaters
     - ``buffer_ports`` after scan stitching, write-bus repeaters
   * - clocks
     - ``slew/func/TT: 115.12 ps (at most 60)``, 364 of 7,723 pins
     - the first tree was built with the platform's clock wire estimate
     - clock wires priced on M5, larger tree buffers
   * - slack
     - ``hold/func/FF: -0.004884 ns``, 2 endpoints into ``u_bank0.u_data_b``
     - macro input hold
     - hold margin in the ECO stage
   * - placement
     - ``region placement (158): hold13136 ...``
     - hold buffers outside the bank regions
     - the bank regions were replaced by fixed station and repeater blocks
   * - record
     - ``runs/signoff.csv has no row``
     - no recorded run yet
     - recorded with the final run

DRC took 56 of the 58 minutes on 140 of the die's 697 windows.
