Acceptance reports and hand-off load check, runs pcs_lane 11 and pcs_top 32
==============================================================================

The specification asks for reports of the clock offsets, the hold-buffer area and the decoder
latency beside the databases. ``make handoff`` writes them into the hand-off folder together with
the clock insertion and skew that the offsets count from, and then loads every view once as chip
integration would. The figures below come from ``make handoff`` at eight threads in the working copy
at commit 9967899 (uncommitted changes to documents and run records only), which rebuilt both levels
from the RTL; every figure below equals the one read on runs pcs_lane 11 and pcs_top 32 before the
rebuild. The top is not signed off.

Reports
-------

The reports were written, and the clock report failed, as it must while a limit is missed::

   ACCEPTANCE clocks.rpt: FAIL, 1 missed
   ACCEPTANCE clock_offsets.rpt: PASS
   ACCEPTANCE hold_buffers.rpt: PASS
   ACCEPTANCE decoder_latency.rpt: PASS

From ``clocks.rpt`` (first block the partition, then the top)::

   clock      corner  sinks  min_ps  max_ps  limit skew_ps  limit  verdict
   core_clk   slow     7360   205.9   292.8    595    32.6    100  PASS
   core_clk   fast     7360   131.9   188.8    595    33.5    100  REPORTED
   core_clk   slow    65361   603.4   721.1    595    61.3    100  FAIL
   core_clk   fast    65361   389.8   517.8    595   105.2    100  REPORTED
   rx_clk_7   slow      494   369.8   421.5    595    51.6    100  PASS
   tx_clk_0   slow      720   363.3   373.5    595    10.2    100  PASS

From ``clock_offsets.rpt`` (in ps, error of the worst pin; lines 6 and 7 are the partition's)::

   line clock     target  slow reference arrival  built  error  fast reference arrival  built  error  verdict
   6    core_clk     -60           272.6   208.2  -64.5   -6.7           179.0   134.5  -44.4   23.8  PASS
   7    core_clk     -40           272.6   229.8  -42.8  -11.9           179.0   153.9  -25.1   19.6  PASS
   2    core_clk     -80           687.3   607.9  -79.4    3.9           469.6   399.9  -69.7   18.3  PASS
   3    core_clk     -80           687.3   608.1  -79.2    4.0           469.6   400.0  -69.5   18.3  PASS
   4    core_clk     -80           687.3   607.0  -80.3   -3.9           469.6   398.6  -71.0   17.1  PASS
   5    core_clk      30           687.3   719.7   32.4    3.8           469.6   453.4  -16.1  -57.0  PASS

From ``hold_buffers.rpt`` and ``decoder_latency.rpt``::

   level      cells  hold_named delay_other  hold_area  cell_area   share   limit  verdict
   pcs_lane    2808       169.3        40.2      209.5     8635.3   2.43%   8.00%  PASS
   pcs_top     3551       293.2         1.8      295.0     6457.3   4.57%  10.00%  PASS

   codewords checked 101: corrected 69, beyond t detected 32, beyond t decoded to another codeword 0
   level     slices   min   max limit  bench  verdict
   pcs_lane      16    50    98   101  pass   PASS

The one miss is the top's core_clk insertion, on the pending list. The offsets are met at the slow
corner, where they are judged; at the fast corner the partition's rows come 23.8 and 19.6 ps off, the
SRAM rows 17.1 to 18.3 ps and the distributor row -57.0 ps, which the report gives without a verdict.
The core_clk skew at the top is 105.2 ps at the fast corner, also given without a verdict.

Load check
----------

The load check passed on the full hand-off folder. From ``LOAD.txt``::

   pcs_lane/pcs_lane.gds: outline equal to the LEF abstract's SIZE, which has 909 pins
   pcs_lane/pcs_lane.gds: no shapes above M5
   pcs_top/pcs_top.gds: top cell pcs_top, 765.00 x 306.00 um, 353 cells, database unit 0.00025 um
   pcs_top/pcs_top.gds: 8 instances of pcs_lane, cell 86.40 x 172.80 um
   pcs_top/pcs_top.gds: its pcs_lane cell has the shapes and instances of pcs_lane/pcs_lane.gds
   pcs_top/pcs_top.gds: 16 instances of fakeregfile_64x64, empty, for the chip's own memory
   timer pcs_top func fast: linked pcs_top: 49730 instances, 57411 nets; annotation 0 connected drivers
     without parasitics, 163 outputs that drive nothing; checks pcs_top func fast: 21709 timing endpoints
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
