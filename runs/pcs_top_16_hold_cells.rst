pcs_top 16 to 30: the top's branch trim, hold cells and the last misses
=======================================================================

Run pcs_top 15 left the top with three own reports missing besides the sign-off command's ir and sdc
rows: core_clk insertion 794.0 ps (limit 595), core_clk skew 101.5 ps (limit 100) and hold cells at
25.53% of the cell area (limit 10%). Flat timing missed func setup by 86.8 ps. These runs read where
each came from and fixed them at the cause. Runs 16, 18 to 22 start from the placement of an earlier
run and were made at eight threads in folders of their own; their figures below come from the
project's own reports (``make clock-report-top offsets-report-top hold-report-top``) on their final
databases, with the partition's views of run pcs_lane 09. The sign-off command judged runs 22, 29 and 30
whole, and runs 26, 27 and 30 in part (``--only``, with ``-D layout=`` naming their DEF).

Where the skew and the insertion came from
------------------------------------------

Read with the extracted wires of run 15 at the slow corner, the top's 6,423 registers arrived within
50 ps of each other (744 to 794 ps, mean 769.6 ps), and the partition pins at 424.8 to 439.5 ps,
which with the partition's own tree (267.6 to 288.4 ps, mean 280.3 ps) put the partition registers
at 692 to 728 ps. The top's registers were thus about 59 ps later than the partitions', and the
skew (101.5 ps) was that gap plus the top's own spread.

The gap came from the trim after global routing (``flow/scripts/clock_trim.tcl``). The three
estimates of the same branches read:

.. list-table::
   :header-rows: 1

   * - reading (run 15)
     - top registers, mean (ps)
     - partition pins (ps)
     - top registers less partition pins
   * - placement estimates, after the tree
     - 664.9
     - 393.9 to 395.0
     - 270.4
   * - global routes, before the trim
     - 673.3
     - 439.8 to 446.9
     - 229.5
   * - extracted routed layout, less the trim's 64 ps
     - 705.6
     - 424.8 to 439.5
     - 274.6

The global routes read the partition pins 45 to 52 ps late, and the trim delayed the top's branch
by 64 ps to meet them. Placement estimates read both branches about 36 to 40 ps early, but the gap
between them within 4 ps. The trim now measures the branches with placement estimates; the SRAM
offset pins are still measured and trimmed on the global routes, against the mean of every sink as
the global routes read it with the trim's moves.

Where the hold cells came from
------------------------------

On run 15, 12,744 of the top's hold cells stood between one scan flop's output and the next one's
scan input, before 6,728 scan inputs, although on the clock-tree database before repair only 60 of
7,123 scan inputs missed hold at the fast corner (flow constraints, placement estimates). Repaired
once more on that database, the stage's hold repair put cells before 530 scan inputs, 445 of which
had met hold by 10 to 20 ps: by default the router's hold repair also pads ends that meet the margin
narrowly. With the option that pads only the ends that miss (``tools/pnr_hold_repair.tcl``) it put
cells before the 34 that missed, and 2,533 cells in all instead of 3,264.

Read with the extracted wires of run 17 in both modes and at both corners, the hold cells still lay
on paths with room to spare: of one cell in ten (729 cells), 29 lay on paths that met hold by 10 to
20 ps, 92 by 20 to 30 ps, 173 by 30 to 40 ps, 243 by 40 to 50 ps, 142 by 50 to 60 ps and 49 by more.
The clock-tree stage pads on placement estimates, which read hold worse: client_tx_data_3[17] read
-53.3 ps there against a register 59 ps later than its reference register and got six cells; the
routed layout put the two 32 ps apart and the input met by 67.4 ps with the six. A step on the
routed database (``flow/scripts/hold_trim.tcl``) now takes cells out of each chain, the last first,
while every path through the chain keeps 15 ps of hold slack in both modes and at both corners, and
the routed repair mends what then misses.

