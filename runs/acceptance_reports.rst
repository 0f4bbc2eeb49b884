Acceptance reports and hand-off load check, runs pcs_lane 10 and pcs_top 31
==============================================================================

The specification asks for reports of the clock offsets, the hold-buffer area and the decoder latency
beside the databases. ``make handoff`` writes them into the hand-off folder together with the clock
insertion and skew that the offsets count from, and then loads every view once as chip integration
would. The figures below come from ``make handoff`` in the working copy at commit bbe0c9e (run
pcs_top 31; the partition's layout is that of run pcs_lane 10). The top is not signed off.

Reports
-------

The reports were written, and the clock report failed, as it must while a limit is missed::

   ACCEPTANCE clocks.rpt: FAIL, 1 missed
   ACCEPTANCE clock_offsets.rpt: PASS
   ACCEPTANCE hold_buffers.rpt: PASS
   ACCEPTANCE decoder_latency.rpt: PASS

From ``clocks.rpt`` (first block the partition, then the top)::

   clock      corner  sinks  min_ps  max_ps  limit skew_ps  limit  verdict
   core_clk   slow     7359   212.9   288.4    595    20.7    100  PASS
   core_clk   fast     7359   140.0   189.2    595    29.3    100  REPORTED
   core_clk   slow    65343   627.4   744.5    595    48.7    100  FAIL
   core_clk   fast    65343   410.4   502.9    595    80.0    100  REPORTED
   rx_clk_7   slow      494   312.7   331.5    595    18.8    100  PASS
   tx_clk_0   slow      720   325.3   334.7    595     9.3    100  PASS

From ``clock_offsets.rpt`` (in ps, error of the worst pin; lines 6 and 7 are the partition's)::

   line clock     target  slow reference arrival  built  error  fast reference arrival  built  error  verdict
   6    core_clk     -60           280.3   216.0  -64.4   -7.4           182.7   141.9  -40.8   19.7  PASS
   7    core_clk     -40           280.3   233.7  -46.7  -10.2           182.7   157.1  -25.6   17.7  PASS
   2    core_clk     -80           711.1   631.1  -80.0    3.9           487.1   419.7  -67.4   24.7  PASS
   3    core_clk     -80           711.1   631.3  -79.9    4.0           487.1   419.8  -67.3   24.8  PASS
   4    core_clk     -80           711.1   631.1  -80.0   -3.8           487.1   418.7  -68.4   23.6  PASS
   5    core_clk      30           711.1   742.2   31.0    3.4           487.1   474.4  -12.7  -51.0  PASS

From ``hold_buffers.rpt`` and ``decoder_latency.rpt``::

   level      cells  hold_named delay_other  hold_area  cell_area   share   limit  verdict
   pcs_lane    2949       176.4        41.8      218.2     8538.6   2.56%   8.00%  PASS
   pcs_top     3144       263.7         0.5      264.2     6391.4   4.13%  10.00%  PASS

   codewords checked 101: corrected 69, beyond t detected 32, beyond t decoded to another codeword 0
   level     slices   min   max limit  bench  verdict
   pcs_lane      16    50    98   101  pass   PASS

The one miss is the top's core_clk insertion, on the pending list. The offsets are met at the slow
corner, where they are judged; at the fast corner the SRAM rows come 23.6 to 24.8 ps off and the
distributor row -51.0 ps, which the report gives without a verdict.

Load check
----------

The load check passed on the full hand-off folder. From ``LOAD.txt``::

   pcs_lane/pcs_lane.gds: outline equal to the LEF abstract's SIZE, which has 909 pins
   pcs_lane/pcs_lane.gds: no shapes above M5
   pcs_top/pcs_top.gds: top cell pcs_top, 765.00 x 306.00 um, 344 cells, database unit 0.00025 um
   pcs_top/pcs_top.gds: 8 instances of pcs_lane, cell 86.40 x 172.80 um
   pcs_top/pcs_top.gds: its pcs_lane cell has the shapes and instances of pcs_lane/pcs_lane.gds
   pcs_top/pcs_top.gds: 16 instances of fakeregfile_64x64, empty, for the chip's own memory
   timer pcs_top func fast: linked pcs_top: 49820 instances, 57524 nets; annotation 0 connected drivers
     without parasitics, 170 outputs that drive nothing; checks pcs_top func fast: 21696 timing endpoints
   RESULT: PASS

Every expected file was loaded except the offset table and the four reports, which are listed as
present only. The 28 top inputs without an input delay are the resets and SerDes status inputs, which
the constraints bound as wires into synchronizers. The partition's timer load also lists 5 inputs
without an input delay in func mode (3 in shift) and 29 unconstrained endpoints; the load check counts
them and does not judge them. ``make handoff-bad-input`` rejected both cases::

   handoff_missing_fast_liberty: rejected
     FAIL missing pcs_lane/pcs_lane_fast.lib
   handoff_wrong_top_cell: rejected
     FAIL pcs_top/pcs_top.gds: top cell pcs_lane, not pcs_top

Not checked
-----------

- The slow and fast SPEF files hold the same extraction, because the kit's rules have one process
  corner.
- The load check counts timing endpoints and does not judge slack. The SDC files read the sign-off
  installation's ``sdc.tcl``, which the check found on this machine only.
- The register-file cells of the top GDS are empty, so the GDS is complete only once the chip's memories
  are placed in them.
