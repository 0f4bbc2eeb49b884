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

Partition bench
---------------

The partition now has a bench of its own, ``tb/pcs_lane_tb.sv`` (top ``pcs_lane_tb``), which
``signoff/pcs_lane.toml`` runs as an extra bench beside the top's. It stands in for the top: a far end
that sends codewords or lane slices on ``pma_rx_data``, the deskew FIFO and aligner, the delay buffer,
the transmit FIFO writer and the group reset. Every run checks the deskew words against what the far
end sent, the order of the delay-buffer writes, the client blocks against the model's decode of the
decoder input, the encoder words and their flags against the model's codewords of the client turns,
the PMA transmit words against the FIFO writes, and the registers. It drives the ports that the top
ties or drives one way only: ``lane_id``, ``cfg_mode_128``, ``cfg_marker_period``, ``grp_rst``, the
SerDes sideband, ``test_mode`` and ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``traffic``
     - 64GFC both ways at M = 3, symbol errors up to t, uncorrectable codewords, damaged marker
       symbols, client stalls of 200 and 450 cycles
   * - ``rate128``
     - rate change to 128GFC (M = 5, lane 2 of its group) and back to 64GFC (M = 1), each inside a
       group reset
   * - ``lock``
     - exact and inexact markers in turn, two wrong symbols in each of the 15 pairs, three bad markers
       over all 20 sets of three, a bit slip, signal detect drops of 8 and 60 cycles, an rx reset in
       mid-codeword
   * - ``registers``
     - reset values, error answers, address bits 1:0, ``LANE_CTRL`` and retrain, the 256-cycle settle
       time and the bring-up states
   * - ``resets``
     - a group reset with tx_clk at 5 GHz, a core reset shorter than a cycle with an access in the
       first cycle after it, a tx reset alone, an owed-turn overflow
   * - ``shift``
     - every domain on scan_clk with the functional clocks stopped, the reset pins low without effect,
       the functional clocks running without effect while scan_clk stands, and the exit into reset

Shift mode is checked as the RTL has it, since the chains are stitched in layout: the three domains
keep working on scan_clk alone (register answers, client codewords, deskew words and the transmit
read pointer all advance), and ``core_rst_n``, ``rx_rst_n`` and ``tx_rst_n`` held low reach no domain
until test_mode falls, when every domain resets.

The draw is the same as before, since bench changes do not move it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Needed
   * - partition, main
     - 23 of 30
     - 28 of 30
     - 26
   * - partition, control
     - 17 of 20
     - 20 of 20
     - 14

::

   PASS  all       93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   PASS  control   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   note: all: 76.7% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 1
     - ``rx_frontend``: word 1 valid without lock
     - every run: deskew words while ``dsk_locked`` is low
   * - 2
     - ``tx_repack``: marker flag of the held codeword inverted
     - every run: encoder word flags at 64GFC
   * - 16
     - ``reset_sync`` of rx_clk: test_mode held at 0
     - ``shift``: ``rx_rst_n`` low resets the front end in shift mode
   * - 17
     - ``link_sequencer``: the tx reset request drops in the cycle after RESET
     - ``resets``: ``txd_hold`` falls inside the settle time with the fast tx_clk
   * - 20
     - tx_clk mux: test_mode held at 0
     - ``shift``: the transmit read pointer stands still on scan_clk
   * - 110 (control)
     - ``tx_transcoder``: reset value of the offered group inverted
     - every run: the first encoder codeword after reset

Each of these was also seen to fail the bench on a patched copy of the RTL before the draw, and 4 and
6 to pass it. Two survivors are left:

- 4, the core side of the lock-loss crossing in ``lane_regs`` never owes a flush request. It matters
  only when a core reset meets an acknowledgement still high from an earlier flush, with a lock loss
  toggled since the rx side last flushed. A core reset also resets the link sequencer, which holds
  the rx domain in reset for at least the settle time, and the rx side clears the toggle in its first
  reset cycle, before the core side leaves reset. We found no sequence at the partition's pins that
  separates it.
- 6, the transmit gearbox offers a word at 56 to 59 bits. The gearbox waits below 60 bits only when no
  257-bit block is ready, and the lane's own slot offers keep a block ready ahead of it, whatever the
  client sends and however ``enc_out_ready`` holds it. The client cannot stop the transmitter, so the
  count of 58 bits after the 14th block is never a wait.

