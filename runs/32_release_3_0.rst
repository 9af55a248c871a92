32 Release 3.0
==============

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 918c3e0 with an empty ``build/``,
at 8 threads, from 10:21 to 12:40 by the session's clock on 2026-12-26. The flow built the layout
from the sources and gave run 31's final DEF, SHA-256 e0b6876b5c6c, byte for byte. The sign-off
command judged it twice, as ``voq_slice`` at 900 MHz and then as ``voq_slice_1ghz`` at 1.0 GHz, with
the release bars, and the project's checks followed. ::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS voq_slice_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN-SHIFT PASS
    latency-sdf 1ghz SS max: PASS
    latency-sdf 1ghz FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 1090 hold buffers, at most 1500
    make signoff passed

Both levels passed every group with the release bars. ``record`` found every figure of
``runs/signoff.csv`` as run 31 recorded it, ``rebuilt`` found the committed abstract and timing
models equal to the rebuilt ones, and the 1.0 GHz level's goals held its functional setup slack at
SS to at least 70 ps (+114.5 ps), its power less macros to 24.23 mW and its cell area to 6,125 um2.
Every project check of ``make signoff`` passed: scan shift, four-state reset, SLVT share, bus plan,
clock report (24 macro clock pins 42.0 to 67.0 ps before the register mean), table bound, latency
with SDF at SS and FF at both grades, route start, hold cells, views-compare, worst paths and spare
reach. The whole run took 139 minutes, the two sign-off runs one after the other most of it. The
clone's tree was left unchanged but for the bus-plan table's header, which names the
commit it was made from.

Each interface's worst functional setup slack at SS shows the margin that the plan gives a port path
at 900 MHz, the period's growth less the budget's (review W3). Register paths gain the 111 ps of the
period.

.. list-table:: Worst functional setup slack at SS by interface (ps), ``make worst-paths``
   :header-rows: 1

   * - Group
     - 1.0 GHz
     - 900 MHz
     - Gain
   * - inputs ``seg_``
     - +114.5
     - +180.5
     - 66
   * - inputs ``sch_``
     - +126.8
     - +177.8
     - 51
   * - inputs ``lnk_``
     - +143.4
     - +204.4
     - 61
   * - inputs ``frm_``
     - +225.7
     - +281.7
     - 56
   * - inputs ``scan_``
     - +222.4
     - +283.4
     - 61
   * - inputs ``reg_``
     - +289.8
     - +350.8
     - 61
   * - outputs ``frm_``
     - +193.2
     - +249.2
     - 56
   * - outputs ``sch_``
     - +193.7
     - +244.7
     - 51
   * - register to register
     - +123.8
     - +234.8
     - 111


Both levels by figure, from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_slice``, 900 MHz
     - ``voq_slice_1ghz``, 1.0 GHz
   * - Functional setup WNS at SS (ps)
     - +177.8
     - +114.5
   * - Shift setup WNS at SS (ps), the ``rst_n`` bound
     - +589.7
     - +589.7
   * - Hold WNS at FF (ps)
     - +4.2
     - +4.2
   * - Port registers from the mean at SS (ps)
     - 31.2 of 55.6
     - 31.2 of 50.0
   * - Clock-pin slew at TT (ps)
     - 29.2
     - 29.2
   * - Static drop, VDD and VSS
     - 1.40%, 1.30%
     - 1.56%, 1.44%
   * - Power at the workload, TT (mW)
     - 82.37
     - 91.51
   * - Power less macros (mW), against the goal
     - 17.926 of 21.806
     - 19.905 of 24.23
   * - Cell area (um2), against the goal
     - 6,017 of 6,125
     - 6,017 of 6,125
   * - Throughput each way (Gb/s)
     - 230.4
     - 256.0
   * - Latency, grant and ingress (cycles)
     - 8 and 5
     - 8 and 5
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - DRC violations
     - 0
     - 0
   * - Groups passed
     - 31, with ``faults`` 7 of 7
     - 30; no fault is listed for this level

Worst paths, quoted by ``make worst-paths`` from this run's reports:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slack (ps)
     - Start and end
   * - 1.0 GHz, setup at SS, ``func``
     - +114.5
     - ``seg_dest[0]`` to ``u_ingress.drop_early``, 18 steps, all cells SLVT
   * - 900 MHz, setup at SS, ``func``
     - +177.8
     - ``sch_grant_valid`` to ``u_grant.slot_queue[0][4]``
   * - both, setup at SS, ``shift``
     - +589.7
     - ``rst_n`` to ``u_reset_sync.stage1``, the 1 ns bound
   * - both, hold at FF, both modes
     - +4.2
     - ``seg_len[2]`` to ``u_ingress.cell_len[2]``, through the input buffer and one hold cell

CI, ``.ci/run`` with an empty ``HOME`` on a clean clone of commit e4ecb38, which differs from
918c3e0 in notes and in the CI script's lanes, ran twice. Beside this run's sign-off of the 1.0 GHz
level it passed 16 steps of 16 in 1,282 s by its own count. On otherwise idle cores, after this run,
it passed 16 of 16 in 1,248 s. The function lane of ``voq_slice`` set the time both times (1,282 and
1,248 s, against 1,049 s in run 30, when two lanes shared the cores). The second level's bench took
646 s in its own lane and its early check 161 s in the base lane, where ``cts-lead-fault`` took 40 s.
