pcs_top 10 to 13: long wires, partition outputs and the routed repair
=====================================================================

Run pcs_top 09 missed setup by 119.4 ps at the slow corner on 206 endpoints: the register bus to lanes
6 and 7, the aligners' decoder inputs, and the partitions' outputs into the distributors. The router's
failing-path report on its extracted layout put every one of them in the wires, not the logic:

.. list-table::
   :header-rows: 1

   * - path (run 09, slow)
     - slack
     - distance, length (um)
     - buffers
     - ps per mm, best wires
   * - u_reg_bus.bus_addr to lane 7's reg_addr
     - -120.1
     - 546, 580
     - 25
     - 1,041, 336
   * - lane 7's txd_rd_ptr to the distributor
     - -115.3
     - 116, 270
     - 17
     - 1,492, 332
   * - u_reg_bus.lane_ack_q to xfer_rdata
     - -100.9
     - 25, 316
     - 19
     - 2,142, 329
   * - aligner dec_in_data to lane 7
     - -84.1
     - 154, 155
     - 5
     - 1,273, 332

The register bus nets did run on M6 and M7 at the end, but with a buffer every 23 um, as if they lay
on M2. All runs below start from the same synthesized netlist and floorplan, and each was judged on
its routed layout, extracted, in the sign-off command's modes and corners.

10: partition outputs buffered at their pins
--------------------------------------------

Each partition output whose loads lie more than 10 um away got a buffer 2.5 um outside the
partition's edge at its pin, after the placement repair. Routed setup came out at -167.7 ps. The
dsk_data outputs were not helped at all: the repair had already put its own buffer next to those pins.

11: long wires estimated on M4 and M5
-------------------------------------

The platform estimates every signal wire as M2 and M3 (32 ohm/um). With the M4/M5 values for the
placement and tree stages, and the partition buffers moved ahead of the first repair, placement
repair reached -61.6 ps where run 10 had -215.8 ps. Routed it was -184.4 ps: the global-route stage
undid it. Its repair put 17,770 buffers on 15,122 nets, and its log counted 9,576 nets "over or into
blocks that need sharper edges".

We repeated that step on run 11's clock-tree database:

.. list-table::
   :header-rows: 1

   * - global-route repair of slew, capacitance and length
     - buffers inserted
     - setup before, after (ps)
   * - as in the flow
     - 15,824
     - -92.7, -833.8
   * - router's crosstalk factor at 1
     - 13,743
     - -38.0, -664.4
   * - router's crosstalk cures off
     - 326
     - -92.7, -92.7

The router buffers wires over the hardened partitions and into their inputs against crosstalk, which
no limit of the sign-off command asks for. These cures are now off for the top from placement on
(``tools/pnr_top_settings.tcl``).

12: cures off, and a repair of the routed layout
------------------------------------------------

With the cures off, global-route repair ended at +8.3 ps. Detailed routing left -58.9 ps of setup and
-19.4 ps of hold. A final step now repairs the routed layout on its extracted wires, in the func and
shift constraints at both corners (``flow/scripts/top_finish.tcl``). It kept one of five rounds:

::

   [INFO RCX-0910] Routed: setup slack -58.931, total -4228.336, hold slack -19.350, pins at or over limits 16.
   [INFO RCX-0911] Round 2 kept: setup slack 3.515, total 0.000, hold slack 5.898, pins at or over limits 16.

The same flow without the M4/M5 estimate (12b) routed at -17.1 ps. Its repair held setup at 0 but
left -22.8 ps of shift-mode hold at the fast corner, so the estimate was kept.

The sign-off command's slack and electrical groups on this layout (``--only``, output
``build/h_t12``) found:

- setup and every hold met in func mode.
- Shift-mode hold missed by 12.9 ps (slow), 17.5 ps (typical) and 21.9 ps (fast) at 737 endpoints. All of
  them ran from client_rx_ready into the client registers' D pins. The final repair had read +5.9 ps
  there: the command takes the mean scan arrival with the lockup latches among the registers (its
  reference pin was ``scan_lockup_2_10/CLK``), and the router's session does not.