Each run takes under a second and a half:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator, in the sign-off (s)
     - Simulator, four-state, with elaboration (s)
   * - ``traffic``
     - 0.41
     - 1.04
   * - ``rate128``
     - 1.01
     - 0.51
   * - ``lock``
     - 1.02
     - 1.68
   * - ``registers``
     - 0.30
     - 0.49
   * - ``resets``
     - 0.41
     - 1.13
   * - ``shift``
     - 0.16
     - 0.96

Open points:

- The release bar counts the design's own bench alone, which is still the top's bench in place
  (23 of 30). The partition's bench counts for the draw, not for a release.
- The pending row ``pcs_lane:mutants`` no longer covers a failure, and the check fails until it is
  removed.
- Ports and registers, Uncorrectable codewords, says that the blocks before the last four are
  delivered as received. In one uncorrectable codeword of the ``traffic`` run some of them came out
  changed, because the corrector applies the error values it has found before the root count shows
  the codeword uncorrectable. The bench checks the size and the four error blocks of such codewords
  and counts the others; the specification or the RTL has to change for the rule to be checked.

With the new bench the partition's coverage stays at 99.8% of lines and 99.2% of branches (1,034 of
1,036 and 502 of 506), which the top's bench alone already reached: the points left are the 32-bit
saturation of ``SYM_CORRECTED`` and three branches that no short run reaches. The bench check, which
runs the top's bench alone, passes as before (``--only lock,design,bench``).

Partition at a release
----------------------

A release counts the design's own bench alone, and for ``pcs_lane`` that is the top-level testbench in
place. We ran the partition's configuration without its extra bench (a copy of ``signoff/pcs_lane.toml``
kept out of the repository) with ``--only design,bench,mutants`` into ``build/h_rel_mut``. It caught 23
of 30 in the main draw against 26, and 19 of 20 in the control draw.

::

   FAIL  mutants      1 of 2 items passed, 620 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen at the top's pins
   * - 1
     - ``rx_frontend``: word 1 valid without lock
     - none found: at 64GFC every codeword starts in word 0, so only 128GFC with an odd M can give the
       extra word at the third bad marker, and it is then flushed with the lock loss of a group that has
       lost alignment. The relock run loses lock on every lane of such a group without failing on it
   * - 2
     - ``tx_repack``: marker flag of the held codeword inverted
     - no: the distributor takes bits 59:0 of the encoder words only
   * - 4, 6
     - flush debt in ``lane_regs``, gearbox wait at 56 to 59 bits
     - no, as for the partition's own bench above
   * - 16
     - rx reset synchronizer: test_mode held at 0
     - yes, with the reset pins low in test mode while scan_clk runs
   * - 17
     - ``link_sequencer``: the tx reset request drops in the cycle after RESET
     - no: a release needs two tx_clk edges inside one core_clk cycle, which the stated clocks never give
   * - 20
     - tx_clk mux: test_mode held at 0
     - no: the lane's ``tx_clk`` pin already carries the top's own mux output, so in test mode both
       inputs of the lane's mux are scan_clk
   * - 110 (control)
     - ``tx_transcoder``: reset value of the offered group inverted
     - not worked on, since the control draw passes

No run of the top-level testbench toggled scan_clk, so nothing in the partition ran in test mode. The
interface document said nothing about the ports in test mode, so it now has a section, Test mode, that
gives what is defined there with scan_en low: APB accesses are served on scan_clk, no reset pin
clears a register or puts a lane or group in reset, ``serdes_eq_N`` and ``serdes_rate_N`` keep their
values, and a reset pin still low when test_mode falls resets its domain. The client and PMA ports are
left undefined, because the lane rates do not hold on one clock.

The new run ``capture`` (``+test=capture +seed=11``) brings both groups up at 64GFC, writes
``SCRATCH`` and a different equalizer setting into each lane, stops every functional clock low, raises
test_mode and starts scan_clk at 5 ns, and then pulls every reset pin low. In test mode it reads
``ID``, ``SCRATCH`` (also after a write), ``GROUP_STATUS``, the eight ``LANE_STATUS`` registers and one
``LANE_CTRL``, where a pslverr fails the run, and checks ``serdes_eq_N`` and ``serdes_rate_N`` three
times. The window stays under two marker periods, so the frozen PMA input cannot cost lock. It then
leaves test mode with the pins low, checks that the equalizer pins clear, releases the resets, and
expects ``SCRATCH`` at 0, three good codewords on every port, transmit on every lane and every lane up.
The testbench's APB master follows scan_clk while test_mode is high. The run takes 2.3 s in Verilator.
Because scan_clk now toggles, both design files give it the period of 5 ns.

