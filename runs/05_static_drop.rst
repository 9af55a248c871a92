05 Static drop
==============

The release run (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ee3ef74) passed every
group but ``ir``:

::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.9553 % (at most 3), 41.7 mV at u_qstate0.u_ram (276.374, 149.664)
          fail drop/VSS: 10.849 % (at most 3), 75.9 mV at u_bank0.u_desc.u_ram (94.12, 21.888)

The 24 bumps of each rail are the feed points, and every macro is taken at the requirements' power.

Diagnosis
---------

We binned the VSS voltage of every cell pin by its distance to the nearest VSS bump. The mean drop
was 41.5 mV at 0 to 5 um from a bump and 39.7 mV at 30 to 35 um, so most of the drop lay in the
stack under a bump, not in the spread across M9. Between M6 and M8 the grid has only the narrow M7
straps, 32 nm wide on the tracks that the block keeps, and with M8 every 25 um a rail their runs to
the next M8 strap reached 12.5 um.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change to the grid
     - VDD drop
     - VSS drop
   * - release run
     - M8 1.6 um every 25 um a rail, M9 1.6 um
     - 5.96%
     - 10.85%
   * - 1
     - M8 1.2 um every 5.4 um a rail, with the M6 straps, so no M7 run exceeds 2.7 um
     - 3.17%
     - under 3%
   * - 2
     - as 1, and M9 6 um wide, since the worst VDD point lies 28 um from the nearest VDD bump row
     - 1.69%
     - 1.33%

Attempt 1 was judged with ``signoff run --only grid,power,ir`` and attempt 2 with ``--only
power,ir``, each on the layout rebuilt from the grid stage on. Power at the workload was 89.3 mW in
both. The feed points follow the M9 strap centres, which moved 2.2 um west with the wider straps.
Commit 6b5ffbb holds both changes, and run 06 judges them in a full sign-off run.
