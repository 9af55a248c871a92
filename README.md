# Huckaback-VOQ slice

`voq_slice` is the age-stamped virtual output queue manager and cell buffer of one 200G ingress
pipe. It takes 64-byte cells from the packet segmenter as two 256-bit beats, stamps them, keeps them
in 256 linked-list queues (128 destinations times two classes) over a shared buffer of 1,024 cells in
20 SRAM macros, and sends a queue's head cell to the fabric cell framer when the scheduler grants it.
It is one flat ASAP7 block at 900 MHz and, from release 3.0, a 1.0 GHz grade of the same layout,
each a sign-off level of its own.

![Routed layout: the macro row along the south edge, the logic strip above it](doc/layout.png)

**Status: release 3.0 is commit 918c3e0, signed off at both grades.** `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit, with an empty `build/`, gave SIGNOFF PASS
for `voq_slice` at 900 MHz (31 groups, `goals`, `faults` and `record` among them) and for
`voq_slice_1ghz` at 1.0 GHz (30 groups, its goal of at least 70 ps of functional setup slack met with
+114.5 ps), and every project check of `make signoff` passed (run 32). Both levels judge one layout,
final DEF SHA-256 e0b6876b5c6c, which the flow implements against the 1.0 GHz constraints with setup
repair aimed at the spare-cell reserve of 70 ps. The RTL and the locked bench are release 2.1's.
Unless a row names another run, the figures below come from run 32, which rebuilt run 31's layout
byte for byte. Later commits change notes, records and the CI script's lanes only.

## Releases

| Release | Commit | What it is | Sign-off | How to rebuild it |
|---|---|---|---|---|
| 3.0 | 918c3e0 | the 1.0 GHz grade of the same layout, closed with a spare-cell reserve of 70 ps | SIGNOFF PASS at both levels and every project check, run 32 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.1 | ad98b74 | release 2.0's layout; bench cases for clock-gated loads, worst paths in `make signoff`, speed-grade study | SIGNOFF PASS and every own check, run 30 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.0 | 9590a68 | power and area recovery on a new base, pause in the sources | SIGNOFF PASS and every own check, run 27 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.0, first candidate | a92a949 | as above, with two macro clock pins under the plan's window | SIGNOFF PASS, run 25; own clock report failed, so not released | the same on that commit |
| 1.3 | 2b7880e | CONTROL.ingress_pause and ingress_busy, a metal-only ECO on release 1.2 | SIGNOFF PASS, run 19 | the same on that commit; it builds 1.2's base, applies `eco/ingress_pause.patch` to a copy and runs the ECO stage |
| 1.2 | c81ec9e | base with 504 spare cells and a taller die | SIGNOFF PASS, run 17 | `make signoff SIGNOFF_FLAGS=--release` on that commit |
| 1.1 | 439f06d | the global route without excess where detailed routing starts | SIGNOFF PASS, run 14 | `make signoff SIGNOFF_FLAGS=--release` on that commit |
| 1.0 | 4fdb0e2 | first signed-off release | SIGNOFF PASS, run 11 | the same on that commit |

Each checkout builds from its own files and the installed tools; `build/` must start empty.

## Targets and results

One layout (final DEF SHA-256 e0b6876b5c6c), judged as `voq_slice` at 900 MHz and as
`voq_slice_1ghz` at 1.0 GHz. Figures come from run 32 unless a row names another.

| Target | Specification or goal | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns and 1.000 ns, slack >= 0 | +177.8 ps (`func`), +589.7 ps (`shift`) | +114.5 ps (`func`), +589.7 ps (`shift`) |
| Spare-cell reserve, goal of the 1.0 GHz level | functional setup slack at SS >= 70 ps | | +114.5 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.2 ps (FF) | +4.2 ps (FF) |
| Port budgets (segmenter, framer, scheduler, link and register port) | 450, 550, 600, 500 ps at 900 MHz; 405, 495, 540, 450 ps at 1.0 GHz | sdc and slack checks pass | sdc and slack checks pass |
| Port registers from the register mean at SS | 5% of the period: 55.6 ps, 50.0 ps | 31.2 ps | 31.2 ps |
| Ingress and egress throughput | 230 Gb/s at 900 MHz, 256 Gb/s at 1.0 GHz, each way | 230.4 and 230.4 Gb/s | 256.0 and 256.0 Gb/s |
| Grant to first egress beat, without contention | at most 10 cycles | 8 cycles: RTL, final netlist, and the final netlist with SDF delays at SS and FF | 8 cycles, the same |
| Last ingress beat to non-empty status, without contention | at most 7 cycles | 5 cycles, as above | 5 cycles, the same |
| Modes | `func`, and `shift` at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF |
| Full scan | 16 chains | 16 chains of 466 or 467 flops, the 36 spare flops among them, shift simulation clean (`make scan-shift`) | the same layout |
| Clock gating | on macros and wide registers | every macro clock pin and the wide registers gated; 82 clock gates | the same |
| Macro clock branch (plan) | every macro clock pin 30 to 70 ps before the register mean at SS | 24 of 24, 42.0 to 67.0 ps (`make clock-report`) | the same tree |
| Clock-pin slew at TT | at most 60 ps (sign-off bar) | 29.2 ps | 29.2 ps |
| SLVT share | at most 25% of cells | 10.17% (`make slvt-share`) | the same |
| Static IR drop per rail | at most 3% | VDD 1.40%, VSS 1.30% | VDD 1.56%, VSS 1.44% |
| Die area | at most 70,000 um2 | 69,893 um2 | 69,893 um2 |
| Power less macros at the workload (`func`, TT), goals | at most 21.806 mW at 900 MHz, 24.23 mW at 1.0 GHz | 17.926 mW, 82.2% of the goal | 19.905 mW, 82.2% of the goal |
| Total power at the workload | estimate | 82.37 mW, 64.44 mW of it in macros | 91.51 mW, 71.60 mW of it in macros |
| Standard-cell area, goal | at most 6,125 um2 | 6,017 um2 | 6,017 um2 |
| Hold cells, goal | at most 1,500 | 1,090 (`make hold-cells`) | the same layout |
| Global-route excesses where detailed routing starts (flow rule) | 0 | 0 at the route stage and in every ECO round (`make route-start`) | the same layout |
| M6 over the queue-state pair where detailed routing starts | at most release 1.2's 5.7 nets a gcell | 5.37 (`make strip-usage`) | the same layout |
| Spare cells (plan) | 1 to 2% of the logic cells, a cluster within 52.3 um of every point of the strip | 504 cells, 1.66% of 30,371 synthesised cells, the same 18 cluster centres | the same |
| Reach of a spare-cell change within the reserve (plan, Spare cells) | stated | | legs of 25 um from any gate of size 1 (`make spare-reach`) |
| Timing model against the layout | within 10 ps at every port | 6.1 ps at SS, 5.4 at TT, 4.3 at FF (`make views-compare`) | the same models |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC and LVS clean | DRC and LVS clean |
| Size | about 48,000 cells planned | 30,371 synthesised, 39,959 placed with 504 spare cells, without taps and fill | the same |

## Worst paths

`make signoff` quotes the worst paths of both levels from sign-off's own timing reports (`make
worst-paths`). In run 32:

| Level | Check | Slack | Path | Largest steps |
|---|---|---|---|---|
| 1.0 GHz | setup at SS, `func` | +114.5 ps | `seg_dest[0]` (405 ps budget) to `u_ingress.drop_early` | 16 cells, all SLVT: OR2x2 40.5 ps, OA332x1 40.1 ps, OA331x1 30.4 ps |
| 1.0 GHz | setup at SS, worst register to register | +123.8 ps | `u_flush.wait_count[1]` to the read clock gate of `u_qstate0` | a shared decode net, OR3x2 with 20 loads, 65 ps |
| 900 MHz | setup at SS, `func` | +177.8 ps | `sch_grant_valid` (600 ps budget) to `u_grant.slot_queue[0][4]` | AO32x2 with 24 loads 82.6 ps, AND2x2 39.3 ps |
| both | hold at FF, both modes | +4.2 ps | `seg_len[2]` to `u_ingress.cell_len[2]`, the input buffer and one hold cell | the capture register is clocked 34.8 ps after the register that the budget counts from |
| both | setup at SS, `shift` | +589.7 ps | `rst_n` to the first synchroniser stage, the 1 ns bound | |

No endpoint keeps less than 70 ps at 1.0 GHz. Run 31 gives the least slack of each group that kept
less on release 2.0's layout. At 900 MHz each register path gains 111 ps and each port path 51 to 66
ps.

## What is closed and what is open

Closed in release 3.0, run 32 unless another run is named:

* The 1.0 GHz grade is a sign-off level of its own, `voq_slice_1ghz`, with its locked limits, a design
  file at 1.0 ns and the constraints of the grade (`VOQ_GRADE=1ghz`). Its functional period is 1.000
  ns and each port budget keeps its share of the period. The shift mode, the uncertainties, the
  derates and the `rst_n` bound do not change. The bench runs at 1.0 ns there and measures 256.0
  Gb/s each way.
* The layout is implemented against the 1.0 GHz constraints, with setup repair in every stage aimed
  at the spare-cell reserve of 70 ps. Both levels give SIGNOFF PASS on the one layout, and the 1.0 GHz
  level's goal of at least 70 ps of functional setup slack at SS is met with +114.5 ps. Every group that
  kept less than 70 ps on release 2.0's layout at 1.0 ns has its cause and fix in runs/31. No RTL
  changed, so no review of an RTL change was due.
* Review rows W1 to W4 are fixed (doc/design_review.rst). The lead of the ingress branch on its
  placement estimate is capped at 40 ps, and the clock tree stage stops above the cap (`make
  cts-lead-fault`). The cost of a spare-cell change is computed from the extracted wire (`make
  spare-reach`, plan, Spare cells). The plan gives the 900 MHz margin per interface, and each level
  has its own power goal.
* Power and drop at 1.0 GHz come from the workload at 1.0 ns, with the macro estimates for drop scaled
  with the clock to 4.44 and 1.67 mW (`signoff/voq_slice_1ghz.power.toml`).
* The hand-off: one GDS, netlist, LEF and SPEF set, Liberty at SS, TT and FF, and a stand-alone SDC
  for each grade. The bus plan gives post-route slack per segment at SS for both grades, and the
  latency is measured on the final netlist with SDF at SS and FF at 1.0 and 1.111 ns. The
  integration notes say how a chip picks its grade.
* The ECO machinery works on the new base: `eco/base_def.sha256` is the new final DEF's hash, `make
  eco-base-check-fault` and `make metal-eco-fault` reject their bad inputs, and an open ECO gets a
  configuration and an output folder for each grade.

Open: nothing; neither `signoff/pending` nor `tb/pending` exists.

Weaknesses found along the way, which no check fails:

* The reserve covers legs of only 25 um from a gate of size 1, against the 52.3 um from the farthest
  point of the strip to a cluster. A change far from a cluster needs a nearer spare or slack beyond
  the reserve. The review had costed two 56 um legs at about 105 ps at 0.212 fF/um. The fit to the
  extracted wire gives 0.189 fF/um on M4, but the slower edges behind a loaded leg, which the
  estimate left out, add about 30 ps at full reach, 150 ps in all (plan, Spare cells).
* The macro branch is aimed on placement estimates, and its extracted leads came out 44 to 73 ps for
  an aim of 50 ps (runs/31). At the aim of 46 ps the largest lead, `u_link1`'s write port at 67.0 ps,
  lies 3.0 ps inside the window's far edge.
* The ingress branch stays on its leaves in this layout, since its moved write gate ended 6.7 ps after
  the earlier beat gate. The seg_data inputs take 426 hold cells, and the hold slack at FF is
  +4.2 ps, on a `seg_len` input (release 2.0: +9.9 ps on a scan path).
* Sign-off's extraction gave one output port's wire 30% more capacitance than the flow's (runs/31).
  The ECO's third round now repairs to 20% inside the slew and capacitance limits; a larger gap
  elsewhere would show only at sign-off.
* The egress SEC-DED check still runs through full adders used as XOR gates (FAx1, 137 and 89 ps on
  the `frm_error` path); repair cannot size them, and the path keeps +134.4 ps at 1.0 GHz.
* CI passes its aim of 20 minutes by 48 s. The second level adds its bench (646 s on two threads in a
  lane of its own) and its early check (161 s in the base lane). The function lane of `voq_slice` sets
  the time, 1,248 s against 1,049 s in run 30, since the other lanes now share more of the cores. The
  step to move would be `table-bound` (584 s of the base lane), which `make signoff` runs as well.
* The zero-excess start is still fragile: across the trials of runs/23 every change of the strip
  left zero to fourteen gcell edges over capacity somewhere, and the kept layout reached none with 10%
  rather than 15% of M4 held back for the detailed router.
* The ECO's fourth round repairs slew and capacitance alone; no layout of this release needed it, so
  it has not run.
* The power gain of P2 and P8 depends on how reads and writes spread over the banks; the workload
  uses banks 0 and 1 (plan, Power).
* The spare clusters hold none of the kit's delay cells, so a metal-only change mends a hold miss
  with a cluster's buffer or inverters or a farther spare's wire (design review U6).
* The outline is 19 rows taller than the one set at RTL freeze. The die area stays within the
  specification's 70,000 um2, and the aspect ratio is 2.35 against "about 2.5".
* The bench cannot inject a descriptor parity error alone: an armed `ECC_INJECT` always inverts a
  data bit as well, as the specification defines it.
* Which in-flight table entry a case reaches is not seen at the ports. That the bench's cases reach
  all five rests on copies of the RTL with the fault in each entry, run by hand (release 2.1).
* Several gated-load variants are caught by one run only (doc/verification.rst).
* The run `full` runs by hand only, since sign-off takes twelve runs at most; its steps run inside
  `pause`.
* The macros' timing views are typical only, so macro paths, power and drop are estimates.
* CI's equivalence check of the placed netlist takes an x of the RTL as any value (`golden_x:
  dont_care`), since the five-entry table reads x at indices 5 to 7, which its bound excludes.
* The `rtl` check rests some compare points on random cycles rather than proof.
* The planned 48,000 cells was an estimate; the design has 30,371 cells after synthesis and 39,959
  after layout with the spares, and nothing was padded.
* Sign-off's `utilisation_pct` reads 97% because it takes the core as the rows alone; the macro row
  and channels carry no rows. Against the core less its margin the layout fills about 49%.
* In a clean checkout without the locked folder beside it, sign-off's `lock` check has nothing to
  compare.

Release 2.1 closed control mutant 110, the clock-gated load survey and the worst-path quotes; release
2.0 the power recovery, the ingress pause in the sources and the macro clock window (their records,
runs/24 to 30).

## Hand-off views

`make views` builds the views from the final layout into `build/voq_slice/views/`, and `make
views-commit` copies the abstract and the timing models into `views/`, where they are committed,
and renews the pin table of the integration notes. Every sign-off run compares the committed ones
with the rebuilt ones (`[[rebuilt]]` in `signoff/voq_slice.common.toml`, for both levels). Both
grades take the same views but for the constraints, of which each grade has its own. Older releases'
views are in their own commits.

| View | File | Committed |
|---|---|---|
| GDS, the macros as their abstracts as the flow merges them | `build/voq_slice/views/voq_slice.gds` | no |
| Final netlist | `build/voq_slice/views/voq_slice.v` | no |
| LEF abstract, pins by interface and edge, reserved M7 tracks open, supply pins on M9 | `views/voq_slice.lef` | yes |
| Liberty timing models at SS, TT and FF, each written in a session of its own with the 1.0 GHz constraints | `views/voq_slice_{SS,TT,FF}.lib` | yes |
| SPEF at each corner | `build/voq_slice/views/voq_slice_{SS,TT,FF}.spef` | no |
| Stand-alone SDC for integration, one a grade | `build/voq_slice/views/voq_slice_{900mhz,1ghz}.sdc` | no |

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
| `constraints/` | one SDC for the modes `func` and `shift` and the grades `900mhz` and `1ghz` |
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
| `make ci` | the landing checks: testbench with coverage and mutants, the 1.0 GHz level's bench, the table-bound check and its bad inputs, the flow through placement, equivalence of the placed netlist, the early constraint check of both levels, the floorplan check with its bad input, and the bad inputs of the clock tree stage's ingress cap, the route-start check, the ECO stage, the base check and the worst-paths step |
| `make eco` | the layout through detailed routing and the timing ECO rounds |
| `make signoff` | the layout to GDS, its views, the sign-off command with `signoff/voq_slice.toml` and then `signoff/voq_slice_1ghz.toml`, and the own checks (scan shift, four-state reset, SLVT share, bus plan, clock report, table bound, delay-annotated latency at both grades, route start, hold cells, timing model comparison, worst paths, spare reach); with an ECO open (`ECO_NAME`), the ECO's layout and configurations instead |
| `make worst-paths` | the worst paths and setup endpoints of both levels' last sign-off runs |
| `make spare-reach` | what a spare-cell change costs on the final layout's extracted wire, and the leg that 70 ps buys |
| `make cts-lead-fault` | the clock tree stage on a copy of the placed layout with the ingress branch aimed over its cap, which must stop |
| `make views`, `make views-commit` | the hand-off views, and their committed copies |
| `make views-compare` | each corner's timing model against the routed layout's timing |
| `make hold-cells` | the hold cells of the final layout by share, at most 1,500 |
| `make bus-plan`, `make bus-summary` | the bus-plan table with setup slack at both grades, and the figures of its notes |
| `make strip-usage` | the global route's usage of the logic strip where detailed routing starts |
| `make latency-sdf` | the latency test on the final netlist with SDF delays at SS and FF, at both grades |
| `make model` | the Murphi models, outside CI |

The test command is `make ci`, which `.ci/run` calls. It runs 16 steps in three lanes side by side:
the bench, coverage and mutants of `voq_slice` at 8 threads, the bench of `voq_slice_1ghz` at 2, and
the other steps at 5. On a clean clone of commit e4ecb38, `.ci/run` with an empty `HOME` passed 16 of
16 in 1,248 s by its own count, 20.8 minutes, on otherwise idle cores (runs/32).
