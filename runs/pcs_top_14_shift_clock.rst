pcs_top 14 and 15: the scan clock at the partitions
===================================================

Run pcs_top 13 left the top with three open checks besides IR drop: shift-mode hold at the
client_rx_ready inputs (-13.8 ps, fast), the dsk_data0 slew (329.4 ps against 320 ps) and the
shift budget of the pma_tx_data outputs (sdc). Flat timing missed shift hold by 349 ps. All of the
shift items come from how scan_clk reaches the partitions.

In shift a partition's registers take scan_clk from its own scan_clk pin, through its domain
muxes. Its timing views are written in func mode, so the top times the same registers from the
partition's core_clk, rx_clk and tx_clk pins, which carry scan_clk too in shift through the top's
domain muxes and trees. On run 13, read in shift at the slow corner, those pins were 100 to
330 ps apart:

.. list-table::
   :header-rows: 1

   * - lane
     - core_clk pin
     - rx_clk pin
     - tx_clk pin
     - scan_clk pin
   * - 0
     - 582.1
     - 360.5
     - 395.4
     - 252.1
   * - 3
     - 585.5
     - 322.9
     - 394.8
     - 254.1
   * - 7
     - 576.2
     - 497.0
     - 410.0
     - 273.0

The dsk_data0 slew was the partition's own (run pcs_lane 09 moved its output buffers to the pins),
and these runs read the partition's views of that run.

14: partition pins aligned in shift
-----------------------------------

After the tree, the step that balances the branches (``flow/scripts/clock_balance.tcl``) now also
brings every partition clock pin and each partition's scan_clk pin, in shift, to the arrival of
the latest core_clk pin. The receive and transmit clocks are delayed by a chain at their mux's scan
input alone, which func mode does not use, and the scan_clk pins by a chain at the pin. On the routed
layout the pins then lay within 50 ps of each other (core 663 to 688 ps, rx 643 to 662 ps, tx 620 to
650 ps, scan 670 to 692 ps).

We also tried again to count the pma_tx_data outputs from the mean scan arrival, as the sign-off
command's sdc check wants:

- With a minimum output delay of 0 (run 14a), the routed repair met 2,289 endpoints that missed hold
  by up to 201.7 ps, put in 11,605 hold buffers and stopped at -80.9 ps. The partitions' transmit
  registers take scan_clk through a 130 ps tree, against 280 ps for the core registers whose mean
  sets the reference, and the outputs leave 240 ps before that mean at the slow corner.
- A minimum output delay of -250 ps (run 14b) was a mistake: a negative minimum asks for more hold,
  not less. The repair started at -451.7 ps.
- Counting these outputs from scan_clk at the port (run 14c, as on run 13) is what the command's sdc
  check refuses, so that row stays on the pending list with these three attempts.

The whole sign-off of run 14c (51 min 57 s) gave SIGNOFF FAIL with 25 checks passing. Electrical
passed (its pending row then failed, since nothing failed under it), setup was met at +2.8 ps, and
record failed because the figures moved. Shift hold at the client inputs got worse, -26.7 ps at the
fast corner on 350 endpoints, and the routed repair spent 10,074 hold buffers there without
closing it.

The reason was the clock path, not the pins. In shift the core mux took scan_clk through the
builder's tree for scan_clk, which is balanced over the far lanes' muxes and the partitions' pins,
300 ps at the slow corner. Every core register's insertion is longer by that much in shift than in
func. The port budgets count from a reference register, and the timer gives no common-path credit
between that reference and the capturing register, so 5% early and late on about 600 ps of clock
(fast) left the client inputs' hold and the func setup of the same paths without a common window:

.. code-block:: text

   shift, fast:  client_rx_ready_7 -> g_lane[7].u_client_rx.pin_data[2]/D
       reference g_lane[4].u_deskew.even_free_gray_q[2]/CLK   591.4 (early)
       capture   g_lane[7].u_client_rx.pin_data[2]/CLK        691.8 (late)
       arrival 684.5, required 707.3, slack -22.8
   func, slow:   client_rx_ready_7 -> g_lane[7].u_client_rx.skid_data_q[3]/D   slack +7.2

15: scan_clk into the core mux on a branch of its own
-----------------------------------------------------

