pcs_top 02: constrained, connected and guided
=============================================

The top was synthesized and placed again on the six-chain partition of pcs_lane 03 (its placed
views), with the current top constraints. All three stage checks and the floorplan check now pass.
Every timing figure here rests on the partition's abstract and the typical-only SRAM views, so it is
an estimate.

Unconstrained partition pins
----------------------------

Run 01 left 48 unconstrained endpoints on the partitions' raw resets, SerDes status and
``scan_clk`` pins. The partition's timing view carried a setup check on each of them (the recovery
of the reset synchronizers, the setup of the SerDes status synchronizers and the clock-gating checks
of ``scan_clk`` at the domain muxes):

::

   pin("core_rst_n")     related_pin : "core_clk";  timing_type : setup_rising;
   pin("serdes_sig_det") related_pin : "core_clk";  timing_type : setup_rising;
   pin("scan_clk")       related_pin : "core_clk";  timing_type : hold_rising;  ...

At the top these pins see only the raw ports, which have no input delay. No clocked arrival reaches
the check, and the timer counts such a check as unconstrained even though the maximum delay to the
pin bounds the path (758 ps of slack on ``core_rst_n``). OpenROAD's timer gives the same 48 pins.
The partition's abstract constraints now hold ``scan_clk`` low and cut the raw asynchronous inputs,
so the view has no check on these pins, and the top's maximum delay to them is their only bound.
The top no longer bounds the tied ``lane_id`` pins, and the functional false path to ``scan_clk``
went with its check. In both modes ``scan_clk`` (functional) and the functional clocks (shift) are
now held by case analysis, which the early sign-off run asked for.

Power grid
----------

``check_power_grid`` first failed because the top had no supply pins (PSM-0025). With M9 straps as
the die's pins it then found every partition cut off:

::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 8 part(s) with 0 cell and 8 block pins.
   The largest: (1.890, 9.180) - (88.290, 181.980) um, ... (first g_lane\[0\].u_lane/VDD)

The M6 straps over each partition landed on its M5 pins, but a macro grid is not joined to the core
grid's M7 on its own. The partition grid now has its own M6 to M7 connection with the same cut pitch
as the core grid. The M8 and M9 straps get 1 um of spacing, which straps as long as the die need
(PDN-9521), and the final report sets the M8 and M9 resistance that the platform leaves out.

South port buffers
------------------

The partitions filled the south edge of the core, so the buffers of the PMA and SerDes ports were
placed in the north band, some 180 um up and back. A lane's PMA output then drove 31 fF:

::

   1   31.4  759.5  485.0  485.0 ^ g_lane[2].u_lane/pma_tx_data[45] (pcs_lane)
             794.5   91.7  576.7 ^ rebuffer16078/A (HB1xp67_ASAP7_75t_SL)

The partitions now stand 8.1 um up, on rows that hold the port buffers. The partition's SerDes
output budget grew from 300 to 350 ps, the top's 300 ps plus 50 ps for that buffer and wire.

Scan links
----------

The worst path of the first placement in this series was a scan link from an rx_clk_7 flop into an
apb_clk flop's scan input, timed over a common period that the two clocks do not have:

::

   u_apb.xfer_wdata[21]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L) 199680.45 200025.98 -345.53 (VIOLATED)

