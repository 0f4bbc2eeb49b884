pcs_lane 09: output buffers at the pins
=======================================

On run pcs_top 13 the top failed the sign-off command's ``electrical`` check at 16 pins: the
``dsk_data0`` outputs of the partitions reached 329.4 ps of slew against 320 ps, with a buffer
3 um from each pin at the top. The partition's slow timing view gave those outputs 29.5 fF of pin
capacitance and 280 ps of output transition at its first load point, so no load at the top could
pass. The layout showed why. Global placement had left every output port buffer beside its
register, so ``dsk_data0[5]`` was driven by a BUFx3 at y = 49 um through 123 um of wire to its pin
on the north edge (y = 172.8 um). The view carries that wire as the pin's own load.

Change
------

A hook before the first repair (``flow/scripts/lane_port_buffers.tcl``, ``PRE_RESIZE_TCL``) moves
each output buffer that stands more than 10 um from its pin to the pin and sizes it to BUFx4f. The
repair that follows buffers the long net on the register side, inside the partition, where the
partition's own constraints time it. 270 of the partition's output buffers moved. Hold repair
later resized some of them to HB cells for the output hold budgets, which is fine at the short
distance. Nothing else in the partition's flow changed.

Figures
-------

Slow timing view (``pcs_lane_slow.lib``), worst output pin.

.. list-table::
   :header-rows: 1

   * - figure
     - pcs_lane 08
     - pcs_lane 09
   * - output transition at the first load point
     - 279.7 ps (``dsk_data0[6]``)
     - 53.8 ps (``dly_wr_data[25]``)
   * - output pin capacitance
     - 29.5 fF
     - 2.2 fF
   * - setup, slow (sign-off command)
     - +28.3 ps
     - +40.4 ps
   * - hold, slow / fast (both modes)
     - +27.8 / +8.0 ps
     - +30.6 / +9.4 ps
   * - power, traffic run at TT
     - 29.9 mW
     - 29.3 mW
   * - wire length
     - 400,620 um
     - 380,936 um
   * - core_clk insertion / skew, slow (own report)
     - 305.7 / 36.4 ps
     - 288.4 / 20.7 ps
   * - offset rows -60 / -40 ps, error at slow (fast)
     - -9.9 / 18.3 ps (16.3 / 28.7)
     - -7.4 / -10.2 ps (19.7 / 17.7)
   * - hold-cell area share
     - 2.3%
     - 2.6%
   * - SLVT share
     - 7.5%
     - 8.7%

The flow from the placed database (kept) to GDS took 4 min 54 s at eight threads.

Whole sign-off
--------------

``signoff run signoff/pcs_lane.toml`` on the new layout gave SIGNOFF FAIL with 27 checks passing and
only ``record`` failing, since the wire length moved by 4.9% against runs/signoff.csv. The run
with ``--record`` then gave SIGNOFF PASS, 27 checks passing, in 16 min 27 s. Its last lines:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own reports (``make reports-lane``) pass on this layout: clock insertion and skew, offsets,
hold-cell area, SLVT share, outline and layers, with the figures in the table above.