In shift every scan flop takes its scan input, so those D pins are not sampled. We first cut their
hold check in the shift constraints, with a script that proved every one of the 1,640 endpoints
to be such a pin. The command refuses that: a clocked port keeps its hold check (``constrained``,
item ``port_hold``, seen on the early run of the top). The exception and its proof were taken out
again. Run 13 is run 12 with the final repair taking the client inputs 30 ps earlier in shift mode
(``flow/scripts/top_finish.tcl``).
- Slew of 328.9 ps against 320 ps at 16 pins. These are the dsk_data0 outputs of the partitions, now with
  a buffer 3 um from each pin. The partition's timing view gives each of them 29.5 fF of its own wire
  as pin capacitance, with 280 ps at its first table point, so any load at the top passes the
  limit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless given)
     - 09
     - 10
     - 11
     - 12
   * - setup after routing, before the final repair
     - -120.1
     - -167.7
     - -184.4
     - -58.9
   * - setup after the final repair
     - no repair
     - no repair
     - no repair
     - +3.6
   * - hold func slow / fast
     - 28.7 / 3.4
     - 17.4 / 8.6
     - 31.6 / 11.5
     - 7.2 / 9.6
   * - instances in the final database
     - 381,213
     - not read
     - not read
     - 346,647
   * - hold-buffer area (own report)
     - 13.9%
     - not read
     - not read
     - 18.96%
   * - core_clk skew, SRAM offset error (own reports)
     - 100.8, 29.9
     - not read
     - not read
     - 106.7, 20.2

The hold cells now take a larger share, because the other cells shrank. About a third of them feed
scan input pins, where a chain joins registers whose clocks differ. The clock skew and the SRAM
offsets are trimmed on the global routes and move again in detailed routing. None of these was
worked on in these runs.

Run 13 whole sign-off
---------------------

Run 13 was built by ``make`` from synthesis at commit c0910aa (about 10 minutes at eight threads from
the netlist) and judged by the sign-off command at commit 24a5452:

::

   SIGNOFF FAIL pcs_top (not signed off): 25 passed; failed: sdc; open: ir, slack, electrical
   fail hold/shift/FF: -0.013796 ns (at least 0), client_rx_ready_7 to g_lane[7].u_client_rx.pin_data[14]$_DFFE_PP_/D; 76 of 19868 endpoints miss
   fail slew/func/SS: 16 pins over; worst g_lane[4].u_lane/dsk_data0[6] 0.3294 ns (at most 0.32)
   fail drop/VDD: 4.9793 % (at most 2), 34.9 mV at g_lane[5].u_lane (525.75, 95.58)
   fail output_delay/shift: pma_tx_data_0[0], pma_tx_data_0[10], pma_tx_data_0[11] and 637 more: [0.8713, 2.371] ns against the mean clock arrival at SS (min at most 0, max at least 1.5)

- Setup is met in every mode and corner (+7.1 ps at the slow corner), against -119.4 ps on run 09.
- The sdc failure comes from the shift-mode change of run 12. The pma_tx_data outputs count from
  scan_clk at the port, as their transmit clock does in func mode. The command wants every port budget
  counted from the mean scan arrival. Counted from that mean, as on run 09, these outputs miss output
  hold by 166 ps. The item is on the pending list. A delay ahead of the transmit trees in shift mode
  alone would close the gap. It was not tried.
- The drop rose from 4.60% (run 09 layout, same feed model) to 4.98%, because the partition's power now
  comes from its own bench's traffic run (29.9 mW against 27.5 mW).
- DRC found no marker beyond the stock block's on 478 of 2,387 windows, LVS passed, levels passed on
  run pcs_lane 08.

Shift mode across the partition boundary
----------------------------------------

The partition's timing views are written in func mode. In the top's shift mode the timer therefore
clocks the partitions' registers from their functional clock pins, which the top's domain muxes feed
with scan_clk, while in silicon the partitions' own muxes take scan_clk from their scan_clk pin. Only
flat timing sees the second: there the partitions' registers arrive some 250 ps before the top's core
registers, whose delayed branch sets the mean, and shift hold misses by 348.9 ps. A delay of scan_clk
ahead of the partitions' scan_clk pins would align them; it was not tried in these runs.

What was not run: the whole sign-off of the final layout is recorded in ``runs/signoff.csv`` and
the README. Runs 10, 11 and 12b were read only with our own extraction sessions. Their figures of
hold and instances are not comparable to the sign-off command's.
