Acceptance reports and hand-off load check, runs pcs_lane 09 and pcs_top 15
=============================================================================

The specification asks for reports of the clock offsets, the hold-buffer area and the decoder latency
beside the databases. ``make handoff`` writes them into the hand-off folder together with the clock
insertion and skew that the offsets count from, and then loads every view once as chip integration
would. The figures below come from ``make signoff`` on a clean checkout of commit 8c4d77d, whose
layouts are the same as those of runs pcs_lane 09 and pcs_top 15 (their final netlists are identical
to the last byte). This is not a release run: the top is not signed off.

Reports
-------

The reports were written and failed, as they must while limits are missed::

   ACCEPTANCE clocks.rpt: FAIL, 1 missed
   ACCEPTANCE clock_offsets.rpt: PASS
   ACCEPTANCE hold_buffers.rpt: FAIL, 1 missed
   ACCEPTANCE decoder_latency.rpt: PASS

From ``clocks.rpt`` (first block the partition, then the top)::

   clock      corner  sinks  min_ps  max_ps  limit skew_ps  limit  verdict
   core_clk   slow     7359   212.9   288.4    595    20.7    100  PASS
   core_clk   fast     7359   140.0   189.2    595    29.3    100  REPORTED
   core_clk   slow    65343   632.0   794.0    595   101.5    100  FAIL
   core_clk   fast    65343   421.2   504.3    595    77.9    100  REPORTED
   rx_clk_7   slow      494   316.7   344.1    595    27.4    100  PASS
   tx_clk_0   slow      720   334.9   342.8    595     7.9    100  PASS

From ``clock_offsets.rpt`` (in ps, error of the worst pin)::

   line clock     target  slow reference arrival  built  error  fast reference arrival  built  error  verdict
   5    core_clk     -60           280.3   216.0  -64.4   -7.4           182.7   141.9  -40.8   19.7  PASS
   6    core_clk     -40           280.3   233.7  -46.7  -10.2           182.7   157.1  -25.6   17.7  PASS
   2    core_clk     -80           718.8   648.3  -70.5   19.6           488.6   432.3  -56.3   31.4  PASS
   3    core_clk     -80           718.8   648.3  -70.5   19.7           488.6   432.3  -56.3   31.5  PASS
   4    core_clk     -80           718.8   642.7  -76.1   18.1           488.6   428.3  -60.2   29.5  PASS

From ``hold_buffers.rpt`` and ``decoder_latency.rpt``::

   level      cells  hold_named delay_other  hold_area  cell_area   share   limit  verdict
   pcs_lane    2949       176.4        41.8      218.2     8538.6   2.56%   8.00%  PASS
   pcs_top    29181      1881.9       225.9     2107.8     8254.6  25.53%  10.00%  FAIL

   codewords checked 101: corrected 69, beyond t detected 32, beyond t decoded to another codeword 0
   level     slices   min   max limit  bench  verdict
   pcs_lane      16    50    98   101  pass   PASS

The misses are the top's core_clk insertion and skew (1.5 ps over at the slow corner) and the top's
hold-buffer share, each on the pending list. The SRAM offsets are now met at the slow corner.

Load check
----------

The load check passed on the full hand-off folder. From ``LOAD.txt``::

   pcs_lane/pcs_lane.gds: outline equal to the LEF abstract's SIZE, which has 909 pins
   pcs_lane/pcs_lane.gds: no shapes above M5
   pcs_top/pcs_top.gds: top cell pcs_top, 765.00 x 306.00 um, 364 cells, database unit 0.00025 um
   pcs_top/pcs_top.gds: 8 instances of pcs_lane, cell 86.40 x 172.80 um
   pcs_top/pcs_top.gds: its pcs_lane cell has the shapes and instances of pcs_lane/pcs_lane.gds
   pcs_top/pcs_top.gds: 16 instances of fakeregfile_64x64, empty, for the chip's own memory
   timer pcs_top func fast: linked pcs_top: 73306 instances, 80952 nets; annotation 0 connected drivers
     without parasitics, 126 outputs that drive nothing; checks pcs_top func fast: 21652 timing endpoints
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
