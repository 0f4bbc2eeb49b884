Runs
====

Runs up to pcs_lane 04 and pcs_top 05 stop at placement. They were judged with the stage check
(``flow/scripts/check_stage.tcl``) in the flow, func and shift constraints and with the floorplan
check (``scripts/check_floorplan.py``), with placement parasitics and ideal clocks, at the slow (SS,
0.63 V, 100 C) and fast (FF) corners with 5% OCV, in the func constraints; hold before the tree is
only indicative there. Routed runs are judged by the sign-off command on the extracted layout, and
their figures are the command's worst over both modes unless the row says otherwise. Every top
figure rests on the partition's timing views and on the typical-only SRAM views, so it is an
estimate. The last column of routed runs is the sign-off command's verdict.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Slow WNS / TNS (ps)
     - Hold slow / fast (ps)
     - Overflow, DRC
     - Cell area (um2)
     - Cells
     - Record
   * - pcs_lane 00
     - detailed placement (scratch netlist)
     - not kept
     - not kept
     - none
     - not kept
     - 30,592 synthesized
     - ``pcs_lane_00_bringup.rst``
   * - pcs_lane 01
     - global placement, stopped at stitching
     - none
     - none
     - none
     - 7,713 synthesized
     - 55,280 synthesized
     - ``pcs_lane_01_first_netlist.rst``
   * - pcs_lane 02a
     - detailed placement, no setup repair
     - -59.3 / -117.4
     - 6.0 / -1.4
     - none
     - 8,640
     - 59,914
     - ``pcs_lane_02_placed.rst``
   * - pcs_lane 02b
     - detailed placement with setup repair
     - +28.9 / 0
     - 14.0 / 6.3
     - none
     - 8,503
     - 61,422
     - ``pcs_lane_02_placed.rst``
   * - pcs_top 01
     - detailed placement
     - -350.1 / -12,178 (estimate)
     - 24.9 / 4.8
     - none
     - 7,150 (top cells)
     - 56,066
     - ``pcs_top_01_first_placement.rst``
   * - pcs_lane 03
     - detailed placement, six chains
     - +28.8 / 0
     - 4.2 / -4.6
     - none
     - 8,109
     - 55,591
     - ``pcs_lane_03_six_chains.rst``
   * - pcs_top 02
     - detailed placement, all checks clean
     - -140.6 / -1,165 (estimate)
     - 11.5 / 2.4
     - none
     - 7,272 (top cells)
     - 57,742
     - ``pcs_top_02_constrained.rst``
   * - pcs_lane 04
     - detailed placement, register bus registered at the pins
     - +30.0 / 0
     - 14.8 / 5.3
     - none
     - 8,190
     - 56,643
     - ``pcs_top_03_register_bus.rst``
   * - pcs_top 03
     - detailed placement, all checks clean
     - -48.6 / -384.2 (estimate)
     - 11.9 / 2.1
     - none
     - 7,084 (top cells)
     - 55,799
     - ``pcs_top_03_register_bus.rst``
   * - pcs_top 04
     - detailed placement, all checks clean
     - -51.8 / -301.1 (estimate)
     - 10.6 / 2.0
     - none
     - 7,147 (top cells)
     - 56,243
     - ``pcs_top_04_answer_stage.rst``
   * - pcs_top 05
     - detailed placement on the routed partition's views
     - +51.1 / 0 (estimate)
     - not read
     - none
     - not read
     - not read
     - ``pcs_top_05_group_stages.rst``
   * - pcs_lane 05
     - GDS, whole sign-off (FAIL: mutants, structure, slack, electrical, record)
     - +32.2 / 0
     - +9.1 / +1.4 (func); -28.7 / -28.4 (shift)
     - none; 0 router violations, 0 DRC
     - 8,438
     - 59,285
     - ``pcs_lane_05_clock_tree_route.rst``
   * - pcs_lane 06
     - GDS, whole sign-off (FAIL: mutants)
     - +24.6 / 0
     - +30.3 / +11.0 (func); +24.2 / +0.4 (shift)
     - none; 0 router violations, 0 DRC
     - 8,497
     - 59,775
     - ``pcs_lane_06_signoff.rst``
   * - pcs_top 06
     - clock-tree trials (H-tree against the builder)
     - not timed
     - not timed
     - not routed
     - not read
     - not read
     - ``pcs_top_06_core_clock_tree.rst``
   * - pcs_top 07
     - global and detailed routing brought up; two routed layouts judged in part
     - a: met; b: -110.8 / not kept
     - a: -25.9 (shift, fast); b: -8.7
     - a: none, 0 router violations
     - not kept
     - not kept
     - ``pcs_top_07_routing.rst``
   * - pcs_top 08
     - GDS, whole sign-off (FAIL)
     - -74.5 / -240
     - -2.8 (func, fast), -16.8 (shift, fast)
     - none; 0 router violations, 0 DRC
     - 10,654 (top cells)
     - 95,970
     - ``pcs_top_08_signoff.rst``
   * - pcs_lane 07
     - GDS, whole sign-off (SIGNOFF PASS)
     - +28.3 / 0
     - +27.8 / +8.7 (func); +27.8 / +8.0 (shift)
     - none; 0 router violations, 0 DRC
     - 8,541
     - 59,593
     - ``pcs_lane_07_offsets_after_tree.rst``
   * - pcs_top 09a, 09b
     - routed, clock branches and balance (own reports only)
     - not judged
     - not judged
     - none
     - not read
     - not read
     - ``pcs_top_09_clock_branches.rst``
   * - pcs_top 09
     - GDS, whole sign-off (FAIL on two stale pending rows; open slack, electrical, ir)
     - -119.4 / -5,535
     - func met; shift -8.0 (inputs), output hold -166.1
     - none; 0 router violations
     - 10,561 (top cells)
     - not read
     - ``pcs_top_09_clock_branches.rst``
   * - pcs_top 10
     - routed, partition outputs buffered after placement repair (own extraction only)
     - -167.7 / not read
     - +17.4 / +8.6 (func)
     - none
     - not read
     - not read
     - ``pcs_top_13_long_wires.rst``
   * - pcs_top 11
     - routed, long wires estimated on M4/M5 (own extraction only)
     - -184.4 / not read
     - +31.6 / +11.5 (func)
     - none
     - not read
     - not read
     - ``pcs_top_13_long_wires.rst``
   * - pcs_top 12, 12b
     - GDS, crosstalk cures off and routed repair; sign-off slack and electrical only (12)
     - +3.6 / 0 (12); 0 / 0 (12b)
     - func met; shift -21.9 at the fast corner, client inputs (12); shift -22.8 (12b, own extraction)
     - none
     - 7,501 (top cells, 12)
     - 346,647 instances (12)
     - ``pcs_top_13_long_wires.rst``
   * - pcs_lane 08
     - GDS of run 07, whole sign-off with the partition's own bench (SIGNOFF PASS)
     - +28.3 / 0
     - +27.8 / +8.7 (func); +27.8 / +8.0 (shift)
     - none; 0 router violations, 0 DRC
     - 8,541
     - 59,593
     - ``bench_mutants.rst``
   * - pcs_lane 08r
     - GDS of run 07, whole sign-off with the release bars (SIGNOFF PASS, 28 checks)
     - +28.3 / 0
     - +27.8 / +8.7 (func); +27.8 / +8.0 (shift)
     - none; 0 router violations, 0 DRC
     - 8,541
     - 59,593
     - ``bench_mutants.rst``
   * - pcs_lane 09
     - GDS with the output buffers at the pins, whole sign-off with --record (SIGNOFF PASS)
     - +40.4 / 0
     - +30.6 / +11.5 (func); +30.6 / +9.4 (shift)
     - none; 0 router violations, 0 DRC
     - 8,539
     - 60,594
     - ``pcs_lane_09_port_buffers.rst``
   * - pcs_top 13
     - GDS, whole sign-off (FAIL on sdc; open slack, electrical, ir)
     - +7.1 / 0
     - func met; shift -13.8 (fast), -1.9 (typical), client inputs
     - none; 0 router violations, 0 DRC beyond stock
     - 7,529 (top cells)
     - 61,532 placed cells
     - ``pcs_top_13_long_wires.rst``
   * - pcs_top 14
     - GDS, partition pins aligned in shift, whole sign-off (FAIL on electrical's stale pending row and record; open slack, sdc, ir)
     - +2.8 / 0
     - func met; shift -26.7 (fast), client inputs
     - none; 0 router violations
     - 8,442 (top cells)
     - not read
     - ``pcs_top_14_shift_clock.rst``
   * - pcs_top 15
     - GDS, scan_clk into the core mux on its own branch, whole sign-off with --record
     - +1.7 / 0
     - +23.6 (worst over both modes and corners)
     - none; 0 router violations
     - 8,255 (top cells)
     - not read
     - ``pcs_top_14_shift_clock.rst``
   * - pcs_top 16 to 21
     - GDS in work folders of their own, from run 15's or 17's placement: branch trim on placement
       estimates, hold repair of misses only, hold cells taken back on the routed layout; own reports
     - -6.5 to met (router's reading)
     - not judged by the sign-off command
     - none; 0 router violations
     - not kept
     - not read
     - ``pcs_top_16_hold_cells.rst``
   * - pcs_top 22
     - GDS, delay cells for hold alone, whole sign-off with --record (FAIL on drc, lvs, slack, clocks,
       exceptions; open ir, sdc)
     - -2.4 / -0.002
     - -0.03 (fast, one SRAM read enable)
     - none; 0 router violations; DRC: well width where hold cells had left gaps
     - 6,551 (top cells)
     - not read
     - ``pcs_top_16_hold_cells.rst``
   * - pcs_top 23 to 28
     - GDS in work folders of their own: exceptions from the configuration registers, APB mux on the
       short scan branch, gaps filled, enc_out_ready offset, offsets trimmed on the routed layout;
       ``--only`` sign-off runs
     - -13.3 to met
     - -3.9 (shift, fast, run 27)
     - none; 0 router violations
     - not kept
     - not read
     - ``pcs_top_16_hold_cells.rst``
   * - pcs_top 29
     - GDS, ``make`` at commit ad204dc, whole sign-off with --record (FAIL on slack; open ir, sdc)
     - +10.2 / 0
     - -2.8 (shift, fast, two cfg pins of lane 3)
     - none; 0 router violations, 0 DRC beyond stock
     - 6,355 (top cells)
     - not read
     - ``pcs_top_16_hold_cells.rst``
   * - pcs_lane 10
     - ``make`` at commit 1dd4021 (constraint comments only since run 09), whole sign-off with --record
     - +40.4 / 0
     - +30.6 / +11.5 (func); +30.6 / +9.4 (shift), as run 09
     - none; 0 router violations, 0 DRC
     - 8,539
     - 60,594
     - ``pcs_lane_09_port_buffers.rst``
   * - pcs_lane 10r
     - run 10's layout, kept by ``make`` at commit bbe0c9e; sign-off with ``--release`` at commit
       77f4301 (SIGNOFF PASS, 28 checks)
     - +40.4 / 0
     - +9.4 (shift, fast)
     - as run 10
     - 8,539
     - 60,594
     - ``pcs_lane_09_port_buffers.rst``
   * - pcs_top 30
     - GDS, ``make`` at commit 1dd4021, routed repair with 16 ps of hold margin, whole sign-off with
       --record (SIGNOFF OPEN: 27 checks pass; open ir, sdc)
     - +9.3 / 0
     - +6.7 (func and shift, fast)
     - none; 0 router violations
     - 6,372 (top cells)
     - not read
     - ``pcs_top_16_hold_cells.rst``
   * - pcs_top 31a to 31c
     - GDS in work folders of their own from run 30's placement: the top's core_clk branch hung on
       the partition tree (31a), its buffer started at the middle of its sinks (31b, stopped at the
       tree), shift hold margins at the PMA inputs and client outputs (31c, taken back);
       ``--only`` sign-off runs and flat timing
     - +13.9 / 0 (31a)
     - +7.7 (31a)
     - global routes left 516 tracks over on 511 gcell edges; 0 router violations
     - not kept
     - not read
     - ``pcs_top_31_level_branch_tap.rst``
   * - pcs_top 31
     - GDS, ``make`` at commit bbe0c9e (identical to 31a), whole sign-off with --record (SIGNOFF
       OPEN: 27 checks pass; open ir, sdc)
     - +13.9 / 0
     - +7.7 (shift, fast); +14.9 (func, fast)
     - as 31a
     - 6,391 (top cells)
     - not read
     - ``pcs_top_31_level_branch_tap.rst``
   * - pcs_top 31d
     - ``make`` at commit 1c49a74 (run 31's RTL, constraints and flow, six threads), ``--only sdc,ir``
       after the limits changed
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``pcs_top_32_port_defects.rst``
   * - pcs_lane 11a
     - ``make`` at commit bc458c5 (the RTL repairs), whole sign-off (SIGNOFF PASS)
     - +40.0 / 0
     - +5.8 (shift, fast)
     - none; 0 router violations, 0 DRC beyond stock
     - not read
     - not read
     - ``pcs_top_32_port_defects.rst``
   * - pcs_lane 11
     - ``make`` at commit 1c12e7a (delay chain for early offset clusters), whole sign-off with
       --record (SIGNOFF PASS, 27 checks), repeated at commit 9967899 with the same figures
     - +40.0 / 0
     - +28.9 / +10.5 (func); +28.9 / +5.8 (shift)
     - none; 0 router violations, 0 DRC beyond stock
     - 8,635
     - 53,665 synthesized
     - ``pcs_top_32_port_defects.rst``
   * - pcs_top 32a to 32d
     - GDS, ``make`` at commits bc458c5 (32a), 1c12e7a and b5b5408 (32b, 32c), da85a7c (32d);
       ``--only slack``
     - -1.7 / not read (32a, 32d), -2.6 / not read (32b, 32c)
     - +7.5 (32a), +9.4 (32b, 32c), +9.5 (32d)
     - none; 0 router violations
     - not read
     - not read
     - ``pcs_top_32_port_defects.rst``
   * - pcs_top 32e
     - GDS, ``make`` at commit 9967899, whole sign-off with --record (SIGNOFF FAIL: 28 checks pass,
       ir failed while its row was off the pending list)
     - +11.3 / 0
     - +9.5 (shift, fast); +11.9 (func, fast)
     - none; 0 router violations, 0 DRC beyond stock
     - 6,457 (top cells)
     - 30,260 synthesized
     - ``pcs_top_32_port_defects.rst``
   * - pcs_top 32
     - run 32e's layout, rebuilt by ``make`` at eight threads with the same figures, whole sign-off
       with --record and the ir row back on the pending list (SIGNOFF OPEN: 28 checks
       pass; open ir)
     - +11.3 / 0
     - +9.5 (shift, fast); +11.9 (func, fast)
     - none; 0 router violations, 0 DRC beyond stock
     - 6,457 (top cells)
     - 30,260 synthesized
     - ``pcs_top_32_port_defects.rst``
   * - pcs_top 32r
     - run 32's layout, whole sign-off with --record at commit 8fe2bdf, whose top-level testbench
       catches control mutants 92 and 109 (SIGNOFF OPEN: 28 checks pass; open ir; mutants 26 of 30
       and 16 of 20)
     - +11.3 / 0
     - +9.5 (shift, fast); +11.9 (func, fast)
     - as run 32
     - 6,457 (top cells)
     - 30,260 synthesized
     - ``bench_mutants.rst``

Early sign-off
--------------

We run the sign-off command with ``--early`` on each level's placed DEF, and its crossing check
alone (``--only crossings``) on the same DEF, from the layout configurations ``signoff/*.flow.toml``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``--early`` (lock, placement, exceptions, constrained, sdc)
     - Crossings
   * - pcs_lane 03
     - SIGNOFF PARTIAL, 5 of 5 checks pass
     - 11 of 11 items pass
   * - pcs_top 02
     - SIGNOFF PARTIAL, 5 of 5 checks pass
     - 10 of 10 items pass

The early run on the top's synthesized netlist, which CI uses, also gives SIGNOFF PARTIAL (4 checks
pass, placement not applicable). The crossing entries for ``static`` and ``other`` schemes rest on
their reasons alone.

Clean-checkout rehearsal
------------------------

``make signoff`` ran on a fresh clone of commit f43a79e with an empty ``build/`` and an empty HOME, at
eight threads, in 44 min 42 s. It rebuilt both levels from the RTL. Their synthesized netlists, final
netlists and DEFs are identical to the last byte to those of runs pcs_lane 11 and pcs_top 32, the
acceptance reports equal the working copy's line for line but for the checkout and date lines, and
every figure below equals the one that those runs gave:

.. list-table::
   :header-rows: 1

   * - step
     - result on the clean checkout
   * - sign-off command, ``pcs_lane``
     - SIGNOFF PASS, 27 checks pass (setup +40.0 ps, hold +5.8 ps, 29.97 mW)
   * - sign-off command, ``pcs_top``
     - SIGNOFF OPEN, 28 checks pass, open: ir (setup +11.3 ps, hold +9.5 ps, 458.6 mW)
   * - own reports, ``pcs_lane``
     - all pass
   * - own reports, ``pcs_top``
     - skew, offsets, hold cells, SLVT, outline and layers pass; core_clk insertion 721.1 ps, missed
   * - flat timing
     - setup met in both modes and corners, func hold met at both corners (+13.3 ps slow, +1.4 ps
       fast); shift hold missed (-34.3 ps slow, -43.1 ps fast)
   * - scan shift, four-state reset check, decoder latency, static configuration proof
     - 6 and 53 chains shift, no unknown control output in 2,249 cycles, 98 cycles, proof passes
   * - bad inputs of the own checks and of the proof
     - all rejected as they must be; the hand-off load check passes

``make signoff`` ends with an error, because the own checks above miss. The sign-off command's lock
check had nothing to compare in the clone, which stands apart from the specification's lock folder,
and says so (not applicable); in the working copy it passes. The hand-off load check's bad inputs
(``make handoff-bad-input``, not part of ``make signoff``) were run in the working copy on the same
hand-off views and rejected both cases. The top-level testbench changed after this commit (commit
8fe2bdf, two more control mutants caught), which touches no layout. The earlier rehearsals, at
commits 8f24520 (63 minutes), 4197904 (86 minutes) and 8c4d77d (93 minutes), gave the figures of runs
pcs_lane 10 and pcs_top 31, pcs_lane 10 and pcs_top 30, and pcs_lane 09 and pcs_top 15.
