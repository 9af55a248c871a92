# Huckaback-VOQ slice

`voq_slice` is the age-stamped virtual output queue manager and cell buffer of one 200G ingress
pipe. It takes 64-byte cells from the packet segmenter as two 256-bit beats, stamps them, keeps them
in 256 linked-list queues (128 destinations times two classes) over a shared buffer of 1,024 cells in
20 SRAM macros, and sends a queue's head cell to the fabric cell framer when the scheduler grants it.
It is one flat ASAP7 block at 900 MHz.

![Routed layout: the macro row along the south edge, the logic strip above it](doc/layout.png)

**Status: not signed off.** The figures below come from run 06, `make signoff SIGNOFF_FLAGS=--record`
on commit 6b5ffbb (`runs/06_final_signoff.rst`). The release run, `make signoff` on a clean checkout of ee3ef74 (run 05),
passed every group but static drop. Commit 6b5ffbb fixed the drop in the grid above M6, and run
06 then passed every group but DRC, where the new M9 straps are wider than the deck allows.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | +98.2 ps, `func` and `shift` | 06 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.0 ps | 06 |
| Port budgets (segmenter 450 ps, framer 550, scheduler 600, link and register port 500) | as written in the SDC | sdc and slack checks pass | 06 |
| Ingress and egress throughput | 230 Gb/s each way | 230.4 and 230.4 Gb/s | 06, testbench `workload` |
| Grant to first egress beat, without contention | at most 10 cycles | 8 cycles, RTL and final netlist | 06, `latency` in bench and gatesim |
| Last ingress beat to non-empty status, without contention | at most 7 cycles | 5 cycles, RTL and final netlist | 06, `latency` in bench and gatesim |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS and FF | 06 |
| Full scan | 16 chains | 16 chains of 482 flops, shift simulation clean | 06, `make scan-shift` |
| Clock gating | on macros and wide registers | every macro clock pin and the wide registers gated | RTL |
| Clock-pin slew at TT | at most 60 ps (sign-off bar) | 38.4 ps | 06 |
| SLVT share | at most 25% of cells | 1.2% | 06, `make slvt-share` |
| Static IR drop per rail | at most 3% | VDD 1.69%, VSS 1.33% | 06 |
| Utilisation at RTL freeze | 50% | 51.5% of the 66,583 um2 core (sign-off reports 105% of the rows' 32,639 um2, since the macro row has no rows) | flow, eco stage |
| Size | about 48,000 cells planned | 30,637 synthesised, 46,089 placed after ECO, without taps and fill | 06 |
| DRC and LVS | kit deck, no class beyond a stock block's | LVS clean; DRC 15 markers of M9.W.5 (open) | 06 |
| Power at the workload | estimate | 89.2 mW, 64.3 mW of it in macros | 06 |

## What is closed and what is open

Closed, as measured in runs 05 and 06:

* The RTL of all units at full size (128 destinations, 20 macros), frozen at 1d1b477, with the
  interface specification, the plan, the review table of three rounds and two Murphi models.
* The testbench's 12 runs pass on the RTL and, in sign-off's gate-level runs, on the synthesised and
  the final netlist from random starts. Coverage is 100% of lines and branches, and mutants 29 of 30
  and 19 of 20.
* Timing in both modes at SS and FF, clocks, electrical rules, routing, LVS, static drop,
  equivalence, crossings and the latency and throughput goals all pass in sign-off. DRC passed in
  the release run, before the last grid change.
* The own checks (scan shift through all 16 chains, four-state reset, SLVT share, bus plan, clock
  report) run in `make signoff` and fail on their bad inputs in `tests/cases/`.
* CI (`make ci`) passes from a clean checkout in about 10 minutes.

Open:

* DRC, rule M9.W.5: the 6 um M9 straps of 6b5ffbb exceed the deck's 2 um maximum width, 15 markers
  in run 06 (`signoff/pending`). Each strap is to be split into parallel straps of at most 2 um and
  judged by drc and ir together. With 1.6 um M9 straps the VDD drop was 3.17% (run 05).

Weaknesses found along the way, which no check fails:

* Two mutants survive. One is a tag bit of entry 6 of the in-flight table in `voq_queue_ctrl`: at most
  five entries are ever live, so entries 5 to 7 are never used, which is also logic that serves no
  function. The other holds bank 1's station clock gate open, which only changes power.
* Global routing ends with 24 one-track excesses beside the register files. Detailed routing is
  clean, but the plan asked for none.
* 9 of the 24 macro clock pins arrive after the register mean, by up to 44 ps, against the plan's 50 ps
  early branch. About 4,600 hold buffers stand in the layout, 2,514 of them on scan inputs.
* The macros' timing views are typical only, so macro paths, power and drop are estimates. Each
  macro kind is raised to the requirements' power from its least busy instance at the workload, which
  uses only the cells of banks 0 and 1.
* The `rtl` check rests 343 of 27,022 compare points on random cycles rather than proof.
* The planned 48,000 cells was an estimate. The design has 30,637 cells after synthesis and 45,711
  after layout, and nothing was padded.
* The pipeline model leaves out reset, credits and the grant buffer; `doc/model.rst` lists its cuts.
* In a clean checkout without the locked folder beside it, sign-off's `lock` check has nothing to
  compare. CI has the folder and runs the check.
* The utilisation of 51.5% counts the core as the die less its 1.08 um margin. Sign-off's
  `utilisation_pct` reads 105% because it takes the core as the rows alone, and the macro row and
  channels carry no rows.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `voq_slice` |
| `macros/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the queue operations and the queue-state pipeline |
| `constraints/` | one SDC for the modes `func` and `shift` |
| `flow/` | layout scripts by stage: floorplan, grid, scan, placement, clock tree, routing, ECO, finishing, views |
| `scripts/`, `tests/` | the project's own checks, and their bad inputs in `tests/cases/` |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | plan, interface specification, integration notes, review table, bus plan, verification, models |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis script, versions and which tool runs each step |

## Building

The build needs the ASAP7 kit and the platform files under `$FLOW_HOME`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Yosys, KLayout, OpenROAD, Verilator,
rumur for the models, and the sign-off command `signoff`, which is the project's sign-off. Only its
SIGNOFF PASS counts as signed off. Results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the landing checks: testbench with coverage and mutants, the flow through placement, equivalence of the placed netlist, the early constraint check and the floorplan check with its bad input |
| `make eco` | the layout through detailed routing and the ECO stage |
| `make signoff` | every stage to GDS, the sign-off command on the result, and the own checks |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make model` | the Murphi models, outside CI |

The test command is `make ci`, which `.ci/run` calls.
