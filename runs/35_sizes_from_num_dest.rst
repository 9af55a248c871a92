35 Sizes from NUM_DEST, and the base rebuilt
============================================

Release 5.0 writes every width that depends on the destination count as a function of ``NUM_DEST``,
adds the derivative's top ``voq_slice_d64`` and gives the queue-state memories a wrapper of their own,
``voq_qstate_rf``, whose body each level's file list chooses (plan, Derivative with 64 destinations;
Design review, D1). The base must not see the change. This run shows that it does not.

What was run
------------

* Synthesis of the base from the sources of commit 54b7df0 (``make synth``), compared byte for byte
  with release 4.0's synthesized netlist.
* The whole base layout from an empty folder (``make final FLOW_BUILD=build/base_rebuild/voq_slice``,
  8 threads, 1 minute 55 seconds), with the layout scripts of commit f34d519, in which the base's
  settings file gained the derivative's hook and the descriptor macros' clock correction as a setting.
* ``make eco-base-check`` on that final DEF against ``eco/base_def.sha256``.
* ``make equiv-release``: release 4.0's sources taken from commit 6bf10b1, synthesized by that
  commit's own script, and that netlist proved equal to the present RTL at 128.
* The bench at 128 before and after it took the size as a parameter (commit f383c5d): all twelve runs
  built as sign-off builds them, with every port event traced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Synthesized netlist of the base
     - byte for byte release 4.0's (SHA-256 26b4743d8787), 30,371 cells, 7,426 flops
   * - Final DEF of the base, from an empty folder
     - SHA-256 6868ab988b06, release 4.0's, byte for byte
   * - ECO base check
     - passes: the base layout is the one that the ECO rules were made on, so its hash is not renewed
   * - RTL at 128 against release 4.0's netlist
     - equivalent, exit 0, 9.7 s of proof
   * - Bench at 128, twelve runs
     - every run passes with the same figures (230.4 Gb/s each way, 8 and 5 cycles), and every port
       trace is the same as before

Two bad inputs were seen to fail: a copy of the RTL whose queue-state pair stood in a generate block
gave a netlist that differs at line 33,461, where the macros become ``g_qstate.u_qstate0.u_ram``
(review D1's case), and a copy with one group-select range changed was proved not equivalent.

The diff of the bench at 128
----------------------------

The bench gained the define ``VOQ_NUM_DEST``, the widths that follow from it, the function
``scaled(d)``, which returns ``d`` at 128, and two stops that fire only on a bad case. Every value
that a case computes at 128 is the value it computed before, which the identical port traces show.
``git diff fc5cf52 f383c5d -- tb/`` lists the change: 150 lines added and 64 removed in three files.

Not run here
------------

Sign-off of the two base levels on the rebuilt layout was not run in this record. The layout is
release 4.0's byte for byte, and the release run of this release signs off all three levels.
