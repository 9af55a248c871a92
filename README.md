# Huckaback-VOQ slice

`voq_slice` is the age-stamped virtual output queue manager and cell buffer of one 200G ingress
pipe. It takes 64-byte cells from the packet segmenter as two 256-bit beats, stamps them, keeps them
in 256 linked-list queues (128 destinations times two classes) over a shared buffer of 1,024 cells in
20 SRAM macros, and sends a queue's head cell to the fabric cell framer when the scheduler grants it.
It is one flat ASAP7 block at 900 MHz.

![Routed layout: the macro row along the south edge, the logic strip above it](doc/layout.png)

**Status: release 1.1, signed off (SIGNOFF PASS), with no item open.** Release 1.1 is commit
439f06d: `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it with an empty `build/` gave
SIGNOFF PASS with the release bars and passed every own check (`runs/14_release_1_1.rst`). It
replaces release 1.0 (4fdb0e2), which started detailed routing from a global route with 16 tracks
over capacity on 15 gcell edges, against the flow's rule of none. The read chain's links are now kept
in synthesis, which puts the egress cell register at the east end, and every detailed route starts
without excess (`runs/12_read_chain_links.rst`). The figures below come from run 13, `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of 1e85c77 (`runs/13_clean_record.rst`, recorded in
`runs/signoff.csv`), whose layout run 14 rebuilt exactly (final DEF SHA-256 51c6254d4b6b) with the
same figures. Later commits change notes only.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | +81.8 ps, `func` and `shift` | 13 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +10.3 ps (FF) | 13 |
| Port budgets (segmenter 450 ps, framer 550, scheduler 600, link and register port 500) | as written in the SDC | sdc and slack checks pass | 13 |
| Ingress and egress throughput | 230 Gb/s each way | 230.4 and 230.4 Gb/s | 13, testbench `workload` |
| Grant to first egress beat, without contention | at most 10 cycles | 8 cycles: RTL, final netlist, and the final netlist with SDF delays at SS and FF | 13, `latency` in bench, gatesim and `make latency-sdf` |
| Last ingress beat to non-empty status, without contention | at most 7 cycles | 5 cycles, as above | 13 |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS and FF | 13 |
| Full scan | 16 chains | 16 chains of 467 or 468 flops, restitched along the clock tree, shift simulation clean | 13, `make scan-shift` |
| Clock gating | on macros and wide registers | every macro clock pin and the wide registers gated | RTL |
| Macro clock branch (plan) | every macro clock pin 30 to 70 ps before the register mean at SS | all 24, 31.7 to 66.0 ps | 13, `make clock-report` |
| Clock-pin slew at TT | at most 60 ps (sign-off bar) | 28.9 ps | 13 |
| SLVT share | at most 25% of cells | 0.93% | 13, `make slvt-share` |
| Static IR drop per rail | at most 3% | VDD 1.43%, VSS 1.28% | 13 |
| Die area (outline at RTL freeze) | at most 70,000 um2 | 67,815 um2 | 13 |
| Utilisation at RTL freeze | 50% | about 51% of the core less its margin (sign-off reads 104% of the rows alone) | flow, eco stage |
| Size | about 48,000 cells planned | 30,546 synthesised, 40,696 placed after ECO, without taps and fill | 13 |
| Hold cells (aim) | fewer than 2,000 | 1,428 (scan 23, macro 4, seg_data 959, other 442) | 13, `scripts/hold_shares.py` |
| Global-route excesses where detailed routing starts (flow rule) | 0 | 0 at the route stage and in both ECO rounds; 4 at the global-route stage, before the clock tree | 13, `make route-start` |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC and LVS clean | 13 |
| Power at the workload | estimate | 88.6 mW, 64.3 mW of it in macros | 13 |

## What is closed and what is open

Closed, as measured in run 13 unless another run is named:

* Global-route excesses: detailed routing starts from a global route without excess at the route
  stage and in both ECO rounds, which `make route-start` holds in `make signoff` (its bad input,
  release 1.0's route log, fails in CI). Synthesis had merged the read chain's three links of each
  bit into one gate, which the placer put west of the queue-state pair with the egress cell register;
  the logic there left too few tracks for the wires that pass the pair. With the links kept, the 45 um
  column beside and under the pair holds 3,926 cells against 6,783 (run 12, trial 17; four other
  trials in run 12 and thirteen in run 08 were not kept).
* SIGNOFF PASS with the release bars for `voq_slice` from one `make signoff` on a clean checkout of
  439f06d with an empty `build/`, with every own check passing (run 14). Run 13 had failed only
  `rebuilt`, before the new layout's views were committed, and the bus plan, which now passes over a
  cell output that drives nothing.
* CI (`make ci` through `.ci/run`, empty `HOME`) passed 9 steps of 9 on a clean clone of 439f06d in
  about 12 minutes.
* From release 1.0 (runs 07 to 11), on the new layout again in run 13:
  * Grid: three 1.8 um M9 straps a rail under each bump column; DRC clean, static drop 1.43% and
    1.28%.
  * Hold cells: 1,428 (aim under 2,000), against 5,041 in run 06. The scan chains are stitched
    again along the clock tree (scan-input share 23), hold repair may use the kit's delay cells, and
    the macro clocks lead the registers.
  * Macro clock: all 24 macro clock pins 31.7 to 66.0 ps before the register mean at SS, inside the
    plan's window of 30 to 70 ps; the clock report lists each and fails outside the window.
  * Logic without function: the in-flight table of `voq_queue_ctrl` has five entries, its bound
    (design review row T8, plan Hazards), held by `make table-bound`; mutants 30 of 30 and 19 of 20,
    coverage 100%.
  * Worst setup and hold paths are quoted in runs 06, 09, 10 and 13.
* The RTL at full size, the testbench's 12 runs on RTL and netlists, the Murphi models, the interface
  specification, the plan and the review table.
* Hand-off views: GDS, netlist, LEF with the project's pin order, Liberty at SS, TT and FF, SPEF and a
  stand-alone SDC, the LEF and Liberty committed from run 13's layout; the SS model within 5.8 ps of
  the routed layout at every port (`make views-compare`). The `lnk_` pins lie 7.1 um lower on the
  west edge than in release 1.0.
* Bus plan per segment with routed length by layer, repeaters and post-route slack
  (`doc/bus_plan.rst`, `doc/bus_plan_table.rst`), from run 13's layout.
* Latency measured on the RTL, on the final netlist, and on the final netlist with SDF delays from
  the routed wires at SS and FF: 8 and 5 cycles against 10 and 7.

Open: nothing. `signoff/pending` is empty and has been removed.

Weaknesses found along the way, which no check fails:

* The seg_data capture registers are clocked about at the register mean, so their 959 hold cells
  follow from the input budget's minimum of 0; the share moves between 340 and 1,213 from one tree to
  the next. A branch that clocked the first beat's registers 25 ps early halved the share, but the
  second beat's gate found no feed within the tree's slew limit and two bank 3 macro clocks left
  their window, so it was not kept (run 13, trial 19). Hold repair before extraction also pads these
  inputs 35 ps or more beyond their need at FF, and the estimate that misleads it was not found
  (trials 20 and 21). It sized port buffers to delay cells too, and the worst setup path (+81.8 ps) runs
  through one.
* The global-route stage, before the clock tree, still ends with 4 edges over capacity at the east
  pin edge of the queue-state pair, whose east file's read data wrap round the pair to the queue
  control west of it. Detailed routing does not start from that route.
* The zero-excess start has little room. Over the queue-state pair only M6 runs east-west, and the
  write bus and the read chain cross the pair's column at every height of the strip; in trial 22 that
  M6 carried 6.2 of about 8 tracks a gcell row on average, and a change of hold repair's padding that
  cut the hold cells to 889 started detailed routing with one edge over capacity there (run 13,
  trials 22 and 23).
* The macro branch aims at the descriptor macros 24 ps later than at the others, a correction for the
  placement estimate measured in two runs; a layout change that moves those wires can move it.
* One mutant survives (bank 1's station clock gate held open), which changes power only and no port.
* The macros' timing views are typical only, so macro paths, power and drop are estimates.
* CI's equivalence check of the placed netlist takes an x of the RTL as any value (`golden_x:
  dont_care`), since the five-entry table reads x at indices 5 to 7, which its bound excludes.
* The `rtl` check rests some compare points on random cycles rather than proof.
* The planned 48,000 cells was an estimate; the design has 30,546 cells after synthesis and 40,696
  after layout, and nothing was padded.
* Sign-off's `utilisation_pct` reads 104% because it takes the core as the rows alone; the macro row
  and channels carry no rows. Against the core less its margin the layout fills about 51%.
* In a clean checkout without the locked folder beside it, sign-off's `lock` check has nothing to
  compare.

## Hand-off views

`make views` builds them from the final layout into `build/voq_slice/views/`; `make views-commit`
copies the abstract and the timing models into `views/`, where they are committed, and renews the pin
table of the integration notes. Every sign-off run compares the committed ones with the rebuilt ones
(`[[rebuilt]]` in `signoff/voq_slice.toml`).

| View | File | Committed |
|---|---|---|
| GDS, the macros as their abstracts as the flow merges them | `build/voq_slice/views/voq_slice.gds` | no |
| Final netlist | `build/voq_slice/views/voq_slice.v` | no |
| LEF abstract, pins by interface and edge, reserved M7 tracks open, supply pins on M9 | `views/voq_slice.lef` | yes |
| Liberty timing models at SS, TT and FF, each written in a session of its own | `views/voq_slice_{SS,TT,FF}.lib` | yes |
| SPEF at each corner | `build/voq_slice/views/voq_slice_{SS,TT,FF}.spef` | no |
| Stand-alone SDC for integration | `build/voq_slice/views/voq_slice.sdc` | no |

`doc/integration.rst` gives the pin table, the clock insertion delay at each corner, the static drop,
the power, the reserved M7 tracks, the memory property a replacement register file must keep, scan
and reset, and a comparison of the SS model with the routed layout's timing (`make views-compare`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `voq_slice` |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | reference model, self-checking testbench and the in-flight table checker |
| `model/` | Murphi models of the queue operations and the queue-state pipeline |
| `constraints/` | one SDC for the modes `func` and `shift` |
| `flow/` | layout scripts by stage: floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, views |
| `scripts/`, `tests/` | the project's own checks and reports, and their bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `views/` | the committed hand-off abstract and timing models |
| `doc/` | plan, interface specification, integration notes, review table, bus plan, verification, models |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis script, versions and which tool runs each step (`tools/README.rst`) |

## Building

The build needs the ASAP7 kit and the platform files under `$FLOW_HOME`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Yosys, KLayout, OpenROAD, Verilator,
rumur for the models, and the sign-off command `signoff`, which is the project's sign-off and a tool
the project needs. Only its SIGNOFF PASS counts as signed off. Results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the landing checks: testbench with coverage and mutants, the table-bound check and its bad inputs, the flow through placement, equivalence of the placed netlist, the early constraint check, the floorplan check with its bad input, and the route-start check's bad input |
| `make eco` | the layout through detailed routing and the ECO stage |
| `make signoff` | every stage to GDS, the hand-off views, the sign-off command on the result, and the own checks (scan shift, four-state reset, SLVT share, bus plan, clock report, table bound, delay-annotated latency, route start) |
| `make views`, `make views-commit` | the hand-off views, and their committed copies |
| `make views-compare` | the SS timing model against the routed layout's timing |
| `make bus-plan`, `make bus-summary` | the bus-plan table and the figures of its notes |
| `make latency-sdf` | the latency test on the final netlist with SDF delays at SS and FF |
| `make model` | the Murphi models, outside CI |

The test command is `make ci`, which `.ci/run` calls.
