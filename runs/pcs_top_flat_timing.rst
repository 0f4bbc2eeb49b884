pcs_top flat timing: the partition's exceptions in every copy
==============================================================

The flat run links the top's final netlist with the partition's final netlist in all eight copies
(``g_lane[0..7].u_lane``), reads each copy's extraction by instance path and times setup and hold in
both modes at both corners, one session each. The layouts are those of pcs_top 08 and pcs_lane 06.
The register files have typical views only, derated by 10%, so every figure here is an estimate.

Until now the run read only the top's constraints. The top sees each copy as a block and holds no
exception inside it, so the paths from the top's configuration registers into the copies failed by
1.1 ns, and the crossings inside every copy were timed as if synchronous.

What the run carries
--------------------

The partition's constraints of the same mode are evaluated apart from the timer, and their
exceptions are set again in every copy by instance path:

- Path exceptions (``set_false_path``, ``set_multicycle_path``, ``set_max_delay``,
  ``set_min_delay``) and any constant or disabled arc on the partition's own pins and cells, of which
  there are none today.
- A partition port becomes the copy's pin, as the first ``-through`` where it was a ``-from`` and the
  last where it was a ``-to``.
- A partition clock becomes the top clocks that reach the copy's clock pin in that mode
  (``core_clk``, ``rx_clk_N``, ``tx_clk_Q`` with Q = N / 4, and ``scan_clk`` in shift).

The partition's clocks, port budgets, loads, drivers, derates and the case analysis on its ports are
left to the top's constraints. An exception between clocks alone is not narrowed to the copy's
registers, because pins in ``-to`` would outrank the partition's port exceptions. It therefore also
covers the top's own paths between the same clocks, which the top constrains alike, and the four
copies of a quad set the same ``core_clk`` to ``tx_clk_Q`` bounds.

Every pattern is looked up on every copy before anything is set. One that matches nothing fails the
run, and the count must equal the top's own exceptions plus eight times the partition's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Top's own
     - Each copy
     - Copies
     - Flat run
   * - func
     - 17
     - 13
     - 8
     - 121
   * - shift
     - 3
     - 2
     - 8
     - 19

The top's bounds on the partition pins (``-to g_lane*/cfg_*`` and the raw resets) match their pins,
but no path ends at a hierarchical pin, so they constrain nothing here::

   [WARNING STA-3440] pcs_top.crossings.sdc line 44, set_max_delay: no path can end at
   'g_lane[0].u_lane/cfg_mode_128' or at 71 more of the list.

The copies' own exceptions through the same pins take their place. ``make flat-timing-bad-input``
shows both rejections: the top with a setup uncertainty above the period, and the partition's
constraints with one more exception on a port that the partition lacks (121 of 129 exceptions, one
failure for each copy).

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps), before
     - after
     - Hold WNS / TNS (ps), before
     - after
   * - func, slow
     - -1107.6 / -4,244,867.6
     - -249.1 / -31,356.6
     - -362.8 / -17,335.1
     - +30.1 / 0
   * - func, fast
     - -140.9 / -22,477.7
     - +168.3 / 0
     - -276.1 / -18,327.9
     - +3.4 / 0
   * - shift, slow
     - +1197.4 / 0
     - +1197.4 / 0
     - -118.2 / -116,856.0
     - -118.2 / -116,856.0
   * - shift, fast
     - +2113.5 / 0
     - +2113.5 / 0
     - -112.5 / -425,055.6
     - -112.5 / -425,055.6

The func hold misses before were crossings inside the copies (a ``tx_clk_1`` lockup latch into a
``core_clk`` scan input, -362.8 ps), which the partition cuts for hold. Hold inside the copies now
reads as in the partition's own run: +30.3 ps slow and +11.8 ps fast, against +30.3 and +11.0 ps
alone. The four sessions take 2 min 58 s with 4 threads, against 2 min 38 s without the exceptions.

What still fails
----------------

Setup in func at the slow corner misses at 827 endpoints, all on ``core_clk`` across a copy's edge:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
     - Cause
   * - copy registers into the top's group distributors, delay-buffer SRAMs and register bus
     - 495
     - -249.1
     - top clock skew
   * - top configuration registers into the copies' decoders (two-cycle paths)
     - 98
     - -165.1
     - partition input budget
   * - copy registers to the SerDes sideband ports
     - 49
     - -110.1
     - top clock skew, port reference
   * - client and PMA input ports into their registers
     - 183
     - -51.1
     - port reference

