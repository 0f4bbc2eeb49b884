pcs_top 03: register bus registered at the partition pins
=========================================================

Run pcs_top 02 missed core_clk by 140.6 ps at placement. Its failing paths all ran from the register
bus in the top into the partitions:

::

   g_lane[7].u_lane/reg_addr[4] from u_reg_bus.bus_addr  -140.6  buffers 402.9 ps  546.6 um
   g_lane[7].u_lane/reg_wr      from u_reg_bus.bus_wr     -65.4  buffers 355.0 ps  554.0 um

``reg_bus`` drives the bus of all eight lanes from one set of flops, and the partition spent 460 to
510 ps in ``lane_regs``' decode behind the pins, leaving the top 250 ps for more than 500 um of wire.
The partition now registers ``reg_req``, ``reg_wr``, ``reg_addr`` and ``reg_wdata`` at its pins, and
its port budget for them gives the top 600 ps. An access is answered two cycles after ``reg_req``
instead of one, within the four that the interface allows. The unit and top-level benches pass
unchanged.

Both levels were then built again from a clean folder (``make pcs_top-check``, four threads), and the
partition was checked with ``make pcs_lane-check``.

.. list-table::
   :header-rows: 1

   * - Figure
     - pcs_top 02
     - pcs_top 03
   * - Slow setup WNS, func (ps)
     - -140.6
     - -48.6
   * - Slow setup TNS, func (ps)
     - -1,165
     - -384.2
   * - Hold WNS slow / fast (ps)
     - 11.5 / 2.4
     - 11.9 / 2.1
   * - Top cells
     - 57,742
     - 55,799
   * - SLVT share
     - 14.3%
     - 9.6%

The partition of the same build (pcs_lane 04) places at +30.0 ps slow WNS, 56,643 cells, 57.3%
utilization and 4.0% SLVT, with six chains of 1,155 to 1,494 flops; all stage and floorplan checks pass.

The top's worst path is now the transmit distributor's ready decision: the lane's ``enc_out_valid``
leaves the partition at 194 ps (abstract view) and passes 24 levels of the distributor's logic to
``enc_out_ready``.

::

   g_lane[7].u_lane/enc_out_valid -> g_group[1].u_distributor.enc_out_ready[3]  -48.6 (VIOLATED)
   u_reg_bus.xfer_rdata[0]                                                       -43.1 (VIOLATED)

This is 4.6 ps short of the -44 ps target at placement. It needs a pipeline stage in
``tx_distributor`` between the lanes' encoder outputs and the ready decision, which has not been made.
The figures rest on the partition's abstract and the typical-only SRAM views, so they are estimates.
