# Huckaback-VOQ slice

`voq_slice` is the age-stamped virtual output queue manager and cell buffer of one 200G ingress
pipe. It takes 64-byte cells from the packet segmenter as two 256-bit beats, stamps them, keeps them
in 256 linked-list queues (128 destinations times two classes) over a shared buffer of 1,024 cells in
20 SRAM macros, and sends a queue's head cell to the fabric cell framer when the scheduler grants it.
It is one flat ASAP7 block with one layout and two speed grades, each a sign-off level of its own:
`voq_slice` at 900 MHz and `voq_slice_1ghz` at 1.0 GHz.

![Routed layout of release 4.0: the macro row along the south edge, the logic strip above it](doc/layout.png)

**Status: release 4.0 is commit 6bf10b1, signed off at both grades on the specification's outline.**
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit, with an empty `build/`, gave
SIGNOFF PASS for `voq_slice` and for `voq_slice_1ghz`, and every project check of `make signoff`
passed (run 34). The die is 414.126 by 169.020 um, 2.450 times as wide as it is tall, 69,996 um2
(final DEF SHA-256 6868ab988b06). The RTL and the locked bench are release 2.1's. The figures below
come from run 34 unless a row names another. Later commits change notes, records, the bus-plan
table's header and a report script that no build step runs (`scripts/drop_worst.py`).

## Targets and results

| Target | Specification or goal | 900 MHz | 1.0 GHz |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns and 1.000 ns, slack >= 0 | +176.8 ps (`func`), +603.8 ps (`shift`) | +123.2 ps (`func`), +603.8 ps (`shift`) |
| Spare-cell reserve, goal of the 1.0 GHz level | functional setup slack at SS >= 70 ps | | +123.2 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.3 ps (FF) | +6.3 ps (FF) |
| Port budgets of every interface | 450 to 600 ps at 900 MHz, 405 to 540 ps at 1.0 GHz | sdc and slack pass | sdc and slack pass |
| Port registers from the register mean at SS | 5% of the period: 55.6 ps, 50.0 ps | 11.6 ps | 11.6 ps |
| Throughput, each way | 230 Gb/s at 900 MHz, 256 Gb/s at 1.0 GHz | 230.4 Gb/s | 256.0 Gb/s |
| Grant to first egress beat, last ingress beat to status | at most 10 and 7 cycles | 8 and 5 cycles: RTL, and final netlist with SDF at SS and FF | the same |
| Outline | about 2.5:1, at most 70,000 um2 | 414.126 by 169.020 um, aspect 2.450, 69,996 um2 (`make check-floorplan-final`) | one layout |
| Macro clock pins before the register mean at SS (plan) | 30 to 70 ps | 24 of 24, 39.4 to 66.2 ps (`make clock-report`) | the same tree |
| Ingress branch (plan) | at most 40 ps ahead on its placement estimate; the clock tree stage stops above it | on its leaves; the stage stops on a copy aimed over the cap (`make cts-lead-fault`, in CI) | the same tree |
| Clock-pin slew at TT | at most 60 ps | 32.9 ps | 32.9 ps |
| SLVT share | at most 25% of cells | 11.43% (`make slvt-share`) | one layout |
| Hold cells (goal) | at most 1,500 | 1,153 (`make hold-cells`) | one layout |
| Static IR drop per rail | at most 3% | VDD 1.36%, VSS 1.29% | VDD 1.51%, VSS 1.44% |
| Power less macros at the workload, TT (goal) | at most 21.806 mW, 24.23 mW | 18.073 mW, total 82.50 mW | 20.067 mW, total 91.66 mW |
| Standard-cell area (goal) | at most 6,125 um2 | 6,049.5 um2 | one layout |
| Route start (flow rule, plan) | zero global-route excess; M6 over each register-file pair at most 5.7 nets a 9-track cell | 0 at the route stage and in each ECO round (`make route-start`); M6 5.31 and 4.06 (`make strip-usage`, run 33) | one layout |
| Spare cells (plan) | 1 to 2% of synthesised cells, every point of the strip within 52.3 um of a cluster | 504 cells, 1.66% of 30,371, farthest point 51.9 um | one layout |
| Timing model against the layout | within 10 ps at every port | 5.9 ps at SS, 4.9 at TT, 4.0 at FF (`make views-compare`) | the same models |
| Pins | on their edges, in interface and bit order | every pin on its edge (`make check-floorplan-final`), in order (`make pin-table`, `doc/pin_table.rst`) | one layout |
| Scan | 16 chains, `shift` at 100 MHz | 16 chains of 466 or 467 flops, shift simulation clean (`make scan-shift`) | one layout |
| DRC and LVS | the kit's deck | clean | clean |

## Releases

| Release | Commit | What it is | Sign-off | How to rebuild it |
|---|---|---|---|---|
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

Closed in release 4.0 (runs 33 and 34):

* The die has the specification's shape at 2.450:1 and 69,996 um2; the 9.0 um of added width went
  into the station channels of banks 1 and 2, where the write drops and the read chain's links meet.
  Eight floorplans were judged at global route before the layout was built (runs/33).
* Both grades are signed off on the one layout, with every goal, hold and clock target met. The
  floorplan check holds the outline and the channel widths on the final layout in `make signoff`, and
  rejects release 3.0's outline.
* The views, pin table, integration notes, bus plan (slack per segment at both grades), bump feed
  points, spare-cell reach and ECO base hash are renewed from the layout. Review rows O1 to O4 stand
  in `doc/design_review.rst` with their runs.
* CI is back under its aim of 20 minutes: 15 of 15 steps in 560 s by its own count on a clean clone
  with an empty `HOME`. The table-bound check left CI with its reason (`scripts/ci.sh`); `make
  signoff` runs it on every release, and its bad inputs stay in CI.

Nothing is open: neither `signoff/pending` nor `tb/pending` exists. The known weaknesses, which no
check fails, are listed by release in `doc/release_notes.rst`. The chief ones of release 4.0: the
aspect is 2.45, the least that the plan takes, not 2.5; detailed routing starts without excess
because the route stage routes again in full where its incremental update leaves one; the largest
macro clock lead is 3.8 ps inside its window; hold at FF is +6.3 ps; the spare-cell reserve covers
legs of 25 um only.

## Building

`tools/README.rst` lists the tools and versions that the build needs, which tool runs each step, every
make target and the repository's folders. The sign-off command `signoff` is the project's sign-off
and a tool the project needs; only its SIGNOFF PASS counts as signed off. The hand-off views and what
a chip must do are in `doc/integration.rst`; the plan, the review table and the run records are in
`doc/` and `runs/`.

| Command | Result |
|---|---|
| `make ci` | the landing checks; the test command, which `.ci/run` calls |
| `make signoff` | the layout to GDS, its views, sign-off of both levels and the project's checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, on a clean checkout with an empty `build/` |

`make ci` runs 15 steps in three lanes side by side on 15 threads (`tools/README.rst`). On a clean
clone of commit a144045, which differs from 6bf10b1 in notes, the bus-plan table's header and the
report script named above, `.ci/run` with an empty `HOME` passed 15 of 15 in 560 s by its own count
(566 s with its package installs), 9.3 minutes, on otherwise idle cores (runs/34).
