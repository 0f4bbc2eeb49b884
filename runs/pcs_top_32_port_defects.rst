pcs_lane 11 and pcs_top 32: both levels again after six port-level RTL repairs
==============================================================================

Commit bc458c5 changes the RTL of both levels to mend the faults P1, P2 and P4 to P7 of Kamnik-PCS
design review (power-up flush, transmit reset, lock loss, retrain in a group reset, zeroed marker
codeword, marker search). Each has a testbench case that fails on the RTL before the commit and
passes after it. P3, the uncorrectable codeword whose locator has fewer roots than its degree, is not
mended (see below). Both levels were laid out again by ``make`` at eight threads and judged by the
sign-off command with ``--record``.

Limits
------

The specification's top limits changed before these runs: the IR check now counts the register files
at their Liberty power alone, and the pma_tx_data outputs in shift count from scan_clk at the port,
within 0 to 1.5 ns. On the top rebuilt by ``make`` at commit 1c49a74 (the RTL, constraints and flow of
run pcs_top 31, six threads; run pcs_top 31d) ``--only sdc,ir`` passed both: static drop 1.80% on VDD
and 1.83% on VSS against 2.0%. Both rows left the pending list. The sdc pass holds. The ir pass did not:
that run's build folder held no sign-off run of the partition, so the check drew no partition current,
and the figures are those of the top's own cells and register files. The first whole run on the new
layouts (pcs_top 32e), with the partition's run in place, read 4.98% and 5.01% and failed, since its
row was gone. The row is back on the pending list, and run pcs_top 32 repeats the whole sign-off with
it.

Timing of the new RTL
---------------------

The first layouts of commit bc458c5 showed three things, each mended at its cause before the judged
runs.

- Partition offsets (run pcs_lane 11a). The discrepancy row (-60 ps) sits in the partition's south-west
  corner, where the tree nets within reach arrive a level apart. The offset script left one cluster
  22.7 ps early after its three moves, and routing took it to -32.5 ps (limit 20). The script now puts
  a short chain ahead of a cluster that is still early, as it already did for the top's macro drivers:
  -6.7 ps on run pcs_lane 11. The partition's clock-tree stage now restarts when its hooks change.
- Distributor ready (run pcs_top 32a). One path from lane 4's ``txd_rd_ptr`` into the group 1
  distributor's ``enc_out_ready`` read -1.7 ps at sign-off. It was gone once the partition was built
  again (run pcs_top 32b).
