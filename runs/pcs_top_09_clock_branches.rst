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

09c: trim after global route
----------------------------

A step after global routing (``flow/scripts/clock_trim.tcl``) measures the balance, the partition
pins and the SRAM clocks again with the global routes' parasitics, and adds buffers to or takes them
from the chains at the top branch's root, the partition pins and the SRAM pins; the changed nets are
routed again. The hold margin at the top went from 10 to 4 ps.

What stays open
---------------

- Insertion: the latest partition register is the pin's arrival (about 390 ps for 810 um from the
  north-west corner, with the top's domain mux and branch buffer taking 95 ps of it) plus the
  partition's own 263 ps. The plan's budget does not close (review case C1).
- The register bus to lane 7: the launching register sits at the top's mean arrival and the path to
  the pin takes 695 ps for about 700 um, through some 30 buffers that repair placed every 23 um
  (sized for the signal wire estimate of the thin layers). The partition's input budget leaves the
  top 561 ps.
