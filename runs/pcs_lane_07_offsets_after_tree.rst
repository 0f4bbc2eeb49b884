pcs_lane 07: offsets built after the tree, SLVT tree
===================================================

Run pcs_lane 06 built the two register rows of the offset table as pin latencies, which the tree
builder turned into skew. Read again with the extracted wires (our reports had timed without them
until commit 5234883), the encoder input row (-40 ps) came out 29.7 ps off at the slow corner and the
discrepancy row (-60 ps) 16.2 ps, and the partition's tree took 265 ps.

Changes
-------

- The offset pins are taken off the tree before it is built. After the tree they go in clusters of
  eight behind a buffer of their own, hung on the tree net whose arrival meets the target less the
  buffer's delay, and each cluster is moved up to three times toward the target as measured at its
  pins. Hung straight on one tree net, the 63 encoder input registers slowed that net by 40 ps.
- Clock buffers in SLVT. The clock ports keep their port buffer (sign-off's ``port_buffers`` check
  failed without it), in SLVT.
- The partition's own mean insertion is written beside its views (``clocks_slow.txt``) for the top's
  balance.

Figures
-------

Routed, extracted, slow corner (our clock and offset reports; fast corner reported beside it).

.. list-table::
   :header-rows: 1

   * - figure
     - pcs_lane 06
     - pcs_lane 07
   * - core_clk insertion, latest register
     - 265.0 (read without wires)
     - 305.7
   * - core_clk skew outside offsets
     - 48.0 (read without wires)
     - 36.4
   * - discrepancy row (-60 ps), error
     - 16.2
     - -9.9
   * - encoder input row (-40 ps), error
     - 29.7
     - 18.3

Without the clock port buffers the tree came to 183 to 263 ps; the SLVT port buffer and its input
edge add about 40 ps to every register. The fast corner's errors are reported, not judged: a built
offset shrinks with the fast corner's delays.

Whole sign-off
--------------

``signoff run signoff/pcs_lane.toml --record`` on the routed partition of commit 9dcaeef (the partition's
layout has not changed since e9a79f9), 56 minutes at six jobs. Setup slack +28.3 ps and hold +8.0 ps
over both modes and corners, power 27.5 mW, cell area 8,541 um² (runs/signoff.csv). The verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  crossings    11 of 11 items passed, 148 s
   PASS  equiv        5 of 5 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 328 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  bench        16 of 16 items passed, 669 s
   PASS  placement    4 of 4 items passed, 670 s
   PASS  grid         7 of 7 items passed, 775 s
   PASS  electrical   13 of 13 items passed, 1206 s
   PASS  parasitics   3 of 3 items passed, 1208 s
   PASS  slack        39 of 39 items passed, 1212 s
   PASS  corners      11 of 11 items passed, 1212 s
   PASS  coverage     4 of 4 items passed, 1377 s
   PASS  routing      5 of 5 items passed, 1720 s
   PASS  rtl          6 of 6 items passed, 2286 s
   PASS  constrained  19 of 19 items passed, 2554 s
   PASS  clocks       16 of 16 items passed, 2554 s
   PASS  exceptions   3 of 3 items passed, 2555 s
   PASS  sdc          23 of 23 items passed, 2556 s
   PASS  power        5 of 5 items passed, 2566 s
   PASS  drc          3 of 3 items passed, 2747 s
   PASS  ir           2 of 2 items passed, 2760 s
   PASS  gatesim      20 of 20 items passed, 3118 s
   PASS  mutants      2 of 2 items passed, 3352 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
