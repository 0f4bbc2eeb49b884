==============================
Kamnik-PCS ports and registers
==============================

``pcs_top`` has eight lanes, each with an 80-bit PMA port towards the SerDes and a 66-bit client port in
each direction towards the switch core, plus one APB slave for the registers. At 64GFC each lane is its own
link. At 128GFC the four lanes of a group carry one link, and its four client ports take the link's
codewords in turns. This document gives what is seen at the ports and registers. The schedule, buffers,
clocking and the group reset sequence are in Kamnik-PCS specification.

In the names below N = 0..7 is the lane, Q = 0..1 the SerDes quad and g = 0..1 the group (lanes
4g..4g+3, which is quad g).


Ports of pcs_top
================

Budgets are maximum input and output delays, counted from the mean clock arrival at the top's registers.
Minimum delays are 0 ps. Every input is driven by BUFx4_ASAP7_75t_R and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 16 15 30

   * - port
     - dir
     - width
     - clock
     - edge
     - budget and notes
   * - ``core_clk``
     - in
     - 1
     -
     - west, north-west corner
     - 888.8 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - active low, any width
   * - ``apb_clk``
     - in
     - 1
     -
     - west
     - 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - active low, any width
   * - ``rx_clk_N``
     - in
     - 1
     -
     - south, at lane N
     - 1384 ps, 2852 ps at 128GFC
   * - ``rx_rst_n_N``
     - in
     - 1
     - asynchronous
     - south, at lane N
     - active low, any width
   * - ``tx_clk_Q``
     - in
     - 1
     -
     - south, at quad Q
     - 1384 ps, 2852 ps at 128GFC, clocks lanes 4Q..4Q+3
   * - ``tx_rst_n_Q``
     - in
     - 1
     - asynchronous
     - south, at quad Q
     - active low, any width
   * - ``pma_rx_data_N``
     - in
     - 80
     - rx_clk_N
     - south, at lane N
     - input 620 ps, bit 0 first in time
   * - ``pma_tx_data_N``
     - out
     - 80
     - tx_clk_Q, Q = N / 4
     - south, at lane N
     - output 620 ps, registered, bit 0 first in time
   * - ``serdes_rate_N``
     - out
     - 1
     - core_clk, static
     - south, at lane N
     - 0 = 64GFC, 1 = 128GFC, changes only under the group reset
   * - ``serdes_eq_N``
     - out
     - 6
     - core_clk
     - south, at lane N
     - equalizer setting. Follows ``LANE_CTRL[5:0]`` one cycle after the write, all six bits on one edge
   * - ``serdes_sig_det_N``, ``serdes_adapt_done_N``
     - in
     - 1
     - asynchronous
     - south, at lane N
     - synchronized inside
   * - ``client_rx_data_N``
     - out
     - 66
     - core_clk
     - north, above lane N
     - output 445 ps, registered
   * - ``client_rx_valid_N``, ``client_rx_last_N``
     - out
     - 1
     - core_clk
     - north, above lane N
     - output 445 ps, registered
   * - ``client_rx_ready_N``
     - in
     - 1
     - core_clk
     - north, above lane N
     - input 400 ps, registered
   * - ``client_tx_data_N``
     - in
     - 66
     - core_clk
     - north, above lane N
     - input 400 ps, registered
   * - ``client_tx_valid_N``, ``client_tx_frame_N``
     - in
     - 1
     - core_clk
     - north, above lane N
     - input 400 ps, registered
   * - ``client_tx_ready_N``, ``client_tx_last_N``
     - out
     - 1
     - core_clk
     - north, above lane N
     - output 445 ps, registered
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - west
     - input 4.5 ns
   * - ``apb_paddr``
     - in
     - 16
     - apb_clk
     - west
     - input 4.5 ns, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - west
     - input 4.5 ns
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - west
     - output 5 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - west
     - output 5 ns
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - 5 ns, shift mode only
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 53
     - scan_clk
     - west
     - shift mode only, chains 6N..6N+5 in lane N and 48..52 in the top

Every client input and output passes through a port register in the top, so a partition never drives or
reads a top pin directly. The receive port unit in the top is a skid buffer, so the pin interface stays a
plain valid/ready interface although ``client_rx_ready_N`` is registered.


Ports of pcs_lane
=================

