# Huckaback-VOQ slice

`voq_slice` is the age-stamped virtual output queue manager and cell buffer of one 200G ingress
pipe. It takes 64-byte cells from the packet segmenter as two 256-bit beats, stamps them, keeps them
in 256 linked-list queues (128 destinations times two classes) over a shared buffer of 1,024 cells in
20 SRAM macros, and sends a queue's head cell to the fabric cell framer when the scheduler grants it.
It is one flat ASAP7 block with one layout and two speed grades, each a sign-off level of its own:
`voq_slice` at 900 MHz and `voq_slice_1ghz` at 1.0 GHz. From release 5.0 the same sources also give
`voq_slice_d64`, the part for a fabric of 64 destinations (128 queues), with a layout of its own at
900 MHz (`doc/layout_d64.png`).

![Routed layout of voq_slice, release 4.0 and 5.0: the macro row along the south edge, the logic strip above it](doc/layout.png)

**Status: release 5.0 is commit 5f2dc48, signed off at all three levels.** The two halves of `make
signoff SIGNOFF_FLAGS=--release` ran side by side on a clean clone of that commit with an empty
`build/`, gave SIGNOFF PASS for `voq_slice`, `voq_slice_1ghz` and `voq_slice_d64`, and every project
check passed (run 38). The base's layout is release 4.0's byte for byte (final DEF 6868ab988b06), so
its figures below are run 34's, which run 38 repeated. The derivative's die is 405.108 by 165.240 um,
aspect 2.452, 66,940 um2 (final DEF fa5549480c47); its figures come from runs 37 and 38. Later
commits change notes, records and the bus-plan tables' headers only.

## Targets and results

| Target | Specification or goal | `voq_slice`, 900 MHz | `voq_slice_1ghz` | `voq_slice_d64`, 900 MHz |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns and 1.000 ns, slack >= 0 | +176.8 ps (`func`), +603.8 ps (`shift`) | +123.2 ps (`func`), +603.8 ps (`shift`) | +126.2 ps (`func`) |
| Spare-cell reserve (goal) | functional setup slack at SS >= 70 ps at 1.0 GHz, and at 900 MHz for the derivative | | +123.2 ps | +126.2 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.3 ps (FF) | +6.3 ps (FF) | +10.4 ps (FF) |
| Port budgets of every interface | 450 to 600 ps at 900 MHz, 405 to 540 ps at 1.0 GHz | sdc and slack pass | sdc and slack pass | sdc and slack pass |
| Port registers from the register mean at SS | 5% of the period: 55.6 ps, 50.0 ps | 11.6 ps | 11.6 ps | 26.4 ps |
| Throughput, each way | 230 Gb/s at 900 MHz, 256 Gb/s at 1.0 GHz | 230.4 Gb/s | 256.0 Gb/s | 230.4 Gb/s |
| Grant to first egress beat, last ingress beat to status | at most 10 and 7 cycles | 8 and 5 cycles: RTL, and final netlist with SDF at SS and FF | the same | the same |
| Outline | about 2.5:1; at most 70,000 um2, and 69,000 um2 at 50% for the derivative | 414.126 by 169.020 um, aspect 2.450, 69,996 um2 | one layout | 405.108 by 165.240 um, aspect 2.452, 66,940 um2, 50.0% (`make check-floorplan-final`) |
| Macro clock pins before the register mean at SS (plan) | 30 to 70 ps | 24 of 24, 39.4 to 66.2 ps (`make clock-report`) | the same tree | 24 of 24, 34.9 to 61.7 ps |
| Clock-pin slew at TT | at most 60 ps | 32.9 ps | 32.9 ps | 31.4 ps (run 37a) |
| SLVT share | at most 25% of cells | 11.43% (`make slvt-share`) | one layout | 5.49% |
| Hold cells (goal) | at most 1,500 | 1,153 (`make hold-cells`) | one layout | 1,448 |
| Static IR drop per rail | at most 3% | VDD 1.36%, VSS 1.29% | VDD 1.51%, VSS 1.44% | VDD 0.97%, VSS 1.50% |
| Power less macros at the workload, TT (goal) | at most 21.806 mW, 24.23 mW | 18.073 mW, total 82.50 mW | 20.067 mW, total 91.66 mW | 17.182 mW, total 79.71 mW |
| Standard-cell area (goal) | at most 6,125 um2 | 6,049.5 um2 | one layout | 5,158.2 um2 |
| Route start (flow rule, plan) | zero global-route excess; M6 over each register-file pair at most 5.7 nets a 9-track cell | 0 (`make route-start`); M6 5.31 and 4.06 (`make strip-usage`, run 33) | one layout | 0; M6 5.63 and 4.49 (runs/36, trial C1) |
| Spare cells (plan) | 1 to 2% of synthesised cells, every point of the strip within 52.3 um of a cluster | 504 cells, 1.66% of 30,371, farthest point 51.9 um | one layout | 504 cells, 1.95% of 25,797, farthest point 50.5 um |
| Timing model against the layout | within 10 ps at every port | 5.9 ps at SS, 4.9 at TT, 4.0 at FF (`make views-compare`) | the same models | 6.3, 5.7 and 4.4 ps |
| Pins | on their edges, in interface and bit order | every pin on its edge, in order (`doc/pin_table.rst`) | one layout | the same (`doc/pin_table_d64.rst`) |
| Scan | 16 chains, `shift` at 100 MHz | 16 chains of 466 or 467 flops, shift simulation clean (`make scan-shift`) | one layout | 16 chains of 412 or 413 flops, clean |
| DRC and LVS | the kit's deck | clean | clean | clean |

