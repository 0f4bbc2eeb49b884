pcs_lane: solver slice count
============================

SOLVER_SLICES sets the width of the key-equation solver and is the one size parameter of the partition.
The plan sets it after the first synthesis, within 16 to 24, to bring the partition nearest 27,000
cells.

We synthesized ``rs_decoder`` alone with the team's synthesis script at the slow corner, at both ends of
the range, and ran the decoder unit bench at 16, 20, 23 and 24 slices (20 seeds each, all passing).

.. list-table::
   :header-rows: 1

   * - Slices
     - Decoder cells
     - Decoder flops
     - Solver cells
     - Latency (cycles)
     - Latency bound
   * - 16
     - 24,824
     - 2,284
     - 9,074
     - 98
     - 101
   * - 20
     - not synthesized
     -
     -
     - 98
     - 101
   * - 23
     - not synthesized
     -
     -
     - 68
     - 71
   * - 24
     - 28,000
     - 2,283
     - 12,161
     - 68
     - 71

The decoder alone is close to the partition's whole estimate, and the first full synthesis of
``pcs_lane`` at 16 slices gave 55,280 cells (run 01). Every legal count therefore leaves the partition
near twice its estimate, and 16 slices, the smallest, comes nearest. We keep 16, which is also the
planned value. Each step up adds about 390 solver cells, so 24 slices would cost about 3,200 cells for
30 cycles less latency, which no requirement asks for.

Nothing was padded or cut to approach the estimate. Clock gates on the transmit FIFO's entries later
took the partition from 55,849 to 51,333 cells at the same slice count.