One layout serves all eight lanes. PMA, SerDes, rx_clk and tx_clk pins and their resets are on the south
edge, all others on the north edge. "Word" means a 64-bit word with flags (see Formats).

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 14 47

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - recovered clock and its raw reset
   * - ``pma_rx_data``
     - in
     - 80
     - rx_clk
     - PMA word, bit 0 first
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
     - quad transmit clock and its raw reset
   * - ``pma_tx_data``
     - out
     - 80
     - tx_clk
     - registered, all zeros while the FIFO is empty, in reset or flushing
   * - ``serdes_rate``
     - out
     - 1
     - core_clk
     - 0 = 64GFC, 1 = 128GFC
   * - ``serdes_eq``
     - out
     - 6
     - core_clk
     - ``LANE_CTRL[5:0]``
   * - ``serdes_sig_det``, ``serdes_adapt_done``
     - in
     - 1
     - asynchronous
     - synchronized inside
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and raw core reset
   * - ``lane_id``
     - in
     - 3
     - static
     - lane number, tied at the top
   * - ``cfg_mode_128``
     - in
     - 1
     - core_clk, static
     - group mode, changes only under ``grp_rst``
   * - ``cfg_marker_period``
     - in
     - 8
     - core_clk, static
     - M, changes only under ``grp_rst``
   * - ``grp_rst``
     - in
     - 1
     - core_clk
     - group reset level
   * - ``grp_rst_req``
     - out
     - 1
     - core_clk
     - the lane asks for a group reset
   * - ``dsk_valid``
     - out
     - 2
     - rx_clk
     - word 0 and word 1 valid in this rx cycle (word 1 only with word 0)
   * - ``dsk_data0``, ``dsk_data1``
     - out
     - 64
     - rx_clk
     - words for the deskew FIFO, word 0 first
   * - ``dsk_locked``
     - out
     - 1
     - rx_clk
     - marker lock
   * - ``dsk_rst``
     - out
     - 1
     - rx_clk
     - the lane's rx logic is in reset or flushing, and the deskew write side must flush
   * - ``dec_in_valid``
     - in
     - 1
     - core_clk
     - decoder input word valid, with gaps allowed and no backpressure
   * - ``dec_in_data``
     - in
     - 64
     - core_clk
     - decoder input word
   * - ``dly_wr_en``, ``dly_wr_addr``, ``dly_wr_data``
     - out
     - 1, 8, 64
     - core_clk
     - delay-buffer write, 256-word circular buffer
   * - ``dly_rd_en``, ``dly_rd_addr``
     - out
     - 1, 8
     - core_clk
     - delay-buffer read, driven from flops
   * - ``dly_rd_data``
     - in
     - 64
     - core_clk
     - the word addressed in cycle c, during cycle c+1, straight from the SRAM output. The corrector uses
       it combinationally in cycle c+1 and registers the result
   * - ``client_rx_data``
     - out
     - 66
     - core_clk
     - receive block
   * - ``client_rx_valid``, ``client_rx_last``
     - out
     - 1
     - core_clk
     - last with the last block of each codeword
   * - ``client_rx_ready``
     - in
     - 1
     - core_clk
     - from a top flop, a block passes when valid and ready are both high
   * - ``client_tx_data``
     - in
     - 66
     - core_clk
     - transmit block of a slot
   * - ``client_tx_valid``, ``client_tx_frame``
     - in
     - 1
     - core_clk
     - the slot has a block, and the fill for an empty slot (1 = error, 0 = idle)
   * - ``client_tx_ready``, ``client_tx_last``
     - out
     - 1
     - core_clk
     - this cycle is a slot, and the slot closes a turn. Data, valid and frame of a slot arrive exactly two
       cycles after the cycle in which the partition drove ready for it
   * - ``enc_out_valid``, ``enc_out_data``
     - out
     - 1, 64
     - core_clk
     - encoder output word. At 64GFC it comes after repacking, first, last and marker then mark the
       codeword whose first symbol is in the word, and short is never set
   * - ``enc_out_ready``
     - in
     - 1
     - core_clk
     - the top takes the word
   * - ``txd_wr_en``, ``txd_wr_addr``, ``txd_wr_data``
     - in
     - 1, 5, 60
     - core_clk
     - transmit FIFO write, entry 0..31, six symbols
   * - ``txd_wr_ptr``
     - in
     - 6
     - core_clk
     - contiguous written-up-to pointer, binary mod 64
   * - ``txd_rd_ptr``
     - out
     - 6
     - core_clk
     - transmit FIFO read pointer synchronized into core_clk, binary mod 64
   * - ``txd_hold``
     - out
     - 1
     - core_clk
     - the FIFO's core half is flushed; the writer restarts at entry 0 and holds its pointer at 0
   * - ``reg_req``, ``reg_wr``
     - in
     - 1
     - core_clk
     - one-cycle register request for this lane, write when ``reg_wr`` is high
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - core_clk
     - byte address inside the lane block, write data
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     - 1, 1, 32
     - core_clk
     - one-cycle answer 1 to 4 cycles after ``reg_req`` (the partition registers the bus at its pins and
       answers after two), with err for an unmapped address or a write to a read-only register
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - scan_clk
     - chains, ``scan_out`` tied 0 in the RTL and the chains stitched in layout

