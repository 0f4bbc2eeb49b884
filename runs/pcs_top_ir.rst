pcs_top IR: a supply stack over the SRAMs and a denser M8/M9 mesh
=================================================================

Run pcs_top 08 read 16.5% of static drop on VDD and 15.4% on VSS against the top's 2.0% (the plan,
Power and IR drop). The sign-off command feeds each rail at the 30 modelled bump points of the
integration notes (Power), one 1.6 um square a bump on its M9 strap.

::

   fail drop/VDD: 16.533 % (at most 2), 116 mV at g_lane[7].u_deskew.u_odd.u_macro (746.788, 244.272)
   fail drop/VSS: 15.353 % (at most 2), 107 mV at g_lane[7].u_deskew.u_odd.u_macro (746.788, 244.272)

Where the drop was
------------------

The map of that run is not a hot spot at one SRAM. Every cell of the SRAM band lies 75 to 116 mV below
the supply, while the rows below and between the partitions read 9 to 24 mV. The average drop is 82 mV.

- The load sits in the band. The sign-off command counts each register file's Liberty power (5.1 mW
  for a 64x64 and 6.2 mW for a 128x64 at the workload) and adds the 1.2 and 2.0 mW of the
  specification to it, so the 32 SRAMs draw 232 mW of the 280 mW. The partitions add nothing, since
  their views carry no power.
- With M8 and M9 straps of 1.6 um every 21.6 um, a bump's current runs along its one M9 strap to the
  next M8 strap of its net, up to 13.7 um away. The current report shows 21 mA in such a strap at
  0.25 ohm/um, about 70 mV before the current reaches the mesh.
- The top grid's M6 does run over the SRAMs, but each net has an M7 strap only every 21.6 um, often
  none over the macro, so the SRAM current also crosses the M6 straps sideways.

The earlier grid with M6 straps of the SRAM's own (commit 6006043) cut the top grid's M6 over the macro
and reached M7 only where a top-grid M7 strap crossed the macro. Rebuilt on one of our clock-tree
databases it reads 43.8%, worst at lane 5's odd delay buffer, which has no M7 strap of either net
within its halo.

Attempts
--------

We measured each grid with OpenROAD's ``analyze_power_grid`` on one clock-tree database, fed at the same
30 points per rail, with the instance power of run 08. This reads 15.9% where the sign-off command read
16.5% on the routed layout. Each row keeps the changes above it.

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - Grid
     - VDD drop
     - Worst at
   * - run 08
     - 15.93%
     - every SRAM and the band's logic
   * - M8 2 um wide every 6 um, each pair straddling a bump row
     - 7.06%
     - the band
   * - M9 pairs every 5.4 um, keeping the bump straps
     - 5.43%
     - logic beside the halo of lane 2's delay buffer (38.0 mV)
   * - three M7 pairs of the SRAM's own, tied to M6 and M8
     - 5.24%
     - the same cells (36.7 mV)
   * - top M5 straps every 5.4 um instead of 10.8 um
     - 3.40%
     - lane 7's odd deskew SRAM (23.8 mV)
   * - M6 of the SRAM's own every 2.7 um (kept)
     - 3.21%
     - the same SRAM (22.5 mV)
   * - top M7 every 5.4 um instead of 21.6 um (not kept)
     - 2.94%
     - the same SRAM (20.6 mV)
   * - top M6 every 2.7 um as well (not kept)
     - 2.88%
     - the same SRAM (20.2 mV)

The cells beside the halo (clock buffers and repeaters of the delay-buffer reads at about (221, 224)
um) sat in rows that begin 5 um from the macro, 8 um from the nearest top M5 strap, and lost 22 mV in
the M1 and M2 rails alone. Halving the M5 pitch cleared them. The last two rows would take a further
18% of the M7 tracks and 13% of the M6 tracks over the whole die for 2 mV, so they were not kept.

What is left
------------

With M8, V8 and M9 made ideal, the kept grid reads 0.53% (3.7 mV at the worst SRAM). The stack from an
SRAM's M4 pins to M8 is therefore no longer the problem. The other 19 mV is the spread of each bump's
current from its 1.6 um point through M8 and M9, and both layers are at their rule limits: 2 um of
width on M8, 1 um between straps as long as the die, and M9 pairs that must keep the bump straps at
5.08 and 7.68 um plus multiples of 21.6 um. The worst SRAM sits at the east edge, where all of
its bumps lie on one side (the nearest VDD bump is 43 um away).

