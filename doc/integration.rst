==============================
Kamnik-PCS integration notes
==============================

``pcs_top`` is an eight-lane Fibre Channel PCS with RS-FEC, a 765 x 306 um block in ASAP7 that holds eight
copies of the lane partition ``pcs_lane`` in a row along its south edge and the 32 deskew and
delay-buffer register files in a band along its north edge. The switch places it eight times. These notes
give what the chip team needs to place, clock, reset, test and power it. The ports and registers are
specified in Kamnik-PCS ports and registers, and the floorplan and clocking in Kamnik-PCS specification.

The design is not signed off. The open items, each with its figure, stand in the pending list of the
sign-off configuration and in the README's table of targets. Figures below that come from the current
build are marked as estimates, with the run they come from.


Hand-off views
==============

``make handoff`` (also the default goal) builds both levels from the checkout and writes the views of one
build into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - contents
   * - ``pcs_top/pcs_top.gds``
     - the top with the partition's layout merged into every copy. The register files are empty cells,
       to be replaced by the chip's own memories
   * - ``pcs_top/pcs_top.v``
     - the routed netlist, with the partition copies and the register files as cells
   * - ``pcs_top/pcs_top_slow.spef``, ``pcs_top_fast.spef``
     - parasitics of the top's own nets at each corner
   * - ``pcs_lane/pcs_lane.gds``, ``pcs_lane.v``, ``pcs_lane_slow.spef``, ``pcs_lane_fast.spef``
     - the routed partition, for flat analysis
   * - ``pcs_lane/pcs_lane.lef``
     - the partition's abstract
   * - ``pcs_lane/pcs_lane_slow.lib``, ``pcs_lane_typical.lib``, ``pcs_lane_fast.lib``
     - the partition's timing views, each corner written in a session of its own from the routed
       partition with its clock tree, and from constraints without driving cells
   * - ``constraints/``
     - ``pcs_top.func.sdc`` and ``pcs_top.shift.sdc``, ``pcs_lane.func.sdc`` and ``pcs_lane.shift.sdc``,
       the files that they read, and the scheduled clock-offset table
   * - ``reports/``
     - the acceptance reports: clock insertion and skew, scheduled clock offsets, hold-buffer area and
       decoder latency
   * - ``LOAD.txt``
     - what the load check below read from each file, and what it found

The SPEF files are written by the router's extraction from each level's final database, once per
corner. The kit's extraction rules hold a single process corner, so the slow and fast files carry the
same resistance and capacitance, and the corners differ only in their Liberty views.

The SDC files count the port budgets from the mean clock arrival at the level's own registers, which
they take from the layout as it is read, through ``at_mean_arrival`` of the sign-off installation
(``/opt/signoff/sdc.tcl``). A chip flow without it must replace each ``at_mean_arrival CLOCK`` with the
clock and a reference pin or latency of its own.

Load check
----------

The hand-off ends by loading every view once, as chip integration would, and fails on anything missing
or unreadable.

- The top's netlist is linked by the timer with the partition's LEF and Liberty of each corner and the
  kit's cells and register files, its SPEF of that corner is read, and each mode's SDC is read after it.
  The partition's netlist is loaded the same way with its own SPEF. The check counts the timing
  endpoints and the drivers left without parasitics, and fails on a driver of a loaded net without them.
- Both GDS files are opened with KLayout. The top cell of each must carry the level's name, the
  partition's outline must equal its LEF size, the top must hold eight partition copies with the same
  layout as ``pcs_lane.gds`` and 16 of each register file, the partition must have no shape above M5, the
  top must have M8 and M9 shapes and M9 supply pins, and every layer must be one of the kit's. The
  placement blockages of the channels, which the GDS merge writes on layer 31/0, are listed as such.

``make handoff-check`` runs the check alone, and ``make handoff-bad-input`` shows it failing on the cases
in ``tests/cases`` (a hand-off folder without the partition's fast Liberty, and a top GDS whose top cell
is the partition).


Floorplan and pins
==================

The die is 765.0 x 306.0 um. The partitions stand in R0 at a pitch of 96.4 um (86.4 um wide with 10 um
channels), lane N at x = 1.9 + 96.4·N um. Signals route on M1 to M7, and M8 and M9 carry only the supply
mesh.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - edge
     - pins
     - layers
     - place
   * - south
     - ``pma_rx_data_N``, ``pma_tx_data_N``, ``serdes_*_N``, ``rx_clk_N``, ``rx_rst_n_N``
     - M5, M7
     - under lane N
   * - south
     - ``tx_clk_Q``, ``tx_rst_n_Q``
     - M5, M7
     - under lane 4Q
   * - north
     - ``client_rx_*_N``, ``client_tx_*_N``
     - M5, M7
     - above lane N
   * - west
     - ``core_clk``
     - M6
     - north-west corner, y = 294.0 um
   * - west
     - ``apb_*``, ``core_rst_n``, ``apb_clk``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M4, M6
     - APB at y = 185 to 195 um, the rest spread along the edge
   * - die
     - ``VDD``, ``VSS``
     - M9
     - straps across the die (Power)