A lane has at most one register request outstanding.


Formats
=======

Bits and symbols
----------------

Bit 0 of every bus is first in time, and bit 0 of a symbol is first on the wire. A symbol is 10 bits, an
element of GF(2^10) with primitive polynomial x^10 + x^3 + 1 and α = x.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 18 34

   * - mode
     - code
     - t
     - parity symbols
     - words a codeword
   * - 64GFC
     - RS(544,514)
     - 15
     - 30
     - 90 full and one short (91)
   * - 128GFC
     - RS(528,514)
     - 7
     - 14
     - 88

The generator is g(x) = ∏ (x - α^i) for i = 0 .. 2t-1, and the code is systematic,
c(x) = m(x)·x^2t + (m(x)·x^2t mod g(x)). Codeword symbol j (j = 0 .. n-1) is the coefficient of
x^(n-1-j) and is sent j-th. The 514 message symbols go first and the parity after. The syndromes are
S_i = r(α^i), i = 0 .. 2t-1.

The message is 5140 bits, twenty 257-bit blocks. Message bit m = 257b + i (block b, bit i) sits in message
symbol m / 10 at symbol bit m mod 10.

Words
-----

A word is six symbols, symbol k (k = 0..5, first in time = 0) at bits [10k+9:10k], 60 bits. On the
``dsk_``, ``dec_in_``, ``dly_`` and ``enc_out_`` buses and in the SRAMs a word carries four flags.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bit
     - flag
     - set on
   * - 60
     - short
     - the last word of a 544-symbol codeword, in which only symbols 0..3 are valid
   * - 61
     - marker
     - every word of a codeword that carries the marker block
   * - 62
     - last
     - the last word of a codeword, or of a 128GFC lane slice
   * - 63
     - first
     - the first word of a codeword, or of a 128GFC lane slice

A 128GFC lane slice, which is what one lane carries of one codeword, is 132 symbols or 22 words.

Client blocks
-------------

A client block is 66 bits. ``data[1:0]`` is the sync header, 2'b01 for a data block and 2'b10 for a control
block, and any other value is invalid. The payload is ``data[65:2]`` (payload bit i is ``data[2+i]``). The
control block type is ``data[9:2]``, and only the 15 types below are valid. The upper nibble of each type
is unique, and is the compressed type used in transcoding.

.. list-table::
   :header-rows: 1

   * - compressed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - A
     - B
     - C
     - D
     - E
     - F
   * - type
     - 1E
     - 2D
     - 33
     - 4B
     - 55
     - 66
     - 78
     - 87
     - 99
     - AA
     - B4
     - CC
     - D2
     - E1
     - FF

The idle block has sync 2'b10, type 8'h1E and ``data[65:10]`` = 0. The error block has sync 2'b10, type
8'h1E and ``data[65:10]`` = {8{7'h1E}}.

257-bit blocks
--------------

Four client blocks, 0 to 3 in order, form one 257-bit block t, t[0] first.

- When all four are data blocks, t[0] = 1 and t[1+64k+i] = payload bit i of block k.
- Otherwise t[0] = 0 and t[1+k] = 1 when block k is a data block, 0 when it is a control block. Let c be
  the first control block. Then t[8:5] = ``data[9:6]`` of block c (its compressed type) and t[64:9] =
  ``data[65:10]`` of block c. The other three blocks follow in their original order, r = 0, 1, 2 over
  k ≠ c, as t[65+64r+i] = payload bit i of that block, with full 64-bit payloads and control types
  uncompressed.

Moving the first control block to the front is the control-block reorder, and the receiver undoes it.

On transmit, a client block with an invalid sync header or an invalid control type is replaced by an error
block before transcoding. On receive, a 257-bit block gives four error blocks when t[0] = 0 with all four
flags at 1, when the compressed type is 0, or when one of the other control blocks has an invalid type.

Marker
------

