pcs_lane 01: first full netlist
===============================

The first synthesis of the complete partition RTL (SOLVER_SLICES = 16) gave 55,280 cells, 7,931 of
them registers, and 7,713 um2 of cell area, about twice the 27,000 cells of the plan. With the scan
twins (SDFHx1 is 0.365 um2 against 0.292 um2 for DFFHQNx1) the netlist needs 8,300 um2, so the die
was fixed at 86.4 x 172.8 um (core 84.6 x 169.0 um, 1,566 sites by 626 rows) to hold it at 58%.
The plan's 61 x 122 um and the top's 580 x 232 um no longer hold.

The stitching hook then stopped at global placement:

::

   [ERROR FLW-0001] Scan: 7922 flops need more than 4 chains of 1500

Four chains of at most 1,500 flops hold 6,000 flops. The partition has 7,925 scan flops after the
swap, so either the chain count (and the partition's ``scan_in``/``scan_out`` width) or the flop
count has to change. Run 02 lifts the limit to 2,000 on the command line only, to get placed
figures; the floorplan check still fails on chain length, as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First netlist
   * - Cells
     - 27,000
     - 55,280
   * - Registers
     - about 5,400
     - 7,931
   * - Scan flops per chain (4 chains)
     - at most 1,500
     - 1,982
   * - Die
     - 61 x 122 um
     - 86.4 x 172.8 um