The stitcher now cuts the core_clk flops into pieces between the other domains, so every change of
domain joins core_clk to another clock, which the crossing constraints bound, and each chain closes
on a core_clk flop. The top's five chains hold 1,364 to 1,368 flops with 18 lockup latches. Outside
shift the scan ports have no setup relation (the flops ignore their scan inputs and nothing samples
a chain's tail), so their setup checks are cut and their hold checks kept. Before that, chain tails
in lanes 4 to 7 missed even two cycles, because placement strings weak buffers along the 700 um to
the west edge.

Group units
-----------

Each group's aligner and distributor have a placement region between the SRAM columns of the
group's lanes 1 and 2 (and 5 and 6), 34 um wide, from the SRAM band to the top of the core. A first
region held every cell of both units. The registers that drive the lanes' ``dec_in_`` and ``txd_wr_``
pins then sat in the middle, and the decoder inputs of lanes 0, 3, 4 and 7 missed by up to 120 ps.
Those registers are now left out of the region (1,164 cells in it for each group).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (func constraints, estimate)
     - Run 01
     - Run 02
   * - Unconstrained endpoints
     - 48
     - 0
   * - ``check_power_grid`` VDD / VSS
     - PSM-0025
     - pass
   * - Slow setup WNS / TNS (ps)
     - -350.1 / -12,178
     - -140.6 / -1,165
   * - Slow WNS of core_clk without the register bus (ps)
     - not read
     - -32.5
   * - Fast setup WNS (ps)
     - -318.2
     - 0.0
   * - Hold slow / fast (ps, ideal clocks)
     - 24.9 / 4.8
     - 11.5 / 2.4
   * - Top cells after placement
     - 56,066
     - 57,742
   * - Cell area of the top (um2), SLVT share
     - 7,150, 15.8%
     - 7,272, 14.3%
   * - Utilization with partitions and SRAMs
     - 58.4%
     - 58.4%
   * - Scan chains (flops)
     - 4 (1,703 to 1,705, limit lifted)
     - 5 (1,364 to 1,368)

Failing paths
-------------

The paths that still miss, from the ``report_failing_paths`` summary of the placed top (slack,
launch, delay in logic and in buffers, in ps, and distance in um):

::

   g_lane[7].u_lane/reg_addr[4]  from u_reg_bus.bus_addr        -140.6  launch 41.0  logic 6.5  buffers 402.9  546.6 um
   g_lane[6].u_lane/reg_addr[4]  from u_reg_bus.bus_addr         -68.4  launch 41.0  logic 6.5  buffers 341.9  450.2 um
   g_lane[7].u_lane/reg_wr       from u_reg_bus.bus_wr           -65.4  launch 38.4  logic 11.1 buffers 355.0  554.0 um
   g_lane[7].u_lane/reg_req      from u_reg_bus.lane_req         -48.1  launch 41.9  logic 6.1  buffers 335.4  562.1 um
   g_group[0].u_distributor.enc_out_ready[2]  from g_lane[0].u_lane/enc_out_valid
                                                                 -32.5  launch 177.2 logic 469.4 (18 gates)  196.0 um
   g_group[1].u_aligner.fill_q[7]  from u_core_reset.stage_q     -20.7  logic 520.6 (21 gates)  337.3 um

- The register bus is the one fault that needs RTL. ``reg_bus`` drives every lane's ``reg_*`` pins
  from one set of registers, up to 560 um away, while the partition spends 460 to 510 ps of the
  period behind ``reg_addr`` (the view's setup at the pin) and keeps 250 ps for the top. A pipeline
  stage is needed between ``reg_bus`` and the lanes, for instance one register stage a group placed
  by its lanes 1 and 2, in both directions, since the answer (``reg_ack``, ``reg_rdata``) crosses
  the same distance back and missed by 13 ps in an earlier placement. Registers at the partition's
  ``reg_*`` inputs would serve as well.
- The distributor path from a lane's ``enc_out_valid`` through 18 gates into ``enc_out_ready`` and
  the aligner's ``fill_q`` miss by 33 ps at most. They are left to the repair after the clock tree
  and need no pipeline stage. The SRAM clock offset of the plan gives the deskew read paths into the
  aligner 80 ps more.
- In an earlier placement of this series the raw core reset missed its one-period bound to lane 7 by
  94 ps, with 872 ps in a string of BUFx2 cells. It meets in this one. The bound holds and the path
  is to be watched after the clock tree.

Not run or not judged: the clock tree and everything after it, and the scheduled offsets.
