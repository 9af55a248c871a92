# Huckaback-VOQ slice

`voq_slice` is the age-stamped virtual output queue manager and cell buffer of one 200G ingress
pipe. It takes 64-byte cells from the packet segmenter as two 256-bit beats, stamps them, keeps them
in 256 linked-list queues (128 destinations times two classes) over a shared buffer of 1,024 cells in
20 SRAM macros, and sends a queue's head cell to the fabric cell framer when the scheduler grants it.
It is one flat ASAP7 block with one layout and two speed grades, each a sign-off level of its own:
`voq_slice` at 900 MHz and `voq_slice_1ghz` at 1.0 GHz. From release 5.0 the same sources also give
`voq_slice_d64`, the part for a fabric of 64 destinations (128 queues), with a layout of its own at
900 MHz (`doc/layout_d64.png`).

![Routed layout of voq_slice, release 5.1: the macro row along the south edge, the logic strip above it](doc/layout.png)

**Status: release 5.1 is commit bcbdd0d, signed off at all three levels.** The two halves of `make
signoff SIGNOFF_FLAGS=--release` ran side by side on a clean clone of that commit with an empty
`build/`, gave SIGNOFF PASS for `voq_slice`, `voq_slice_1ghz` and `voq_slice_d64`, and every project
check passed (run 40).
Release 5.1 mends the credit count, which now stays 0 from reset until the first write of
`CREDITS`, gives the hand-off constraints the budgets' reference pin, one file per grade and corner,
corrects the interface specification's rule on `lnk_ready` after a down event and makes ten rules
explicit that it left open. Both parts were laid out again with release 5.0's floorplans: the base's final DEF
is 613ce0a57417 and the derivative's 9a4e4a4d4405. The figures below come from run 39, the working
sign-off of these layouts, and run 40 repeated them. Later commits add bench cases that answer two
mutant survivors of run 40 (commit ff965b2, with CI's function lanes as their run), fix a CI fault
case that the new base placement no longer provoked, and change notes and records.

## Targets and results

| Target | Specification or goal | `voq_slice`, 900 MHz | `voq_slice_1ghz` | `voq_slice_d64`, 900 MHz |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns and 1.000 ns, slack >= 0 | +172.2 ps (`func`), +612.5 ps (`shift`) | +121.2 ps (`func`), +612.5 ps (`shift`) | +154.1 ps (`func`), +623.9 ps (`shift`) |
| Spare-cell reserve (goal) | functional setup slack at SS >= 70 ps at 1.0 GHz, and at 900 MHz for the derivative | | +121.2 ps | +154.1 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.1 ps (FF) | +9.1 ps (FF) | +1.5 ps (FF) |
| Port budgets of every interface | 450 to 600 ps at 900 MHz, 405 to 540 ps at 1.0 GHz | sdc and slack pass; the delivered constraints give every port sign-off's slack (`make views-compare`) | the same | the same |
| Port registers from the register mean at SS | 5% of the period: 55.6 ps, 50.0 ps | 26.3 ps | 26.3 ps | 31.1 ps |
| Throughput, each way | 230 Gb/s at 900 MHz, 256 Gb/s at 1.0 GHz | 230.4 Gb/s | 256.0 Gb/s | 230.4 Gb/s |
| Grant to first egress beat, last ingress beat to status | at most 10 and 7 cycles | 8 and 5 cycles: RTL, and final netlist with SDF at SS and FF | the same | the same |
| Outline | about 2.5:1; at most 70,000 um2, and 69,000 um2 at 50% for the derivative | 414.126 by 169.020 um, aspect 2.450, 69,996 um2 | one layout | 405.108 by 165.240 um, aspect 2.452, 66,940 um2, 50.0% (`make check-floorplan-final`) |
| Macro clock pins before the register mean at SS (plan) | 30 to 70 ps | 24 of 24, 33.5 to 61.1 ps (`make clock-report`) | the same tree | 24 of 24, 35.7 to 59.1 ps |
| Clock-pin slew at TT | at most 60 ps | 32.4 ps | 32.4 ps | 34.9 ps |
| SLVT share | at most 25% of cells | 10.29% (`make slvt-share`) | one layout | 4.89% |
| Hold cells (goal) | at most 1,500 | 1,415 (`make hold-cells`) | one layout | 803 |
| Static IR drop per rail | at most 3% | VDD 1.36%, VSS 1.29% | VDD 1.51%, VSS 1.44% | VDD 0.98%, VSS 1.50% |
| Power less macros at the workload, TT (goal) | at most 21.806 mW, 24.23 mW | 18.215 mW, total 82.63 mW | 20.225 mW, total 91.80 mW | 17.250 mW, total 79.77 mW |
| Standard-cell area (goal) | at most 6,125 um2 | 6,063.2 um2 | one layout | 5,162.2 um2 |
| Route start (flow rule, plan) | zero global-route excess; M6 over each register-file pair at most 5.7 nets a 9-track cell | 0 (`make route-start`); M6 5.56 and 3.84 (`make strip-usage`) | one layout | 0; M6 5.53 and 4.79 (on an 8-track cell over the 64x64 files) |
| Spare cells (plan) | 1 to 2% of synthesised cells, every point of the strip within 52.3 um of a cluster | 504 cells, 1.65% of 30,501, farthest point 51.9 um | one layout | 504 cells, 1.95% of 25,824; cluster centres of release 5.0, farthest point 50.5 um (run 37) |
| Timing model against the layout | within 10 ps at every port | 5.4 ps at SS, 4.5 at TT, 3.7 at FF (`make views-compare`) | the same models | 6.5, 5.3 and 4.2 ps |
| Pins | on their edges, in interface and bit order | every pin on its edge, in order (`doc/pin_table.rst`) | one layout | the same (`doc/pin_table_d64.rst`) |
| Scan | 16 chains, `shift` at 100 MHz | 16 chains of 466 or 467 flops, shift simulation clean (`make scan-shift`) | one layout | 16 chains of 412 or 413 flops, clean |
| DRC and LVS | the kit's deck | clean | clean | clean |

## Releases

| Release | Commit | What it is | Sign-off | How to rebuild it |
|---|---|---|---|---|
| 5.1 | bcbdd0d | the credit count held at 0 until the first `CREDITS` write, both parts laid out again; hand-off constraints with the budgets' reference pin, per grade and corner | SIGNOFF PASS at all three levels and every project check, run 40 | `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit |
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

Closed in release 5.1 (runs 39 and 40):

* The credit count stays 0 from reset until the first write of `CREDITS` takes effect, at every
  level. The bench's `resets` run takes a minimum-length reset while the framer owes three credits,
  has them returned after the reset, and takes a grant before the write, for an empty queue, a queue
  holding a cell, and on the write's own edge. It fails with 11 mismatches on the RTL before the mend
  at both sizes, which sign-off's faults group of `voq_slice` plants (`credits_before_write`). The
  reference model and the bench of release 5.0 had counted those credits too (runs/39).
* The hand-off constraints keep each budget's reference pin, the register that sign-off's helper
  picks at that corner, in one file per grade and corner. `make views-compare` times the delivered
  netlist under them against the layout under the project's constraints: every port equal at every
  corner, grade and part. `make views-compare-budget-fault` drops the pin, as the files of release 5.0
  did, and the comparison fails (outputs lose about 300 ps of setup at SS, inputs about 170 ps of hold
  at FF).
* Flow comments no longer quote bump and spare-reach figures of earlier dies.
* The interface specification states `lnk_ready` after a down event as the block does it, and ten
  rules it left open; the integration notes' Framer says the same about credit pulses.
* After the release commit, for mutant survivors of run 40: the bench now catches control mutant 103 at 128 (`regs`, every
  destination down and up with `DOWN` read back) and mutant 98 at 64 (`pause`, an over-long cell
  ending around a pause). Mutants 24 and 95 at 64 change no port behaviour, as
  `doc/verification.rst`, Mutant survivors, argues, and stay survivors within the bars.
* The clock tree stage tries the ingress branch again with the beats 30 and then 25 ps ahead before it
  leaves the gates on their leaves; on the base this took the hold cells from 1,495 to 1,415 (runs/39).

Open: CI is over its aim of 20 minutes. On a clean clone of commit 6087fd9 with an empty `HOME` and
otherwise idle cores, `.ci/run` passed 23 of 23 in 1,222 s by its own count (20 min 26 s with its
package installs); the derivative's function lane set that time. Neither `signoff/pending` nor `tb/pending`
exists. The known weaknesses, which no check fails, are listed by release in
`doc/release_notes.rst`. The chief ones of release 5.1: the derivative's hold at FF is +1.5 ps, on
`reg_wdata[31]`; the base's ingress branch moves only the first beat's registers early and its
seg_data inputs keep 829 hold cells; the budgets' reference register shares clock path with the port
registers, and the timer credits that to every port path (about 8 ps on `seg_ready`).
`make equiv-release` proves release 5.0's RTL equal to release 4.0's netlist and applies to
checkouts up to 5f2dc48.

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
