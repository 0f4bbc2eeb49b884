pcs_lane 05: clock tree, routing and the first whole sign-off
=============================================================

The partition was taken from placement through the clock tree, global and detailed routing and the
GDS merge, and the sign-off command was run on it whole. The clock-tree stage reads the constraints
again on the built tree (``clock_tree_built``) before it repairs, so the port budgets count from the
tree's mean arrival.

Clock tree
----------

The first tree put the ``core_clk`` mux where placement had left it, 50 um from the pin, and the
builder spent three buffers (92 ps) before the mux. The gated branches of the transmit FIFO then set
the depth of the whole tree:

::

   [INFO CTS-0901]  Latency 87.5 - 420.0 ps, skew 332.5 ps
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 154.7 ps before its last register.

The clock-tree stage now moves each domain mux to its clock pin, and the tree is built from BUFx12f,
BUFx16f and BUFx24 in LVT. On the same placement (trial trees, median arrival of the 7,357 core_clk
register pins):

.. list-table::
   :header-rows: 1

   * - Tree
     - Median (ps)
     - Spread (ps)
   * - mux in place, BUFx4 to BUFx12
     - about 340 (max 420)
     - 332
   * - mux at the pin, BUFx4 to BUFx12
     - 311
     - 248 to 319 (the early pins are the -60 ps offset)
   * - mux at the pin, BUFx12f to BUFx24
     - 275
     - 213 to 279

The plan gave the partition 200 ps of the 595 ps ``core_clk`` budget, so the tree alone uses 75 ps
more than planned. This is taken up at the top (see pcs_top 07).

Routing
-------

Global routing ended with no overflow after its repair, and detailed routing with no violation. The
whole flow from placement to GDS takes about three minutes on eight threads.

First sign-off run
------------------

::

   SIGNOFF FAIL pcs_lane (not signed off): 22 passed; failed: mutants, structure, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - structure
     - 29 unread inputs
     - byte-address bits, reserved write-data bits, ``lane_id[2]`` and the short-word flag of the
       delay-buffer word; listed under ``[[allow]]`` with reasons
   * - electrical
     - slew 342 ps at the ``core_clk`` mux input; four ports (``core_clk``, ``rx_clk``, ``tx_clk``,
       ``core_rst_n``) meet logic with no buffer
     - the placement's port buffering leaves clock ports out; the clock-tree stage now buffers every
       input that still meets logic at its pin
   * - slack
     - shift hold -28.7 ps (slow), -28.4 ps (fast), 57 endpoints; removal -15.0 ps in shift
     - the flow timed the functional clocks only, so paths between functional domains, which are one
       scan_clk domain in shift, were never padded. The flow constraints now add ``scan_clk`` through
       the domain muxes, exclusive with the functional clocks
   * - mutants
     - 21 of 30 caught in the partition's own draw (85% needed)
     - the partition is tested in place by the top's bench; see the pending list
   * - record
     - no row in ``runs/signoff.csv``
     - whole runs are now made with ``--record``

Functional setup met at every corner (+32.2 ps slow), functional hold met (+9.1 ps slow, +1.4 ps
fast), and DRC (36 of 162 windows), LVS, routing, crossings, equivalence, gate-level simulation,
coverage (99.2% of lines, 97.8% of branches), power (27.0 mW) and IR drop (0.39%) passed.

A second run on the layout with those fixes passed structure and electrical, and left one shift
hold miss: ``scan_in[0]`` into the first flop of its chain (-4.8 ps slow, -6.7 ps fast). The flow
constraints now also time the chain ends against ``scan_clk``. That run was stopped to rebuild.
