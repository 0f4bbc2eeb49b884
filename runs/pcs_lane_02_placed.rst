pcs_lane 02: placement and setup repair
=======================================

The partition was placed with the fixed die of run 01, the scan swap, four stitched chains
(1,978 to 1,982 flops, two lockup latches, chain limit lifted to 2,000) and timing-driven global
placement. Without setup repair the slow corner missed core_clk by 59 ps on two endpoints of the
encoder's parity feedback:

::

   Startpoint: u_encoder.remainder[273]$_SDFFE_PP0P_
   Endpoint: u_encoder.remainder[276]$_SDFFE_PP0P_
     12   17.6  112.8   54.2  300.0 ^ rebuffer5427/Y (INVx2_ASAP7_75t_L)
      1    5.1  240.9  234.1  534.1 v _095408_/SN (FAx1_ASAP7_75t_R)
      1    2.4  130.2  178.8  712.9 v _103258_/SN (FAx1_ASAP7_75t_R)
                            -59.3   slack (VIOLATED)

The miss is a weak inverter driving the slow sum input of a full adder that synthesis uses as a
three-input XOR, not the depth of the logic: every other core_clk endpoint met. Barring FAx1 in
synthesis cost 450 um2 (6%) and did not improve the estimate, so we kept the mapping and added a
setup repair after detailed placement (``place_repair.tcl``). Hold is left for the tree.

.. list-table::
   :header-rows: 1

   * - Figure (func constraints, placement parasitics)
     - Without repair
     - With repair
   * - Slow setup WNS / TNS (ps)
     - -59.3 / -117.4
     - +28.9 / 0
   * - Slow hold WNS (ps, ideal clocks)
     - 6.0
     - 14.0
   * - Fast setup WNS (ps)
     - 264.1
     - 279.0
   * - Fast hold WNS (ps, ideal clocks)
     - -1.4
     - 6.3
   * - Cells
     - 59,914
     - 61,422
   * - Cell area (um2), utilization
     - 8,640, 60.4%
     - 8,503, 59.5%
   * - SLVT share
     - 3.8%
     - 3.7%

The stage checks pass in all three constraint sets (flow, func, shift). The floorplan check fails
on chain length (run 01) and failed on ``test_mode``, which the pin regions had left out; the
regions now include it, which takes effect at the next floorplan. The equivalence check of this
placed netlist (chains stitched, ``scan_en`` held at 0, scan outputs removed) against the RTL
passed in about a minute. Nothing after placement has been run.
