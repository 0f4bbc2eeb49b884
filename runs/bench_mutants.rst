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