Codeword i is a marker codeword when i mod M = 0. The index i counts per lane at 64GFC and per group at
128GFC, from 0 at the first codeword after the transmit side leaves reset. M is 8 bits, at least 1 at
64GFC and at least 5 at 128GFC.

The marker block is 257-bit block 0 of a marker codeword, so 19 client 257-bit blocks (76 client blocks)
remain. Its content is constant and is given by message symbols:

- symbol s = PREFIX[s / 4] for s = 0..15
- symbol 16+L = LANE_PAT[L][0] and symbol 20+L = LANE_PAT[L][1] for L = 0..3
- symbol 24 = 0, and bits 0..6 of symbol 25 = 0

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - index
     - 0
     - 1
     - 2
     - 3
   * - PREFIX
     - 10'h2A7
     - 10'h1D3
     - 10'h35C
     - 10'h0E9
   * - LANE_PAT[L][0]
     - 10'h113
     - 10'h0C6
     - 10'h25B
     - 10'h3B0
   * - LANE_PAT[L][1]
     - 10'h2EC
     - 10'h339
     - 10'h1A4
     - 10'h04F

The first six symbols of a marker codeword on a lane are the marker pattern that the receiver searches
for. With Pn = PREFIX[n], it is {P0, P0, P0, P0, P1, P1} at 64GFC, and at 128GFC lane L sees
{P0, P1, P2, P3, LANE_PAT[L][0], LANE_PAT[L][1]}. The lock rules are in Kamnik-PCS specification, Marker
lock and lane deskew.

128GFC distribution
-------------------

Codeword symbol j goes to group lane j mod 4 (lane 4g + (j mod 4)) as lane symbol j / 4. The receiver
rebuilds a codeword row by row. Row w (w = 0..21) is lane word w of lanes 0 to 3 interleaved symbol by
symbol, so codeword symbol 24w + 4k + L is symbol k of lane L's word w. A row is passed on as four
decoder words in codeword order.

Codewords of a group are dealt in turn. Codeword i of the group goes to decoder and client port
4g + (i mod 4) on receive, and is taken from encoder and client port 4g + (i mod 4) on transmit.


Client protocols
================

Receive
-------

A block passes when ``client_rx_valid_N`` and ``client_rx_ready_N`` are both high in a cycle at the pins.
``client_rx_last_N`` is valid with ``client_rx_valid_N``. While ``client_rx_valid_N`` is high and ready is
low, valid, data and last hold until the block passes, unless a reset closes the port. Each codeword delivered at a port gives its client
blocks in order, 80 of them or 76 for a marker codeword (the marker block is removed), with
``client_rx_last_N`` on the last. A port delivers at most one block a cycle.

Every codeword that the decoder finishes produces exactly one ``client_rx_last_N`` at its port, in order,
whether it was delivered whole, cut or lost. The client can therefore count codewords by counting last
flags. Only a core or group reset discards codewords without a last flag.

A block can be an error block because the transmitter sent one, because its 257-bit block broke the
receive rules above, or for the reasons below. Correctable codewords are delivered corrected and never
otherwise marked.

Uncorrectable codewords
-----------------------

The decoder's status arrives too late to mark a whole codeword. For an uncorrectable codeword:

- the four client blocks of its last 257-bit block are always error blocks, and the last of them carries
  ``client_rx_last_N``
- all earlier blocks are delivered as received, unmarked, which is the first 76 client blocks, or 72 in a
  marker codeword, except where the locator has fewer roots inside the codeword than its degree, as the
  Kamnik-PCS specification, Decoder schedule, states
- when the codeword is also cut by backpressure, the blocks before the cut are delivered unmarked and the
  cut is marked as below

The codeword is counted in ``CW_UNCORRECTABLE``, and the frame CRC is left to catch the unmarked blocks.

Backpressure
------------

The client may hold ``client_rx_ready_N`` low at any time. The receive output buffer absorbs a short stall.
It holds two 257-bit blocks (eight client blocks). While a codeword streams in, blocks arrive at 4 every
4.28 cycles, so a stall of one or two cycles in each codeword never cuts it, and a client that keeps ready
high for fewer than about 94% of the cycles of a codeword will see cuts. After ready falls, up to 11 more
blocks can leave (the output buffer's eight, the partition's output register, the port's skid register and
the pin register).

- A stall that outlasts the buffer cuts the current codeword. The blocks before the cut are delivered, the
  rest of the codeword is dropped, and one error block with ``client_rx_last_N`` follows in a reserved slot
  at the cut.