Before the draw the run was seen to fail on patched copies of ``pcs_lane`` with test_mode tied low at
each of its three reset synchronizers: ``LANE_STATUS`` read 0x3A (rx) and 0x3D (tx) in test mode, and
``serdes_eq`` cleared (core).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Needed
   * - partition, top-level testbench alone, main
     - 23 of 30
     - 24 of 30
     - 26
   * - partition, top-level testbench alone, control
     - 19 of 20
     - 19 of 20
     - 14
   * - top, main
     - 26 of 30
     - 26 of 30
     - 26
   * - top, control
     - 17 of 20
     - 17 of 20
     - 14

The partition's figures before come from ``build/h_rel_mut`` and after from ``build/h_rel_lane``, both on
the configuration without the extra bench with ``--only design,bench,coverage,mutants``. The top's come
from its whole sign-off run (pcs_top 09) and from ``signoff/pcs_top.toml`` with the same checks in
``build/h_rel_top``. The eleven runs took 27.2 s and 30.3 s together in those two runs, against 40 s.
Coverage did not move: 99.8% of lines and 99.2% of branches for the partition, 99.9% and 99.3% for the
top. The top's gate-level check (``--only gatesim``, ``build/h_rel_gates``) passed all eleven runs on
the synthesized and the routed netlist, from every start. The partition's gate-level check was not run.

Open points:

- The partition's release bar is still missed, 24 of 30 against 26. Of the six survivors, none changes
  a top pin under the stated clocks, so no check of the top-level testbench can catch them. Only the
  partition's own bench, which counts at a release only if it becomes the partition's design bench,
  reaches 1, 2, 17 and 20.
- The top's main draw still has no margin. Its survivors (12 in ``tx_distributor``, 13 and 22 in the skid
  buffers of lane 1, 27 in the delay buffer of lane 5) are as before.

Partition bench as the design bench
-----------------------------------

The partition's own bench now stands as its design bench in ``designs/pcs_lane.json`` (top
``pcs_lane_tb``, the six runs above, no instance), and ``signoff/pcs_lane.toml`` has no extra bench, so
what a release counts is what the draw counts. The top-level testbench keeps testing the partition in
place, all eight copies, under the top's own sign-off (``signoff/pcs_top.toml``), which this change
does not touch.

We first ran a copy of both files, kept out of the repository, with
``--only design,bench,coverage,mutants`` into ``build/h_own_lane``. Every check passed, but the main
draw had no margin:

::

   PASS  mutants      2 of 2 items passed, 261 s
         note: survivor 4 (all): rtl/xing_flush.sv:90: u_regs.u_flush.b_owed_q stuck at 0
         note: survivor 6 (all): rtl/tx_transcoder.sv:228: u_tx_transcoder.gear_count[2] stuck at 1 ...
         note: survivor 14 (all): rtl/clock_gate.sv:17: u_regs.u_flush.u_b_ack_sync.clk stuck at 1 ...
         note: survivor 21 (all): rtl/rx_frontend.sv:60: u_rx_frontend.search_window[38] inverted ...
         note: survivor 109 (control): rtl/xing_flush.sv:53: u_tx_fifo.u_flush.a_owed_q stuck at 0 ...

Survivors 14, 21 and 109 were caught by the top-level testbench before. Mutant 21 breaks the compare of
prefix symbol P1 at bit 30 of the search window, so the lane can no longer find a 128GFC marker whose
prefix starts at bit 20 of the PMA word. The top's ``skew128`` run at M = 6 caught it. The
partition's bench tried only two 128GFC offsets, bits 23 and 63 at M = 5, and at an odd M a missed
marker is found again 40 bits on. The ``rate128`` run now adds a 128GFC stretch at M = 6, where every
marker keeps its bit offset. The marker starts at bit 9 and nine bit slips of 11 bits move it to bits
20, 31, 42, 53, 64, 75, 6, 17 and 28, one offset at each bit phase of a symbol. At every slip the
lane must lose lock once, lock again within 3,000 cycles and count one ``LOCK_LOSS``. A copy of the RTL
with that compare broken failed the run at bit 20 ("no marker lock within 3000 cycles"), and the
unchanged RTL passes it. The run now takes 0.50 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Before (``build/h_own_lane``)
     - After (``build/h_own_lane2``)
   * - bench
     - every run passes
     - 6 of 6, 1.11 s together
     - 6 of 6, 1.57 s together
   * - coverage, lines
     - 90%
     - 99.4% (1,030 of 1,036)
     - 99.4% (1,030 of 1,036)
   * - coverage, branches
     - 90%
     - 98.4% (498 of 506)
     - 98.4% (498 of 506)
   * - mutants, main
     - 26 of 30
     - 26 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 19 of 20
     - 19 of 20

