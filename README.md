# Huckaback-VOQ slice

`voq_slice` is the age-stamped virtual output queue manager and cell buffer of one 200G ingress
pipe. It takes 64-byte cells from the packet segmenter as two 256-bit beats, stamps them, keeps them
in 256 linked-list queues (128 destinations times two classes) over a shared buffer of 1,024 cells in
20 SRAM macros, and sends a queue's head cell to the fabric cell framer when the scheduler grants it.
It is one flat ASAP7 block at 900 MHz.

![Routed layout: the macro row along the south edge, the logic strip above it](doc/layout.png)

**Status: release 2.1 is commit ad98b74, signed off.** `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of that commit, with an empty `build/`, gave SIGNOFF PASS for `voq_slice` (31 groups,
`record` and `goals` among them; run 30), every own check of `make signoff` passed, and the flow
rebuilt release 2.0's final DEF (f1bfd199e67f) byte for byte. Release 2.1 is release 2.0's layout
with a stronger testbench and changes no RTL, constraint or flow script. It adds bench cases that
catch every clock-gated load condition held at 1, control mutant 110 among them (control mutants 20
of 20, and `signoff/pending` is gone), quotes the worst paths of every sign-off run in `make
signoff`, and records a timing study of the layout at 1.0 GHz, which it meets with +8.0 ps
(runs/28). Unless a row names another run, the figures below come from run 26 on the tree of commit
bfb058c, whose layout runs 27, 29 and 30 rebuilt; run 30 gave the same figures. Later commits change
notes and records only.

## Releases

| Release | Commit | What it is | Sign-off | How to rebuild it |
|---|---|---|---|---|
| 2.1 | ad98b74 | release 2.0's layout; bench cases for clock-gated loads, worst paths in `make signoff`, speed-grade study | SIGNOFF PASS and every own check, run 30 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.0 | 9590a68 | power and area recovery on a new base, pause in the sources | SIGNOFF PASS and every own check, run 27 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.0, first candidate | a92a949 | as above, with two macro clock pins under the plan's window | SIGNOFF PASS, run 25; own clock report failed, so not released | the same on that commit |
| 1.3 | 2b7880e | CONTROL.ingress_pause and ingress_busy, a metal-only ECO on release 1.2 | SIGNOFF PASS, run 19 | the same on that commit; it builds 1.2's base, applies `eco/ingress_pause.patch` to a copy and runs the ECO stage |
| 1.2 | c81ec9e | base with 504 spare cells and a taller die | SIGNOFF PASS, run 17 | `make signoff SIGNOFF_FLAGS=--release` on that commit |
| 1.1 | 439f06d | the global route without excess where detailed routing starts | SIGNOFF PASS, run 14 | `make signoff SIGNOFF_FLAGS=--release` on that commit |
| 1.0 | 4fdb0e2 | first signed-off release | SIGNOFF PASS, run 11 | the same on that commit |

Each checkout builds from its own files and the installed tools; `build/` must start empty.

## Targets and results

| Target | Specification or goal | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, slack >= 0 | +87.8 ps (`func`), +601.7 ps (`shift`) | 26 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.9 ps (FF) | 26 |
| Port budgets (segmenter 450 ps, framer 550, scheduler 600, link and register port 500) | as written in the SDC | sdc and slack checks pass; port registers within 40.5 ps of the register mean, against sign-off's 55.5 | 26 |
| Ingress and egress throughput | 230 Gb/s each way | 230.4 and 230.4 Gb/s | 26, testbench `workload` |
| Grant to first egress beat, without contention | at most 10 cycles | 8 cycles: RTL, final netlist, and the final netlist with SDF delays at SS and FF | 26, `latency` in bench, gatesim and `make latency-sdf` |
| Last ingress beat to non-empty status, without contention | at most 7 cycles | 5 cycles, as above | 26 |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF | 26 |
| Full scan | 16 chains | 16 chains of 466 or 467 flops, the 36 spare flops among them, shift simulation clean | 26, `make scan-shift` |
| Clock gating | on macros and wide registers | every macro clock pin and the wide registers gated; free-running flops 362, against 1,763 in release 1.3, with 82 clock gates against 50 | RTL |
| Macro clock branch (plan) | every macro clock pin 30 to 70 ps before the register mean at SS | 24 of 24 in the window, 41.5 to 64.7 ps (run 24: 22 of 24, bank 3's data macros at 25.0 and 29.2 ps) | 26, `make clock-report` |
| Clock-pin slew at TT | at most 60 ps (sign-off bar) | 30.2 ps | 26 |
| SLVT share | at most 25% of cells | 4.09% | 26, `make slvt-share` |
| Static IR drop per rail | at most 3% | VDD 1.42%, VSS 1.30% | 26 |
| Die area | at most 70,000 um2 | 69,893 um2 | 26 |
| Power less macros at the workload (`func`, TT), goal of release 2.0 | at most 90% of release 1.3's 24.229 mW, 21.806 mW | 17.527 mW, 72.3% (run 24: 17.177) | 26, sign-off goal `power_less_macros_mw` |
| Total power at the workload | estimate | 81.97 mW, 64.44 mW of it in macros (release 1.3: 88.48) | 26 |
| Standard-cell area, goal of release 2.0 | at most release 1.3's 6,125 um2 | 5,863 um2 | 26, sign-off goal `cell_area_um2` |
| Hold cells, goal of release 2.0 | at most 1,500 | 1,018: seg_data 494, macro 93, scan 18, other 413 | 26, `make hold-cells` |
| Global-route excesses where detailed routing starts (flow rule) | 0 | 0 at the route stage and in both ECO rounds | 26, `make route-start` |
| M6 over the queue-state pair where detailed routing starts | at most release 1.2's 5.7 nets a gcell | 5.30 | 26, `make strip-usage` |
| Spare cells (plan) | 1 to 2% of the logic cells, a cluster within 52.3 um of every point of the strip | 504 cells, 1.67% of 30,123 synthesised cells, the same 18 cluster centres | 26, plan Spare cells |
| Timing model against the layout | within 10 ps at every port | 6.0 ps at SS, 5.3 at TT, 4.2 at FF (functional mode) | 26, `make views-compare` |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC and LVS clean | 26 |
| Speed grade study, not a target: setup at SS at 1.000 ns, budgets scaled with the period | slack >= 0 | +8.0 ps, no failing endpoint of 18,630; 40 under 70 ps; hold +9.9 ps at FF | 28, `make speed-grade` |
| Size | about 48,000 cells planned | 30,123 synthesised, 37,737 placed with 504 spare cells, without taps and fill | 26 |

## Worst paths

`make signoff` quotes the worst paths from sign-off's own timing reports (`make worst-paths`). In
runs 29 and 30, on release 2.0's layout:

| Check | Slack | Path | Largest steps |
|---|---|---|---|
| Setup at SS, `func` | +87.8 ps | `seg_valid` (450 ps budget) to `u_ingress.seg_ready` | the load-slew buffer after the input buffer 53.3 ps, an AND3 56.8 ps, three OR stages 43 to 47 ps |
| Setup at SS, worst register to register | +122.9 ps | `u_timebase.write_phase` to the read clock gate of `u_qstate1` | |
| Hold at FF, both modes | +9.9 ps | scan path `u_ingress.cell_id[7]` to `cell_id[0]` | the launching flop's clock to output, 29.4 ps |
| Setup at SS, `shift` | +601.7 ps | `rst_n` to the first synchroniser stage, the 1 ns bound | |

Of the 20 worst setup endpoints in `func`, 16 are inputs (segmenter 4, scheduler 5, link monitor 7)
and 4 are register to register (the queue-state pair's read gates, the egress error flag and a
register port counter); none is an output or a macro pin (runs/29).

## What is closed and what is open

Closed in release 2.1:

* Control mutant 110 is caught. The `ecc` run holds a bad descriptor as a queue's head for 1 to 8
  slots while its queue and others are enqueued, granted and flushed around it, and the reference
  model now counts `DESC_PARITY` when the cell is sent, as the interface specification says, not
  at the descriptor read. Sign-off's function groups give control mutants 20 of 20 and 100% of
  lines and branches (doc/verification.rst, Clock-gated load conditions).
* Every other register behind a clock gate that opens for more than its own load condition was
  tried with that condition held at 1, one register and index at a time, against the bench. Of
  1,757 variants, release 2.0's bench let 9 survive; the new cases in `ecc` and `regs` catch all 9,
  and the unchanged RTL passes (doc/verification.rst, Clock-gated load conditions).
* `make signoff` prints the worst setup path at SS and hold path at FF of each mode and the 20
  worst setup endpoints by group, and stops on a missing or unreadable report; `make
  worst-paths-fault`, a CI step, shows it stop on two bad inputs.
* The speed-grade study (runs/28, plan, Speed grade): release 2.0's layout meets 1.0 GHz at SS with
  +8.0 ps and no failing endpoint, so no group needs a fix. The thinnest groups and what would give
  them margin are listed there.

Closed in release 2.0, run 26 unless another run is named:

* Power recovery (plan, Power; runs/21 to 24, and 26). The baseline of release 1.3 was measured by
  group and the hold cells by cause (runs/21). Five measures were kept: the placer keeps none of its own repair
  passes (P1), the write bus is gated by bank (P2), free-running registers that load in some cycles
  sit behind clock gates (P3), the ingress beat and write registers are clocked early from one feed
  (P6), and the read stations hold their cells while the read chain masks all but the last loaded
  (P8). Three were tried and not kept (P4, P5, P7), with the other failed trials in runs/23. One
  reader reviewed the plan before the RTL changed and a second reviewed P8 (review table, Release
  2.0). No constraint was changed: the input minimum of 0, the uncertainties and the OCV stand.
* The ingress pause in the sources: `rtl/`, `tb/` (now the locked bench) and `design.json` carry it,
  its seven faults are in `signoff/voq_slice.toml` (7 of 7 fail the bench), and coverage is 100% of
  lines and branches. The ECO machinery stays for the next change (`eco/eco.mk`, the ECO stage and
  its fault case); `make signoff` signs off the base while no ECO is open.
* The timing model matches the layout at every port and corner: the route stage buffers an input at
  its pin where its nearest cell stands far in, the cause of release 1.3's miss at `seg_dest[4]`
  (runs/20), and `make views-compare` compares all three corners in `make signoff`. The integration
  notes no longer advise extra hold margin there.
* Bench 15 of 15 items on the RTL and gate-level runs on the synthesised and final netlists; equivalence, mutants 30 of
  30 and 19 of 20, DRC, LVS, drop, the global route without excess, the grid, scan, the four-state
  reset run, the table bound and the delay-annotated latency.
* The macro clock window: every macro clock pin lies 41.5 to 64.7 ps before the register mean at SS,
  within the plan's 30 to 70 (runs/26). The macro branch now aims at the mean that the ingress
  branch leaves, and a gate that its own path leaves more than 10 ps from the aim may take another
  gate's branch net or a chain of two buffers from higher up the tree. Bank 3's data macros, 25.0
  and 29.2 ps in run 24, are at 59.4 and 62.8; the macro share of the hold cells fell from 297 to 93.
  Each stage now states the congestion markers after each global route, since a route that leaves
  none is otherwise silent and the route-start check cannot decide (`make route-start-silent-fault`).
* Hand-off views renewed from run 26's layout: LEF, Liberty at SS, TT and FF, the pin table, the bus
  plan table, the bus plan's notes, the integration notes and `doc/layout.png`.

Open: nothing; `signoff/pending` is gone.

Weaknesses found along the way, which no check fails:

* The speed-grade margin is thin: at 1.0 ns the queue-state pair's read clock gates keep 8.0 ps and
  40 endpoints less than the 70 ps that a spare-cell change at full reach costs. The study's timer
  reads up to 38 ps harsher than sign-off's at some endpoints (outputs and cells with
  state-dependent arcs); a hand run in sign-off's timer gave +11.9 ps. Power and drop at 1.0 GHz were
  not estimated.
* The bench cannot inject a descriptor parity error alone: an armed `ECC_INJECT` always inverts a
  data bit as well, as the specification defines it.
* Which in-flight table entry a case reaches is not seen at the ports. That the new cases reach all
  five rests on copies of the RTL with the fault in each entry, run by hand.
* Several gated-load variants are caught by one run only (doc/verification.rst).

* The hold slack at FF is +9.9 ps, on a scan path inside the ingress (`u_ingress.cell_id[7]` to
  `cell_id[0]`), against +10.4 ps in the flow's own extraction; run 24 had +5.4 ps at the register
  port's inputs. Input hold rests on the 5% OCV of the capture clock path.
* The zero-excess start is still fragile: across the trials of runs/23 every change of the strip
  left zero to fourteen gcell edges over capacity somewhere, and the kept layout reached none with 10%
  rather than 15% of M4 held back for the detailed router.
* The ingress branch moves the three ingress gates together or not at all; on a layout where it
  cannot, the seg_data inputs take about 850 hold cells again, and the hold goal would fail.
* The ECO's later rounds now repair slew and capacitance alone; no layout of this release needed
  them, so they have not run.
* The power gain of P2 and P8 depends on how reads and writes spread over the banks; the workload
  uses banks 0 and 1 (plan, Power).
* The spare clusters hold none of the kit's delay cells, so a metal-only change mends a hold miss
  with a cluster's buffer or inverters or a farther spare's wire (design review U6).
* The outline is 19 rows taller than the one set at RTL freeze. The die area stays within the
  specification's 70,000 um2, and the aspect ratio is 2.35 against "about 2.5".
* The macro branch aims at the descriptor macros 24 ps later than at the others, a correction for the
  placement estimate measured in two runs; a layout change that moves those wires can move it.
* The macro branch works on placement estimates and a forecast of the ingress branch. In run 26 the
  extracted leads came out about 10 ps larger than aimed, and the largest, bank 3's check macro at
  64.7 ps, lies 5.3 ps inside the window's far edge.
* The run `full` runs by hand only, since sign-off takes twelve runs at most; its steps run inside
  `pause`.
* The macros' timing views are typical only, so macro paths, power and drop are estimates.
* CI's equivalence check of the placed netlist takes an x of the RTL as any value (`golden_x:
  dont_care`), since the five-entry table reads x at indices 5 to 7, which its bound excludes.
* The `rtl` check rests some compare points on random cycles rather than proof.
* The planned 48,000 cells was an estimate; the design has 30,123 cells after synthesis and 37,737
  after layout with the spares, and nothing was padded.
* Sign-off's `utilisation_pct` reads 97% because it takes the core as the rows alone; the macro row
  and channels carry no rows. Against the core less its margin the layout fills about 49%.
* In a clean checkout without the locked folder beside it, sign-off's `lock` check has nothing to
  compare.

## Hand-off views

`make views` builds the views from the final layout into `build/voq_slice/views/`, and `make
views-commit` copies the abstract and the timing models into `views/`, where they are committed,
and renews the pin table of the integration notes. Every sign-off run compares the committed ones
with the rebuilt ones (`[[rebuilt]]` in `signoff/voq_slice.toml`). Release 1.3's views are in its
own commit.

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
and reset, and the comparison of each corner's model with the routed layout (`make views-compare`).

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
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending list |
| `eco/` | the make rules of a metal-only ECO on the frozen base, and the base's DEF hash |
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
| `make ci` | the landing checks: testbench with coverage and mutants, the table-bound check and its bad inputs, the flow through placement, equivalence of the placed netlist, the early constraint check, the floorplan check with its bad input, and the bad inputs of the route-start check, the ECO stage, the base check and the worst-paths step |
| `make eco` | the layout through detailed routing and the timing ECO rounds |
| `make signoff` | the layout to GDS, its views, the sign-off command with `signoff/voq_slice.toml`, and the own checks (scan shift, four-state reset, SLVT share, bus plan, clock report, table bound, delay-annotated latency, route start, hold cells, timing model comparison, worst paths); with an ECO open (`ECO_NAME`), the ECO's layout and configuration instead |
| `make worst-paths` | the worst paths and setup endpoints of the last sign-off run |
| `make speed-grade` | the final layout timed at `SPEED_PERIOD` (1,000 ps) with the port budgets scaled, after a sign-off run |
| `make views`, `make views-commit` | the hand-off views, and their committed copies |
| `make views-compare` | each corner's timing model against the routed layout's timing |
| `make hold-cells` | the hold cells of the final layout by share, at most 1,500 |
| `make bus-plan`, `make bus-summary` | the bus-plan table and the figures of its notes |
| `make strip-usage` | the global route's usage of the logic strip where detailed routing starts |
| `make latency-sdf` | the latency test on the final netlist with SDF delays at SS and FF |
| `make model` | the Murphi models, outside CI |

The test command is `make ci`, which `.ci/run` calls. It runs the bench, coverage and mutants in a
lane beside the other steps, at 8 and 7 threads, 13 steps in all. On a clean clone of commit
827bfaa, which differs from release 2.1 in notes only, `.ci/run` with an empty `HOME` passed 13 of 13
in 1,049 s by its own count, 17.5 minutes (runs/30).
