pcs_top 04: distributor ready and register answer stage
=======================================================

Two changes followed the paths of pcs_top 03.

- ``tx_distributor`` now computes each stream's next state, the FIFO room check and the lane room
  check for both outcomes (word taken this cycle or not), so the late ``enc_out_valid`` only selects
  between two ready results. Behaviour is the same cycle for cycle. With the distributor synthesized
  alone and 300 ps of input delay on ``enc_out_*``, the worst path from those pins fell from 18 gate
  levels (-86.0 ps) to 10 (+131.7 ps).
- ``reg_bus`` registers each lane's answer before merging the answers, which cut the path from the
  farthest lane's ``reg_rdata`` into ``xfer_rdata``. A register access is answered one cycle later.

Unit benches (34 runs) and the top-level testbench (ten runs, ``bench_codeword_cycles`` 105.89) pass.
The top was built again on the unchanged partition (pcs_lane 04).

.. list-table::
   :header-rows: 1

   * - Figure
     - pcs_top 03
     - first try (distributor only)
     - pcs_top 04
   * - Slow setup WNS, func (ps)
     - -48.6
     - -68.0
     - -51.8
   * - Slow setup TNS, func (ps)
     - -384.2
     - -630.1
     - -301.1
   * - Worst path
     - distributor ready
     - ``reg_bus`` read data
     - aligner fill count
   * - Hold WNS slow / fast (ps)
     - 11.9 / 2.1
     - 16.8 / 3.5
     - 10.6 / 2.0

The register paths are gone from the failing list, and fewer endpoints fail, but the worst slack did not
improve. The failing paths now lie inside the group units and move by 20 to 30 ps between placements:

::

   g_group[0].u_aligner.fill_q[15]              -51.8 (VIOLATED)
   g_group[0].u_distributor.enc_out_ready[0]    -47.5 (VIOLATED)
   g_group[1].u_distributor.enc_out_ready[0]    -45.8 (VIOLATED)
   g_lane[7].u_lane/reg_req                     -12.6 (VIOLATED)

The distributor's remaining path runs from ``word_q`` through the room check to the ready flop, about
21 levels, and the aligner's from its read pointers to the FIFO fill count. Both need a pipeline stage
(for example a registered ``base_q + word_q`` sum in the distributor and a registered fill count in the
aligner), which has not been made. The top stays 7.8 ps short of the -44 ps placement target. The
figures rest on the partition's abstract and the typical-only SRAM views, so they are estimates.
