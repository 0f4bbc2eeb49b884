pcs_top 31: the top's core_clk branch hung on the partition tree
================================================================

Run pcs_top 30 met the sign-off command's timing in both modes and at both corners, but flat timing
(``make flat-timing``, every partition copy with its own netlist and extraction) missed hold at the
fast corner at the client outputs: -38.6 ps in func and -65.0 ps in shift, against a pass at the slow
corner. These runs read why and fixed it at the cause. Runs 31a to 31c were made in work folders of
their own at eight threads from the placement of run 30, and judged by the sign-off command in part
(``--only parasitics,slack,clocks,electrical`` with ``-D layout=`` naming their DEF) and by flat
timing on that run's netlist and extraction. Run 31 is ``make`` at the commit that holds the change.

Where the fast corner lost the balance
--------------------------------------

The balance after the tree (``flow/scripts/clock_balance.tcl``) is measured at the slow corner. On run
30 it delayed the top's branch at its root, next to the core_clk pin, by 13 BUFx4f buffers in RVT. Read
on one path of the flat run, from the domain mux's output:

.. list-table::
   :header-rows: 1

   * - part of the clock path
     - slow (ps)
     - fast (ps)
     - fast / slow
   * - top branch: chain of 13 RVT buffers at the root
     - 270
     - 138
     - 0.51
   * - top branch: the builder's tree to a client port register
     - 298
     - 215
     - 0.72
   * - partition branch: the builder's tree to lane 7's pin, with its pad
     - 362
     - 270
     - 0.75
   * - inside the partition, pin to a transmit FIFO register
     - 274
     - 178
     - 0.65

Cells lose more of their delay at the fast corner than wires do, and RVT cells at a light load lose
most (BUFx4f from the Liberty tables at a 10 ps slew and 5.8 fF: 0.53 of its slow delay in RVT, 0.58
in LVT, 0.61 in SLVT). The chain thus put the top's registers about 100 ps before the partitions' at
the fast corner. Flat timing takes the port budgets from the mean arrival of every register, and the
partitions' 58,872 registers set that mean, so the client outputs, launched by the top's registers,
changed too early. The sign-off command reads the partitions through their timing views and the mean
of the top's own registers, and does not see it. Placement estimates on the clock-tree database read
the same: the top's registers 7.8 ps before the partitions' at the slow corner and 57.7 ps before at
the fast corner.

The change
----------

For ``core_clk`` (``CLOCK_BRANCH_TAPS`` in ``flow/pcs_top/config.mk``), the balance now moves the
top branch's buffer from the branch root to the partition tree's net that arrives latest while still
leaving the top branch 40 ps early, places it at that net's driver, and makes up the rest with a
chain of SLVT buffers at its input. A tap whose wire makes the top branch late is taken back and the
next one tried. The trim after global routing adds SLVT buffers to that chain too. Both branches then
share the partition tree's wire-heavy trunk, and the chain is short.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 31a
     - the top branch hung on the partition tree (``clkbuf_1_0_0`` of the partition branch, 203.6 ps
       at the slow corner), then 8 SLVT buffers (114.7 ps), and 2 more at the trim
     - clock-tree database, placement estimates: the top's registers 12.2 ps before the partitions'
       at the slow corner and 9.1 ps before at the fast corner (7.8 and 57.7 ps on run 30). Routed:
       sign-off setup +13.9 ps, hold +7.7 ps, clocks, electrical and slack pass; flat timing meets
       func at both corners (hold +20.7 ps slow, +10.5 ps fast), and misses shift hold by 8.7 ps at
       the slow corner (client outputs) and 30.7 ps at the fast corner (PMA inputs into the copies'
       receive registers)
   * - 31b
     - 31a with the top branch's buffer placed at the middle of its sinks before the tree, so that
       the builder would root its tree there
     - taken back at the tree stage: the builder then put the top's registers at 911.6 ps and the
       partition pins at 574.8 to 582.1 ps (418.0 and 398.8 to 399.6 ps in 31a)
   * - 31c
     - 31a's routed layout, with the final repair taking the PMA inputs 40 ps earlier and the client
       outputs 25 ps later than their shift budgets
     - taken back: 153 more hold cells, and flat shift hold -7.2 ps slow and -29.7 ps fast. The top's
       own timing already read those inputs with more hold in hand than the margin, so the repair
       put nothing before them
   * - 31
     - ``make`` at the commit of 31a's change
     - clock-tree and global-route databases identical to 31a's; figures below

The shift misses
----------------

A probe of the flat run 31a read the mean arrival of each set of registers:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - top's registers (ps)
     - partition copies' registers (ps)
   * - func, slow
     - 672.4
     - 662.0
   * - func, fast
     - 463.8
     - 460.5
   * - shift, slow
     - 707.2
     - 733.4
   * - shift, fast
     - 485.6
     - 501.0

In func the two sets now agree at both corners. In shift the copies' registers take scan_clk through
their own scan_clk pin, whose pad the balance sets to the latest partition core_clk pin, and inside
the partition the scan path to a register is longer than the core_clk path; the copies come 26 ps
after the top's registers at the slow corner. That is the client outputs' miss. The PMA inputs'
miss at the fast corner lies between registers of different copies: the reference register of the
flat mean sits in one copy and the receive register in another, about 440 ps of clock path apart
below the scan tree's root, and 5% of derate each way takes them about 45 ps apart. In the
partition's own run the two share its scan_clk pin. Neither path carries data in shift: the
receive registers take their scan input there, not D, and the client outputs leave the design. The
misses stand on the pending list.

Not tried: aligning the copies' scan_clk pins to the top's registers by the partition's own scan
insertion (the partition's views carry none, so its clock report would have to write it), and hold
cells on the PMA inputs sized against the flat mean rather than the top's own reading.

Run 31 under the sign-off command
---------------------------------

``make handoff`` at commit bbe0c9e rebuilt the top from synthesis (a constraint file's date had
changed; the netlist was identical), and its clock-tree, global-route and final databases are
identical to the last byte to those of run 31a. The whole sign-off run (``--record``) gave SIGNOFF
OPEN: 27 checks pass; open ir (4.88% and 4.91%) and sdc (the pma_tx_data shift budget), both on the
pending list. Slack: setup +13.9 ps (func, slow, client_rx_ready_0 into its skid register), hold
+7.7 ps (shift, fast, from the APB write data register into the register bus) and +14.9 ps in func at
the fast corner; power 503.0 mW.

The own reports on run 31 (slow corner judged, fast reported): core_clk insertion 627.4 to 744.5 ps
(fast 410.4 to 502.9), missed; skew 48.7 ps (fast 80.0); SRAM offset rows built at -79.9 to -80.0 ps,
worst pin 4.0 ps off (fast 24.8 ps), distributor row +31.0 ps, 3.4 ps off (fast -51.0 ps); hold cells
4.13% (3.74% on run 30); SLVT 11.48%. Flat timing as 31a.

The scan shift check stopped at chain 21 on this netlist: the routed repair had put an INVx3 and a
CKINVDCx20 after lane 3's scan output, and the trace took only cells named INV* as inverters. It now
takes CKINVDC* too (``scripts/scan_shift.py``), and all 53 chains shift; both bad inputs are still
rejected.
