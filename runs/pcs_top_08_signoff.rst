pcs_top 08: the routed top under the sign-off command
=====================================================

This is the top that stands in the repository (flow at commit cc7fef2), built on the partition of
pcs_lane 06. It routes with no router violation. The sign-off command was run on it whole:

::

   SIGNOFF FAIL pcs_top (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

::

   OPEN  electrical   11 of 13 items passed, 379 s
   fail slew/func/SS: 1 pins over; worst clkbuf_13_1__f__12332_/A 0.3214 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst clkbuf_13_1__f__12332_/A 0.3214 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed, 382 s
   fail setup/func/SS: -0.074453 ns (at least 0), u_reg_bus.bus_addr[7]$_SDFFE_PP0P_/QN to g_lane[7].u_lane/reg_addr[7]; 8 of 19855 endpoints miss, by 0.24 ns in all
   fail hold/func/FF: -0.002832 ns (at least 0), client_rx_ready_6 to g_lane[6].u_client_rx.pin_data[57]$_DFFE_PP_/D; 4 of 19742 endpoints miss, by 0.007203 ns in all
   fail hold/shift/SS: -0.003162 ns (at least 0), client_rx_ready_6 to g_lane[6].u_client_rx.pin_data[62]$_DFFE_PP_/D; 2 of 19868 endpoints miss, by 0.006003 ns in all
   fail hold/shift/TT: -0.010547 ns (at least 0), client_rx_ready_6 to g_lane[6].u_client_rx.pin_data[62]$_DFFE_PP_/D; 18 of 19868 endpoints miss, by 0.06917 ns in all
   fail hold/shift/FF: -0.016814 ns (at least 0), client_rx_ready_6 to g_lane[6].u_client_rx.pin_data[57]$_DFFE_PP_/D; 130 of 19868 endpoints miss, by 0.7795 ns in all
   FAIL  ir           0 of 2 items passed, 1521 s
   fail drop/VDD: 16.533 % (at most 2), 116 mV at g_lane[7].u_deskew.u_odd.u_macro (746.788, 244.272)
   fail drop/VSS: 15.353 % (at most 2), 107 mV at g_lane[7].u_deskew.u_odd.u_macro (746.788, 244.272)
   OPEN  clocks       10 of 13 items passed, 1902 s
   fail port_skew/func/SS/core_clk: 0.088329 ns (at most 0.04444), g_lane[7].u_client_tx.lane_data[36]$_DFF_P_/CLK at 0.6895, mean 0.6012; 508 of 1656 port registers over
   fail port_skew/func/TT/core_clk: 0.06527 ns (at most 0.04444), g_lane[7].u_client_tx.lane_data[36]$_DFF_P_/CLK at 0.531, mean 0.4657; 302 of 1656 port registers over
   fail port_skew/func/FF/core_clk: 0.053595 ns (at most 0.04444), g_lane[6].u_client_rx.pin_data[0]$_DFFE_PP_/CLK at 0.4446, mean 0.391; 255 of 1656 port registers over
   OPEN  levels       0 of 1 items passed, 0 s
   fail pcs_lane: no run of its own has judged this GDS; see 'signoff help levels'

Placement, structure, crossings, equivalence, LVS, routing, power (279.6 mW with the SRAMs and the
partitions' views), gate-level simulation, coverage, mutants (26 of 30, 17 of 20) and DRC (478 of the
die's 2,387 windows, no marker beyond the rules that stock blocks break) pass. The IR row was added to
the pending list after this run started, which is why it reads FAIL rather than OPEN here; the levels
row fails because the flow's GDS merge wrote the partition's file again after the partition's own run.

The static drop sits at the SRAMs. Their grid has M5 straps only, the core grid's M6 straps stop at
each macro, and the SRAM's current runs along its M5 straps to the macro's edge. A second layout laid
M6 straps of the macro's own over each SRAM, tied to M7 (commit 6006043). With the top grid's M6-M7 cut
pitch the router left 704 cut-spacing markers on V6 where the macro grid's cuts met the top grid's at
the halos; at twice the pitch it routed clean, but the sign-off command then read 45.0% of drop
(316 mV at ``g_lane[5].u_delay.u_odd.u_macro``), so the macro grid's M6 had not reached the mesh. That
layout also missed setup by -82.1 ps and hold by -39.9 ps (shift, fast). The grid went back to the
first form.

The project's own reports on this layout (``make reports-top``, extraction of the routed wires):

.. list-table::
   :header-rows: 1

   * - Report
     - Slow
     - Fast
     - Limit
   * - ``core_clk`` insertion, partition registers included
     - 480.5 ps
     - 283.0 ps
     - 595 ps
   * - ``core_clk`` skew outside the offsets
     - 179.0 ps
     - 124.6 ps
     - 100 ps
   * - ``rx_clk_N`` insertion, skew, worst lane
     - 421.9 ps, 216.2 ps
     - 254.8 ps, 131.3 ps
     - 595 ps, 100 ps
   * - ``tx_clk_Q`` insertion and skew
     - 349.8 / 11.7 ps
     - 211.0 / 7.6 ps
     - 595 / 100 ps
   * - SRAM offsets (-80 ps), worst error
     - 90.4 ps
     - 42.6 ps
     - 20 ps
   * - hold-buffer area
     - 24.5%
     -
     - 10%
   * - SLVT cells
     - 8.9%
     -
     - 35%
   * - outline, channels, layers
     - 2.5:1, 10.08 um, signals on M2-M7
     -
     - 2.5:1, 12 um, M1-M7

The scan shift simulation passes all 53 chains on this layout (``make scan-shift-top``).

Flat timing (``make flat-timing``) reads both levels' final netlists and each copy's parasitics, but
only the top's constraints. Paths from the top's configuration registers into each copy, which the
partition's own constraints treat as static or two-cycle, then fail by up to 1.1 ns:

::

   g_lane[0].u_lane/u_rx_frontend.bad_markers[1]$_DFFE_PP_/D   852.61 1960.17 -1107.56 (VIOLATED)
   startpoint u_top_regs.cfg_marker_period[2]$_SDFFE_PP1P_ (core_clk), endpoint clocked by rx_clk_0

Until the flat run carries the partition's exceptions for every copy its figures do not judge the
design, and the item stays in the pending list.

The top's clock tree is the open problem. It delays the top's registers to meet the partitions'
internal insertion and leaves them spread over about 180 ps, so the port registers miss the sign-off
command's 5% window, the client input ports need about 28,000 hold buffers, and the SRAM offsets,
aimed at the top registers' mean, land far from the mean of all sinks. The next attempt is a tree
balanced on the top's registers first, with the partition pins and SRAMs hung from the nets whose
arrivals their offsets and internal insertion call for.