- A codeword that arrives while the port cannot take any of it is lost whole. Its turn is owed. When ready
  returns, the port sends one error block with ``client_rx_last_N`` for each owed codeword before any block
  of a later codeword.
- Cut and lost codewords are counted in ``CW_DROPPED``. A codeword can count there and in
  ``CW_UNCORRECTABLE`` too.
- A stall of 450 cycles is paid back in this way at both rates. If the count of owed turns would overflow,
  the lane raises the group reset instead.

Receive at 128GFC
-----------------

Codeword i of group g arrives on port 4g + (i mod 4), with i = 0 at the first codeword dealt after a core
or group reset. The client reads port 4g up to ``client_rx_last``, then port 4g + 1, and so on. Two ports
deliver at once, because a group carries 1.51 blocks a cycle.

- A lost or cut codeword keeps its turn, by the rules above.
- The dealing order survives marker relock and rx lane resets. After the group realigns, the next codeword
  goes to the port after the one that took the last codeword dealt. Codewords that were never received
  while the group was out of alignment take no turn.
- A codeword that a lane's deskew flush cuts on the receive side is completed with zero words and
  delivered, normally as uncorrectable.

Transmit
--------

A lane offers slots. A slot is a cycle in which ``client_tx_ready_N`` is high at the pins. In a slot the
block on ``client_tx_data_N`` is taken when ``client_tx_valid_N`` is high. When it is low the slot is filled,
with an error block if ``client_tx_frame_N`` is high (inside a frame) and an idle block if it is low
(between frames). Data, valid and frame outside slots are ignored. The client cannot stop the transmitter.

Each codeword has exactly 80 slots, or 76 in a marker codeword, and ``client_tx_last_N`` is high, together
with ``client_tx_ready_N``, on the slot that closes it. These slots make up one turn. Turn i is a marker
turn when i mod M = 0, where i counts the lane's codewords at 64GFC and the group's at 128GFC from 0 after
a core, group or tx quad reset (as for markers above). At 64GFC a lane offers one turn every 106 cycles on
average, and the spacing of slots within a turn is not fixed.

Transmit at 128GFC
------------------

Turn i of group g is taken on port 4g + (i mod 4). Two ports offer slots at once, so the next turn starts
before the current one closes. The client places its stream in the turns in order, so that turn i + 1
continues the stream where turn i ended, and sizes each turn (80 or 76 blocks) from the turn count above.
``client_tx_last`` confirms the end of each turn. Because a lane cannot see the frame state of the group's
stream, the fill of every empty slot follows ``client_tx_frame_N`` of its own port.


Registers
=========

The APB slave is 32 bits wide with byte addresses, and ``paddr[1:0]`` is ignored. The slave inserts wait
states (``apb_pready`` low) until the core side has answered, so a write is applied before its
``apb_pready``. ``apb_pslverr`` is valid with ``apb_pready``. ``apb_prdata`` is 0 on writes and on errors.
Bits not listed read 0 and ignore writes.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 11 14 47

   * - address
     - name
     - access
     - reset
     - fields and side effects
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B50_0100
     - constant
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no effect
   * - 0x0010
     - ``GROUP0_CTRL``
     - RW
     - 0x0000_0500
     - [0] mode (1 = 128GFC), [15:8] M. An accepted write starts a group reset, also when the values do
       not change, and the written values take effect inside it
   * - 0x0014
     - ``GROUP1_CTRL``
     - RW
     - 0x0000_0500
     - as ``GROUP0_CTRL``, for group 1
   * - 0x0018
     - ``GROUP_STATUS``
     - RO
     - see below
     - [0] group 0 aligned, [1] group 1 aligned, [4] group 0 in reset, [5] group 1 in reset. Aligned means
       that the group runs 128GFC and its aligner has accepted a marker set and deals codewords. It is 0 at
       64GFC
   * - 0x001C
     - ``ALIGN_FAIL``
     - RC
     - 0
     - [15:0] group 0, [31:16] group 1: rejected marker sets, each saturating at 0xFFFF

Lane registers
--------------

