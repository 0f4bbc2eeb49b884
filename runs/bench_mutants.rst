Testbench: mutants
==================

The sign-off command draws mutants over the whole RTL from the top (``--only mutants``) and runs the
ten testbench runs on each. The first draw, on the testbench as first written, caught 25 of 30 in the
main draw, one short of the 26 needed, and passed the control draw.

::

   FAIL  mutants      1 of 2 items passed, 718 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors of the main draw and what followed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 25
     - ``lane_regs``, lane 3: the lock-loss event stuck at 0
     - caught after the relock run made every lane lose lock and read every ``LOCK_LOSS``
   * - 15
     - ``link_sequencer``, lane 6: the loss-of-signal filter never counts
     - caught after the domain reset run dropped signal detect on every lane in turn
   * - 11, 21
     - ``tx_marker_insert`` and ``tx_repack``, lane 1: a skid buffer's data select stuck
     - survives: the data differ only in cycles where their valid is low, and no reader takes them then
   * - 27
     - ``delay_buffer``, lane 5: the odd bank's write enable stuck at 1
     - survives: the extra writes land in the slot that the next write fills, before any read of it

The RTL was not changed to remove a survivor. After the new checks the same draw gives:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
   * - main
     - 27 of 30
     - 26
   * - control
     - 17 of 20
     - 14

In the control draw the new relock checks also caught 92 (``xing_flush``). Its other survivors, 96
(``xing_flush``), 97 (``deskew_fifo``) and 106 (``rs_chien_forney``), were not worked on. The testbench's ten
runs took 31.1 s together in the sign-off run, against the 40 s allowed.

Later draws
-----------

The RTL changes of pcs_top 05 moved the top's draw, which then caught 26 of 30 (17 of 20 in control).
The partition's own draw (``signoff/pcs_lane.toml``, modules of the partition only, tested in place
by the top's bench) was first run with the whole sign-off of pcs_lane 05 and caught 21 of 30.

Two additions to the bench followed. Shift mode is now entered four times in mid-traffic with
``scan_clk`` still, every output must hold and traffic must carry on; the 128GFC skew runs put each
lane's markers at another symbol position; and a codeword that starts at a lane's third bad marker in a
row must never be delivered. Each new check was seen to fail on a patched copy of the RTL
(``tests/cases/shift_clock_mux_ignored.patch``, ``tests/cases/rx_lock_fourth_bad_marker.patch``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - top, main / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - partition, main / control
     - 21 of 30 / 17 of 20
     - 23 of 30 / 17 of 20

The partition's seven remaining survivors change nothing that reaches the top's pins, so the in-place
bench cannot see them: a marker flag on the encoder output that the top does not read, a transmit
gearbox wait at counts that the slot rate never reaches, a one-cycle drop of the transmit reset request
shorter than the two tx_clk edges that a release needs, a flush debt that a core reset always covers by
its group reset, a valid flag on a marker word that the receiver drops anyway, and the partition's own
``test_mode`` paths, which the top's muxes already switch. A bench of the partition on its own would
reach them; the item stays in the pending list. The top's draw has no margin; its survivor in
``tx_distributor`` (one case of the run-order compare) is not yet caught.