Pin positions inside each group are set by the pin placer and can move between builds. The hand-off
has no LEF abstract or timing view of the top itself, so the chip's floorplan takes the pins from the
top's GDS, and its timing loads the top's netlist with the partition's views.


Clocks
======

Every functional clock is asynchronous to the others. In each domain a buffer and a clock mux sit at the
clock pin, and in shift mode the mux selects ``scan_clk``. The tables give the insertion from each clock
pin to every flop, register file and partition register at both corners, where a partition register
counts with the partition's own tree. The chip's tree must be balanced to these pins with the figures
below as the block's own insertion.

Each clock that reaches partition pins is split below its mux into a partition branch and a top
branch. The top branch of ``core_clk`` is delayed at its root so that the top's registers arrive with
the partitions' registers (partition pin plus the partition's own insertion), and ``apb_clk`` is
delayed to the same point so that the APB port registers sit with the rest in shift.

In shift the core mux takes ``scan_clk`` on a short branch of its own from the pin. The other muxes
and the partitions' ``scan_clk`` pins hang on a tree of their own, and chains at the receive and
transmit muxes' scan inputs and at each partition's ``scan_clk`` pin bring every partition clock pin
to the arrival of the latest partition ``core_clk`` pin. A partition's registers take ``scan_clk``
from its own ``scan_clk`` pin in shift, while its timing views clock them from its functional clock
pins, so both must arrive together. These chains do not act in functional mode.

Estimates from the routed layout of run pcs_top 32 (commit 9967899), read with extracted wires, late
arrival with 5% OCV; they rest on the partition's abstract and the typical-only register-file views.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - clock
     - pin
     - slow, ps
     - skew slow, ps
     - fast, ps
     - skew fast, ps
   * - ``core_clk``
     - west, north-west corner
     - 603 to 721
     - 61
     - 390 to 518
     - 105
   * - ``rx_clk_N``
     - south, under lane N
     - 286 to 422
     - 20 to 52
     - 178 to 284
     - 12 to 43
   * - ``tx_clk_Q``
     - south, under lane 4Q
     - 363 to 378
     - 9 to 10
     - 232 to 246
     - 8 to 9
   * - ``apb_clk``
     - west
     - 697 to 740
     - 43
     - 398 to 442
     - 44
   * - ``scan_clk``
     - west
     - not reported
     -
     - not reported
     -

Inside the partition, from its own pins, the insertion is 206 to 293 ps for ``core_clk``, 176 to 187 ps
for ``rx_clk`` and 161 to 169 ps for ``tx_clk`` at the slow corner (run pcs_lane 11). The specification
limits insertion to 595 ps and skew outside the scheduled offsets to 100 ps: ``core_clk`` misses the
insertion limit by 126 ps at the top, as the pending list says, and meets the skew limit at the slow
corner.

Scheduled offsets
-----------------

The offsets stand in ``constraints/clock_offsets.csv`` with their reasons. Each is counted from the mean
arrival of the clock's sinks without an offset and must be met within 20 ps at the slow corner; the fast
corner's figures are reported beside them. Estimates from the same layouts (the built offset is the
mean of the row's pins, the error that of its worst pin):

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 22 22

   * - level
     - sinks
     - target, ps
     - built slow, ps (error)
     - built fast, ps (error)
   * - ``pcs_lane``
     - solver broadcast registers (``u_decoder.u_kes.discrepancy``)
     - -60
     - -64.4 (-7.4)
     - -40.8 (19.7)
   * - ``pcs_lane``
     - encoder input registers (``u_marker_insert.msg_data``)
     - -40
     - -46.7 (-10.2)
     - -25.6 (17.7)
   * - ``pcs_top``
     - delay-buffer register files, read clocks
     - -80
     - -80.0 (3.9)
     - -67.4 (24.7)
   * - ``pcs_top``
     - delay-buffer register files, write clocks
     - -80
     - -79.9 (4.0)
     - -67.3 (24.8)
   * - ``pcs_top``
     - deskew register files, read clocks
     - -80
     - -80.0 (-3.8)
     - -68.4 (23.6)
   * - ``pcs_top``
     - distributor ready registers (``u_distributor.enc_out_ready``)
     - +30
     - +31.0 (3.4)
     - -12.7 (-51.0)

