========================
Kamnik-PCS specification
========================

Kamnik-PCS is an eight-lane Fibre Channel PCS with RS-FEC in ASAP7, clocked at 1.125 GHz. Each lane runs
64GFC on its own (57.8 Gb/s PAM4, RS(544,514), t = 15) or serves as one of four 128GFC lanes (28.05 Gb/s
NRZ, RS(528,514), t = 7). Lanes 0-3 form group 0 and lanes 4-7 group 1, and each group is also one SerDes
quad. The mode and the marker period are set per group.

The design has two levels. The lane partition ``pcs_lane`` holds the receive front end, the decoder, both
transcoders, the encoder and the transmit FIFO. It is hardened once and placed eight times, and it learns
its lane number from ``lane_id``, which the top ties. The top ``pcs_top`` holds all 32 SRAMs (deskew FIFOs
and delay buffers), the 128GFC aligner and distributor of each group, the client port registers, the APB
slave and the top registers. The ports, formats, client protocols and registers are given in Kamnik-PCS
ports and registers.


Rates and codeword periods
==========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - mode
     - lane rate
     - lane clocks
     - bits a lane a codeword
     - codeword period
   * - 64GFC
     - 57.8 Gb/s
     - 722.5 MHz x 80 bits
     - 5440
     - 94.1 ns, 106 cycles
   * - 128GFC
     - 28.05 Gb/s
     - 350.6 MHz x 80 bits
     - 1320 (5280 / 4)
     - 47.1 ns, 53 cycles

At 64GFC a lane carries a whole 544-symbol codeword, 5440 bits, which takes 5440 / 57.8 Gb/s = 94.1 ns,
or 105.9 core cycles of 888.8 ps. We round this to 106 cycles, which is the decoder's budget per codeword.
At 128GFC the 5280 bits of a codeword are spread over the group's four lanes, 1320 bits each, which take
1320 / 28.05 Gb/s = 47.1 ns, or 53 cycles. The group's codewords are dealt to its four decoders in turn,
so each decoder receives one every 212 cycles.

A codeword carries 20 transcoded blocks of 257 bits, that is 80 client blocks, or 76 in a marker codeword.
At 64GFC a client port therefore carries at most 80 blocks in 106 cycles (0.75 a cycle). At 128GFC a group
carries 80 blocks in 53 cycles (1.51 a cycle), which is why two of its four ports are active at once.


Data flow
=========

Receive, per lane:

- ``rx_frontend`` (rx_clk, partition) registers the 80-bit PMA word, finds the marker and codeword
  boundaries and cuts the stream into words of six symbols with four flag bits, up to two words per
  rx cycle.
- ``deskew_fifo`` (top) carries the words to core_clk in two 64x64 SRAMs used as even and odd banks.
- ``lane_aligner`` (top, one per group) passes each lane straight to its own decoder at 64GFC. At 128GFC it
  aligns the four lanes on their markers, rebuilds each codeword from the four lane slices and deals whole
  codewords to the group's decoders in turn.
- The decoder (partition) computes syndromes at six symbols a cycle, runs the key-equation solver, and
  then runs Chien search and Forney correction on the codeword read back from the lane's delay buffer
  (two 128x64 SRAMs in the top).
- ``rx_transcoder`` (partition) removes the marker block, converts 257-bit blocks to 66-bit blocks and
  drives the client port through a small output buffer.

Transmit, per lane, mirrors this. ``tx_transcoder`` turns client blocks into 257-bit blocks and fills empty
slots, ``tx_marker_insert`` places the marker block, ``rs_encoder`` adds the parity at six symbols a cycle,
and ``tx_fifo`` (32 flop words) carries the symbols to the quad's tx_clk through a 60-to-80-bit gearbox.
At 128GFC the group's ``tx_distributor`` spreads each codeword's symbols round-robin over the four lanes.

At 64GFC, 544 = 90 x 6 + 4, so a repacking stage after the encoder joins each codeword's four-symbol tail
with the first two symbols of the next codeword. The transmit FIFO then carries a continuous stream of full
words. A 528-symbol codeword is exactly 88 words and needs no repacking.

Control is ``link_sequencer`` (one per lane) for rate changes and link bring-up, ``apb_slave`` on apb_clk
with a request and acknowledge toggle pair into core_clk, and a pipelined register bus to ``top_regs`` and
to each lane's ``lane_regs``.


Decoder schedule
================

The decoder takes one word of six symbols a cycle, with gaps allowed. A 544-symbol codeword is 91 words
(90 full words and one short word of four symbols) and a 528-symbol codeword is 88 words. Every stage
handles a codeword in at most 91 cycles, which is within the 106 cycles between 64GFC codewords, so one
decoder per lane keeps up without backpressure.

The solver is a folded reformulated inversionless Berlekamp-Massey with 3t + 1 = 46 processing elements,
mapped onto ``SOLVER_SLICES`` slices. With 16 to 22 slices the 46 elements take three passes, so an
iteration takes three cycles. From 23 slices up they take two. The solver runs 2t = 30 iterations, which
is 90 cycles with 16 to 22 slices and 60 cycles with 23 or 24. Each slice update (a GF(2^10) multiply, an
add and a select) is a single-cycle loop, estimated at about 650 ps of RVT logic against the 862 ps that
remain of the 888.8 ps period after 3% uncertainty.

Latency is counted from the cycle in which the last word enters ``rs_syndrome`` to the cycle in which the
first corrected symbol leaves ``rs_corrector``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - 16-22 slices
     - 23-24 slices
   * - syndrome completion and solver load
     - 2
     - 2
   * - solver
     - 90
     - 60
   * - Chien search and Forney to the first error value
     - 7
     - 7
   * - delay-buffer read and correction
     - 1
     - 1
   * - total (bound)
     - 100 (101)
     - 70 (71)