Last, about 3,800 HB1xp67 delay cells that the hold report counts stood on functional paths: the
setup repair in the placement hook, a stage where the flow sets no don't-use list, had taken 7,300
of them as buffers. Both hooks that repair now set the flow's don't-use list, and the delay cells
(HB1xp67 to HB4xp67) are open to hold repair alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change (each on top of the one before unless said)
     - hold cells in: tree stage / global route / routed (trim out)
     - core_clk insertion, skew (slow, ps)
     - SRAM offsets, worst error (slow, ps)
     - hold share
   * - 15
     - (reference)
     - 6,223 / 10,796 / at least 8,284 (log since replaced)
     - 794.0, 101.5
     - 19.7
     - 25.53%
   * - 16
     - from run 15's placement: hold repair of misses only; branch trim on placement estimates
     - 5,322 / 1,371 / 272
     - 729.9, 52.7
     - 17.4
     - 11.51%
   * - 17
     - new synthesis with the configuration pins' two-cycle paths (below)
     - 6,036 / 1,051 / 206
     - 746.3, 57.6
     - 13.8
     - 12.00%
   * - 18
     - run 17 without hold repair at the tree stage
     - 194 / 6,734 / 210
     - 744.1, 56.5
     - 13.9
     - 12.33%
   * - 19
     - run 17 with hold repaired at the tree stage only below -25 ps
     - 3,850 / 2,177 / 232
     - 749.6, 49.1
     - 16.8
     - 11.35%, routed setup -6.5 ps left
   * - 20
     - run 17's routed layout, hold cells taken back before the routed repair
     - 6,036 / 1,051 / 207 (1,534 out)
     - 746.3, 57.6
     - 13.8
     - 10.34% (221 um2 of it HB1xp67 buffers)
   * - 21
     - run 17's placement with the don't-use list in the placement and final hooks
     - 6,602 / 3,060 / 680 (2,432 out)
     - 724.2, 52.0
     - 14.3
     - 10.37% (all BUFx2 and BUFx4)
   * - 22
     - run 21 with the delay cells open to hold repair alone
     - 3,499 / 2,715 / 349 (1,667 out)
     - 723.3, 48.6
     - 13.8
     - 6.51%

Runs 18 and 19 decided against moving hold repair away from the tree stage: the global routes read
the partition pins late (above), so hold repair there pads the paths into the partitions instead.
The routed repair of run 22 started from setup -64.1 ps (the delay cells are slow at the slow
corner) and ended at 0.0 ps and hold +4.5 ps by its own reading.

Configuration pins
------------------

Flat timing of runs pcs_lane 09 and pcs_top 15 missed func setup by 86.8 ps from
u_top_regs.cfg_mode_128[0] into lane 0's Chien-Forney registers. The partition allows its cfg_*
pins two core cycles and closes its own paths with an input budget of 250 ps; its timing view gives
each pin the setup of its single-cycle core_clk paths (about 870 to 960 ps at the slow corner). The
top had bounded only the wire, by two rx periods, and that bound outranked the view's check: the top
delivered the bit 644 ps after the mean clock. The top now states the partition's two cycles at the
pins (``constraints/pcs_top.crossings.sdc``), which needed a new synthesis (run 17).

Run 22 under the sign-off command
---------------------------------

``make pcs_top-finish`` at commit f017aa5 rebuilt run 22 from synthesis with an identical netlist
and DEF, and the whole sign-off run (``--record``) gave SIGNOFF FAIL: 22 checks passed; open ir and
sdc (pending); failed:

- drc: 490 and 49 markers of the well width rules, and lvs: 59 n-wells that reach no tap. The cells
  that the hold step took out left gaps in their rows, which nothing filled: the flow passes its
  fill cells to the routing stage alone, so the step's own filler call was skipped. Both steps now
  fill every gap with the flow's fill cells, passed to the final stage as ``FINISH_FILL_CELLS``.
- exceptions: the sign-off command read the two-cycle path ``-to`` the partitions' cfg pins alone as
  a blanket over core_clk, and a bound ``-through`` those pins to the receive clocks matched no path,
  since the pins end those checks. Both now start at the configuration registers
  (``-from [get_cells u_top_regs.cfg_*]``), which needed a new synthesis (run 23).