Lane N has a block at 0x1000 + 0x100·N (N = 0..7), and ``paddr[7:0]`` is the offset inside it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 11 14 47

   * - offset
     - name
     - access
     - reset
     - fields and side effects
   * - 0x00
     - ``LANE_STATUS``
     - RO
     - see below
     - [0] rx locked, [1] rx in reset, [2] tx in reset, [3] signal detect (synchronized), [7:4] sequencer
       state (0 reset, 1 tx settle, 2 wait for signal, 3 up)
   * - 0x04
     - ``LANE_CTRL``
     - RW
     - 0
     - [5:0] equalizer setting, driven on ``serdes_eq_N`` at once. [8] retrain: writing 1 requests a
       reset of the lane's group, and the bit always reads 0
   * - 0x08
     - ``CW_CORRECTED``
     - RC
     - 0
     - correctable codewords with at least one symbol corrected, parity symbols included
   * - 0x0C
     - ``CW_UNCORRECTABLE``
     - RC
     - 0
     - uncorrectable codewords
   * - 0x10
     - ``CW_DROPPED``
     - RC
     - 0
     - codewords cut or lost under client backpressure
   * - 0x14
     - ``SYM_CORRECTED``
     - RC
     - 0
     - symbols corrected, parity symbols included, summed over correctable codewords
   * - 0x18
     - ``LOCK_LOSS``
     - RC
     - 0
     - losses of marker lock (three bad markers in a row), not counting resets of the lane

RC is read-only and cleared by a read. The lane counters are 32 bits and saturate at 0xFFFF_FFFF. At
128GFC a codeword counts in the lane whose decoder and client port took it.
``GROUP_STATUS`` and ``LANE_STATUS`` show the state of the moment. While a group reset is high, the
group's in-reset bit is 1 and its aligned bit 0, and each of its lanes reads [0] = 0, [2:1] = 2'b11 and
[7:4] = 0, with [3] following the lane's signal detect. Both group resets are high during a core reset
and for their full length after it.

The registers are cleared only by the core reset. They keep their values through a group reset, an rx
lane reset, a tx quad reset and an apb reset.

Error responses
---------------

An access ends with ``apb_pslverr`` and has no effect in these cases:

- an unmapped address, including offsets above 0x18 in a lane block and lane blocks above 7
- a write to a read-only register (``ID``, ``GROUP_STATUS``, ``ALIGN_FAIL``, ``LANE_STATUS`` and the
  counters), which does not clear a counter
- a write to ``GROUPn_CTRL`` with M = 0, or with mode 1 and M < 5, which starts no group reset
- any access while the apb or core side is in reset or flushing, and any access pending when a flush
  starts, unless the core's answer reached the APB side before the flush did (Requests that meet)


Resets
======

Each reset pin takes its domain into reset at once. After the pin rises the domain leaves reset through its
synchronizer and then waits for the flush of every crossing that touches it (Kamnik-PCS specification,
Resets and crossings). While the logic behind a port is in reset or flushing, the port accepts no
transfer.

- ``client_rx_valid_N`` is low.
- ``client_tx_ready_N`` and ``client_tx_last_N`` are low.
- Every APB access ends with pslverr.
- ``pma_tx_data_N`` is all zeros.
- ``pma_rx_data_N`` is ignored.

A flush ends within 16 cycles of the slower of the two clocks after the reset pin rises, provided both
clocks run. A crossing whose far clock has stopped stays closed until that clock returns. While a lane's
rx clock is stopped, ``LANE_STATUS[0]`` and its group's aligned bit keep their last values. A stopped tx
clock leaves its last word on ``pma_tx_data`` until its first edge. The first access after a port reopens
is served normally.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - reset
     - what is reset
     - seen at the ports
     - afterwards
   * - core
     - all core_clk logic at both levels, the registers, both group resets (high during the core reset)
     - all client ports closed, APB pslverr, crossings to every rx, tx and apb domain flushed, so
       ``pma_tx_data`` is zero and the deskew writes stop
     - both groups come up at 64GFC with M = 5 through the group reset sequence. Dealing and turn counts
       restart at 0
   * - rx lane N
     - lane N's front end (lock is lost) and its deskew FIFO, both sides
     - ``LANE_STATUS[1]``. The codeword in progress is completed with zeros and delivered. At 64GFC port N
       then delivers nothing new. At 128GFC the group loses alignment and its ports deliver nothing new.
       Transmit and the other lanes are not affected
     - the lane relocks, and at 128GFC the group realigns and keeps its dealing order
   * - tx quad Q
     - the transmit FIFOs of lanes 4Q..4Q+3, both sides, the core-side transmit units of those lanes and,
       at 128GFC, the group's distributor
     - ``pma_tx_data`` zero and ``client_tx_ready`` low on the four lanes, ``LANE_STATUS[2]``. Ready is low
       within 5 core cycles of the fall of ``tx_rst_n_Q`` (7 at 128GFC). Receive is not affected
     - transmit restarts at turn 0 with a marker codeword, whose first slot comes 3 core cycles after the
       flush ends, and the far end relocks
   * - apb
     - the APB slave and the APB crossing
     - pslverr on every access, including one pending when the reset starts. The registers keep their
       values
     - the first access after the flush is served
   * - group g
     - the rx domains of lanes 4g..4g+3, tx quad g, and the group's core-side units (aligner,
       distributor, decoders, encoders, transcoders and their buffers)
     - the group's client ports closed, ``pma_tx_data`` zero, ``GROUP_STATUS`` in-reset bit,
       ``LANE_STATUS[2:1]`` set. The other group is not affected
     - new mode and M in effect. Dealing and turn counts restart at 0. tx is released after the settle
       time, rx lane by lane on signal detect

