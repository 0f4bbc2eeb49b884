pcs_top 01: first floorplan and placement
=========================================

The top was synthesized with the partition as a black box read from its placed slow-corner view:
28,722 cells with the 8 partitions and 32 SRAMs, 6,838 of them registers. The floorplan follows
the partition size of pcs_lane 01: a 765 x 306 um die (2.5:1), the eight partitions along the
south edge in R0 with 10 um channels, and above each lane its delay-buffer pair and deskew pair,
the even bank mirrored so that each pair faces inwards.

The first placement stopped in detailed placement, because the channel blockages covered the
end caps of the short rows in the channels (DPL-0033, 8,960 cells under a blockage). The row
halo beside macros is now 5 um, which removes the channel rows altogether.

The second placement completed. The stage check then failed, as it should:

- 48 partition pins (raw resets, SerDes status and, outside shift, ``scan_clk``) are
  unconstrained endpoints in the partition's timing view. A bound on those pins was added to the
  top constraints but does not yet clear them.
- ``check_power_grid`` fails on VDD and VSS (PSM-0025).
- The top's own chains hold 1,703 to 1,705 flops against the limit of 1,500 (limit lifted to 2,000
  for the run, as in pcs_lane 01).

.. list-table::
   :header-rows: 1

   * - Figure (func constraints, estimate on the partition's views)
     - Value
   * - Slow setup WNS / TNS (ps)
     - -350.1 / -12,178
   * - Fast setup WNS (ps)
     - -318.2
   * - Hold slow / fast (ps, ideal clocks)
     - 24.9 / 4.8
   * - Top cells after placement
     - 56,066
   * - SLVT share of the top's cells
     - 15.8%
   * - Utilization, cells, partitions and SRAMs over the core
     - 58.4%

The setup figures rest on a view in which the partition's crossing and static-configuration
exceptions are missing (the timing model leaves out exceptions with ``-to``), so they are not yet
a diagnosis of the top's logic. The failing paths were not read.