The gate-level check (``--only gatesim``, ``build/h_own_gates``) then ran the six runs on the
synthesized and the routed netlist for the first time and failed all twelve items. The bench had three
faults that the RTL runs could not show:

- The register monitor judged ``reg_ack`` from the first edge, before reset had acted, and a netlist
  started with its answer flop high ("reg_ack with no request outstanding" at 1.4 ns in every run).
  It now judges nothing while the core reset pin is low outside test mode, or while the bench's model of
  the synchronized reset holds. The pin is needed as well, because the model's own flops start at
  random in this check (seen in ``build/h_own_lane3`` from one start).
- The ``lock`` run counted lock rises from time 0, so a lock seen before reset failed its hunt check.
  It now counts from the end of the reset.
- The ``shift`` run held ``scan_en`` high in test mode. The scan chains of the routed netlist then
  shift, and every output check failed from that point. The interface's Test mode section defines
  the outputs only with ``scan_en`` low, which the run now keeps, as the top's ``capture`` run does.
  The run name stays.

With these fixes the same checks together (``--only design,bench,gatesim,coverage,mutants``,
``build/h_own_lane4``, on ``signoff/pcs_lane.toml`` as committed) gave:

::

   PASS  bench        12 of 12 items passed, 81 s
   PASS  coverage     4 of 4 items passed, 88 s
   PASS  gatesim      12 of 12 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 343 s

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - ``build/h_own_lane4``
   * - bench
     - every run passes
     - 6 of 6, 1.66 s together
   * - gatesim
     - every run, both netlists, four starts
     - 12 of 12
   * - coverage, lines / branches
     - 90% / 90%
     - 99.4% / 98.4%
   * - mutants, main
     - 26 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 20 of 20

In this run the mutant runs started from a random state (``+verilator+rand+reset+1`` in their command
files), and 109 was caught by the ``shift`` run because the transmit FIFO never left its flush, so no
turn was sent. The earlier runs, without that option, let it survive.

Against the two benches together, coverage falls from 99.8% of lines and 99.2% of branches. The new
gaps are a reset that meets the acknowledgement of the previous flush still high, in both halves of
``xing_flush`` (the owed request of survivors 4 and 109), and two rarely taken branches of
``rs_chien_forney`` and ``rx_frontend``.

Open points:

- Survivors 4 and 6 are as described above. Survivor 14 turns each transmit FIFO row's clock gate into
  a level enable, which takes the write data at the falling edge before the rising edge that should
  take it. The port budget puts ``txd_wr_data`` at most 250 ps after the rising edge, before the
  falling edge, so only test mode shows it, and the specification leaves the PMA output undefined
  there. Survivor 109 is the flush debt of the transmit FIFO, the counterpart of 4, which the top's
  ``negotiate`` run reached. Only a random start reaches it in the partition's bench.
- The main draw is one mutant above the bar. A second reset of one domain while the acknowledgement of
  the previous flush is still high would reach the owed request of 4 and 109, and has not been tried.
- The power check takes its activity from the partition's ``traffic`` run (the first run, since none is
  named workload) instead of the top's workload.
- The plan's verification section still describes the partition's bench as run beside the top's.

Draw on the repaired RTL
------------------------

On the RTL of commit bc458c5 the top's draw (``signoff/pcs_top.toml``) caught 26 of 30 in the main draw
and 14 of 20 in the control draw, both exactly at their bars. We worked on the six control survivors.
Each was applied, to its own instance only, in a copy of the RTL kept outside the repository, and the
twelve runs were repeated in the simulator with every flop of ``pcs_top`` started at 1, as the draw's
runs start them. All six passed every run there, as in the draw.

Two of them change what the pins show, and the bench now checks both:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 92
     - ``xing_flush`` of the lock-loss crossing in ``lane_regs``, lane 3: the rx side never raises a
       flush request
     - ``relock``: ``LOCK_LOSS`` of every lane after an rx reset of every lane
   * - 109
     - ``top_regs``: the group reset falls in the cycle after it starts instead of 64 cycles later
     - ``tx_reset``: the first slot of each port of the group after a ``GROUPn_CTRL`` write

With 92 a reset of the rx domain clears the lock-loss toggle without flushing the core side, so the
core side counts the toggle's fall as a lock loss whenever the lane has lost lock an odd number of
times since its last flush. ``LOCK_LOSS`` counts losses of marker lock and not resets of the lane
(Kamnik-PCS ports and registers, Lane registers). At the end of the relock run every lane but lane 1
has lost lock once, so the run now pulls every ``rx_rst_n_N`` low together for 20 ns, waits for three
more codewords on every port and expects ``LOCK_LOSS`` at 0 on every lane, every lane locked and group 1
aligned.