The group reset sequence, its length and the settle time are given in Kamnik-PCS specification, Group
reset and link sequencer.

Each reset is run alone in mid-traffic, with an APB access in the first apb_clk cycle after it ends: the
core reset (long, one cycle, a train of pulses, and with rx_clk_2 stopped) by the core_reset run of the
top-level testbench, the rx lane, tx quad and apb resets by its domain_reset run, and the tx quad reset
at both rates and the settle time by its tx_reset run. The group reset is raised in mid-traffic by the
negotiate run (mode writes) and by the retrain in the registers run.


Test mode
=========

With ``test_mode`` high, every clock domain of both levels (core, apb, each rx lane and each tx quad)
runs on ``scan_clk``, and every reset synchronizer holds its output inactive, so the reset pins reach no
logic. With ``scan_en`` low as well, each register takes its functional input on ``scan_clk``, as in the
capture cycles of a scan test. In that state:

- APB accesses are served on ``scan_clk`` as in functional mode, and no reset pin clears a register.
- ``LANE_STATUS`` of each lane reads [2:1] = 0 and keeps its sequencer state, and ``GROUP_STATUS`` shows
  no group in reset. Rx lock follows the marker rules, so a lane that was locked stays locked for at
  least two marker periods whatever its PMA input.
- ``serdes_eq_N`` and ``serdes_rate_N`` keep their values.
- A ``GROUPn_CTRL`` write, a retrain or a ``LANE_CTRL`` write acts as in functional mode, on ``scan_clk``.
  The lines above hold while no such write is made.
- The client and PMA ports are not defined, because the lane rates do not hold with every domain on one
  clock.

With ``scan_en`` high the registers form the scan chains, and no functional output is defined. Every
functional clock must be low while ``test_mode`` changes, since a clock mux would otherwise pass a short
pulse. A reset pin that is still low when ``test_mode`` falls takes its domain into reset at once. The
capture run of the top-level testbench covers these rules, with every functional clock stopped and
every reset pin low in test mode.


Requests that meet
==================

Where two requests can meet on one register, port or unit, the outcome is given below, or the order is
stated to be free. The last column names the testbench run (``+test=NAME`` of the top-level testbench)
or the unit bench in ``tests/unit`` that drives the case and checks the outcome. A case marked not
covered follows from the RTL as described but is driven by no bench yet.