A codeword is uncorrectable when deg Λ > t or when the number of roots found differs from deg Λ. The root
count is final only after the last Chien position, about 90 cycles after the first corrected word has left.
The latency bound and the SRAM count rule out holding a whole codeword, so the status comes late by design.
The decoder gives it no later than 8 cycles after the codeword's last corrected word, and ``rx_transcoder``
holds each codeword's last 257-bit block until then. An uncorrectable codeword therefore always ends in four
error blocks, and its earlier blocks reach the client as they were received (Kamnik-PCS ports and registers,
Uncorrectable codewords), with one exception. Where the locator has degree at most t but fewer roots inside
the codeword than its degree (about 40% of the uncorrectable codewords with 16 to 19 errors), the error
values at the roots already found have been applied to the earlier blocks. Keeping those blocks as received
would need the root count before word 0 leaves, at cycle 98. It is final at cycle 185, and waiting for it
would take the latency to about 187 cycles and the delay buffer to about 260 live words of 256.


Buffers
=======

Deskew FIFO
-----------

Each lane's deskew FIFO holds 128 words of six symbols (768 symbols) in two 64x64 SRAMs. At 64GFC it only
carries the lane to core_clk. The lane fills it at 0.86 words a core cycle and the decoder drains one word
a cycle. At 128GFC it must hold the lane skew and two codewords in flight.

- A lane carries 2.805 Gsymbol/s, so 100 ns of skew is 280.5 symbols, or 47 words, held in the earliest
  lane.
- The aligner emits a codeword in 88 cycles, one row of four lane words every four cycles, so it reads a
  lane slice of 22 words in 88 cycles while the lane writes one slice every 53 cycles. Two codewords are
  therefore in flight, and the aligner reads each lane at two addresses. An entry is freed when both
  readers are past it. While the older slice is read, the lane writes 88 x 22 / 53 = 36.5 words, so the
  backlog beyond the skew peaks at about 14.5 words.
- Pointer synchronization and the two-word write granularity add about three words.

The peak is about 47 + 14.5 + 3 = 65 words of 128. A marker set accepted at the edge of the 330-symbol
window (55 words) would need about 73.

Delay buffer
------------

Each lane's delay buffer is one circular buffer of 256 words in two 128x64 SRAMs. Every decoder input word
is written at the next address and read back once for correction. The corrector reads word 0 of a codeword
about 99 cycles after the codeword's last word was written. By then at most 99 further words can have been
written, since the writer takes at most one word a cycle, and the codeword's own 91 words are still live.
The reader then advances one word a cycle, as fast as the writer can, so no more than about 91 + 99 = 190
words are ever live at 64GFC, and fewer at 128GFC.

Fixed slots of 91 words must not be used. Three codewords are touched at once (one being written, one in
the solver and one being corrected), and 3 x 91 = 273 words do not fit in 256.

Transmit FIFO
-------------

The transmit FIFO holds 32 words of six symbols in flops. At 64GFC the encoder is held by
``enc_out_ready`` and the depth only sets the latency. At 128GFC two encoders of a group run at once,
because encoding takes 88 cycles and a codeword leaves every 53, and the distributor writes each lane's
FIFO at two bases 22 words apart (132 symbols a lane a codeword).

- The distributor writes a lane slice at 0.25 words a cycle and the lane reads 22 words in 53 cycles
  (0.415 a cycle). To read the slice's last word in time, reading must begin about 34 cycles after the
  slice's first write, by which time about 8 words are written. With that threshold the first codeword
  after a reset ran dry in the transmit FIFO's unit bench (the first slice arrives alone, before the next
  codeword overlaps it), so the read side starts only once 16 words are contiguous at 128GFC, and 8 at
  64GFC, after a reset or flush.
- When the next slice starts, 53 cycles after the current one, the reader is about 8 words into the current
  slice and the new slice begins 22 words above the current slice's base. The span is then about 14 words,
  and it shrinks afterwards.
- The gearbox and the pointer synchronizer add about two words.

The peak is about 16 words of 32.

Receive output buffer
---------------------

The client can hold ``client_rx_ready`` low, but the decoder cannot be stopped, so ``rx_transcoder`` has a
small output buffer of two 257-bit entries (eight client blocks). A stall that outlasts it cuts the current
codeword (Kamnik-PCS ports and registers, Backpressure). While a codeword streams out of the decoder the
buffer fills at 4 blocks every 4.28 cycles, so a client that holds ready high for fewer than about 94% of
those cycles will see cuts. A third entry would lift this at about 600 cells, and has not been added.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 34 16 30

   * - use
     - macro
     - count
     - clocks
   * - deskew FIFO
     - ``fakeregfile_64x64`` (1R1W)
     - 2 a lane, 16
     - write rx_clk_N, read core_clk
   * - delay buffer
     - ``fakeregfile_128x64`` (1R1W)
     - 2 a lane, 16
     - core_clk

The kit gives typical views only (218 ps clock to output, 50 ps setup and hold on every input). Sign-off
derates them by 10%, and every timing figure that rests on them is an estimate. The kit's Verilog model
has the wrong ports, so the SRAM wrappers carry our own model. Write masks are tied on.


Marker lock and lane deskew
===========================

The marker is placed at the start of every M-th codeword, and its content is chosen so that after 128GFC
distribution each lane sees a common prefix followed by its own lane pattern (Kamnik-PCS ports and
registers, Marker). The receive front end searches all 80 bit offsets of the PMA word for the six-symbol
pattern.

- Lock needs two exact matches, the second exactly one marker period after the first (5440·M bits at
  64GFC, 1320·M bits at 128GFC). The next marker is expected by counting symbols, not by bit offset.
  Because 5440 is a multiple of 80 the 64GFC marker keeps its bit offset, but 1320·M mod 80 is 40 for odd M,
  so at 128GFC with odd M the marker moves by 40 bits in the PMA word from one marker to the next.
- Once locked, a marker is good when at most two of its six symbols differ from the pattern. Three bad
  markers in a row lose lock and restart the search. Random errors that the decoder corrects can then hit
  marker symbols without unlocking the lane.
- A lock loss discards nothing received before the third bad marker. The lane stops at that marker
  codeword, and its deskew FIFO hands the aligner every word written before it and only then flushes.
- A receiver locks on the first two exact markers one period apart after its release, and the first
  codeword delivered is the marker codeword of the second.
