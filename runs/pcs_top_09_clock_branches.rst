pcs_top 09: clock branches, balance and trim
============================================

Run pcs_top 08 left the top's registers spread over 180 ps by the builder's single tree, port
registers up to 88 ps from the mean, SRAM offsets 90 ps off and 24.5% of the area in hold buffers.
This record covers three routed attempts on the way to the structure in the plan's section on clock
trees, and the figures of each. All were read with our own clock, offset and hold reports on the
extracted routed database (``REPORT_STAGE=5_route``) at the slow corner, and rest on the partition's
timing views and the typical-only SRAM views, so they are estimates.

Our reports had read every earlier layout without wire delay: the router's extraction reaches the
timer only with ``-for_timing`` (or written out and read back), and the clock report and the
partition's timing views used neither (fixed in commit 5234883). Run pcs_top 08's 480.5 ps of
insertion was therefore about 660 ps with wires (lane 7's pin at 403 ps, not about 220 ps).

09a: split and balance
----------------------

Each clock that reaches partition pins and the top's own sinks was split below its mux into a
partition branch and a top branch, the builder built both, and after the tree the top branch got a
chain at its root to meet the partition registers' arrival. The SRAM clock pins were hung on the tree
net of the right arrival within 80 um.

- The builder, left to find its roots, took the two branch buffers for sinks and delayed the top
  branch by the partitions' insertion before either branch started (about 200 ps). It is now given the
  branch nets (``-clk_nets``).
- An own trunk along the partitions' north edges reached lane 7 later than the builder's tree (BUFx24
  takes 44 ps at the slow corner whatever it drives; at 240 um the edge slows to 500 ps).
- Routed, the top's registers spread from 544 to 780 ps: SRAM pins hung on loaded leaf nets were
  clocked up to 230 ps late at the fast corner, hold repair put about 15,000 buffers on their data
  pins, and registers moved away from their leaf buffers.

09b: SLVT, M6/M7 trunk nets, SRAMs fed from the partition pins
--------------------------------------------------------------

- Clock buffers in SLVT and no port buffers on clock ports.
- The nets above the leaves routed and priced on M6 and M7 (lane 7's pin from 464 to 397 ps in the
  estimate).
- Each SRAM clock fed from its partition's clock pin through a chain measured at the SRAM pin.
- Functional data pins false under ``scan_clk`` in the flow constraints (review case C5).

.. list-table::
   :header-rows: 1

   * - figure (slow corner, routed)
     - 08
     - 09a
     - 09b
   * - core_clk insertion, latest sink
     - 660 (480.5 read without wires)
     - 836.8
     - 667.9
   * - core_clk skew outside offsets
     - 179.0
     - 269.2
     - 115.1
   * - rx_clk_N skew, worst
     - 216.2
     - 52.4
     - 37.5
   * - hold-buffer area
     - 24.5%
     - not read
     - 13.1%
   * - top registers, spread
     - 310 to 500
     - 544 to 780
     - 540 to 580

After routing, the partition pins came about 35 ps later than estimated and the top's registers about
30 ps sooner, so the partition registers ended about 80 ps after the top's: the skew the review
predicted (case C2). A margin of 10 ps took 10,500 hold buffers at global route for 59 endpoints that
missed.

09c: trim after global route, SRAM drivers
------------------------------------------

A step after global routing (``flow/scripts/clock_trim.tcl``) measures the balance, the partition
pins and the SRAM clocks again with the global routes' parasitics, and adds buffers to or takes them
from the chains at the top branch's root, the partition pins and the SRAM pins; the changed nets are
routed again. The hold margin at the top went from 10 to 4 ps. Two placement faults showed up on the
routed layout: a trim buffer dropped on an SRAM's corner was legalized 300 um away, and an SRAM's read
and write clock pins (25 fF each) shared one small chain buffer (200 ps of slew). Each SRAM now gets a
BUFx12f driver of its own, placed beside its pins, with the chain ahead of it.

At commit 0eafd50 this gave, routed: core_clk skew 67.0 ps, SRAM offsets within 17.7 ps, rx_clk_N
skew at most 45 ps, insertion 729.6 ps. Its whole sign-off run (stopped before DRC) showed four new
misses, each fixed for the final layout:

- hold in shift, -439 ps on 924 endpoints: the flow constraints had made shift paths into functional
  data pins false (review case C5), but sign-off's shift mode checks them, because the flops' checks
  on D do not depend on scan_en. They are repaired in the flow again.
- port skew in shift, 324 ps against 250 ps at the APB port registers: in shift every domain runs on
  scan_clk, and the short APB tree sat far ahead of the core clock's delayed top branch. The APB tree
  is now delayed at its root to the core clock's top registers.
- one input port (client_rx_ready_6) met logic without a buffer: repair had removed the buffer that
  placement put there. Such buffers are now kept.
- static drop 16.5% (the old grid); the new grid of the IR record went in.

Final layout (commit 9a2e8e5)
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, routed, own reports)
     - 08
     - 09 at 0eafd50
     - 09 final
   * - core_clk insertion, latest sink
     - 660 (480.5 read without wires)
     - 729.6
     - 787.1
   * - core_clk skew outside offsets
     - 179.0
     - 67.0
     - 100.8
   * - SRAM offsets, worst pin's error
     - 90.4
     - 17.7
     - 29.9
   * - rx_clk_N skew, worst
     - 216.2
     - 45.2
     - 50.7
   * - hold-buffer area
     - 24.5%
     - 12.8%
     - 13.9%

The final layout repairs shift hold in the flow and carries the denser supply grid, whose M5 straps
every 5.4 um take about 4% of M5. Routed, its top branch came about 60 ps later than the global routes
had it, so the top's latest registers (client port registers of lane 0) set both the insertion and the
skew.

What stays open
---------------

- Insertion: the latest partition register is the pin's arrival (about 400 ps for 810 um from the
  north-west corner, with the clock port buffer, domain mux and branch buffer taking 110 ps of it) plus
  the partition's own 306 ps, and the top's registers are balanced to it. The plan's budget does not
  close (review case C1). Feeding the partition pins ahead of the top's domain mux would save about
  50 ps and needs an RTL change.
- The trim after global routing is sized on the global routes, and the routed top branch still moved
  by up to 60 ps; a trim on the routed database (an ECO stage) is the next step for skew and offsets.
- The register bus to lane 7 took 695 ps for about 700 um, through some 30 buffers that repair placed
  every 23 um for the thin layers' wire estimate, against 561 ps that the partition's input budget
  leaves. The tool layer's setting for wide late nets at global route (``tools/``) took it from
  -111 ps to +147 ps on the same placement.
