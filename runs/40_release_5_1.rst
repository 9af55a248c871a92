40 Release 5.1
==============

The release run signs off all three levels from a clean clone with an empty ``build/`` and the
release bars, on the layouts of run 39 with the bench's credit cases and the committed views.

A clean clone of commit bcbdd0d at ``/work/rel51``, beside the project's own folder so that the lock
group compares the locked limits, with an empty ``build/``, from 07:40 by the session's clock. The two
halves of ``make signoff`` ran side by side, as in run 38: ``make signoff-current
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8`` and ``make LEVEL=voq_slice_d64
FLOW_BUILD=build/voq_slice_d64 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=7``. CI ran on a
clean clone of commit 7be71fd beside them from 07:42 (README). The flow rebuilt both layouts byte for
byte: the base's final DEF 613ce0a57417 and the derivative's 9a4e4a4d4405, run 39's.

The derivative
--------------

The derivative's half ended after 52 minutes:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        15 of 15 items passed, 2004 s
    PASS  coverage     3 of 3 items passed, 2308 s
    PASS  mutants      2 of 2 items passed, 2690 s
            note: survivor 24 (all): rtl/voq_queue_ctrl.sv:417: '!deq3_cancel' stuck at 1, in the logic of u_slice.u_queue_ctrl.head_update
            note: survivor 95 (control): rtl/voq_freelist.sv:133: u_slice.u_reset_sync.stage3 stuck at 1 in 'if (reset) begin', in the logic of u_slice.u_freelist.pop_done
            note: survivor 98 (control): rtl/voq_ingress.sv:118: '!(take && seg_last)' stuck at 1 in 'discarding && !(take && seg_last)', in the logic of u_slice.u_ingress.discarding_next
    PASS  drc          3 of 3 items passed, 2769 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice_d64: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN-SHIFT PASS
    latency-sdf 900mhz SS max: PASS
    latency-sdf 900mhz FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 803 hold buffers, at most 1500
    port budgets: every port's worst slack within 1.0 ps of the project's constraints
    SS: the comparison failed constraints without the reference pin, as it must
    FF: the comparison failed constraints without the reference pin, as it must
    floorplan check: pass
    make signoff passed

The three ``port budgets`` lines are ``make views-compare`` at SS, TT and FF. Each corner's file names
its own reference register: ``u_slice.u_bank1.station_data[1]`` at SS,
``u_slice.u_age.g_group[2].group_age[5][3]`` at TT and ``u_slice.u_bank1.station_data[87]`` at FF.
Without the pin (``make views-compare-budget-fault``) the delivered constraints at SS give every
input 320.6 ps more setup slack than sign-off and the outputs 287.6 to 308.4 ps less; at FF every
input 164.6 ps less hold slack:

.. code-block:: text

    Interface Ports   Check  Count  Delivered   Project    Diff.  at
    seg_      outputs setup      1       27.8     327.6   -299.8  seg_ready
    frm_      outputs setup    297     -106.9     180.7   -287.6  frm_data[213]
    reg_      inputs  hold      22     -162.6       2.0   -164.6  reg_addr[0]    (FF)

The mutant check passed its bars with three survivors at 64, which CI's derivative lane had also
reported on a clean clone of commit 7be71fd.

The base
--------

The base's half ended after 123 minutes, beside CI for 20 of them:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        36 of 36 items passed, 274 s
    PASS  bench        15 of 15 items passed, 1843 s
    PASS  coverage     3 of 3 items passed, 1868 s
    PASS  drc          3 of 3 items passed, 2609 s
            note: the deck ran on 143 of the die's 714 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2647 s
            note: survivor 103 (control): rtl/voq_flush.sv:56: 'lnk_dest == DEST_BITS'(d)' stuck at 0, in the logic of u_flush.down
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1143 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS voq_slice_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN-SHIFT PASS
    slvt_share_pct 10.29 (limit 25.0)
    latency-sdf 900mhz SS max: PASS
    latency-sdf 900mhz FF min: PASS
    latency-sdf 1ghz SS max: PASS
    latency-sdf 1ghz FF min: PASS
    route-start: every detailed route starts from a global route without excesses
    PASS 1415 hold buffers, at most 1500
    port budgets: every port's worst slack within 1.0 ps of the project's constraints
    SS: the comparison failed constraints without the reference pin, as it must
    FF: the comparison failed constraints without the reference pin, as it must
    floorplan check: pass
    make signoff passed

The faults group planted the new fault ``credits_before_write`` with the seven of the pause, and the
bench failed on each. The ``port budgets`` line stands six times, for each grade at each corner.
The base's reference registers are ``u_age.g_group[2].group_age[8][2]`` at SS,
``u_queue_ctrl.g_entry[4].stamp[10]`` at TT and ``u_bank2.station_data[276]`` at FF, the same at
both grades. Without the pin the 900 MHz constraints gave ``seg_ready`` -8.2 ps of setup slack at SS
against sign-off's +301.4 ps, and every input 285.0 ps less hold slack at SS and 169.2 ps less at FF.
Sign-off's clock, drop, slack and goal items of every level read as in run 39, word for word, so
every figure of the table in runs/39 stands, and the record group found all 22 recorded figures of
each level within its 2%. Coverage was 100% of lines and branches at each level, and the mutants were
caught 30 of 30 and 19 of 20 at 128 and 29 of 30 and 18 of 20 at 64.

Mutant survivors
----------------

The mutant checks left control mutant 103 at 128 and mutants 24, 95 and 98 at 64. Bench cases that
catch 103 and 98 came after this release (commit ff965b2); 24 and 95 change no port behaviour. The
verification notes, Mutant survivors, give the cases and the argument. CI on a clean clone of
ff965b2 reported only 24 and 95, at 64.
