Acceptance reports and hand-off load check, runs pcs_lane 08 and pcs_top 13
=============================================================================

The specification asks for reports of the clock offsets, the hold-buffer area and the decoder latency
beside the databases. ``make handoff`` writes them into the hand-off folder together with the clock
insertion and skew that the offsets count from, and then loads every view once as chip integration
would. The figures below come from ``make handoff`` and ``make acceptance-reports`` at commit b258ed5,
on the routed partition of commit dadf838 (judged as run pcs_lane 08) and the routed top of run
pcs_top 13 (built at commit c0910aa). This is not a release run: the top is not signed off.

Reports
-------

``make acceptance-reports`` wrote all four reports and failed, as it must while limits are missed::

   ACCEPTANCE clocks.rpt: FAIL, 1 missed
   ACCEPTANCE clock_offsets.rpt: FAIL, 1 missed
   ACCEPTANCE hold_buffers.rpt: FAIL, 1 missed
   ACCEPTANCE decoder_latency.rpt: PASS

From ``clocks.rpt`` (first block the partition, then the top)::

   clock      corner  sinks  min_ps  max_ps  limit skew_ps  limit  verdict
   core_clk   slow     7359   222.5   305.7    595    36.4    100  PASS
   core_clk   fast     7359   149.1   207.9    595    41.2    100  REPORTED
   core_clk   slow    65343   629.1   787.5    595   106.6    100  FAIL
   core_clk   fast    65343   412.1   505.1    595    76.6    100  REPORTED
   rx_clk_7   slow      494   376.9   425.1    595    48.2    100  PASS
   tx_clk_0   slow      720   336.0   342.4    595     6.5    100  PASS

From ``clock_offsets.rpt`` (in ps, error of the worst pin)::

   line clock     target  slow reference arrival  built  error  fast reference arrival  built  error  verdict
   5    core_clk     -60           292.4   225.1  -67.3   -9.9           194.8   150.6  -44.2   16.3  PASS
   6    core_clk     -40           292.4   253.6  -38.8   18.3           194.8   175.2  -19.6   28.7  PASS
   2    core_clk     -80           711.2   640.4  -70.8   18.2           484.3   420.8  -63.5   26.8  PASS
   3    core_clk     -80           711.2   640.4  -70.8   17.6           484.3   420.8  -63.5   26.2  PASS
   4    core_clk     -80           711.2   637.4  -73.8   20.2           484.3   418.6  -65.7   23.8  FAIL

From ``hold_buffers.rpt`` and ``decoder_latency.rpt``::

   level      cells  hold_named delay_other  hold_area  cell_area   share   limit  verdict
   pcs_lane    2580       177.0        20.4      197.4     8541.4   2.31%   8.00%  PASS
   pcs_top    18657      1282.3       168.0     1450.3     7528.8  19.26%  10.00%  FAIL

   codewords checked 101: corrected 69, beyond t detected 32, beyond t decoded to another codeword 0
   level     slices   min   max limit  bench  verdict
   pcs_lane      16    50    98   101  pass   PASS

The misses are the top's core_clk insertion and skew, the deskew SRAMs' read-clock offset (0.2 ps over
at the slow corner) and the top's hold-buffer share, each on the pending list.

Load check
----------

The load check passed on the full hand-off folder. From ``LOAD.txt``::

   pcs_lane/pcs_lane.gds: outline equal to the LEF abstract's SIZE, which has 909 pins
   pcs_lane/pcs_lane.gds: no shapes above M5
   pcs_top/pcs_top.gds: top cell pcs_top, 765.00 x 306.00 um, 384 cells, database unit 0.00025 um
   pcs_top/pcs_top.gds: 8 instances of pcs_lane, cell 86.40 x 172.80 um
   pcs_top/pcs_top.gds: its pcs_lane cell has the shapes and instances of pcs_lane/pcs_lane.gds
   pcs_top/pcs_top.gds: 16 instances of fakeregfile_64x64, empty, for the chip's own memory
   timer pcs_top func fast: linked pcs_top: 61572 instances, 69239 nets; annotation 0 connected drivers
     without parasitics, 133 outputs that drive nothing; checks pcs_top func fast: 21660 timing endpoints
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

- The slow and fast SPEF files hold the same extraction, because the kit's rules have one process
  corner.
- The load check counts timing endpoints and does not judge slack. The SDC files read the sign-off
  installation's ``sdc.tcl``, which the check found on this machine only.
- The register-file cells of the top GDS are empty, so the GDS is complete only once the chip's memories
  are placed in them.