- Client inputs (runs pcs_top 32b to 32d). The routed repair ended 2.6 ps and then 1.7 ps short of
  setup at four client inputs (``client_tx_data`` into the port registers and ``client_rx_ready``
  into lane 4's skid registers), by the sign-off command's reading, while its own reading was +4.7 and
  +10.4 ps. Two settings of the repair session caused it. It took the client inputs 10 ps early in
  shift, a margin that the sign-off command no longer needs (it read their hold at +49.6 ps at the fast
  corner, 23 ps above the repair), and its extraction puts the mean core_clk arrival, from which the
  client budgets count, earlier than the sign-off command's. The margin was dropped, and the repair
  takes the client inputs 12 ps later in func. A round for any gain (``-all_gains``) changed nothing
  on run 32c and stays.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - sign-off setup / hold (ps)
     - own reports
   * - pcs_lane 11a
     - bc458c5
     - RTL repairs
     - +40.0 / +5.8 (SIGNOFF PASS)
     - discrepancy row -32.5 ps, missed
   * - pcs_lane 11
     - 1c12e7a
     - delay chain for early offset clusters
     - +40.0 / +5.8 (SIGNOFF PASS, 27 checks)
     - all pass, row -6.7 ps
   * - pcs_top 32a
     - bc458c5
     - RTL repairs
     - -1.7 / +7.5 (``--only slack``)
     - not read
   * - pcs_top 32b, 32c
     - 1c12e7a, b5b5408
     - new partition views; a round for any gain
     - -2.6 / +9.4 (``--only slack``)
     - not read
   * - pcs_top 32d
     - da85a7c
     - no shift margin on the client inputs
     - -1.7 / +9.5 (``--only slack``)
     - not read
   * - pcs_top 32e
     - 9967899
     - client inputs 12 ps later in func
     - +11.3 / +9.5 (SIGNOFF FAIL, ir off the pending list)
     - insertion 721.1 ps, missed (pending); the rest pass
   * - pcs_top 32
     - 9967899
     - the same layout, rebuilt; ir row back on the pending list
     - +11.3 / +9.5 (SIGNOFF OPEN, 28 checks)
     - as run 32e
   * - pcs_top 32r
     - 8fe2bdf
     - the same layout; two more control mutants caught by the top-level testbench
     - +11.3 / +9.5 (SIGNOFF OPEN, 28 checks)
     - as run 32e

Uncorrectable codewords with too few roots
------------------------------------------

The decoder bench's run ``+case=uncorrectable_as_received`` feeds 16 to 19 errors at 64GFC and 8 to 11 at
128GFC, and fails on 50 of 140 uncorrectable codewords (seed 1). Over ten seeds 42% of the uncorrectable
codewords had a locator with fewer roots inside the codeword than its degree, and 39% left with changed
words ahead of their last 257-bit block. In the current schedule the first corrected word leaves at
cycle 98 after the last symbol in, and the root count is final at cycle 185. A corrector that waits for
it would put the latency at about 187 cycles against the bound of 101, and a model of that delay kept
up to 259 to 261 words live in the 256-word delay buffer. A root count final by cycle 98 needs the whole
search in six or seven cycles, 78 to 91 positions a cycle, which a scratch synthesis put at 25,428 cells
a lane, as large as the partition. The specification's Decoder schedule states the exception, and the
run stays out of the unit runs as a listed miss.

Whole sign-off
--------------

::

   PASS  slack        42 of 42 items passed, 264 s
   PASS  power        14 of 14 items passed, 386 s
   OPEN  ir           0 of 2 items passed, 681 s
           fail drop/VDD: 4.9789 % (at most 2), 34.9 mV at g_lane[5].u_lane (525.75, 95.58)
           fail drop/VSS: 5.0083 % (at most 2), 35.1 mV at g_lane[7].u_lane (718.374, 95.58)
   PASS  clocks       13 of 13 items passed, 829 s
   PASS  sdc          32 of 32 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 1912 s
   figures: bench_codeword_cycles=105.89 synth_cells=30260 cell_area_um2=6457.3 power_mw=458.56
     setup_slack_ns=0.011327 hold_slack_ns=0.009468 timed_endpoints=42476
   SIGNOFF OPEN pcs_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Run pcs_top 32 repeats run 32e on the same layout, rebuilt by ``make`` at eight threads with the same
figures, after the partition's whole run (pcs_lane 11 again, SIGNOFF PASS, 27 checks, figures equal
to its first run). The mutant draws caught 26 of 30 (bar 26) and 14 of 20 in control (bar 14), with no
margin in either. Coverage was 99.9% of lines and 99.2% of branches.

Own checks
----------

On the same layouts the own reports pass but for the top's core_clk insertion (721.1 ps, pending), and
the scan shift (6 and 53 chains), the four-state reset check, the decoder latency (98 cycles), the
static configuration proof and every bad input pass as they must. Flat timing (``make flat-timing``)
meets setup in both modes at both corners and func hold at both corners (+13.3 ps slow, +1.4 ps
fast). Shift hold misses by -34.3 ps at the slow corner (client outputs, TNS -5,088.9 ps) and -43.1 ps
at the fast corner (PMA inputs into the copies' receive registers, TNS -26,882.9 ps), against -8.7 and
-30.7 ps on run pcs_top 31. It stays on the pending list with its cause.

Open points
-----------

- The control draw's survivors on the new RTL, 92, 96, 97, 105, 108 and 109, were worked on after
  this run: the top-level testbench now catches 92 and 109, and the other four change nothing at the
  pins (runs/bench_mutants.rst, Draw on the repaired RTL). The whole sign-off of the same layout at
  commit 8fe2bdf (run pcs_top 32r) gave SIGNOFF OPEN with the same figures and 16 of 20 in the control
  draw. The main draw's survivors 12, 13, 21 and 27
  lie in the same units as those of earlier runs and were not worked on.
