Runs
====

One row a run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and the specification's uncertainty, from the layout flow's own timing unless the row says
sign-off. Overflow is global-route overflow in tracks. Area is standard-cell area without macros,
taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `01 first placement <01_first_placement.rst>`_
     - 794472c
     - groute
     - -44.3
     - -238.8
     - -2.0
     - 2,091
     - n/a
     - 36,697
     - 5,636
   * - `02 first clock tree <02_first_clock_tree.rst>`_
     - 794472c
     - cts
     - +34.2
     - 0
     - +5.0 (FF)
     - n/a
     - n/a
     - 40,098
     - 5,974
   * - `03 first sign-off <03_first_signoff.rst>`_
     - 794472c
     - sign-off (dirty route)
     - +98.5
     - 0
     - -4.9 (FF)
     - n/a
     - 733
     - n/a
     - 6,227
   * - `04 congestion and route <04_congestion_and_route.rst>`_
     - ee3ef74
     - eco
     - +110.2
     - 0
     - +8.5 (FF)
     - 24
     - 0
     - 45,711
     - 6,503
   * - `05 static drop <05_static_drop.rst>`_
     - 6b5ffbb
     - sign-off power and ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,089
     - n/a
   * - `06 final sign-off <06_final_signoff.rst>`_
     - 6b5ffbb
     - sign-off
     - +98.2
     - 0
     - +8.0
     - 24
     - 0 (router), 15 (deck)
     - 46,089
     - 6,584
   * - `07 three M9 straps a rail <07_m9_split.rst>`_
     - 390bd7d
     - sign-off drc, ir and grid
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck)
     - 46,089
     - n/a
   * - `08 closure trials <08_closure_trials.rst>`_
     - 390bd7d to 919b079
     - eco, flow's own timing
     - +97.2
     - 0
     - +9.0 (FF)
     - 16 (9 at the global-route stage)
     - 0 (router)
     - 41,168
     - n/a
   * - `09 first clean run <09_first_clean_run.rst>`_
     - a31486b
     - sign-off, clean clone
     - +109.2
     - 0
     - +9.0
     - 16 (9 at the global-route stage)
     - 0
     - 41,168
     - 6,032
   * - `10 release-quality run <10_release_quality.rst>`_
     - 837b81f
     - sign-off, clean clone, SIGNOFF PASS
     - +102.0
     - 0
     - +9.0
     - 16 (9 at the global-route stage)
     - 0
     - 41,176
     - 6,033
   * - `11 release 1.0 <11_release_1_0.rst>`_
     - 4fdb0e2
     - sign-off --release, clean clone, SIGNOFF PASS
     - +102.0
     - 0
     - +9.0
     - 16 (9 at the global-route stage)
     - 0
     - 41,176
     - 6,033
   * - `12 read-chain links kept <12_read_chain_links.rst>`_
     - 05fb6cd to 50f973e
     - route, flow's own timing
     - +71.8
     - 0
     - +10.5 (FF)
     - 0 (4 at the global-route stage)
     - 0 (router)
     - 40,696
     - 6,005
   * - `13 clean run of the kept links <13_clean_record.rst>`_
     - 1e85c77
     - sign-off, clean clone; failed rebuilt (views not yet committed) and the bus plan
     - +81.8
     - 0
     - +10.3
     - 0 (4 at the global-route stage)
     - 0
     - 40,696
     - 6,005
   * - `14 release 1.1 <14_release_1_1.rst>`_
     - 439f06d
     - sign-off --release, clean clone, SIGNOFF PASS
     - +81.8
     - 0
     - +10.3
     - 0 (4 at the global-route stage)
     - 0
     - 40,696
     - 6,005
   * - `15 room over the queue-state pair <15_room_over_the_queue_state_pair.rst>`_
     - e84d872, trial work trees
     - route, flow's own timing, thirteen trials
     - +121.8 (trial M)
     - 0
     - n/a
     - 0 (trial M; 1 to 40 in the others)
     - n/a
     - 41,659 (trial M)
     - 6,125
   * - `16 base with spare cells <16_base_with_spares.rst>`_
     - 0850fc3
     - sign-off, SIGNOFF PASS, every own check of make signoff passing
     - +133.0
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 41,659
     - 6,125
   * - `17 release 1.2 <17_release_1_2.rst>`_
     - c81ec9e
     - sign-off --release, clean clone, SIGNOFF PASS
     - +133.0
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 41,659
     - 6,125
   * - `18 metal-only ECO, ingress pause <18_eco_ingress_pause.rst>`_
     - f373e13
     - sign-off of the ECO, every group but goals (nets routed again over a first bound)
     - +101.0
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 41,659
     - 6,125
   * - `19 release 1.3 <19_release_1_3.rst>`_
     - 2b7880e
     - sign-off --release of the ECO, clean clone, SIGNOFF PASS
     - +101.0
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 41,659
     - 6,125
   * - `20 timing model against the layout <20_views_compare_cause.rst>`_
     - eb3fffc
     - diagnosis of ``make views-compare`` on the layouts of runs 16 and 19
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `21 power baseline of release 1.3 <21_power_baseline.rst>`_
     - 2b7880e
     - sign-off power group on release 1.3's layout
     - +101.0
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 41,659
     - 6,125
   * - `22 new sources on the old flow <22_new_sources_reference.rst>`_
     - cac47af
     - sign-off power and slack groups
     - +52.2
     - 0
     - +10.1 (FF)
     - 14 edges
     - n/a
     - 43,251
     - 6,227
   * - `23 power measures, trial by trial <23_power_trials.rst>`_
     - 7d23aee to 158c5f1, work trees
     - final, flow's own timing, fourteen trials
     - +55.0 to +114.4
     - 0
     - n/a
     - 0 to 2 edges
     - n/a
     - 37,870 to 42,326
     - 5,821 to 6,185
   * - `24 release 2.0 candidate, recorded <24_release_2_0_record.rst>`_
     - 3c43f18
     - sign-off --record, SIGNOFF PASS; own clock report failed
     - +73.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 37,870
     - 5,821
   * - `25 release 2.0 <25_release_2_0.rst>`_
     - a92a949
     - sign-off --release, clean clone, SIGNOFF PASS; own clock report failed
     - +73.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 37,870
     - 5,821
   * - `26 macro clock lead, recorded <26_macro_clock_lead.rst>`_
     - bfb058c
     - sign-off --record, SIGNOFF PASS; every own check passed
     - +87.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 37,737
     - 5,863
   * - `27 release 2.0 <27_release_2_0.rst>`_
     - 9590a68
     - sign-off --release, clean clone, SIGNOFF PASS; every own check passed
     - +87.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 37,737
     - 5,863
   * - `28 speed grade at 1.0 GHz <28_speed_grade.rst>`_
     - 9590a68 (layout)
     - timing study at 1.000 ns on release 2.0's final layout with sign-off's parasitics, SS and FF;
       no endpoint fails
     - +8.0
     - 0
     - +9.9 (FF)
     - n/a
     - n/a
     - 37,737
     - 5,863
   * - `29 worst paths in make signoff <29_worst_paths.rst>`_
     - 64ff8e5
     - make signoff, clean clone, SIGNOFF PASS; every own check passed, worst paths quoted
     - +87.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 37,737
     - 5,863
   * - `30 release 2.1 <30_release_2_1.rst>`_
     - ad98b74
     - sign-off --release, clean clone, SIGNOFF PASS; every own check passed
     - +87.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 37,737
     - 5,863
   * - `31 the 1.0 GHz grade with the spare-cell reserve <31_speed_grade_closure.rst>`_
     - 50cb162 (layout), 2b5af68 (record)
     - trials 31a to 31d to GDS; sign-off of 31c's layout at 1.0 GHz; both levels recorded on 31d's
     - +114.5 at 1.0 GHz, +177.8 at 900 MHz (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0
     - 0
     - 39,959
     - 6,017
   * - `32 release 3.0 <32_release_3_0.rst>`_
     - 918c3e0
     - sign-off --release of both levels, clean clone, SIGNOFF PASS twice; every project check passed
     - +114.5 at 1.0 GHz, +177.8 at 900 MHz (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0
     - 0
     - 39,959
     - 6,017
   * - `33 the outline at 2.5:1 <33_outline.rst>`_
     - dd53398, 48752b5, d73d20b
     - trials A1 to A8 to the route stage at 618 rows; A8 to GDS and sign-off groups of both levels
     - +108.9 at 1.0 GHz (flow, route stage, A8)
     - 0
     - n/a
     - 0 after the full reroute (A8)
     - n/a
     - 40,312
     - 6,049
   * - `34 release 4.0 <34_release_4_0.rst>`_
     - 6bf10b1
     - sign-off --release of both levels, clean clone, SIGNOFF PASS twice; every project check passed
     - +123.2 at 1.0 GHz, +176.8 at 900 MHz (sign-off)
     - 0
     - +6.3 (FF, sign-off)
     - 0
     - 0
     - 40,312
     - 6,049
   * - `35 sizes from NUM_DEST <35_sizes_from_num_dest.rst>`_
     - 54b7df0, f34d519
     - base from an empty folder to the final layout, byte for byte release 4.0's
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 40,312
     - 6,049
   * - `36 the derivative's outline <36_derivative_outline.rst>`_
     - df42694
     - trials A0 to A5 of ``voq_slice_d64`` to the final layout at 8 threads; A1 kept
     - +135.6 at 900 MHz (flow, A1)
     - 0
     - n/a
     - 0 (A1)
     - n/a
     - 34,654
     - 5,192
   * - `37 the derivative's first sign-off <37_derivative_signoff.rst>`_
     - f34d519, 30f5d0d
     - sign-off of ``voq_slice_d64`` and its project checks; C1 kept
     - +126.2 at 900 MHz (sign-off, 37b)
     - 0
     - +10.4 (FF, sign-off, 37b)
     - 0
     - 0
     - 34,072
     - 5,158
   * - `38 release 5.0 <38_release_5_0.rst>`_
     - 5f2dc48
     - sign-off --release of the three levels, clean clone, the two parts side by side
     - +126.2 at 900 MHz (``voq_slice_d64``, sign-off); the base as run 34
     - 0
     - +10.4 (FF, ``voq_slice_d64``, sign-off)
     - 0
     - 0
     - 34,072
     - 5,158
   * - `39 the credit count's mend and the new layouts <39_credit_mend_layouts.rst>`_
     - 84b9f9f, 218f420
     - both parts laid out again from synthesis, the ingress branch's retry; sign-off of the three
       levels with release 5.0's bench and ``--record``
     - +172.2 at 900 MHz, +121.2 at 1.0 GHz (base), +154.1 (``voq_slice_d64``), sign-off
     - 0
     - +9.1 (base), +1.5 (``voq_slice_d64``), FF, sign-off
     - 0
     - 0
     - 40,449; 33,216
     - 6,063; 5,162
   * - `40 release 5.1 <40_release_5_1.rst>`_
     - bcbdd0d
     - sign-off --release of the three levels, clean clone, the two parts side by side
     - +172.2 at 900 MHz, +121.2 at 1.0 GHz (base), +154.1 (``voq_slice_d64``), sign-off
     - 0
     - +9.1 (base), +1.5 (``voq_slice_d64``), FF, sign-off
     - 0
     - 0
     - 40,449; 33,216
     - 6,063; 5,162