Registers and APB
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - covered by
   * - APB access while ``core_rst_n`` is low
     - Ends with pslverr, read data 0, no effect.
     - core_reset (a read of ``ID`` during a long core reset); ``ctl_regs_tb``
   * - APB access while ``apb_rst_n`` is low
     - Ends with pslverr, no effect. The registers keep their values.
     - domain_reset (a read during the apb reset, ``SCRATCH`` kept)
   * - APB access during the flush of the APB crossing after a core or apb reset
     - Ends with pslverr, read data 0, no effect. The first access after the flush is served.
     - core_reset and domain_reset (an access in the first apb_clk cycle after every reset, which must
       end with pslverr or the right ``ID``); ``ctl_regs_tb`` (pslverr or the reset value, never a
       replayed write)
   * - APB access pending when a flush starts (a core or apb reset during the access)
     - After a core reset it ends with pslverr, unless the core's answer reached the APB side before the
       flush did. The access then ends as answered, and a write was applied before the reset. After an apb
       reset it ends with pslverr. A write may or may not have been applied. After a core reset the
       registers are at their reset values in either case, and after an apb reset alone the write must be
       repeated to be sure. A read of an RC register may have cleared it.
     - core_reset (a write cut by a core reset after an odd number of accesses); ``ctl_regs_tb`` (writes
       and reads cut by either reset, and the model's counterexamples F1 to F5)
   * - access to a lane's registers while the lane's rx domain is in reset
     - Served normally, because the lane registers are on core_clk. ``LANE_STATUS[1]`` reads 1.
     - domain_reset (``LANE_STATUS`` of lane 5 read while ``rx_rst_n_5`` is held low)
   * - access to a lane's registers while its tx quad is in reset
     - Served normally. ``LANE_STATUS[2]`` reads 1.
     - tx_reset (``LANE_STATUS`` read during the 200 ns and 300 ns tx resets)
   * - register access while the group reset of the register's group is high, including an access that
       is on the register bus when a ``GROUPn_CTRL`` write or a retrain starts the group reset
     - Served normally. The group reset clears no register. ``GROUPn_CTRL`` reads the values written last,
       ``GROUP_STATUS`` shows the group in reset and not aligned, and each lane of the group reads
       ``LANE_STATUS`` as given under Registers.
     - not covered: no run makes a register access while a group reset is high
   * - ``GROUPn_CTRL`` write while a lane's retrain request, or an earlier group reset, is active
     - One group reset, whose 64-cycle count restarts at the later event. The mode and M of the last
       accepted write take effect inside it.
     - ``ctl_link_sequencer_tb`` (a retrain 1 to 62 cycles after a group reset from a ``GROUP0_CTRL``
       write, an owed-turn overflow or another retrain); the reverse order is not covered
   * - refused ``GROUPn_CTRL`` write (M = 0, or mode 1 with M < 5) while its group reset is high
     - Ends with pslverr. The reset runs on unchanged.
     - not covered; a refused write outside a group reset is covered by registers
   * - retrain requests from two lanes of a group, or a retrain and an owed-turn overflow, in one cycle
     - One group reset.
     - not covered
   * - counter increment in the cycle of its clear-on-read
     - The read returns the value before the increment, and the counter then holds the increment (1, or
       the symbol count for ``SYM_CORRECTED``). No event is lost.
     - not covered: every run reads the counters after the traffic that they count has drained
   * - ``ALIGN_FAIL`` read while either group rejects a set
     - As for the counters, field by field. The read clears both fields.
     - not covered
   * - ``SCRATCH`` write followed at once by a ``SCRATCH`` read
     - The read returns the written value, because the write completed in the core before its pready.
     - registers; ``ctl_regs_tb``
   * - ``LANE_CTRL`` write with [8] = 0
     - Sets the equalizer only, no group reset.
     - registers (``serdes_eq`` of every lane checked after a write to lane 5)
   * - status event (codeword, lock loss) in the cycle in which a group reset starts
     - The order is free. The event is either counted or lost with the flushed units.
     - not applicable

Traffic
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - covered by
   * - ``GROUPn_CTRL`` write in mid-traffic, with or without a change of mode
     - The group reset closes the group's client ports and drops the codewords in flight in the group
       without a ``client_rx_last``. ``pma_tx_data`` of the group is zero until tx is released, and turns
       and dealing restart at 0 in the written mode. The other group is not affected.
     - negotiate (group 0 from 64GFC to 128GFC and back with traffic on both groups, group 1 checked for
       lost codewords); registers (a retrain in mid-traffic)
   * - rate change with one lane of the group without signal
     - The lane's receiver stays held in ``WAIT_SIGNAL``. The group's other lanes and its transmit run.
     - negotiate (lane 3 uncabled on the way back to 64GFC)
   * - ``client_rx_ready_N`` low across the end of a turn, so that the port's next codeword arrives during
       the stall
     - The next codeword waits behind the blocks still buffered. It is cut at its first block that finds
       the buffer full, and lost whole and owed when its first block finds the reserved slot full or a
       turn owed. Owed turns are paid, one error block with ``client_rx_last`` each, before any block of a
       later codeword.
     - backpressure (200-cycle stalls on ports 0 to 3 at 64GFC, a 450-cycle stall on port 5 at 128GFC);
       ``rx_transcoder_tb`` (counterexamples T1 and T2, and a cut turn still owed when the client stalls
       again)
   * - at 128GFC, a stall on one port while the group's next turn starts on another
     - The other ports deliver as usual. The stalled port pays its cut or owed turns in place, so the
       dealing order across the four ports holds.
     - backpressure (30-cycle stalls on ports 4 to 7, order checked across the ports); the turn order model
   * - client without a block for the slot that closes a transmit turn
     - The slot is filled (an error block with ``client_tx_frame_N`` high, an idle block with it low) and
       the turn still closes there with ``client_tx_last_N``.
     - every run (transmit fill and turn length checks); skew128 for the turn order across the ports at
       128GFC
