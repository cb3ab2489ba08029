Trial synthesis and the choice of CHANNELS
==========================================

Both levels were synthesized by the project's flow (Yosys through ORFS,
``ABC_AREA = 1``, ABC buffers removed) and placed at the slow corner, first at
the planned 12 channels and then at 10. Counts are placed instances of the
flow's detailed placement, fill excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - CHANNELS
     - Placed cells
     - Of which ties
   * - place-1
     - 9fed4a9
     - slice
     - 12
     - 29,079
     - 3,402
   * - place-1
     - 9fed4a9
     - top
     - 12
     - 11,852
     - not counted
   * - place-2
     - 4cdf5e1
     - slice
     - 12
     - 25,929
     - 451
   * - place-2, worktree copy with CHANNELS = 10
     - 4cdf5e1
     - slice
     - 10
     - 24,783
     - 411
   * - place-4
     - c7563f8
     - slice
     - 10
     - 25,033
     - 659
   * - place-4
     - c7563f8
     - top
     - 10
     - 11,052
     - 572

Four slices and the top come to about 114,800 cells at 12 channels and
111,200 at 10 (place-4). Both are well over the planned 82,000, and 10, the
lowest accepted value, comes nearest, so ``CHANNELS`` is 10. The panel then
has 40 sense lines, the low end of the 40 to 56 that the chip accepts.

The plan's 17,000 cells per slice was low because of the registers. A slice
at 10 channels holds 3,573 scan registers (1,280 of them in the accumulators,
each kept as 32 bits with a carry-save pair), and the Liberty fanout limit of
8 puts about one buffer on every eight loads of each enable, select and
multiplier operand. In place-1 the flow's tie repair had also given every
register without a reset its own tie cell (every IHP flop has a reset pin);
``flow/common/ties.tcl`` now shares one tie between up to eight loads, which
took 3,150 cells out of the slice (place-1 to place-2). Macro pins keep a tie
each, because a shared tie broke the SRAMs' input slew limit (A_BM pins at
3.25 ns against 0.38 ns in the top's report of the first shared run).

Not done: the size of the multiplexers around the accumulators and the
buffers per module were not measured one by one, so the list of what else
could shrink is not known.