- Top clock skew. The copies' registers take ``core_clk`` at 710 to 735 ps, about 400 ps of top
  tree to the copy's pin and 310 ps inside it. The distributors and the register bus take it at 518
  to 551 ps. The worst path, ``g_lane[6].u_lane/u_tx_fifo.txd_rd_ptr[2]`` to
  ``g_group[1].u_distributor.enc_out_ready[3]``, launches at 723.0 ps and is captured at 550.5 ps.
  The top's own run passes these paths against the partition's slow timing model, whose arc from
  ``core_clk`` to ``txd_rd_ptr[2]`` gives 350 to 420 ps at this load, where the flat path takes
  510 ps from the copy's clock pin to the same pin. The views of that build were written while the
  timer still ignored the router's extraction, so their arcs leave out the wires.
- Partition input budget. The partition allows 250 ps after its mean clock for ``cfg_*``, and two
  cycles for its ``core_clk`` readers. The top's wire from ``u_top_regs.cfg_mode_128[0]`` to lane 0
  takes 713 ps (launch at 721.2 ps, pin at 1434.6 ps). The top bounds these pins only by the
  2768 ps of the ``rx_clk`` readers, so nothing at the top held the wire to the budget.
- Port reference. The port budgets count from the register nearest the mean clock arrival, and in
  the flat design that mean takes in the copies' registers. ``client_tx_data_0`` counts from
  ``g_lane[0].u_lane/u_decoder.u_chien_forney.codeword_degree[0]`` at 717.7 ps rather than from one of
  the top's registers. Lane 2's PMA registers sit 78 ps before their reference on the ``rx_clk_2``
  tree.

Hold in shift misses at 2,960 endpoints at the slow corner and 11,990 at the fast one:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints, slow / fast
     - Worst slow / fast (ps)
     - Cause
   * - inside the copies (transmit FIFO, registers, reset synchronizers)
     - 1,094 / 1,200
     - -78.8 / -99.3
     - second clock path into each copy
   * - top registers into copy registers
     - 944 / 9,493
     - -82.9 / -98.9
     - shift clock skew across the copy's edge
   * - top output and input ports
     - 922 / 1,283
     - -118.2 / -112.5
     - port reference
   * - inside the top (deskew FIFOs)
     - 0 / 14
     - 0 / -5.6
     - top clock skew

- Second clock path. In shift the top's root muxes drive ``scan_clk`` into each copy's
  ``core_clk``, ``rx_clk`` and ``tx_clk`` pins, which the partition's shift constraints hold at 0.
  Each domain mux of the copy is an OA222 whose functional input stays in its third term, so the
  timer finds ``scan_clk`` at the copy's registers both through the copy's ``scan_clk`` pin and
  through the top's functional trees, with no common path below the top's ``scan_clk`` tree to
  credit. With test_mode at 1 that term cannot switch the output, so these paths are false. A trial
  with those pins held at 0 (not committed) removed every miss inside the copies and gave
  -76.6 / -19,671.4 ps slow and -94.7 / -246,990.7 ps fast.
- Shift clock skew. In that trial the top's registers take ``scan_clk`` through the top's
  ``core_clk`` mux and tree at about 650 ps, and the copies' registers through their ``scan_clk`` pin
  and domain muxes at about 950 ps. ``g_group[1].u_distributor.txd_wr_data[113]`` (646.2 ps) into
  ``g_lane[5].u_lane/u_tx_fifo.g_row[3].odd_word[53]`` (951.2 ps) misses by 75.2 ps at the slow
  corner. The partition's timing model relates every pin to ``core_clk``, ``rx_clk`` or ``tx_clk``,
  so the top's own shift run cannot see this skew. These are real misses.
- The port reference is the one of the func table. ``pma_tx_data_6[31]`` counts from
  ``g_lane[3].u_lane/u_tx_transcoder.block_q[0]`` at 949.4 ps.

Open
----

- The top's clock tree is to be balanced against the copies' registers, as pcs_top 08 already says,
  and the shift clock into the copies needs the same care.
- The ``cfg_*`` wires need a bound that the top can meet within the partition's budget, or a longer
  budget in the partition with its reason.
- The port budgets are judged here against a mean that includes the copies, which is not how the
  top's own run judges them. Those misses say nothing about the port budgets until the flat run takes
  its reference from the top's registers only.
- The false shift paths through the copies' functional clock pins need a constraint of their own
  (for example the domain muxes' functional inputs disabled in shift), whose reason would then be
  carried by the run.