- Codeword lock follows from the marker position.

At 128GFC the aligner takes one marker from each of the four lanes and accepts the set only when all four
lie within 330 symbols of the first. Otherwise it drops the earliest marker, counts a rejected set in
``ALIGN_FAIL`` and waits for that lane's next marker. Once a set is accepted it discards words on the early
lanes to align them and starts dealing at that marker codeword.

The window is set as follows.

- The largest true skew is 100 ns = 280.5 symbols.
- The aligner measures a marker's position to the PMA word (8 symbols of word-boundary error) plus about
  2.5 symbols of synchronizer uncertainty. A true set can therefore appear up to 280.5 + 10.5 = 291 symbols
  wide.
- With M at least 5 a lane's markers are 5 x 132 = 660 symbols apart, so a wrong pairing is at least
  660 - 280.5 = 379 symbols apart, and can appear as close as 379 - 10.5 = 368.5.
- The window is half the minimum marker period, 330 symbols, which leaves 39 symbols of margin above the
  widest true set and 38 below the closest wrong pairing.

M below 5 is refused at 128GFC because 660 symbols is the smallest period for which the two ranges stay
apart.

A codeword is never cut on the decoder input. If a lane's deskew FIFO flushes in mid-codeword, the aligner
completes that codeword with zero words carrying the right flags, so the decoder schedule and the client
turn order stay whole. Such a codeword is normally reported uncorrectable.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 36

   * - clock
     - enters the top
     - period
     - clocks
   * - ``core_clk``
     - north-west corner
     - 888.8 ps (1.125 GHz)
     - decoder, encoder, transcoders, aligner, distributor, FIFO read sides, delay buffers, registers
   * - ``rx_clk_N``
     - south edge at lane N
     - 1384 ps, 2852 ps at 128GFC
     - lane front end, deskew FIFO write side
   * - ``tx_clk_Q``
     - south edge at quad Q
     - 1384 ps, 2852 ps at 128GFC
     - transmit FIFO read side, PMA transmit register
   * - ``apb_clk``
     - west edge
     - 10 ns
     - APB slave
   * - ``scan_clk``
     - west edge
     - 5 ns
     - every scan flop, shift mode only

The functional clocks are asynchronous to each other. Inside ``pcs_lane`` they are the ports ``core_clk``,
``rx_clk``, ``tx_clk`` and ``scan_clk``. There are two modes. In ``func`` (test_mode = 0, scan_en = 0) the
design is timed at the 64GFC rates, which also cover 128GFC. In ``shift`` (test_mode = 1, scan_en = 1) a
clock mux at the root of every domain, at each level, selects scan_clk.

The constraints hold only these exceptions, each with its reason in place:

- the inputs of synchronizers, bounded by a maximum delay rather than cut
- the static configuration inputs of the partition (``lane_id``, ``cfg_mode_128``, ``cfg_marker_period``),
  which change only under the group reset
- the scheduled clock offsets listed below


Resets and crossings
====================

Reset pins
----------

The reset pins ``core_rst_n``, ``rx_rst_n_N``, ``tx_rst_n_Q`` and ``apb_rst_n`` are asynchronous. Each is
released through a ``reset_sync`` in its own domain at each level, which asserts at once and releases two
clock edges after the pin rises. Every other register has a synchronous active-high reset, because no
ASAP7 scan flop has an asynchronous one. In test_mode the synchronizer outputs are held inactive. What a
reset of each domain does at the ports is listed in Kamnik-PCS ports and registers, Resets.

Flush handshake
---------------

A reset of one domain alone flushes every crossing that touches that domain. Each crossing has an
``xing_flush`` unit, which works as follows:

1. The side entering reset raises its flush request.
2. The far side, on seeing the request, clears its half of the crossing (pointers, toggles and pending
   state) and raises its acknowledgement.
3. The reset side resumes only after it has left reset and seen the acknowledgement, and then drops its
   request.
4. The far side drops its acknowledgement when the request falls, and resumes.

This works for a reset of any width, including a single cycle, and a crossing whose far clock has stopped
stays held off until that clock returns. Both halves of the crossing hold their ports closed while they
flush.

Crossing rule
-------------

Every crossing toggle and every crossing pointer passes through three flops in the receiving domain. Flush
requests and acknowledgements pass through two, and at the receiver a flush takes priority over a toggle
or pointer change seen in the same cycle. A toggle launched in the cycle that a flush starts, or later,
can therefore never be seen before the flush. For the APB crossing this means that an access pending when
a flush arrives ends with pslverr, and a write that was lost to a core reset is never reported as done.

Pointer rule
------------

A pointer that crosses a clock moves by at most one step a cycle of its own clock, and is Gray coded, so a
synchronizer never samples a change of more than one bit.

- The deskew FIFO has a write pointer for each bank, so two words in one rx cycle still step each pointer
  by one.
- At 128GFC the contiguous position of a FIFO can jump, because two overlapping codewords complete out of
  order. In ``tx_fifo`` the written-up-to position jumps by up to about nine words when the older slice
  completes, and in the deskew FIFO the freed position jumps when the older of the aligner's two readers
  finishes its slice. The crossing pointer is therefore a separate register that follows the true position
  one step a cycle. The lag is at most about nine cycles, which the depths above already cover.

Group reset and link sequencer
------------------------------

Each group has an internal group reset, a core_clk level from the top. It drives the reset synchronizers
of the group's four rx domains and its tx quad, and it flushes the group's core-side units (aligner,
distributor, decoders, encoders, transcoders and their buffers). The group's mode and M change only while
it is high. It is raised:

- by a write to the group's ``GROUPn_CTRL`` register
- by a lane's ``grp_rst_req``, which is a retrain request through ``LANE_CTRL`` or an overflow of the
  receive turns owed (Kamnik-PCS ports and registers, Backpressure)
- by a core reset, during which it stays high

It stays high for 64 core cycles after the last of these events, so a request that arrives while it is
high restarts the count.

After the group reset falls, each lane's ``link_sequencer`` releases its lanes in two steps.

