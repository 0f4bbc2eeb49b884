Acceptance reports and hand-off load check, current build
=========================================================

The specification asks for reports of the clock offsets, the hold-buffer area and the decoder latency
beside the databases. ``make handoff`` now writes them into the hand-off folder together with the
clock insertion and skew that the offsets count from, and then loads every view once as chip
integration would. The figures below come from the current build with the checkout at commit 0f5e7d9.
This is not a release run: the routed databases were written by ``make`` before that commit (16:20 and
16:25 UTC for the partition and the top), and the top's clock tree is being rebuilt. No figure here has
been through the sign-off command.

We ran the hand-off steps on those databases in a folder of our own, with the flow's final stage left
out (make's ``-o`` on the databases), and then ``make acceptance-reports``, which judges the limits. The
reports name the checkout as 0f5e7d9-dirty: the working tree also held uncommitted edits to the flow's
clock-tree scripts, which the reports do not read.

Reports
-------

``make acceptance-reports`` wrote all four reports and failed, as it must while limits are missed::

   ACCEPTANCE clocks.rpt: FAIL, 4 missed
   ACCEPTANCE clock_offsets.rpt: FAIL, 5 missed
   ACCEPTANCE hold_buffers.rpt: FAIL, 1 missed
   ACCEPTANCE decoder_latency.rpt: PASS

From ``clocks.rpt``::

   clock      corner  sinks  min_ps  max_ps  limit skew_ps  limit  verdict
   core_clk   slow     7359   182.8   241.7    595    23.1    100  PASS      (pcs_lane)
   core_clk   fast     7359   109.2   143.7    595    38.0    100  PASS      (pcs_lane)
   core_clk   slow    65343   314.2   465.2    595   157.8    100  FAIL      (pcs_top)
   core_clk   fast    65343   188.3   278.3    595   119.3    100  FAIL      (pcs_top)
   rx_clk_0   slow      494   260.7   363.4    595   102.7    100  FAIL      (pcs_top)
   rx_clk_3   slow      494   248.5   364.8    595   116.3    100  FAIL      (pcs_top)

From ``clock_offsets.rpt`` (in ps, error of the worst pin)::

   line clock     target  slow reference arrival  built  error  fast reference arrival  built  error  verdict
   5    core_clk     -60           233.1   183.0  -50.0   10.1           138.4   109.4  -29.0   31.1  FAIL
        pins u_decoder.u_kes.discrepancy*/CLK
   6    core_clk     -40           233.1   197.1  -35.9    6.5           138.4   118.6  -19.7   21.9  FAIL
        pins u_marker_insert.msg_data*/CLK
   2    core_clk     -80           443.0   356.3  -86.7  -40.7           264.0   209.7  -54.4   36.4  FAIL
        pins g_lane*.u_delay.u_*.u_macro/rclk
   4    core_clk     -80           443.0   353.1  -90.0  -40.7           264.0   206.8  -57.2   43.5  FAIL
        pins g_lane*.u_deskew.u_*.u_macro/rclk

From ``hold_buffers.rpt`` and ``decoder_latency.rpt``::

   level      cells  hold_named delay_other  hold_area  cell_area   share   limit  verdict
   pcs_lane    3077       215.0        20.3      235.3     8601.2   2.74%   8.00%  PASS
   pcs_top    31731      2454.7       113.7     2568.4    10669.1  24.07%  10.00%  FAIL

   codewords checked 101: corrected 69, beyond t detected 32, beyond t decoded to another codeword 0
   level     slices   min   max limit  bench  verdict
   pcs_lane      16    50    98   101  pass   PASS

The partition's offsets are met at the slow corner and shrink at the fast one, where every delay that
builds them is shorter. At the top the mean built offset of the SRAM clock pins is close to its -80 ps
target at the slow corner, but single pins lie up to 41 ps further out, and at the fast corner the
offsets shrink to about -55 ps. The top's skew and hold-buffer share are items already open in the
pending list, and this build improves them without meeting them.

.. list-table::
   :header-rows: 1

   * - Figure
     - last judged runs (pcs_lane 06, pcs_top 08)
     - current build
   * - partition core_clk insertion, slow (ps)
     - 265.0
     - 241.7
   * - partition offset errors, slow / fast (ps)
     - 16.2 / 34.3 and 29.7 / 34.8
     - 10.1 / 31.1 and 6.5 / 21.9
   * - top core_clk skew, slow / fast (ps)
     - 179.0 / 124.6
     - 157.8 / 119.3
   * - top rx_clk_N skew, worst, slow (ps)
     - 216.2
     - 116.3
   * - top SRAM offset errors, worst, slow / fast (ps)
     - 90.4 / 42.6
     - 40.7 / 43.5
   * - hold-buffer share, partition / top
     - 3.0% / 24.5%
     - 2.74% / 24.07%
   * - decoder latency (cycles)
     - 98
     - 98

Load check
----------

The load check passed on the full hand-off folder. From ``LOAD.txt``::

   pcs_lane/pcs_lane.gds: outline equal to the LEF abstract's SIZE, which has 909 pins
   pcs_lane/pcs_lane.gds: no shapes above M5
   pcs_top/pcs_top.gds: layer 31/0 holds placement blockages of the channels, no mask layer
   pcs_top/pcs_top.gds: 8 instances of pcs_lane, cell 86.40 x 172.80 um
   pcs_top/pcs_top.gds: its pcs_lane cell has the shapes and instances of pcs_lane/pcs_lane.gds
   pcs_top/pcs_top.gds: 16 instances of fakeregfile_64x64, empty, for the chip's own memory
   timer pcs_top func slow: linked pcs_top: 96893 instances, 104575 nets; annotation 0 connected
     drivers without parasitics, 195 outputs that drive nothing; checks pcs_top func slow: 21722
     timing endpoints; setup There are 28 input ports missing set_input_delay.
   timer pcs_top shift fast: ... 21765 timing endpoints
   timer pcs_lane func slow: linked pcs_lane: 60447 instances, 65385 nets; annotation 0 connected
     drivers without parasitics, 4500 outputs that drive nothing; ... 20926 timing endpoints
   RESULT: PASS

Every expected file was loaded except the offset table and the four reports, which are listed as
present only. The 28 top inputs without an input delay are the resets and SerDes status inputs, which
the constraints bound as wires into synchronizers. ``make handoff-bad-input`` rejected both cases::

   handoff_missing_fast_liberty: rejected
     FAIL missing pcs_lane/pcs_lane_fast.lib
   handoff_wrong_top_cell: rejected
     FAIL pcs_top/pcs_top.gds: top cell pcs_lane, not pcs_top

Not checked
-----------

- ``make handoff`` was not run whole in the main checkout, so the call of the flow's final stage before
  the hand-off steps was not exercised here.
- The slow and fast SPEF files hold the same extraction, because the kit's rules have one process
  corner.
- The load check counts timing endpoints and does not judge slack. The SDC files read the sign-off
  installation's ``sdc.tcl``, which the check found on this machine only.
- The register-file cells of the top GDS are empty, so the GDS is complete only once the chip's memories
  are placed in them.
