pcs_lane 06: whole sign-off after the port, shift-hold and chain-end fixes
==========================================================================

This is the partition that the top reads (its abstract and timing views are written from this
routed database, one corner a session). The changes since pcs_lane 05 are all in the flow:

- every input that still meets logic at its pin gets a BUFx12f there, before the tree;
- the flow constraints add ``scan_clk`` through the domain muxes, exclusive with the functional
  clocks, so that repair pads hold on the shift paths between functional domains;
- the chain ends (``scan_in``, ``scan_out``) are also timed against ``scan_clk`` in the flow.

::

   SIGNOFF FAIL pcs_lane (not signed off): 25 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, extracted parasitics, 5% OCV)
     - pcs_lane 05
     - pcs_lane 06
   * - Setup slack func, slow / typical / fast (ps)
     - +32.2 / +109.6 / +146.9
     - +24.6 / +105.2 / +138.7
   * - Hold slack func, slow / typical / fast (ps)
     - +9.1 / +5.3 / +1.4
     - +30.3 / +19.4 / +11.0
   * - Hold slack shift, slow / fast (ps)
     - -28.7 / -28.4
     - +24.2 / +0.4
   * - Electrical (slew, ports)
     - 3 items fail
     - pass
   * - Cells placed, utilization
     - 59,285, 59.5%
     - 59,775, 59.9%
   * - Power (workload), IR drop
     - 27.0 mW, 0.39%
     - 26.9 mW, 0.36%
   * - Router violations, DRC (36 of 162 windows)
     - 0, 0
     - 0, 0
   * - Lines / branches covered
     - 99.2% / 97.8%
     - 99.8% / 99.2%
   * - Mutants caught, main / control draw
     - 21 of 30 / 17 of 20
     - 21 of 30 / 17 of 20

The command's own clock figures are 408 ps of latency and 81 ps of skew over all clocks, derates
included. The project's clock report on the same database (``make clock-report-lane``) gives the
``core_clk`` insertion as 265.0 ps at the slow corner (153.6 ps fast) with 48.0 ps of skew outside
the offsets, ``rx_clk`` 229.7 ps and ``tx_clk`` 181.0 ps.

The one failing check is the partition's mutant draw: 21 of 30 in the main draw against 26. The
survivors are listed in ``signoff/pending``. Among them, mutants that hold ``test_mode`` at 0 in a
clock mux or a reset synchronizer change nothing the bench sees, because no run clocks ``scan_clk``.

The project's own reports on this database (``make reports-lane``):

.. list-table::
   :header-rows: 1

   * - Report
     - Figure
     - Limit
     - Result
   * - ``core_clk`` insertion, slow / fast
     - 265.0 / 153.6 ps
     - 595 ps
     - pass
   * - ``core_clk`` skew outside offsets, slow / fast
     - 48.0 / 45.1 ps
     - 100 ps
     - pass
   * - offset of ``u_decoder.u_kes.discrepancy*`` (-60 ps), error slow / fast
     - 16.2 / 34.3 ps
     - 20 ps
     - fails at the fast corner
   * - offset of ``u_marker_insert.msg_data*`` (-40 ps), error slow / fast
     - 29.7 / 34.8 ps
     - 20 ps
     - fails
   * - hold-buffer area
     - 3.0% of cell area
     - 8%
     - pass
   * - SLVT cells
     - 6.2%
     - 35%
     - pass
   * - outline, utilization, layers
     - 1:2.000, 59.9%, signals on M2-M5, supply on M1, M2, M5
     - 1:2, 58%, M1-M5
     - pass

The offsets are built by the tree builder from pin latencies. It reports its own error as up to
17.5 ps, and the fast corner scales every buffer delay by about 0.58, so an offset built from delay
at the slow corner shrinks at the fast one. Neither offset is needed for setup at this placement.