Before the tree (``flow/scripts/clock_prepare.tcl``) the core mux's two scan_clk pins get a branch of
their own from the port buffer, and the builder's tree serves the other 30 sinks. The mux stands at
the core_clk pin, near the scan_clk pin. The latest partition core_clk pin in shift came from
678.5 ps to 442.5 ps at the clock-tree stage, and the alignment chains shrank with it (the partitions'
scan_clk pins from 15 to 17 buffers down to 2 to 5). The routed repair's extra margin for the client
inputs in shift, 45 ps since run 12, was set to 10 ps, the gap between its reading and the command's
on run 14 (3.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - pcs_top 13
     - pcs_top 14
     - pcs_top 15
   * - setup, slow (sign-off command)
     - +7.1
     - +2.8
     - +1.7
   * - hold, worst over modes and corners (sign-off command)
     - -13.8 (shift, fast)
     - -26.7 (shift, fast)
     - +23.6
   * - dsk_data0 slew at the partition pins
     - 329.4
     - met
     - met
   * - core_clk insertion / skew, slow (own report)
     - 787.5 / 106.6
     - 766.3 / 76.9
     - 794.0 / 101.5
   * - SRAM offsets, worst error at slow (fast)
     - 20.2 (26.8)
     - 22.3 (34.2)
     - 19.7 (31.5)
   * - hold-cell share of the top's cell area
     - 19.26%
     - 25.49%
     - 25.53%
   * - top cell area (um2)
     - 7,529
     - 8,442
     - 8,255

Run 15 comes from ``make`` at commit ee3a493, built in a folder of its own at eight threads and then
moved into ``build/``. The sign-off command's slack and electrical checks alone (``--only``) passed on
it before the whole run, so their pending rows went. The whole run with ``--record`` (53 min 7 s, with the
pending list as committed in 8c4d77d) gives SIGNOFF OPEN: 27 checks pass, and only ir and sdc fail, both on the pending list.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.8864 % (at most 2), 34.2 mV at g_lane[5].u_lane (525.75, 95.58)
         fail drop/VSS: 4.9169 % (at most 2), 34.4 mV at g_lane[7].u_lane (718.374, 95.58)
   OPEN  sdc          31 of 32 items passed
         fail output_delay/shift: pma_tx_data_0[0], pma_tx_data_0[10], pma_tx_data_0[11] and 637 more:
         [0.7391, 2.239] ns against the mean clock arrival at SS (min at most 0, max at least 1.5)
   SIGNOFF OPEN pcs_top (not signed off): 27 passed; open: ir, sdc; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +1.7 ps (func, slow) and hold +23.6 ps (shift, fast); power 506.3 mW on the workload run.

Flat timing (``make flat-timing``) on runs pcs_lane 09 and pcs_top 15, after the flat run was changed to
clock the copies' domain muxes in shift by scan_clk alone (their functional inputs cannot change the
output with test_mode at 1):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps), run 13
     - run 15
     - hold WNS (ps), run 13
     - run 15
   * - func, slow
     - -267.0
     - -86.8
     - -5.2
     - +3.2
   * - func, fast
     - met
     - +171.7
     - -21.1
     - -17.5
   * - shift, slow
     - met
     - +681.6
     - -348.9
     - +16.9
   * - shift, fast
     - met
     - +2,049.3
     - -287.2
     - -41.0

The remaining misses are the flat design's own port reference (its mean takes in the copies'
registers) at the client outputs, and a func setup path from the top's ``cfg_mode_128[0]`` register into lane 0's Chien-Forney
registers, a two-cycle path whose wire the top bounds only by the receive-clock readers' budget. The scan
shift simulation (``make scan-shift-top``) passes through all 53 chains of run 15.

Still open
----------

- Hold cells take a quarter of the top's cell area. Most were put in by the hold repairs at the
  clock-tree and global-route stages against the flow's constraints (5,970 and about 9,000 in these
  runs), at the client and APB inputs and between domains in shift. The repair pads each endpoint
  of a fanout of 130 registers separately.
- core_clk skew came back to 101.5 ps from 76.9 ps on run 14 with the same scripts; the trim after
  global routing does not hold through detailed routing.
- The tree changes do not touch func-mode insertion (794.0 ps against 595 ps).
