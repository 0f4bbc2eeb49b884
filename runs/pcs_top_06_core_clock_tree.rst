pcs_top 06: scripted trunk and H-tree against the builder's tree
================================================================

The plan routes ``core_clk`` from the north-west corner to the die centre and through a balanced
H-tree to a tap over each lane column. This was built by script: the mux at the pin, a trunk of
BUFx24 every 80 um down the west end and along the row above the partitions to the centre, then three
levels of BUFx24 to eight taps at the lane centres. Every core clock sink joined the tap of its
column, and the tree builder worked below the taps only (``-clk_nets``). The same placement was then
given to the builder alone, from the mux at the pin. Both are trial trees of the clock-tree stage,
before repair, timed at the slow corner with placement parasitics.

::

   core_clk_trunk_5/Y      275.6 ps (early)    htree_0_0/Y   316.2 ps
   core_clk_htree_1_1/Y    404.7 ps            (193 um of wire from the centre: 88 ps)
   core_clk_htree_3_7/Y    486.5 ps            tap over lane 7

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk and H-tree
     - Builder's tree
   * - Top registers, mean arrival by lane column (ps)
     - 748 to 795
     - 700 to 705
   * - Top registers, spread inside a column (ps)
     - 680 to 818
     - 622 to 723
   * - Partition ``core_clk`` pins, early / late (ps)
     - 487 to 491 / 598 to 602
     - 429 to 462 / 520 to 557

The trunk reaches the centre at about 316 ps, and the longest H-tree branch adds 170 ps. Below the
taps the builder delays the top's registers to meet the partitions' own insertion, which their
timing views carry, so each column's subtree grows to ten levels. The H-tree kept the partition pins
about 60 ps later and spread the columns over 80 ps, where the builder's tree from the same mux
balances them within 10 ps. We use the builder's tree. The SRAM clock pins are moved after the tree
to the net that meets their scheduled offset (``flow/scripts/top_sram_offsets.tcl``).

At placement, with estimated wires, neither tree seemed to meet the 595 ps insertion limit: the
partition's registers sit about 275 ps behind its pin, and the pin was reached at about 450 to 550
ps. The plan's split (360 ps to a partition pin, 200 ps inside) assumed about 0.45 ps per um over
750 um of route; the repeated trunk costs about 0.5 ps per um at the slow corner, and the route to the
farthest column through the centre is about 830 um. On the routed and extracted layout the builder's
tree reaches the farthest partition register at 480.5 ps (pcs_top 08), so the limit is met; its skew
is not.
