==============================
Kamnik-PCS integration notes
==============================

These notes are for the chip team that places ``pcs_top`` eight times in the switch. The ports and
registers are specified in Kamnik-PCS ports and registers, and the floorplan and clocking in the
Kamnik-PCS specification. The design is not signed off: the open items stand in ``signoff/pending``
and the README's table.

Deliverables
============

``make handoff`` builds both levels from the checkout and copies the views into
``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``pcs_top/pcs_top.gds``
     - the top with the partition's GDS merged in every copy; the register-file macros are empty
       cells, to be replaced by the chip's memories
   * - ``pcs_top/pcs_top.v``, ``pcs_top/pcs_top.spef``
     - the routed netlist and its parasitics, partitions as cells
   * - ``pcs_lane/pcs_lane.gds``, ``.v``, ``.spef``
     - the routed partition
   * - ``pcs_lane/pcs_lane.lef``, ``pcs_lane_slow.lib``, ``pcs_lane_typical.lib``, ``pcs_lane_fast.lib``
     - the partition's abstract and timing views, each corner written in a session of its own from
       constraints without driving cells
   * - ``constraints/``
     - ``pcs_top.func.sdc`` and ``pcs_top.shift.sdc`` by mode, with the files they read, and the
       scheduled clock-offset table

The SRAM views are the kit's typical-only fakeregfile views. Their timing is derated by 10% in the
constraints, so every figure that crosses an SRAM is an estimate.

Clocks
======

- ``core_clk`` must enter at the north-west corner pin. Port budgets count from the mean arrival of
  the top's registers, so the chip's tree is balanced to that mean.
- The tree inside the top is deep: the partition's registers sit about 265 ps behind the partition
  pin, and the top's registers are delayed to meet them. The farthest register is reached about 480
  ps after the ``core_clk`` pin at the slow corner, and the top's registers spread over about 180 ps
  (see the README's table), which the chip's own balancing has to take into account.
- ``rx_clk_N`` and ``tx_clk_Q`` enter at the south edge under their lanes. All functional clocks
  are asynchronous to each other.
- In shift mode a mux at the root of every domain selects ``scan_clk``. ``test_mode`` and
  ``scan_en`` are static within a test.

Power
=====

The supply pins are the M9 straps of the top's grid (VDD and VSS, 1.6 um wide, 21.6 um pitch).
Static IR drop was judged with feed points at modelled bumps, not at every strap: one point a bump on
the M9 straps, bumps in columns 64.8 um apart and rows 60 um apart, with VDD and VSS alternating as a
checkerboard (``scripts/bump_sources.py`` writes ``signoff/pcs_top.power.toml``). The chip's real bump
map must be at least as dense over the die for the 2.0% top-level budget to hold. The partition's own
drop (1.0% budget) is judged over its M5 supply pins.

SRAM power is taken as 2.0 mW per 128x64 and 1.2 mW per 64x64 register file, as the specification
states.

Scan
====

The top has 53 chains, ``scan_in[52:0]`` to ``scan_out[52:0]``. Lane N holds chains 6N to 6N+5, the
top's own logic chains 48 to 52. Each chain holds at most 1,500 flops, and the ASAP7 scan flop has only
a QN output, so a chain of L flops delivers its input inverted L times. The chain lengths and
inversions of the delivered layout are printed by ``make scan-shift-top``.
