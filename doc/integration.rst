Integration notes
=================

The chip carries four ``voq_slice`` blocks, one for each 200G ingress pipe. Each block is flat, runs
on one clock (``core_clk``, 900 MHz) and has one reset input. These notes say what the neighbours and
the top level must do. The port behaviour itself is in the interface specification.

Neighbours
----------

Segmenter
  Sends cells of exactly two beats and holds ``seg_valid`` and the beat until ``seg_ready``. It sees
  ``seg_ready`` fall only between cells, so it never has to hold a half cell back.

Link monitor
  Reports reachability changes one at a time over ``lnk_valid`` and ``lnk_ready``. After a reset of the
  slice alone the down table is empty, so the monitor must report every destination that is still
  down again once ``lnk_ready`` rises. Until it does, cells for such a destination are queued.

Scheduler
  Grants queues whose ``sch_nonempty`` bit it saw as 1. It may grant a queue that has just emptied,
  which costs one dropped grant and no credit. Age summaries arrive as eight groups of 16
  destinations, one group a cycle.

Framer
  Takes every beat without back-pressure and returns one ``frm_credit`` pulse for each cell it frees.
  A cell that ends without ``frm_last`` was cut by a reset and must be dropped. After a reset of the
  slice, software waits until the framer is empty and then writes its depth in cells into
  ``CREDITS``; credits returned before that write are ignored.

Software
  Writes ``CONTROL.age_shift`` (at most 12) and ``CREDITS`` after every reset. Counters wrap at 2^32 and
  are read, not cleared.

Reset
-----

``rst_n`` is asynchronous and is synchronised inside the block. It must be held low for at least four
cycles of ``clk`` with the clock running. The ready outputs stay low until four edges after ``rst_n``
is sampled high. The memories are not cleared, and the block never reads a word that was not written
since the reset, so no initialisation pass is needed.

Memories
--------

The link and queue-state memories are 1R1W register files with a bit write mask. The block needs a
read of a word on the edge that writes the same word to return the stored value in the bits that the
mask protects. The written bits may read as anything. Any replacement memory must keep this property.

Top level
---------

* The clock pin is at the centre of the south edge. The block's clock insertion delay and the
  registers on its ports are given in the timing model.
* One M7 track in three is left free across the whole block for buses that cross the slice. The
  block's own M7 shapes lie only on the other tracks, and the abstract view leaves the reserved tracks
  open.
* M8 and M9 carry power only. The block's grid expects bumps on a 50 um grid on M9, one per rail,
  with the two rails offset by 25 um.
* Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at 100 MHz with
  ``scan_en`` at 1. The chains invert, since the scan flops have only an inverted output.