- clocks: in shift the APB port registers came 342.8 ps after the mean scan arrival (limit 250 ps).
  Their alignment is built on apb_clk, but in shift the APB mux took scan_clk through the builder's
  tree of the far muxes. The APB mux now takes scan_clk from the core mux's short branch.
- slack: setup -2.4 ps at one endpoint, from a partition's txd_rd_ptr into a distributor's
  enc_out_ready register, and hold -0.03 ps at one SRAM read-enable pin at the fast corner.

The last misses
---------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 23
     - new synthesis with the exceptions from the configuration registers; routed repair margins
       10 ps (setup) and 8 ps (hold)
     - routed repair stopped at -13.3 ps, enc_out_ready
   * - 24, 25
     - run 23's routed layout, margins 10 / 4 and 15 / 4 ps
     - the same -13.3 ps
   * - 26
     - from run 23's placement: the APB mux on the short scan branch, gaps filled, the routed repair
       asked for every gain
     - sign-off setup -8.5 ps (the same path); hold cells 3.37%, skew 65.8 ps, SRAM offsets 21.0 ps
       off (limit 20)
   * - 27
     - an offset row for the distributors' enc_out_ready registers (+30 ps), the SRAM trim aimed
       5 ps early, every gain no longer asked
     - sign-off setup met, hold -3.9 ps (shift, fast, two partition cfg pins); offsets 24.2 ps early
   * - 28
     - run 27's routed layout: the offset pins trimmed again on the routed layout by threshold
       voltage alone (``flow/scripts/offset_trim.tcl``), hold margin 8 ps
     - own reports: skew 64.5 ps, SRAM offsets within 3.9 ps, hold cells 3.46%; the machine that held
       it stopped before its sign-off run ended, and its files were lost
   * - 29
     - ``make`` at commit ad204dc from synthesis (runs 23 to 28 together; the global-route trim aimed
       at the targets again)
     - whole sign-off: hold -2.8 ps (shift, fast, two cfg pins of lane 3), all else as below
   * - 30
     - run 29's routed layout, hold margin of the routed repair 16 ps
     - ``--only slack``: setup +9.3 ps, hold +6.7 ps; whole sign-off below

On the routed layout of run 27, read as the offset report reads it, the trim changed 68 cells and
left the four rows within 3.9 ps of their targets (the report: -3.9, -3.9, -3.7, +3.3 ps), where the
global-route trim had left them 12.3 to 24.2 ps off.