A built offset shrinks at the fast corner, because it is built from cell and wire delays that all
shrink. No offset reaches outside the block: the chip sees only the insertion above.


Port budgets
============

Minimum input and output delays are 0 ps. Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 28

   * - ports
     - clock
     - input max
     - output max
     - counted from
   * - ``pma_rx_data_N``
     - ``rx_clk_N``
     - 620 ps
     -
     - mean arrival at the top's ``rx_clk_N`` registers
   * - ``pma_tx_data_N``
     - ``tx_clk_Q``, Q = N / 4
     -
     - 620 ps
     - the edge at the ``tx_clk_Q`` pin, because no register of the top's own is on that clock
   * - client ports
     - ``core_clk``
     - 400 ps
     - 445 ps
     - mean arrival at the top's ``core_clk`` registers
   * - ``serdes_rate_N``, ``serdes_eq_N``
     - ``core_clk``
     -
     - 300 ps
     - as the client ports. ``serdes_rate_N`` is static while the SerDes uses it. ``serdes_eq_N``
       changes on a ``LANE_CTRL`` write, so the SerDes must capture it as one word and not bit by bit
   * - ``apb_*``
     - ``apb_clk``
     - 4.5 ns
     - 5 ns
     - mean arrival at the top's ``apb_clk`` registers
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` in shift mode
     - 1.5 ns
     - 1.5 ns
     - mean arrival at the ``scan_clk`` registers. In functional mode only their hold is timed
   * - resets, ``serdes_sig_det_N``, ``serdes_adapt_done_N``
     - none
     - 888.8 ps, 5 ns in shift
     -
     - the pin, as a bound on the wire to the synchronizer

Each client port register sits at its pin, and the plan clocks it within 30 ps of the mean arrival. The
last judged run had port registers up to 88 ps from it (pcs_top 08, pending list), so a budget counted
from the mean is optimistic for the registers furthest from it.


Resets
======

The four reset pins (``core_rst_n``, ``apb_rst_n``, ``rx_rst_n_N``, ``tx_rst_n_Q``) are asynchronous and
active low. Each is released through a synchronizer in its own domain, and the logic behind it is reset
synchronously, so its clock must run for the reset to take effect. Any width and any order of release
work. A domain whose clock is stopped stays in reset, or keeps its crossings closed, until the clock
returns.

At power-up we expect all four to be held low while the clocks start, then released in any order. After
the core reset both groups run their group reset sequence at 64GFC with M = 5: the group reset lasts 64
``core_clk`` cycles, each lane's transmitter is released 256 cycles after it, and each lane's receiver
once its own ``serdes_sig_det_N`` and ``serdes_adapt_done_N`` are both 1. Software may start once an APB
read of ``ID`` returns without pslverr.

A reset of one domain alone flushes every crossing that touches it, and no port takes a transfer while
the logic behind it is in reset or flushing. In short:

- a core reset closes every client port, answers every APB access with pslverr, zeroes
  ``pma_tx_data_N``, and clears the registers
- an rx lane reset costs lane N its lock, completes its codeword in progress with zeros, and at 128GFC
  stops its group's receive until the group realigns
- a tx quad reset zeroes ``pma_tx_data`` and closes ``client_tx_ready`` on its four lanes, and restarts
  transmit at turn 0 with a marker codeword
- an apb reset answers every APB access with pslverr and keeps the registers

The full table, with what each reset leaves behind, is in Kamnik-PCS ports and registers, Resets.


Test mode and scan
==================

Functional mode has ``test_mode`` = 0, ``scan_en`` = 0 and ``scan_clk`` held low. Shift mode has
``test_mode`` = 1 and ``scan_en`` = 1, and a clock mux at the root of every domain, at both levels,
selects ``scan_clk`` (200 MHz). ``test_mode`` also holds the reset synchronizers inactive. Both are
static within a test. The functional clocks must be stopped low before ``test_mode`` changes, because a
mux passes a short pulse from a clock that is high. Only shift is a constrained mode, so capture timing
is not part of the hand-off.

The 53 chains run from ``scan_in[52:0]`` to ``scan_out[52:0]`` on the west edge. Lane N holds chains 6N
to 6N + 5, and the top's own logic chains 48 to 52. The ASAP7 scan flop has only a QN output, so a chain
of L flops delivers its input inverted when L is odd.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - chains
     - lengths (flops)
     - delivered inverted
   * - partition chains 0 to 5 (top chains 6N to 6N + 5)
     - 1,324, 1,324, 1,324, 1,141, 1,500, 1,327
     - chains 3 and 5
   * - top chains 48 to 52
     - 1,427, 1,427, 1,427, 1,427, 1,424
     - chains 48 to 51

These lengths and inversions were measured by ``make scan-shift-top`` on the layouts of commit cc7fef2,
which shifts a marked pattern through every chain of the routed netlists.


Power
=====

The block has one supply, VDD and VSS. Its supply pins are the M9 straps of the top's grid, which run
north to south across the whole die, 1.6 um wide at a pitch of 5.4 um: VSS centred at x = 5.08 + 5.4·k um
and VDD 2.6 um further east. M8 straps 2.0 um wide at a pitch of 6.0 um run east to west under them,
with each pair of the two nets straddling a bump row, and are tied to them at every crossing. The mesh
below M8 is the block's own. It feeds the partitions through their M5 supply pins, and each register
file through M5, M6 and M7 straps of its own that reach M8 over the macro.

The static IR figure of the top is judged with feed points at modelled bumps, not at every strap. The
bumps stand in columns on every third strap pair (64.8 um apart) and in rows at y = 30, 90, 150, 210 and
270 um (60 um apart), with VDD and VSS alternating along each column and between neighbouring columns,
30 bumps of each. Each bump is a 16 um square pad centred on one M9 strap of its net. Because M9 is thin
(0.4 ohm a square), the feed follows the pad: every strap of its net that lies whole beneath it (three,
or two in the west column) is fed at five points 3.6 um apart along the pad, so every M8 crossing under
the pad is fed. That gives 435 feed points on VDD and 440 on VSS, each a 1.6 um square on a strap of its
own net in the routed layout. The chip's bump map must be at least this dense over the block, with pads
of at least 16 um, for the IR figure to hold. ``scripts/bump_sources.py`` writes these points into the
top's sign-off configuration.

The IR limit of 3% is shared as 1.0% inside the partition and 2.0% at the top. The partition meets its
share (0.32%, run pcs_lane 11). On run pcs_top 32 the check drew 458.6 mW in all:

- each partition at the power of its own sign-off run (30.0 mW, run pcs_lane 11), drawn at its M5 supply pins
- each register file at its Liberty power
- the top's own cells at the workload's activity

The kit's register-file Liberty gives 1.345 pJ on each edge of ``rclk`` and ``wclk`` and 128.9 uW of
leakage, so at the workload a 128x64 file draws 6.21 mW and a 64x64 file (written at 722.5 MHz) 5.12 to
5.13 mW, 181.4 mW for the 32 files, where the specification assumes 2.0 and 1.2 mW a file (51.2 mW).

The sign-off command reads 4.98% on VDD and 5.01% on VSS on run pcs_top 32, worst at the supply pins of
lanes 5 and 7. The solver attaches a partition's current at the middle of each supply pin shape, so the
whole lane current (about 40 mA a rail) runs along the partition's own 0.12 um M5 straps to mid-height, metal
that the partition's own run already counts. Without the partitions' current (a partial run whose build
folder held no partition run, on the layout of commit 1c49a74) the top's cells and register files read
1.80% and 1.83%. On the layout of run pcs_top 09, with the register files at their Liberty power plus
the 2.0 and 1.2 mW that the limits then added, our own solve of the same load and feed points gave the
sign-off figures, and these with two changes:

.. list-table::
   :header-rows: 1

   * - Load and attachment
     - VDD
     - VSS
   * - as the check reads them
     - 4.60%
     - 4.63%
   * - partition current at every top M6 crossing of its pins
     - 2.30%
     - 2.27%
   * - that, with each register file at exactly 2.0 or 1.2 mW
     - 1.64%
     - 1.65%

These last two figures are not sign-off results (record of the top's supply grid).


Register files
==============

The 16 ``fakeregfile_64x64`` (deskew) and 16 ``fakeregfile_128x64`` (delay buffer) come from the kit with
typical-only views: 218 ps from clock to output and 50 ps of setup and hold on every input. The
constraints derate them by 10%, so every timing figure across a register file is an estimate. Their
GDS cells are empty, and the chip must place its own memories of the same size and pins, with timing at
least as good at each corner. All their pins sit on one vertical edge on M4, and each pair faces inwards
with its logic between.


Estimates
=========

These figures are estimates and must be rechecked with the chip's own views:

- every timing figure of the top, which rests on the partition's Liberty views and on the typical-only
  register-file views
- the clock insertion, skew and offset figures above, which come from a build that is not signed off
- the top's static IR drop, which rests on the bump model above and on the register-file power as the
  sign-off command counts it (the files' own Liberty power plus the figures of the specification)
