========================
Kamnik-PCS design review
========================

The plan was reviewed against the requirements before any design work, by working concrete cases through
it and recomputing its budgets. Each fault found is a row below with its failing case. Rows R1 to R10 come
from the review of the first plan. After the fixes the revised plan was reviewed again, which gave rows S1
to S6, and the revised clock plan gave rows C1 to C8. The plan in Kamnik-PCS specification, and the ports and rules in Kamnik-PCS ports and registers,
carry every fix. The runs named in the last column are those of Kamnik-PCS specification, Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 64GFC codeword with 17 errors gives deg Λ = 15, so its failure shows only in the root count. That
       count is final about 90 cycles after the first corrected word has left, and most of the codeword
       reaches the client unmarked although the plan said it would be replaced.
     - high
     - Holding a whole codeword is ruled out by the 101-cycle bound and the SRAM count. The receive
       transcoder now holds each codeword's last 257-bit block until the status is known, so an
       uncorrectable codeword always ends in four error blocks. Earlier blocks go out unmarked and are left
       to the frame CRC, and the codeword is counted. The blocks a client can receive unmarked are
       specified exactly.
     - uncorrectable run
   * - R2
     - At 64GFC, 544 = 90 x 6 + 4, but the transmit FIFO took whole six-symbol words, so every codeword went
       out as 546 symbols and each later codeword was misframed.
     - high
     - A repacking stage after the encoder joins each codeword's four-symbol tail with the next codeword's
       first two symbols, and the transmit FIFO carries a continuous stream.
     - 64GFC workload run (PMA stream against the model, markers exactly 5440·M bits apart)
   * - R3
     - Markers were judged on raw symbols. With 15 errors in a codeword, a four-symbol prefix is hit 10.6% of
       the time, so three bad markers in a row unlock a lane about once in a thousand markers under traffic
       that the decoder fully corrects.
     - high
     - Lock needs two exact markers. Once locked, a marker is good with at most two symbols differing, and
       only three bad markers in a row unlock.
     - 64GFC workload run (errors in marker symbols, no lock loss), relock run
   * - R4
     - At 128GFC a marker codeword carries 76 client blocks, not 80, and a codeword dropped under
       backpressure vanished. A client counting blocks read codewords out of order from the first marker
       on, and nothing was flagged.
     - high
     - Turns are marked on the ports. ``client_rx_last`` comes with each codeword's last block and
       ``client_tx_last`` with ready on the slot that closes a transmit turn. Empty transmit slots are
       filled, a lost codeword keeps its turn, and the dealing order survives relock and lane resets.
     - 128GFC skew run, backpressure run, relock run
   * - R5
     - 128GFC lock at odd or small M. With M odd the markers fall 40 bits apart in the PMA word, so a search
       for two markers at one offset never locks. With M of 4 or less a late lane's marker pairs with the
       wrong one and every codeword is uncorrectable.
     - high
     - The next marker is expected by symbol count. A set of four markers is accepted only within a window
       of the first, else the earliest is dropped (the window is now 330 symbols, see S6). M is at least 5
       at 128GFC, and a smaller M is refused with pslverr.
     - 128GFC skew run (M = 5), register run
   * - R6
     - A core reset of a few cycles against the APB toggle pair and a deskew FIFO. The core left reset
       before the far side had seen it, replayed an old APB write and read a stale write pointer, and the
       FIFO stayed broken until the next reset.
     - high
     - Every crossing flushes by handshake. The reset side holds its flush request until the far side
       acknowledges through a synchronizer, which works for any reset width and stays held off while the
       far clock is stopped.
     - core reset run (one-cycle core reset, core reset with rx_clk stopped, access in the first cycle
       after), flush unit bench
   * - R7
     - A client stall in mid-codeword outlasts the small receive buffer. The plan dropped whole codewords,
       but half of this one had already left, so the client got a spliced stream with no mark at the cut.
     - medium
     - The rest of the codeword is dropped and counted, one reserved slot carries an error block at the cut,
       and the codeword still ends its turn with ``client_rx_last``.
     - backpressure run
   * - R8
     - A speed change from 64GFC to 128GFC waited for lane resets that only top pins could give, so the
       lanes kept searching for 64GFC markers and the link never trained.
     - medium
     - A group reset, raised by the link sequencer and by a mode write, enters the group's rx and tx reset
       synchronizers and flushes its core-side units. The mode switches inside it.
     - negotiation run
   * - R9
     - The transmit FIFO read four words in three tx cycles, so its Gray pointer could step by two and be
       sampled wrongly across the crossing.
     - low
     - Every crossing pointer steps by at most one a cycle. The deskew FIFO uses even and odd banks with a
       pointer each.
     - FIFO unit benches at both clock ratios, crossing check at sign-off
   * - R10
     - The client output budget of 445 ps and the input hold at 0 ps were worked from an ideal clock at the
       port, which gave a 200 ps setup miss and 390 um² of hold buffers.
     - none
     - No change. Port budgets count from the mean clock arrival at the level's registers, so the insertion
       cancels. Port registers sit at their pins within 30 ps of that mean, which the plan now states.
     - sign-off timing and clock checks at the top, hold-buffer report
   * - S1
     - The group reset kept the transmitter silent until signal detect, so two linked ports each waited for
       the other and deadlocked. One uncabled 64GFC lane also held its whole group.
     - high
     - The tx domain is released once the new rate and the tx clock are stable (``TX_SETTLE``), without
       waiting for signal detect. Each lane's rx domain is held for its own signal detect only.
     - negotiation run (PMA looped back, one lane uncabled), sequencer unit bench
   * - S2
     - At 128GFC the contiguous position of the transmit FIFO and of the deskew FIFO jumps by about nine
       entries when overlapping codewords change over, so their Gray pointers jumped too.
     - high
     - Each crossing pointer follows the contiguous position by at most one step a cycle.
     - FIFO and aligner unit benches (assertion on each crossing pointer), 128GFC skew run
   * - S3
     - At 128GFC a lane cannot tell whether an empty transmit slot lies inside a frame, because the group's
       frames run across four ports, so it could fill a frame with idle blocks.
     - medium
     - A new input ``client_tx_frame_N`` selects an error fill inside a frame and an idle fill between
       frames.
     - transmit-fill checks of every testbench run
   * - S4
     - A long client stall lost a codeword whole, with no ``client_rx_last`` for it, so the client took the
       next codeword for the lost one and read 128GFC codewords out of order.
     - high
     - Turns owed are counted and paid, when ready returns, with one error block with ``client_rx_last``
       each before any later codeword. An overflow of the count raises the group reset.
     - backpressure run (450-cycle stall), receive transcoder unit bench (cases T1 and T2)
   * - S5
     - A core reset could let a pending APB write complete as successful although the write was lost.
     - medium
     - Toggles cross in three flops and flush requests in two, and a flush has priority at the receiver.
       An access pending when a flush arrives ends with pslverr.
     - core reset run, register and flush unit benches (cases F1 to F5)
   * - S6
     - The 281-symbol marker window left no room for measurement. A true set at 100 ns of skew can be
       measured up to 291 symbols wide and was rejected every time.
     - high
     - The window is widened to 330 symbols, half the minimum lane marker period. Wrong pairings stay at
       least 368 symbols apart as measured.
     - 128GFC skew run (odd M) and 128GFC phase run (even M), across word phases

   * - C1
     - Lane 7's clock pin lies about 810 um from the north-west corner. At 0.4 ps/um the partition branch
       takes about 330 ps, not 280, so lane 7's registers are reached after about 612 ps (647 ps with the
       margin), over 595 ps.
     - high
     - The branch's nets above the leaves are routed and priced on M6 and M7 only, which took lane 7's pin
       from 464 to 397 ps in the estimate, clock buffers are SLVT, and clock ports get no port buffer.
       What remains is measured on the routed layout and, where it misses, stays on the pending list with
       its cause.
     - clock report of the routed top (run pcs_top 09)
   * - C2
     - The balance is done on placement estimates and never corrected after routing. If the partition
       registers end 40 ps early, the top's mean moves by 36 ps, the port registers sit 21 to 51 ps from
       it and the SRAM offsets miss by about 36 ps.
     - high
     - A step after global routing measures the balance, the partition pins and the SRAM clocks again
       with the global routes and trims the chains (``flow/scripts/clock_trim.tcl``). Routed, the skew
       outside offsets is 67 ps and the SRAM offsets are within 18 ps.
     - clock and offset reports, sign-off clocks group (run pcs_top 09)
   * - C3
     - Hanging a pin on the nearest tree net cannot reach 20 ps: stages are 20 to 45 ps apart, and an 80 um
       branch to the pin adds some 18 ps plus the load on the net.
     - medium
     - Each SRAM's clock pins of one target get a driver of their own, fed from the nearest partition's
       clock pin through a chain of buffers read again at the pin until the offset is met, and trimmed
       after global routing. Offset registers go behind buffers of their own, eight each, moved up to
       three times toward the target as measured at the pins.
     - offset report (runs pcs_lane 07, pcs_top 09)
   * - C4
     - Offsets built from buffers shrink at the fast corner (-80 ps becomes about -47 ps), so "met within
       20 ps at both corners" fails at FF.
     - medium
     - Offsets are judged at the slow corner, where the requirement sets them. The fast corner's built
       offset is reported beside it, and hold at FF is checked with it.
     - offset report, sign-off hold at FF
   * - C5
     - Timing scan_clk through every domain mux next to the functional clocks, with test_mode and scan_en
       free, times the functional paths from the partitions (scan clock at their own pins) to the top's
       registers (scan clock behind the top's branch) in shift, and pads some 100 bits a lane by about
       200 ps at FF.
     - high
     - Tried and taken back: with those paths false under scan_clk in the flow constraints, sign-off's
       shift mode still checked them (the flops' checks on D do not depend on scan_en) and the top
       missed hold in shift by 439 ps. The paths are repaired in the flow, and their hold buffers
       count in the hold-buffer area, which stays open.
     - hold-buffer report, sign-off hold in shift (run pcs_top 09)
   * - C6
     - SLVT is 17 to 19% faster than LVT for BUFx12f at the slow corner, not a quarter.
     - low
     - The plan gives the measured partition insertion instead.
     - clock report of the partition (run pcs_lane 07)
   * - C7
     - Several floorplan and budget figures were stale: the channel sum, the band height, the pin slots and
       the hold budgets in um².
     - low
     - Updated in the plan from the RTL freeze's outlines.
     - plan, Floorplan and Clock trees
   * - C8
     - If the offset registers were port registers, an offset of up to 120 ps would break the port rule.
     - low
     - None needed: the discrepancy and encoder input registers are internal to the partition and sit behind
       other registers.
     - none
   * - C9
     - In shift the partitions' registers take scan_clk at their own scan_clk pin, 250 to 330 ps before
       the partitions' functional clock pins that their timing views use, so the top's shift timing and
       flat timing disagree (flat shift hold -348.9 ps, run pcs_top 13).
     - high
     - Every partition clock pin and scan_clk pin is brought to one arrival in shift by chains that act in
       shift only, and the core mux takes scan_clk on a short branch of its own
       (``flow/scripts/clock_balance.tcl``, ``flow/scripts/clock_prepare.tcl``).
     - flat timing in shift (+16.9 ps slow, -41.0 ps fast at client outputs), sign-off hold in shift
       (+23.6 ps, run pcs_top 15)

   * - C10
     - The trim after global routing balanced the top's branch against the partition pins as the global
       routes read them, 45 to 52 ps later than the routed layout had them; the top's registers ended
       59 ps after the partitions' (core_clk skew 101.5 ps, insertion 794.0 ps, run pcs_top 15).
     - high
     - The balance is measured with placement estimates, which read the gap between the branches within
       4 ps (``flow/scripts/clock_trim.tcl``).
     - clock report of the top (skew 48.6 ps, insertion 723.3 ps, run pcs_top 22; 64.2 ps and 752.4 ps,
       run pcs_top 30; 48.7 ps and 744.5 ps, run pcs_top 31; 61.3 ps and
       721.1 ps, run pcs_top 32)
   * - C11
     - Hold cells took 25.53% of the top's cell area: the repair padded ends that already met, the
       stages before routing read hold worse than the routed layout, and setup repair took delay cells
       as buffers.
     - high
     - Hold repair pads misses only; a step on the routed layout takes back cells that paths do not
       need (``flow/scripts/hold_trim.tcl``); the flow's don't-use list holds in every repair, with the
       delay cells open to hold alone.
     - hold-buffer report (6.51%, run pcs_top 22; 3.74%, run pcs_top 30; 4.13%, run pcs_top 31;
       4.57%, run pcs_top 32), sign-off hold in both modes (runs pcs_top 30 to 32)
   * - C12
     - The router's extraction read the long clock wires to the partition pins faster than the sign-off
       command's (lane 3's core_clk pin 17.8 ps, the top branch 8.8 ps at the fast corner), so its routed
       repair left hold at two partition cfg pins 10.8 ps better than sign-off read them (-2.8 ps, run
       pcs_top 29).
     - high
     - The routed repair aims at 16 ps of hold in place of 8 (``flow/pcs_top/config.mk``).
     - sign-off slack in both modes and at both corners (runs pcs_top 30 to 32)
   * - C13
     - The balance at the slow corner delayed the top's core_clk branch by a chain of 13 RVT buffers,
       which keep 0.51 of their delay at the fast corner where the partition tree's wires keep about
       0.75. At the fast corner the top's registers came about 100 ps before the partitions', and flat
       timing, whose port budgets count from the mean of every register, missed hold at the client
       outputs (func -38.6 ps, shift -65.0 ps, run pcs_top 30).
     - high
     - The top's core_clk branch hangs on the partition tree's trunk, with a short SLVT chain
       (``flow/scripts/clock_balance.tcl``, ``CLOCK_BRANCH_TAPS``). In shift the copies' registers,
       clocked through their own scan_clk pins, stay 26 ps after the top's at the slow corner, and
       flat shift hold still misses (pending list).
     - flat timing (func hold +20.7 ps slow, +10.5 ps fast, run pcs_top 31a); clock report; sign-off
       slack and clocks (run pcs_top 31)
   * - P1
     - Power-up with the flush handshake's request and owed flag both set: a second flush follows the
       release, and one to four lanes lose the first six or seven words of turn 0's marker codeword.
     - high
     - The owed flag is cleared whenever the request is high (``xing_flush``).
     - ``ctl_xing_flush_tb`` power_up run
   * - P2
     - A tx quad reset in mid-turn resumes the open turn and restarts the PMA stream mid-codeword, one
       128GFC port keeps offering slots, and each lane offers 16 slots during ``TX_SETTLE``.
     - high
     - The core-side transmit units, the 128GFC distributor and the client transmit port registers follow
       the transmit FIFO's hold into reset.
     - tx_reset run; partition bench resets run
   * - P3
     - An uncorrectable codeword whose locator has fewer roots inside the codeword than its degree leaves
       with the error values found applied to its earlier blocks.
     - medium
     - None. The root count is final at cycle 185, and the latency bound of 101 cycles and the delay
       buffer's 256 words rule out waiting for it. The Decoder schedule states the exception.
     - decoder unit bench, uncorrectable_as_received run (a listed miss)
   * - P4
     - Three bad markers zero-complete a codeword that was received whole before the third of them.
     - high
     - The deskew FIFO flushes after a lock loss only once the reader has taken every word written.
     - aligner unit bench, lock-loss runs at both rates
   * - P5
     - A retrain while the group reset is high is lost, and the group reset ends 64 cycles after its first
       event.
     - medium
     - A retrain or an owed-turn overflow sets the request while the group reset is high.
     - ``ctl_link_sequencer_tb`` retrain_in_group_reset run
   * - P6
     - A 128GFC marker codeword zeroed by a deskew flush before its first row is read loses its marker
       flag and gives 80 error blocks.
     - medium
     - Each dispatch also reads row 0, and the marker flag comes from that read.
     - aligner unit bench, repeated flushes at M = 5 and 7
   * - P7
     - At 64GFC a P0 symbol before the marker gives a second hit 10 bits early, and two hits in one window
       merge into a wrong offset, so the lane never locks at 40 of 80 offsets. At 128GFC a prefix copy
       in the data shortly before the marker takes the candidate in the same way.
     - high
     - The search matches the whole six-symbol pattern at both rates and takes the earliest hit of a
       window alone.
     - front end unit bench, P0 and prefix-copy runs

The clock plan's revision (C1 to C8) was reviewed the same way as the plan, against the requirements and
the plan alone. C9 to C13 came from the runs pcs_top 13 to 31, not from that review. P1 to P7 are faults
of the frozen RTL that failing tests against Kamnik-PCS ports and registers and the specification showed,
and their fixes changed no unit's place in the architecture.

The review also recomputed these and found that they close: the 128GFC receive and transmit schedules with
two codewords in flight, the deskew FIFO (about 65 of 128 words), the transmit FIFO (about 16 of 32), the
delay buffer (about 190 of 256 words), the latency table (100 of 101 cycles), the solver slice loop (about
650 ps of 862 ps), the delay-buffer read with the SRAM clock 80 ps early, SRAM input hold with that
offset, and about 750 partition pins against some 1,480 slots on the north edge. The IR split was not
recomputed, because it rests on the grid as drawn.