## Releases

| Release | Commit | What it is | Sign-off | How to rebuild it |
|---|---|---|---|---|
| 5.0 | 5f2dc48 | the 64-destination part `voq_slice_d64` with its own outline and layout; the base rebuilt byte for byte | SIGNOFF PASS at all three levels and every project check, run 38 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 4.0 | 6bf10b1 | release 3.0's RTL and grades on the specification's outline, 2.45:1, with the added width in two station channels | SIGNOFF PASS at both levels and every project check, run 34 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 3.0 | 918c3e0 | the 1.0 GHz grade of the same layout, closed with a spare-cell reserve of 70 ps | SIGNOFF PASS at both levels and every project check, run 32 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.1 | ad98b74 | release 2.0's layout; bench cases for clock-gated loads, worst paths in `make signoff`, speed-grade study | SIGNOFF PASS and every own check, run 30 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.0 | 9590a68 | power and area recovery on a new base, pause in the sources | SIGNOFF PASS and every own check, run 27 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
| 2.0, first candidate | a92a949 | as above, with two macro clock pins under the plan's window | SIGNOFF PASS, run 25; own clock report failed, so not released | the same on that commit |
| 1.3 | 2b7880e | CONTROL.ingress_pause and ingress_busy, a metal-only ECO on release 1.2 | SIGNOFF PASS, run 19 | the same on that commit; it builds 1.2's base, applies `eco/ingress_pause.patch` to a copy and runs the ECO stage |
| 1.2 | c81ec9e | base with 504 spare cells and a taller die | SIGNOFF PASS, run 17 | `make signoff SIGNOFF_FLAGS=--release` on that commit |
| 1.1 | 439f06d | the global route without excess where detailed routing starts | SIGNOFF PASS, run 14 | `make signoff SIGNOFF_FLAGS=--release` on that commit |
| 1.0 | 4fdb0e2 | first signed-off release | SIGNOFF PASS, run 11 | the same on that commit |

Each checkout builds from its own files and the installed tools; `build/` must start empty.

## Closed and open

Closed in release 5.0 (runs 35 to 38):

* The RTL, the specification, the reference model and the bench take the destination count as a
  parameter. At 128 the synthesized netlist and the final DEF are release 4.0's byte for byte, the
  RTL is proved equal to release 4.0's netlist (`make equiv-release`), and every bench run's port
  trace is unchanged. At 64 every bench run passes, with 230.4 Gb/s each way and 8 and 5 cycles, and
  the bench stops on queues that coincide or on a destination that the part lacks (review D4).
* The derivative's outline is the one at 50%: the macro row sets the width, and 604 rows are the most
  that an aspect of 2.45 allows there. It starts detailed routing without excess; five floorplans were
  judged, failed ones included (runs/36).
* All three levels gave SIGNOFF PASS with the release bars, `voq_slice_d64` with every goal, hold
  and clock target met, and every project check passed on both layouts (run 38). Its views, pin table, bus plan, bump feed points, integration notes and
  picture are committed. Review rows D1 to D5 stand in `doc/design_review.rst` with their runs.
* CI gained the derivative's lanes: 23 of 23 steps passed in 1,345 s on a clean clone of 7fdcfec with
  an empty `HOME`, beside a sign-off run on 8 threads (runs/37).

Open: CI is over its aim of 20 minutes. On a clean clone of commit a478def with an empty `HOME` and
otherwise idle cores, `.ci/run` passed 23 of 23 in 1,353 s by its own count; the two function lanes
(bench, coverage and mutants of each part, 6 threads each) set that time.
Neither `signoff/pending` nor `tb/pending` exists. The known weaknesses, which no check
fails, are listed by release in `doc/release_notes.rst`. The chief ones of release 5.0: the
derivative's queue-state pair reads 5.63 M6 nets a 9-track cell against the bound of 5.7; it uses
1,448 of its 1,500 hold cells; the reference model has two age-summary flaws that show at other seeds
than sign-off's at both sizes.

## Building

`tools/README.rst` lists the tools and versions that the build needs, which tool runs each step, every
make target and the repository's folders. The sign-off command `signoff` is the project's sign-off
and a tool the project needs; only its SIGNOFF PASS counts as signed off. The hand-off views and what
a chip must do are in `doc/integration.rst`; the plan, the review table and the run records are in
`doc/` and `runs/`.

| Command | Result |
|---|---|
| `make ci` | the landing checks; the test command, which `.ci/run` calls |
| `make signoff` | each part's layout to GDS, its views, sign-off of its levels and the project's checks: the base's two grades, then `voq_slice_d64` |
| `make LEVEL=voq_slice_d64 TARGET` | any layout, view or check target for the derivative alone |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, on a clean checkout with an empty `build/` |

`make ci` runs 23 steps in four lanes side by side on 15 threads (`tools/README.rst`).