- The lane's tx domain is released after ``TX_SETTLE`` = 256 core cycles, by which time the new rate and
  the tx clock are taken as stable. The transmitter is held in reset until then, so the lane's client
  transmit port stays closed. It does not wait for signal detect, so both ends of a link start to
  transmit and neither waits for the other.
- The lane's rx domain is held until its own synchronized ``serdes_sig_det`` and ``serdes_adapt_done`` are
  both 1, separately for each lane at both rates. An uncabled lane holds only its own receiver.
- A loss of signal detect lasting 16 core cycles puts only that lane's rx domain back in reset.
- ``serdes_adapt_done`` is read only in ``WAIT_SIGNAL``. A fall while the lane is up changes nothing.

Software runs speed negotiation through the group's control register. The sequencer carries out each rate
change and drives ``serdes_rate`` and ``serdes_eq``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - state
     - name
     - lane condition
   * - 0
     - ``RESET``
     - group reset high, rx and tx held
   * - 1
     - ``TX_SETTLE``
     - counting the 256 cycles, rx and tx held
   * - 2
     - ``WAIT_SIGNAL``
     - tx released, rx held until signal detect and adaptation done
   * - 3
     - ``UP``
     - tx and rx released

The state is read in ``LANE_STATUS[7:4]``. A loss of signal detect returns the lane to state 2. Codes 4 to
15 are not used.


Floorplan
=========

Sizes are planned from a mean of about 0.155 um² a cell, with scan flops (SDFHx1, 0.365 um²) as a fifth of
the cells, and fixed from the first placed netlist.

Lane partition
--------------

``pcs_lane`` is a 1:2 rectangle at 58% utilization. For 27,000 cells the cell area would be about 27,000 x
0.155 = 4,185 um², so the core would need 4,185 / 0.58 = 7,216 um², or about 61 x 122 um. The first
netlist after the scan swap has about 8,300 um² of cells, so the die is fixed at 86.4 x 172.8 um with the
core at 58%.

- The PMA, SerDes, rx_clk and tx_clk pins and their resets are on the south edge, with the front end and
  the transmit gearbox beside them.
- All other pins, about 750 signals, are on the north edge on M3 and M5. Using every second track, 86.4 um
  gives 86.4 / 0.036 / 2 + 86.4 / 0.048 / 2 = about 2,100 slots.
- The decoder and corrector sit at the north edge, under the delay-buffer pins.
- Signals route on M1-M5.

Top
---

``pcs_top`` is a 2.5:1 rectangle. The plan's 580 x 232 um assumed 61 um partitions. With the partition at
86.4 um the row is 8 x 86.4 + 7 x 10 = 761 um, and the die is fixed at 765 x 306 um.

- The eight partitions stand in a row along the south edge, all in R0, with 10 um channels (12 um at most).
  The row is 8 x 86.4 + 7 x 10 = 761 um, which leaves 2 um at each end, so the west pins enter above
  the partitions (y above about 183 um).
- The north band lies above a 10 um channel. Above each lane it holds that lane's two 128x64 delay-buffer
  SRAMs (8.36 x 33.6 um) at the bottom, nearest the corrector pins, and its two 64x64 deskew SRAMs
  (8.36 x 28.0 um) above them. Each SRAM has all its pins on one vertical edge on M4, so each pair is
  placed facing inwards with its FIFO or delay-buffer logic between them. The client port registers sit at
  the north edge of the band.
- The SRAM stack is 33.6 + 28.0 = 61.6 um high, and with halos, the FIFO logic and the client registers the
  band is about 100 um. With the 172.8 um partitions, the 8.1 um of port rows below them and the
  channel, the height is fixed at 306 um, which leaves the band 122 um.
- Each group's aligner and distributor sit between its lanes 1 and 2 (and 5 and 6).
- The APB slave and the top registers sit at the west end.
- Client pins are on the north edge above their lanes. The APB pins, core_clk, apb_clk, their resets and
  the test pins are on the west edge. The PMA, SerDes, rx_clk and tx_clk pins and their resets are on the
  south edge at their lanes.
- Signals route on M1-M7. M8 and M9 carry power.

Power and IR drop
-----------------

The partition has M1/M2 rails and M5 straps, which are its supply pins. The top has rails and M5
straps for its own rows, M6 straps that cross the partitions and land on their M5 pins, M7 straps, and
an M8/M9 mesh whose M9 straps are the supply pins of the die. The drops of the two levels add, so the
3% static IR limit is split as 1.0% inside the partition and 2.0% at the top. The SRAM load is 16 x 2.0
mW + 16 x 1.2 mW = 51.2 mW, all in the north band. The top's drop is judged with feed points at
modelled bumps on the M9 straps, as the integration notes describe, and not at every strap.


Clock trees and scheduled offsets
=================================

``core_clk`` enters at the north-west corner, and every one of its sinks must see the edge within
595 ps at the slow corner, within 100 ps of each other outside the scheduled offsets. The farthest
sinks are the registers of lane 7, about 830 um from the pin along the routes that a tree can take.
At the slow corner a clock buffer costs 20 to 45 ps and the M4 to M7 wires about 0.4 ps/um when
buffered, so the insertion limit binds before the skew limit does.

The first plan (a trunk to the die centre and an H-tree to a tap over each column, 360 ps to a
partition pin and 200 ps inside) was built and measured in run pcs_top 06, and the builder's single
tree replaced it. That tree reached lane 7's pin after 403 ps (extracted, run pcs_top 08) and put the
top's registers anywhere between 310 and 500 ps, because it balanced them against the partitions'
insertion from their timing views. With the partition's own 265 ps the partition registers were
reached after up to 670 ps. Our own clock report had read these layouts without wire delay and
passed them. The revised clock plan is:

- Clock buffers are SLVT at both levels (BUFx12f, BUFx16f and BUFx24). A BUFx12f is 17 to 19% faster
  than in LVT at the slow corner, and there are too few of them to matter for the SLVT share or leakage.
- At the top, the clock nets above the leaves are routed on M6 and M7 only, and the estimates that the
  tree builder and the balance use price them there. This took lane 7's pin from 464 to 397 ps in the
  estimate.
