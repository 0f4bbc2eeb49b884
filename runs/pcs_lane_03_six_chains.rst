pcs_lane 03: six scan chains
============================

The partition now has six scan ports (``scan_in[5:0]``, ``scan_out[5:0]``), so its 7,925 scan flops
fit in chains of at most 1,500. The floorplan check holds the flow settings to six chains and to
``SCAN_CHAIN_MAX`` = 1,500, and the limit is no longer lifted on the command line.

The stitcher was changed in two ways while the top was brought up:

- The core_clk flops are cut into pieces that stand between the other domains, so every change of
  domain along a chain joins core_clk to rx_clk or tx_clk. These are the pairs that the crossing
  constraints bound. Before, one link joined rx_clk to tx_clk and was timed as a synchronous path.
- A chain opens and closes on core_clk flops. In the first six-chain placement one chain ended in
  the receive front end, so its scan output was an rx_clk to core_clk crossing that sign-off listed:

::

   u_rx_frontend.word_older[74]   rx_clk   scan_out   core_clk   UNLISTED

In the next placement a chain began there instead, and the top's early sign-off run found no
crossing bound on the path from its scan input pin (``core_clk to rx_clk_0: no bound on the paths
to g_lane[0].u_lane/scan_in[4]``).

The RTL of the receive units, ``pcs_lane`` and ``tx_fifo`` changed during the work (the transmit FIFO
entries are now clock gated), so the two placements below are of different netlists.

.. list-table::
   :header-rows: 1

   * - Figure (func constraints, placement parasitics)
     - Run 02b (four chains, limit lifted)
     - Run 03
   * - Chains (flops)
     - 4 (1,978 to 1,982)
     - 6 (1,148 to 1,494)
   * - Lockup latches
     - 2
     - 4
   * - Slow setup WNS / TNS (ps)
     - +28.9 / 0
     - +28.8 / 0
   * - Fast setup WNS (ps)
     - 279.0
     - 279.0
   * - Hold slow / fast (ps, ideal clocks)
     - 14.0 / 6.3
     - 4.2 / -4.6
   * - Cells
     - 61,422
     - 55,591
   * - Cell area (um2), utilization
     - 8,503, 59.5%
     - 8,109, 56.7%
   * - SLVT share
     - 3.7%
     - 3.2%

The stage checks pass with the flow, func and shift constraints, and the floorplan check passes. The
early sign-off run on this placement is recorded in the README table. Hold before the clock tree is
only indicative.

The equivalence check of the placed netlist against the RTL (chains stitched, ``scan_en`` held at 0,
scan outputs removed) passed twice on the RTL before the clock-gated transmit FIFO. On the
clock-gated netlist it gave no answer (exit 2) with registers free and no reset named, because about
5,700 registers of the reference stayed unknown. With the three raw resets named and held for four
cycles it passed on the placement before the last change to the stitcher (same RTL and synthesized
netlist, chains in another order). On the final placement the same job gave no answer three times
(exit 2 after 12 to 15 minutes, once also with the registers that the reset leaves unset chosen
freely), so the check of the final netlist is open.
