pcs_lane 00: flow bring-up on a scratch netlist
================================================

The partition flow was first run through placement on a scratch netlist of about 30,600 cells
with the partition's own ports, clock muxes, reset synchronizers and a transmit FIFO, while the
real units were still being written. The stage checks found four faults in the flow itself.

- Pins placed in the floorplan hook were placed again by the flow's pin step with its default
  layers, which gave PPL-0111 (86 slots for 100 pins in one region). The interface regions now go
  in ``IO_CONSTRAINTS`` and the pin step places them on M3 and M5 after the first global placement.
- ``check_setup`` reported 3,811 unconstrained endpoints: every SE pin, since ``scan_en`` is left
  free in the flow constraints, and the four scan outputs, which a false path had left untimed.
  ``scan_en``, ``scan_in`` and ``scan_out`` now carry core-clock budgets outside the shift mode.
- The lockup latches and scan-output buffers made by the stitching hook had no supply
  connection. Both scan hooks now end with ``global_connect``.
- The floorplan check did not follow a chain through the buffers that repair puts on it. It now
  follows buffers and inverters as well as lockup latches.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Unconstrained endpoints (flow SDC)
     - 3,811
     - 0
   * - Unconnected supply pins
     - 12
     - 0
   * - Chains traced to a scan output
     - 2 of 4
     - 4 of 4

The scratch netlist was not kept, and none of its timing figures stand for the design.