- Clock ports get no port buffer. Each meets only its domain mux, which is placed at the pin.
- At the top each clock that reaches partition pins and the top's own sinks is split just below its
  mux into a partition branch and a top branch, each driven by a buffer of its own. The builder builds
  a tree on each branch (it is given the branch nets, so that it does not treat the two branch buffers
  as sinks and delay one by the partitions' insertion before either branch starts).
- After the tree, at the slow corner, the partition pins of a branch are padded by buffers at the
  pin to the latest of them. The top branch is then delayed at its root by a chain of buffers until
  the mean arrival of the top's registers equals the latest pin arrival plus the partition's own mean
  insertion, or the partition branch is delayed if it is the earlier one. The partition's insertion
  is read from the routed partition by the clock report (``clocks_slow.txt`` beside its views).
- For ``core_clk`` the top branch is not delayed at the root: its buffer is moved onto the partition
  tree, to the net that arrives latest while still leaving the top branch 40 ps early, and a short
  chain of SLVT buffers makes up the rest. A chain of RVT buffers loses about half its delay at the
  fast corner, and the wire-heavy partition tree about a quarter, so a balance built at the slow
  corner from a long chain put the top's registers about 100 ps before the partitions' at the fast
  corner (run pcs_top 30). With the trunk shared, the two sets of registers arrive within 13 ps of
  each other at both corners (run pcs_top 31a, C13).
- Offset pins (the SRAM clock pins at the top, the solver and encoder registers in the partition) are
  taken off the tree before it is built and fed after the balance. The target is the mean arrival of all
  the clock's sinks plus the offset, and at the top that mean counts the partitions' registers, as the
  offset report does. Each SRAM is fed from the clock pin of the nearest partition, whose outputs its
  data pins take, through a chain of buffers read again at the SRAM pin until the target is met, so the
  SRAM clock follows the partition's own clock at both corners. Offset registers go in clusters of
  eight behind a buffer of their own, hung on the tree net of the right arrival and moved up to three
  times as measured at the pins.
- ``rx_clk_N`` is split the same way. Its partition pin sits beside the port, and the top branch to the
  deskew write side, about 200 um up the channel, is delayed to the pin plus the partition's receive
  insertion. ``tx_clk_Q`` feeds four partition pins only and is left to the builder.

Budget at the slow corner for the farthest path, lane 7's registers:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - budget (ps)
   * - top: clock port buffer, domain mux and branch buffer at the pin
     - 110
   * - top: partition branch to the latest partition pin, on M6 and M7
     - 300
   * - partition: port buffer, domain mux and its own tree (SLVT), late arrival with OCV
     - 292 mean, 306 latest
   * - total to the latest partition register (routed, run pcs_top 09)
     - 730

The budget does not close: the latest partition register is reached about 135 ps after 595 ps (C1 of
the review). Sign-off asks for a buffer at each clock port, which adds about 20 ps at each level. The two large terms are fixed by the floorplan and the partition's size. What the routed layout
gives is in the README's table, and a miss stays on the pending list with this cause. The next steps
would be to feed the partitions' clock pins ahead of the top's domain mux (each partition selects its
own scan clock in test mode, so the mux in front of its pin does nothing there), which saves about 50 ps
but changes the top's RTL, and a shallower partition tree.

The top's registers then arrive at the same mean as the partition registers, so the top's own tree
takes about 690 ps: it leaves the partition tree's trunk at about 200 ps, takes about 140 ps in the
SLVT chain and the rest in the builder's tree of the top branch (run pcs_top 31). The balance is done on placement estimates. On the routed layout of run pcs_top 09a the partition
pins came within 3% of their estimate, while the top's registers spread from 544 to 780 ps, because
about 15,000 hold buffers (most at the SRAM write pins, whose clocks had been hung on loaded leaf nets)
pushed registers away from their leaf buffers. Feeding the SRAMs from the partition pins took the worst
hold at the fast corner from -209 to -67 ps and the total from -156 to -25 ns before repair. A step
after global routing then measures the balance and the partition pins again and trims their chains, and
measures the SRAM clocks with the global routes and trims theirs; each SRAM's clock pins of one target
hang on a driver of their own (each pin takes 25 fF). The balance is measured with placement estimates:
the global routes read the partition pins 45 to 52 ps late, and a trim on them delayed the top's branch
by 64 ps, which set the top's skew (101.5 ps) and insertion (794.0 ps) on run pcs_top 15 (C10). On the
routed layout every offset driver's chain is read once more with the extracted wires and changes
threshold voltage, cell by cell, until its pins lie within 4 ps of their target; nothing moves and no
wire changes. Routed, the skew outside offsets is 61.3 ps and every offset row is met within 4.0 ps at
the slow corner (run pcs_top 32).

Hold is repaired only where it misses the margin, at the tree stage, on the global routes and on the
routed layout, and hold cells that the routed layout does not need are taken out before the last
repair, as long as each path keeps 15 ps in both modes and at both corners. Delay cells serve hold
repair alone (C11).

``rx_clk_N`` and ``tx_clk_Q`` stay within 595 ps of insertion and 100 ps of skew with this structure.

Port budgets count from the mean clock arrival at the level's registers, as the chip balances its tree to
it, so each port register sits at its pin and within 30 ps of that mean.

In the layout flow ``scan_clk`` is also a clock through every domain mux, exclusive with the
functional clocks, so that repair pads hold on the shift paths between functional domains, which are
one clock domain in shift.

In shift a partition's registers take ``scan_clk`` from its own ``scan_clk`` pin, but its timing views,
written in func mode, clock them from its ``core_clk``, ``rx_clk`` and ``tx_clk`` pins, which carry
``scan_clk`` too in shift through the top's muxes and trees. So after the tree, at the slow corner,
chains at the receive and transmit muxes' scan inputs and at each partition's ``scan_clk`` pin bring all
of these pins to the arrival of the latest partition ``core_clk`` pin. They act in shift only. The core
mux takes ``scan_clk`` on a short branch of its own from the pin, not through the tree that reaches
the far lanes' muxes, so shift adds little to the core registers' insertion (run pcs_top 15).

The scheduled offsets stand in a table in the constraints folder with their reasons. The clock-tree stage
reads it and builds each row after the tree as above. A report checks each offset at both corners. Each offset is at most 120 ps and is met within
20 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - sinks
     - offset
     - reason
   * - SRAM clock pins
     - about -80 ps
     - covers the SRAM input hold of 55 ps (50 ps derated 10%) without buffers, and gives the same 80 ps to
       the delay-buffer read into the corrector
   * - solver broadcast registers (discrepancy and its companion)
     - early, set from placed timing
     - their fanout to every slice is the longest wire of the slice loop
   * - syndrome and encoder input registers
     - early where placed timing asks
     - single-cycle accumulator and parity feedback loops

Hold is fixed with buffers only within a budget of 8% of cell area in the partition (about 664 um² of
8,300) and 10% at the top (about 445 um² of the top's own 4,450). The budget covers the offsets at the fast
corner, the crossings and the scan paths.


Scan
====

Each level swaps its flops to scan flops after the floorplan and stitches its chains by location after
global placement. Each chain holds at most 1,500 flops. The plan had four chains a level for about 5,400
partition flops, but the first netlists have 7,925 flops in the partition and 6,818 in the top, so a
partition has six chains (about 1,320 flops each) and the top has five (about 1,360 each).

- Lockup latches are placed where a chain changes clock tree.
- A chain never ends on the first stage of a synchronizer.
- All 53 chains reach top ports, chains 6N to 6N+5 in lane N and 48 to 52 in the top.
- The ASAP7 scan flop has only a QN output, so every flop inverts the shifted data, and a chain of L flops
  delivers its input inverted L times.

The routed layouts hold these chains, as ``make scan-shift-lane`` and ``make scan-shift-top`` trace and
shift them (lengths in flops):

.. list-table::
   :header-rows: 1

   * - chains
     - lengths
     - lockup latches
   * - partition, 0 to 5 (each copy, top chains 6N to 6N+5)
     - 1,324, 1,324, 1,324, 1,141, 1,500, 1,327
     - 0, 2, 0, 0, 2, 0
   * - top, 48 to 52
     - 1,427, 1,427, 1,427, 1,427, 1,424
     - 4, 4, 4, 2, 4

Partition chain 4 holds exactly the 1,500 flops allowed, so a netlist that gains flops in its area
needs a seventh chain.


Area and solver slices
======================

``SOLVER_SLICES`` is set after the first synthesis, within 16 to 24, to bring the partition nearest 27,000
cells. From 23 slices up the latency falls by 30 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan
     - first synthesis
   * - ``pcs_lane`` cells
     - about 27,000
     - 55,280 (7,931 registers, 7,713 um²)
   * - ``pcs_top`` cells (own logic)
     - about 16,000
     - 28,722 (6,838 registers)
   * - ``SOLVER_SLICES``
     - 16
     - 16

The decoder alone takes 24,824 cells at 16 slices and 28,000 at 24, so every legal slice count leaves the
partition near twice its estimate, and 16 slices comes nearest to 27,000. The transmit path takes about
20,200 cells (the encoder's two XOR trees and the 1,920 storage flops of the transmit FIFO), the receive
front end and transcoder about 7,000. Neither level is padded or cut to reach its estimate. Both
estimates were too low by about a factor of two, and the floorplans are sized from the first netlists
(Floorplan). The figures come from the first synthesis of each level in the runs folder.


Verification
============

The specification and a reference model come first. The self-checking top-level testbench is written
from this specification by an engineer other than the RTL's author. It drives the PMA, client, APB and
SerDes sideband ports, checks every client block, PMA transmit word, pslverr and register value against
the model, and has ten runs, each named by its ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - run
     - stimulus
     - checks
   * - 64GFC workload run (``workload``)
     - all eight lanes at 64GFC, M = 3, with sustained traffic both ways, random symbol errors up to t,
       marker symbols included, empty client slots inside and between frames
     - client streams, no lock loss, PMA transmit stream against the model with markers exactly 5440·M bits
       apart, fills, counters, ``FIGURE codeword_cycles`` (core cycles per codeword delivered at a client
       port, worst lane) at most 106. Its activity gives the power
   * - 128GFC skew run (``skew128``, M = 5)
     - both groups at 128GFC, one lane 279 symbols (99.5 ns) late in group 0 and one early in group 1,
       empty slots with ``client_tx_frame`` high and low
     - codeword order across the four ports of each group, transmit dealing order, fills
   * - 128GFC phase run (``skew128``, M = 6)
     - as the skew run with an even M, with the lanes in different word phases, then loss of signal detect
       on lanes 2 and 7
     - marker sets accepted, codeword order, ``GROUP_STATUS``, realignment with the dealing order kept
   * - uncorrectable run (``uncorrectable``)
     - t + 1 to t + 5 errors in chosen codewords at both rates
     - last four blocks of each such codeword are error blocks, the count of earlier blocks,
       ``CW_UNCORRECTABLE`` and ``CW_CORRECTED``, no correctable codeword marked
   * - core reset run (``core_reset``)
     - a long core reset, a one-cycle core reset and a core reset with rx_clk_2 stopped, all in mid-traffic,
       and the APB write of review case S5 (odd number of accesses, then a write, then a core reset)
     - ready and valid low during reset, an APB access in the first cycle after each reset, the S5 write
       ends with pslverr
   * - domain reset run (``domain_reset``)
     - an rx lane reset, a tx quad reset and an apb reset, each alone in mid-traffic; a signal detect drop
       under eight core cycles on every lane, then loss of signal detect on every lane in turn
     - the other lanes undisturbed, PMA idle while held, first access after each reset, ``LANE_STATUS``,
       relock, ``LOCK_LOSS`` 0
   * - transmit reset run (``tx_reset``)
     - ``tx_rst_n_0`` pulses from 50 ps to 300 ns in mid-turn at 64GFC, ``tx_rst_n_1`` pulses at 128GFC, and
       a ``GROUPn_CTRL`` write on each group
     - no slot while the transmitter is in reset or held by the settle time, no slot within 320 cycles
       of a ``GROUPn_CTRL`` access, the first turn after each reset is turn 0 (76 slots at 64GFC, turn order 76, 80, 80, 80 at 128GFC), each lane's PMA stream
       starts with its whole marker codeword, ``LANE_STATUS[2]`` during the reset, first access after it
   * - negotiation run (``negotiate``)
     - 64GFC to 128GFC and back on group 0 with its PMA transmit looped back to its receive, traffic on
       group 1, lane 3 uncabled on the way back
     - both ends transmit, the uncabled lane holds only its own receiver, group 1 undisturbed
   * - relock run (``relock``)
     - two bad markers on lane 1, then three bad markers on every lane of both groups, one marker apart,
       then an rx lane reset of every lane
     - lock lost only after three, ``LOCK_LOSS`` of every lane, relock of every lane, dealing order kept
       across the relock, the other group undisturbed, ``LOCK_LOSS`` 0 after the rx resets
   * - backpressure run (``backpressure``)
     - client stalls of 3 and 200 cycles in mid-codeword on ports 0 to 3 in turn, 30-cycle stalls and one
       stall of 450 cycles at 128GFC
     - cut codewords end with one error block and ``client_rx_last``, turns owed paid before any later
       codeword, ``CW_DROPPED``
   * - register run (``registers``)
     - ID, SCRATCH, the pslverr cases, the equalizer setting, clear-on-read counters, retrain
     - reset values, read data, side effects, pslverr
   * - capture run (``capture``)
     - link up with SCRATCH and a different equalizer setting per lane written, then every functional
       clock stopped low, test_mode high with scan_en low, scan_clk at 5 ns and every reset pin low;
       then test_mode low with the reset pins still low
     - in test mode: ID, SCRATCH read and write, ``GROUP_STATUS``, every ``LANE_STATUS``, one
       ``LANE_CTRL`` and the SerDes setting pins keep their values; after it every domain resets and
       traffic, transmit and lane status come back

The transmit-fill checks (an empty slot becomes an error block inside a frame and an idle block between
frames, and ``client_tx_last`` comes on the 80th or 76th slot) run in every run.

Unit benches in ``tests/unit`` add the cases that are hard to reach from the pins:

- the decoder unit bench, with random codewords at both rates, measures the latency of the table above and
  checks the status of uncorrectable codewords. Its run ``+case=uncorrectable_as_received`` compares the
  earlier blocks of uncorrectable codewords with the received ones and fails on the exception of the
  Decoder schedule. It stays out of the unit runs as a listed miss
- the FIFO and aligner unit benches run ``deskew_fifo``, ``lane_aligner`` and ``tx_fifo`` at both clock
  ratios and both rates, with an assertion that each crossing pointer moves by at most one step a cycle
- the flush and register unit benches run ``xing_flush`` with resets of one cycle and of many, with the
  far clock stopped and from 160 power-up states with the reset pins released in random order, and the
  APB crossing through the model's counterexamples F1 to F5
- the aligner unit bench also runs a lock loss at both rates and deskew flushes that zero a dealt marker
  codeword before its first row is read
- the front end unit bench runs a 64GFC stream with P0 before every marker and a 128GFC stream with the
  prefix copied shortly before every marker, with the marker at each of the 80 bit offsets
- the receive transcoder unit bench runs the model's counterexamples T1 and T2
- the sequencer unit bench brings two sequencers up against each other and one uncabled lane, and
  retrains a lane 1 to 62 cycles into a running group reset

The partition has a bench of its own, ``pcs_lane_tb``, which is the partition's design bench in its
sign-off; the top's bench keeps testing the partition in place under the top's sign-off. It stands in
for the top around one lane and drives what the top ties
or drives one way only: ``lane_id``, the group configuration and reset, the SerDes sideband, the
register bus, and ``test_mode`` with ``scan_clk``. Its runs are ``traffic`` (64GFC with errors and
client stalls), ``rate128`` (a rate change to 128GFC and back on lane 2 of a group), ``lock`` (the
marker lock rules, a bit slip, signal detect drops and an rx reset), ``registers``, ``resets`` (a group
reset with a fast tx_clk, a short core reset, a tx reset alone and an owed-turn overflow) and ``shift``
(every domain on scan_clk, with the reset pins held off until test_mode falls).

The scan shift simulation through every chain, the four-state reset check and flat timing across the
hierarchy run on the routed layouts; their results are in the README's table.

Results of these runs are recorded in the runs folder.


Status
======

The RTL was frozen at commit 55b8277. From there on an RTL change needs a reason from a report, a review
finding or a failing test, and gets the same review as the plan. Commit bc458c5 mends the faults P1, P2 and
P4 to P7 of Kamnik-PCS design review, which failing tests showed, and keeps these outlines:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
     - how it follows
   * - ``pcs_lane``
     - 86.4 x 172.8 um
     - 14,929.9 um²
     - 1:2, the scan netlist's 8,300 um² of cells at 58% of the core
   * - ``pcs_top``
     - 765.0 x 306.0 um
     - 234,090 um²
     - 2.5:1, eight partitions of 86.4 um in a row with 10 um channels

The design is not signed off; the open items are in ``signoff/pending`` and the README.


References
==========

- Clause 91 and Clause 108 FEC Architecture in High-Speed Ethernet, sections 3 (Reed-Solomon FEC Codeword
  Structure), 4 (RS(528,514) and RS(544,514) Are Not the Same Configuration) and 6 (Clause 108 FEC
  Architecture).
- RS-FEC codeword synchronization options, "Alignment markers", "Desired appearance of TAMs at RS-FEC
  output" and "Option #1: use 257-bit TAMs".


Protocol models
===============

The APB crossing and the 128GFC receive turn order are the two protocols whose ordering and replay rules
the design depends on. Each is checked with a small Murphi model in the model folder, with Rumur, at the
smallest sizes at which requests collide. ``make model`` runs both. They are not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 13 13

   * - model
     - sizes
     - states
     - run time
     - result
   * - ``flush_handshake.m``
     - one APB master, two access identities, register bus answering after one or more core cycles
     - 1,559,895
     - 193 s
     - no error
   * - ``turn_order.m``
     - four ports, codewords of 3 blocks, output buffer of 2 blocks plus the reserved slot, 2-bit owed
       counter, two codewords leaving the decoders at once
     - 467,672
     - 5 s
     - no error

Run times are for two threads. Each run also checks, as a liveness property, that a quiet state can be
reached from every state. Counterexamples F1 to F5 and T1 to T2 below were found with the rules of the
time, and each is a directed case of a unit bench.

Flush handshake model
---------------------

The model holds ``apb_slave``, the core side of the register crossing and one ``xing_flush``. Each rule is
one edge of apb_clk or of core_clk, so the clocks interleave freely and either can stop. Every synchronizer
is a chain of flops that shifts only on its own clock. The first flop of a request or toggle synchronizer
may keep its old value for one edge, as a metastable flop can. Either reset pin can be asserted and released
at any time, and the reset synchronizer releases two edges later. The APB master issues reads and writes
back to back or with gaps.

It checks the following.

- No access ends with pready and without pslverr unless the core executed it, exactly once, and the read
  data belong to that access.
- The core never executes an access twice, never executes the request fields at their reset value, and
  never executes an access after it has ended, except during the flush that ended it with pslverr.
- Every access ends and both sides leave hold once the resets are released and both clocks run.
- The sequence of review case S5 is reached and ends with pslverr: an odd number of accesses, a write, and
  a core reset before the core has seen it (covered 27,093 times).

The core side clears its answer toggle for the whole of its hold, as ``reg_bus`` does, rather than only on
the clear output of ``xing_flush``. The model carries that choice and still finds no error.

The model leaves out the pointer crossings of the FIFOs, error answers of the register bus, the APB setup
phase and metastability on the acknowledgement, which races no toggle. Liveness is checked without
fairness, as reachability of a quiet state.

Turn order model
----------------

The model deals codewords in turn to four decoders. Each decoder sends its codeword into its port's
``rx_transcoder`` one block at a time and cannot be held. The client reads port 0 up to
``client_rx_last``, then port 1, and so on, with ready low on the other ports, and can stall the port that
it reads for any time. It checks that the client never takes a block of codeword k + 4 as part of
codeword k on any port, that every codeword dealt gives exactly one last, and that the group always drains.
An owed turn beyond the counter raises the group reset, which restarts dealing and the client at port 0.

The model leaves out a client that reads ahead on the next port. Such a client, which can take from any
port at any time, gave more than 80 million states in ten minutes without an error, so it was cut down to
the client above. It also leaves out the hold of the last 257-bit block for the decoder status, the shorter
marker codeword, and group resets other than the owed-turn overflow.

Rules decided
-------------

These rules are part of the specification, and the RTL must follow them.

- A side raises a new flush request only after it has seen the acknowledgement of its previous request low.
- A side entering reset raises its request in its first reset cycle when the old acknowledgement is already
  seen low, and otherwise as soon as it is. Until the request rises the side keeps its toggles and pointers
  as they are. It clears them in the cycle in which its request rises or in which it sees the far request.
- The flush request and acknowledgement synchronizers have no reset, and a side acknowledges a far
  request in reset too.
- The data that goes with a toggle (address, write flag and write data one way, read data and error the
  other) is loaded only in the cycle in which its toggle flips, and is never reset or cleared.
- On a port, the buffered blocks leave first, then the error block of a cut codeword from the reserved slot,
  then one error block with ``client_rx_last`` for each owed turn, and only then later codewords.
- A codeword whose first block finds the reserved slot full or a turn owed is lost whole and owed, even when
  the buffer has room. A codeword whose first block finds the buffer full and the reserved slot free is cut
  at that block.

Counterexamples
---------------

Each row is a directed case. F1 to F5 are cases of the register and flush unit benches, T1 and T2 of the
receive transcoder unit bench.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - case
     - sequence
     - failure without the rule
   * - F1
     - A core reset completes half its handshake: the apb side acknowledges and the core drops its request.
       Before the apb side sees the request fall, the core is reset again for one cycle and raises its
       request again. The apb side leaves hold for one cycle and starts an access, then sees the new request
       and ends the access with pslverr.
     - The core takes the acknowledgement still high from the first handshake, leaves hold at once and
       executes the access after its pslverr.
   * - F2
     - An apb reset one or two apb cycles after a write has launched its toggle, held for several apb cycles.
     - With the request raised only after the reset is released, the toggle cleared by the reset reaches
       the core before the request. The core executes the write, answers it, and takes the toggle's fall
       as a second access.
   * - F3
     - A core reset, and an apb reset during its handshake. After the apb release the core request is still
       high. The apb side starts an access at once.
     - A reset request synchronizer shows the core request low for two apb cycles, so the apb side
       launches its toggle, then ends the access with pslverr, and the core executes it after the flush.
   * - F4
     - An apb reset while the toggle of a pending write is still in the core's synchronizer.
     - With the request fields reset, the core executes an access with the fields at their reset value.
   * - F5
     - A core reset one to three core cycles after the core has answered a read, after the apb side has seen
       the acknowledgement.
     - With the read data cleared by the reset, the read ends with pready, without pslverr and with data 0.
   * - T1
     - On port 0 the client stalls during codeword 0, which is cut at its third block. Codeword 4 arrives on
       port 0 while the stall lasts.
     - Without an owed count the cut of codeword 4 overwrites the reserved error block of codeword 0. The
       client closes codeword 0 with the error block of codeword 4 and then reads port 0 one codeword late.
   * - T2
     - On port 1 codeword 1 is cut at its third block. The client takes its two buffered blocks, and
       codeword 5 starts while the error block of codeword 1 is still waiting.
     - If codeword 5 is buffered because there is room, its first block reaches the client before the error
       block of codeword 1 and is taken as part of codeword 1.

The flush handshake model keeps the constant ``FLUSH_RULE``. Set to ``RULE_ENTRY`` (request in the first
reset cycle without waiting for the old acknowledgement) it gives F1, and set to ``RULE_AFTER`` (request
after the release) it gives F2.
