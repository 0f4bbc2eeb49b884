pcs_top 05: aligner fill count and distributor room check from registers
=========================================================================

The two failing paths of pcs_top 04 each started at a register and ran through an adder and a
compare before the next register. Both units now compute the next value for every outcome of the
coming cycle from registers, and the late decision only selects one:

- ``tx_distributor`` keeps each row's transmit FIFO slot (``base_q + word_q``) in a register for both
  outcomes of the transfer, stepping by 0, 1 or 23. The room check starts from that register.
- ``lane_aligner`` works out the next fill count for each move of the origin (flush, lose, step by 1,
  step by 22, hold) and the read decision selects one. The 64GFC read decision uses the fill count
  as it stands, since a group is never aligned at 64GFC; a unit-bench assertion holds that, and was
  seen to fail on a copy of the aligner that aligns at 64GFC.

Both are exact cycle for cycle. Old and new distributors ran side by side for 200,000 random cycles
at two seeds with no difference (a copy with a wrong step gave 144,484), and old and new aligners
agreed over all 15 runs of the aligner's unit bench. Unit benches (34 runs) and the top-level
testbench pass, ``bench_codeword_cycles`` stays 105.89, and the top's mutants give 26 of 30 and 17
of 20.

Each unit synthesized alone at the slow corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst path into the failing endpoint, before
     - After
   * - ``lane_aligner``
     - ``next_pos_q`` to ``fill_q``, 25 levels
     - ``origin_q`` to ``fill_q``, 17 levels
   * - ``tx_distributor``
     - ``word_q`` to ``enc_out_ready``, 19 levels
     - ``word_q`` to ``enc_out_ready``, 14 levels

The top was placed again on the routed partition's timing view (pcs_lane 06), with the func
constraints, placement parasitics and ideal clocks at the slow corner:

::

   g_group[0].u_distributor.enc_out_ready[0]$_SDFF_PP0_/D   826.5  775.4   51.1 (MET)
   g_group[1].u_aligner.fill_q[22]$_SDFF_PP0_/D             832.4  754.7   77.7 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - pcs_top 04
     - pcs_top 05
   * - Slow setup WNS, func, register endpoints (ps)
     - -51.8
     - +51.1
   * - Slow setup TNS, func (ps)
     - -301.1
     - 0

The placement target (no worse than -44 ps) is met with margin. The figures rest on the partition's
timing view and the typical-only SRAM views, so they are estimates.