Two changes outside the grid were measured on the clock-tree database of the kept grid, and neither
was made:

- Feeding each bump over a 16 um pad on the same M9 straps, in place of the 1.6 um point: 1.98%.
  The point model is conservative, since a real bump pad joins every M9 strap of its net beneath it.
- SRAM power at the specification's 2.0 and 1.2 mW without the Liberty power: 0.87%.

Result
------

The kept grid was built by the flow in a work folder of its own from the floorplan on, routed (no
router violation), and judged by the sign-off command's IR check on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 08
     - This grid
     - Worst at
   * - VDD
     - 16.53% (116 mV)
     - 3.34% (23.4 mV)
     - ``g_lane[7].u_deskew.u_odd.u_macro``
   * - VSS
     - 15.35% (107 mV)
     - 2.88% (20.1 mV)
     - clock delay cells of lane 3's odd delay buffer, beside its halo at (351.7, 224.1) um

Before the check, ``global_connect`` was run on the routed database once more: the clock stage of
that flow had left 1,308 of its buffers on no supply net, and the check refuses a layout whose cells
it cannot count.

The top's limit of 2.0% is still missed, and the item stays in the pending list.

Checks and cost
---------------

- The router reports no violation, and the sign-off command's grid (7 of 7) and routing (5 of 5)
  checks pass on the routed DEF. The layout check (``scripts/check_layout.py``) finds supply wires
  only on the planned layers.
- We traced every V5, V6 and V7 cut of the grid in the routed DEF: none lies closer to another than
  the deck allows (33, 45 and 45 nm). The same trace of commit 6006043's grid, with the top grid's
  M6-M7 cut pitch over the macros, finds the 704 pairs that the router had reported.
- The DRC deck was not run on this layout, because the top was not taken to its final stage and GDS.
  The M8 and M9 widths (2 um and 1.6 um) and the 1 um spacing are the deck's limits as read from it,
  and the routing check, which holds fixed wires to the technology LEF, passes the 2 um M8 width.

A second top was built with run 08's grid from the same netlist and views, 50 minutes later, so the
clock stage may differ between the two. Both routed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 grid
     - This grid
   * - global route overflow, edges (of which M6)
     - 345 (226)
     - 617 (426)
   * - global route resource on M5 and M7 (millions)
     - 2.91, 4.02
     - 2.80, 3.95
   * - global route wire length
     - 1.260 m
     - 1.298 m
   * - grid, global route, detailed route (4 threads)
     - 2 s, 5:39, 1:07
     - 2 s, 4:04, 2:13
   * - resistors in the sign-off IR solve of VDD
     - 2.63 million (run 08)
     - 3.25 million

The sign-off IR check took 26 minutes with its power run, against 25 in run 08.

pcs_top 09, power and IR only, pad feed model
=============================================

The whole run pcs_top 09 read 5.95% on VDD and 5.79% on VSS against 2.0%, with one 1.6 um feed point a
bump. Its load had grown from about 280 to 501.5 mW, because each partition now counts with the
27.53 mW of its own sign-off run, drawn at its M5 supply pins. We changed only the feed model: each bump
is now a 16 um pad, and every M9 strap of its net that lies whole beneath it is fed at five points
3.6 um apart along the pad (15 points a bump, 10 in the west column). The bump positions are unchanged.
Every one of the 435 VDD and 440 VSS points lies on an M9 strap of its own net in the routed DEF.

We ran ``signoff run signoff/pcs_top.toml --only power,ir`` on the routed layout of run pcs_top 09 (a
byte-identical copy of its DEF, given with ``-D layout``), on 4 cores:

::

   PASS  power        14 of 14 items passed, 545 s
   OPEN  ir           0 of 2 items passed, 1424 s
           fail drop/VDD: 4.6047 % (at most 2), 32.2 mV at g_lane[1].u_lane (140.262, 95.58)
           fail drop/VSS: 4.6304 % (at most 2), 32.4 mV at g_lane[7].u_lane (718.374, 95.58)
           note: static, with ideal supplies: VDD at the 435 points of power.sources; VSS at the 440 points of power.sources