The enc_out_ready row: the partitions' txd_rd_ptr outputs leave about 650 ps after the partition's
clock pin (inside the partition's own 250 ps output budget) and reach the register through ten
levels of the distributor's logic. With the branches balanced, the path lost the 64 ps by which run
15 had the top's registers late. The register's outputs go to the partitions' enc_out_ready pins
with at least 95 ps of setup slack (run 26), and its inputs met hold by at least 20 ps.

Run 29 under the sign-off command
---------------------------------

``make`` at commit ad204dc rebuilt the top from synthesis with runs 23 to 28 together. The whole
sign-off run (``--record``) gave SIGNOFF FAIL with 26 checks passing, ir and sdc open (pending) and one
item failing: hold in shift at the fast corner, -2.84 ps from ``u_top_regs.cfg_marker_period[6]`` to
lane 3's cfg_marker_period[6] pin (and -0.97 ps at bit 5). DRC (478 of 2,387 windows), LVS, clocks
and exceptions, which had failed on run 22, passed. The router's routed repair had ended at setup
+12.6 ps and hold +8.0 ps by its own reading.

Read by the router's timer with the sign-off command's fast-corner SPEF, the path missed by 2.47 ps;
with the router's own extraction of the same layout it met by more than 8.4 ps and was not among the
worst three. The two extractions differ on the long clock wires:

.. list-table::
   :header-rows: 1

   * - point on the path (fast corner, shift)
     - router's extraction (ps)
     - sign-off command's SPEF (ps)
   * - scan_clk branch buffer into the core mux
     - 23.7
     - 28.8
   * - launching register's clock pin (top branch)
     - 408.2
     - 417.0
   * - lane 3's core_clk pin (partition branch)
     - 342.1
     - 359.9

The partition branch crosses about 400 um on the upper layers to lane 3, and the sign-off extraction
reads it 17.8 ps slower, the top branch 8.8 ps slower: the path lost 10.8 ps between the two readings.
Setting the kit's via resistances on the cut layers before the router's extraction, as the sign-off
command does, changed nothing in its reading. The routed repair's hold margin is now 16 ps
(``flow/pcs_top/config.mk``).

Run 30
------

Run 29's routed layout with a hold margin of 16 ps in the routed repair (setup margin 10 ps): the
repair ended at setup +10.6 ps and hold +16.2 ps by its own reading, and the sign-off command's slack
check (``--only slack``) read setup +9.3 ps and hold +6.7 ps; clocks and electrical passed. A copy with
20 ps kept by the hold trim as well gave 3.93% of hold cells against 3.74%, and was not taken.
``make`` at commit 1dd4021 then rebuilt the top from synthesis with the same netlist, the same routed
database as run 29 and a final DEF and netlist byte-identical to that copy. The partition, rebuilt at
the same commit, has the same final netlist and DEF as at commit ad204dc.

The whole sign-off run (``--record``) on run 30 gave SIGNOFF OPEN: 27 checks pass, ir and sdc open with
the figures of the pending list (static drop 4.88% and 4.91%; the pma_tx_data outputs' shift budget).

::

   PASS  slack        42 of 42 items passed, 624 s
   PASS  clocks       13 of 13 items passed, 2197 s
   PASS  exceptions   3 of 3 items passed, 2198 s
   PASS  drc          3 of 3 items passed, 2824 s
   PASS  lvs          7 of 7 items passed, 1303 s
   figures: ... cell_area_um2=6372.3 ... power_mw=503.08 period_ns=0.8888 setup_slack_ns=0.009257
            hold_slack_ns=0.006675 timed_endpoints=42436 exceptions=27 ...
   SIGNOFF OPEN pcs_top (not signed off): 27 passed; open: ir, sdc

Own reports on run 30 (slow corner judged, fast reported): core_clk insertion 633.2 to 752.4 ps (fast
411.5 to 504.5), skew 64.2 ps (fast 86.1); SRAM offset rows built at -80.6, -80.5 and -80.9 ps with
errors +3.9, +4.0 and -4.0 ps (fast 28.5, 27.9, 22.2); the enc_out_ready row at +31.6 ps, error +3.5 ps
(fast -8.1 ps, error -42.2); hold cells 3.74% of the cell area; SLVT 11.94%; outline, channels and
layers as planned.

Static configuration
--------------------

The sign-off command's exceptions check lists the two-cycle path and the hold exception on the
configuration pins as needing the project's proof. ``tests/formal/top_regs_cfg_static.sv`` proves, with
every input of ``top_regs`` free (``make formal-cfg``, about two and a half minutes), that a group's
cfg_mode_128 and cfg_marker_period change only in a cycle after one in which the group reset or the
core reset was 1, and that grp_rst stays 1 for 60 cycles from the change. A copy in which a register
write changes the bits without starting the group reset fails it within two seconds
(``make formal-cfg-bad-input``); both run in CI. The partition registers grp_rst once and resets its
units with the registered copy, so they are in reset from the cycle of a change on; that every reader
of the pins in the partition takes that reset is read from the RTL, not proven.

Still open
----------

core_clk insertion: 752.4 ps on run 30 against 595 ps (723.3 ps on run 22, the best). The partition
pins are reached after about 437 ps: the core_clk pin stands at the west edge, 810 um from lane 7's
pin, the top's domain mux (an OA222 cell) takes 67 ps at the slow corner, and the builder's tree for
the eight pins runs out to the middle of the die and back (nine stages to lane 0 at x = 40 um, whose
path passes x = 395 um). The partition's own tree takes up to 288 ps, of which 42 ps in the gated
branches' ICG cells. With the branches balanced, the top's registers end there too.
