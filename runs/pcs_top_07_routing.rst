pcs_top 07: bringing the top to a routed database
=================================================

The top had never been routed. Five faults stood in the way, each found in one run and fixed before
the next.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Run and report
     - Cause
     - Fix
   * - global route: ``[ERROR DRT-0073] No access point for ...u_macro/rdata_out[0]``, 8,153 pins
       with none
     - the SRAM and partition origins were snapped to rows (0.27 um); their pins then lay off the
       routing tracks (0.048 um on M4)
     - macros placed with ``place_macro``, which puts the pins on the tracks
   * - global route: ``GRT-0232 Routing congestion too high``, up to 159% near (614.5, 200.6) um
     - at a density of 0.55 the logic between each lane's facing delay-buffer SRAMs and the group units
       beside it packed to about 80% in a band that is 17% full on average
     - ``PLACE_DENSITY`` 0.40 with two sites of padding
   * - detailed route: 1,666 markers (739 metal spacing, 298 end-of-line, 179 shorts), all at SRAM
       pin edges; extraction then refused the layout (``RCX-0577`` 178 faults)
     - the kit's register-file LEFs start their M4 supply straps 24 nm inside the pin edge, so every
       via or wire end at a pin breaks spacing
     - a run-time copy of each LEF (``scripts/sram_lef.py``) cuts the straps back to the macro's M4
       obstruction edge; the macros have no layout of their own, so the view is their only shape.
       0 markers after
   * - sign-off placement check: ``check_placement gave no verdict`` (``vector::_M_range_check``)
     - OpenROAD's placement check stops on a database that keeps the group units' placement regions;
       the same DEF without them checks clean
     - regions removed after detailed placement
   * - sign-off electrical: ``apb_penable``, ``apb_psel`` meet logic with no buffer
     - repair had removed the port buffers that the clock-tree stage adds
     - port buffers marked do-not-touch

The first routed top (run a) was judged by the sign-off command up to its DRC. Setup met at every
corner; the failures were the placement check above, the port buffers, shift-mode hold at the
partitions' PMA pins (-25.9 ps fast, 380 endpoints), port registers up to 61 ps from the mean clock
arrival (limit 44.4 ps) and IR drop, whose feed points missed the M9 straps by the core offset.

The second (run b) also timed every functional input against ``scan_clk`` in the flow, so that repair
would pad their shift-mode hold. That moved the failure: shift hold fell to 98 endpoints (-8.7 ps),
but the padded client inputs broke functional setup (-110.8 ps slow, 917 endpoints from
``client_rx_ready_7`` into the client ports' pin registers). Only the PMA inputs keep the ``scan_clk``
timing in the flow now (pcs_top 08).

Both runs carried about 28,000 hold buffers (14,740 after the tree, where repair stopped at its buffer
limit, and 13,113 after global routing), 25.5% of the top's standard-cell area against the 10%
target. Before repair the hold misses were the client input ports into their registers (542 endpoints,
down to -127.5 ps at the slow corner) and the client receive ports (286, -69.4 ps): the input's
minimum delay of 0 ps counts from the mean arrival of the top's registers, and the client port
registers sit up to 130 ps after that mean. The top's tree spreads its own registers over about 150
ps while it delays them to meet the partitions' internal insertion, which their timing views carry.
This is the open clock-tree problem of the top; see pcs_top 08 and the pending list.