Where the drop is
-----------------

We read the worst pin of each kind from the voltage maps of both runs.

.. list-table::
   :header-rows: 1

   * - Pins
     - Point feed, VDD / VSS
     - Pad feed, VDD / VSS
   * - partition supply pins
     - 41.7 / 40.5 mV
     - 32.2 / 32.4 mV
   * - register files
     - 26.9 / 23.5 mV
     - 15.3 / 14.3 mV
   * - the top's own cells
     - 25.9 / 24.7 mV
     - 16.0 / 15.8 mV
   * - figure
     - 5.95% / 5.79%
     - 4.60% / 4.63%

The pad feed took 8 to 12 mV off every kind of pin, which was the spread from the single point. What is left
at the partitions is not in the top's grid. The solver joins a partition's current to each supply pin
shape at one point, the middle of the shape (y = 95.58 um for every lane). The whole lane current of
39 mA a rail therefore runs along the partition's own 0.12 um M5 straps (3.9 ohm/um) and through their
two-cut V5 vias near the middle, and the current map shows every strap's current growing towards
mid-height. In the partition's own run the same straps are fed over their full length, so this metal is
counted once there (0.38%) and again here.

The top's cells and register files read 15.3 to 16.0 mV. The worst are the clock delay cells of lane 4's
even delay buffer at (413.2, 223.8) um and lane 7's odd deskew file at the east edge (746.8, 244.3) um,
where the band's current spreads from the bumps through M8 and M9, as in the earlier grid work. Over the
partitions the top grid itself loses only 4 to 7 mV (third row of the table below).

Measurements
------------

We solved the same routed DEF with the same feed points in our own sessions, with OpenROAD's
``analyze_power_grid``, the kit's resistances and the instance powers of run pcs_top 09. This solve
gives the sign-off figures (4.60% and 4.63%, 32.2 and 32.4 mV at the same pins). Each change below was made on a copy and is not a
sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - Change
     - VDD
     - VSS
     - Worst pins
   * - none (as the check reads the load)
     - 4.60%
     - 4.63%
     - partitions
   * - register files at exactly 2.0 and 1.2 mW, without their Liberty power
     - 4.55%
     - 4.57%
     - partitions (31.8 mV), cells 11.1 mV
   * - partition pins written as one piece per top M6 crossing
     - 2.30%
     - 2.27%
     - cells and files (16.1 mV), partitions 6.9 mV
   * - both of the above
     - 1.64%
     - 1.65%
     - cells (11.5 mV)
   * - an M6 pair across each partition at its mid-height, 0.192 um either side
     - 3.44%
     - 3.42%
     - partitions (24.1 mV)

The third row splits each M5 strap of a copy of the partition's abstract into abutting pieces of 5.4 um,
each centred on a top M6 crossing. The metal is the same, but the solver then joins the lane current at
every crossing, as the partition's rails draw it. The partition pins fall from 32.2 to 6.9 mV, which
confirms that the rest of their drop lies in the partition's straps. The last row brings a via to each
strap's middle, but its two V5 cuts (5.9 ohm) still carry up to 2.5 mA each, so the grid alone cannot
remove the effect, and we would not change the grid for it.

The check counts each register file at its Liberty power (6.21 mW for a 128x64 file and 5.12 to
5.13 mW for a 64x64 file at the workload, from 1.345 pJ on each clock edge) plus the limits' 2.0 and
1.2 mW, 232.6 mW for the 32 files. The requirement assumes 51.2 mW. With the files at that figure the
top's own cells fall from 16.0 to 11.1 mV, and with the partitions' current joined at every crossing as
well, both rails read under 2.0%.

The place-and-route tool's own solver, run on the same inputs, read 2.21% and 2.64% (1.73% and 1.99% with the
specification's file power), with the partition pins at 9 to 11 mV: it joins a partition's current
differently from the sign-off solver, so we give its figures only for the record.

What was not run
----------------

- No other check of the sign-off command was run. The layout, grid and flow are unchanged, so the grid,
  routing and DRC results of run pcs_top 09 stand.
- The three changed solves above are our own and are not sign-off results. The split abstract and the
  mid-height M6 pair were never built into a layout.