With 109 the transmitter is released 63 cycles early. The group reset stays high for 64 core cycles
after a ``GROUPn_CTRL`` write, and each lane's transmitter is then held for the 256 cycles of
``TX_SETTLE`` (Kamnik-PCS specification, Group reset and link sequencer). The core executes the write
after its APB access has begun, so the tx_reset run now notes the core cycle of the access's first
apb_clk edge at both of its ``GROUPn_CTRL`` writes, and the first slot of every port of the group must
come at least 320 core cycles later.

Each check failed on its mutated copy and passed on the unchanged RTL:

::

   ERROR 15266 ns: lane 3 LOCK_LOSS after its rx reset: register 1318 reads 00000001, expected 00000000
   ERROR 1896 ns: GROUP0_CTRL write: first slots on ports 0..3 came 296 296 296 296 core cycles after the access began, expected at least 320 (group reset and settle time)
   ERROR 2456 ns: GROUP1_CTRL write: first slots on ports 4..7 came 300 300 300 300 core cycles after the access began, expected at least 320 (group reset and settle time)

On the unchanged RTL the first slots come 358 cycles after the access at 64GFC (group 0) and 361 cycles
after it at 128GFC (group 1).

The other four change nothing at the pins under the stated clocks:

- 96, ``xing_flush`` of the transmit FIFO, lane 7: ``a_raise`` no longer waits for the request to be
  low. It feeds only ``clear_a``, which the raised request sets anyway, so the unit's outputs are the
  same in every cycle.
- 97, ``deskew_fifo``, lane 6: the odd free Gray pointer also steps while the read side is flushed. The
  register differs only while the read side is in a core reset that waits for the acknowledgement of
  the previous flush to fall. That acknowledgement is high only just after a core-reset flush, or while
  the lane's rx clock stands still after one, and the read side has stayed flushed since then with no
  word of the lane read. The free pointer and its target are both 0 then, so the step is zero. The
  coverage report lists this branch as never taken (``rtl/deskew_fifo.sv:318``).
- 105, ``rs_chien_forney``, lane 5: the root count also accumulates in cycles without a valid word.
  The count is read in the cycle after the last word of a codeword leaves the norm stage, the words of
  a codeword pass that stage in consecutive cycles, and the first word restarts the sum. An update
  without a valid word therefore always falls between a read and the next first word.
- 108, ``tx_repack``, lane 5: the output register skips its load when it is empty, ``enc_out_ready`` is
  low and a word arrives. At 64GFC ready is low only while the lane's transmit FIFO is full or held. The
  encoder runs ahead of the PMA, so a full FIFO always finds a word waiting in the register, and after
  a hold the FIFO is empty when the first word arrives. At 128GFC lane 5 is the first encoder that its
  distributor stream serves after every restart, and from then on its next word waits in the register
  before the stream comes back to it, because the client cannot stop the transmitter. A monitor in the
  trial copy found this case only on lanes 2, 3, 6 and 7, the second encoder of each stream, with their
  first codeword after a restart.

The draw after the change (``--only mutants -j 6``, ``build/h_mut_mutants``):

::

   PASS  mutants      2 of 2 items passed, 500 s
   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Before
     - After
   * - mutants, main
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 14 of 20
     - 14 of 20
     - 16 of 20 (92 by ``relock``, 109 by ``tx_reset``)
   * - bench, twelve runs together (unmutated runs of the draw)
     - 40 s
     - 20.6 s
     - 20.7 s
   * - coverage, lines / branches
     - 90% / 90%
     - 99.9% / 99.2%
     - 99.9% (1,710 of 1,712) / 99.2% (769 of 775)
   * - gatesim
     - every run, both netlists, four starts
     - pass
     - 24 of 24

The relock run now simulates 16 us instead of 14 us, and the tx_reset run is as long as before. The
six checks together (``--only lock,design,bench,coverage,gatesim,mutants``, ``build/h_mut_final``) then
passed on the same testbench with the same draw, 26 of 30 and 16 of 20, and the twelve runs of its
bench check took 14.9 s together.

::

   PASS  bench        27 of 27 items passed, 245 s
   PASS  coverage     4 of 4 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 704 s

Open points:

- The main draw still has no margin, with the survivors 12, 13, 21 and 27 described above.
