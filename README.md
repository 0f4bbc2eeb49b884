# Kamnik-PCS

Kamnik-PCS is an eight-lane Fibre Channel PCS with RS-FEC for ASAP7 at a 1.125 GHz core clock. Each lane
runs 64GFC on its own (57.8 Gb/s PAM4, RS(544,514)) or serves as one of four 128GFC lanes (28.05 Gb/s NRZ,
RS(528,514)). The design has two levels: the lane partition `pcs_lane`, hardened once and placed eight
times, and the top `pcs_top`, which holds the 32 deskew and delay-buffer SRAMs, the 128GFC aligners and
distributors, the client port registers and the APB slave.

![pcs_top floorplan with partitions, SRAMs, standard cells and clock nets, run pcs_top 32](doc/layout_top_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

`pcs_lane` is signed off: the sign-off command gives SIGNOFF PASS with all 27 checks passing on the
routed partition (run pcs_lane 11, commit 1c12e7a), judged with its own testbench. `pcs_top` is not
signed off. Its whole sign-off run (run pcs_top 32, layout of commit 9967899) gives SIGNOFF OPEN: 28
checks pass, and static IR drop, which fails, stands on the pending list
([signoff/pending](signoff/pending)) with its figure and cause, as do the two own checks that miss:
core_clk insertion at the top and flat timing in shift mode. Each of these three has had at least
three different attempts, which the pending list and `runs/` record. The RTL was frozen at commit
55b8277 and changed at commit bc458c5 to mend six port-level faults that failing tests showed (cases P1,
P2 and P4 to P7 of the design review). One more, P3, is not mended: an uncorrectable codeword whose
locator has fewer roots inside the codeword than its degree reaches the client with the error values
found applied to its earlier blocks, because the root count is final only at cycle 185 against the
latency bound of 101 (Kamnik-PCS specification, Decoder schedule). Its testbench run stays out of the
unit runs as a listed miss. Figures of the top rest on the partition's timing views and on the
typical-only SRAM views, so they are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off command, `pcs_lane` | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (figures recorded) | pcs_lane 11 | 1c12e7a |
| sign-off command, `pcs_top` | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass (slack, electrical, clocks, exceptions, sdc, DRC, LVS, equivalence, levels, crossings, mutants, coverage, gatesim, routing, power and the rest); open (pending list): ir | pcs_top 32 | 9967899 |
| setup at the slow corner with 5% OCV, `pcs_lane` (sign-off command, extracted) | met in every mode and corner | +40.0 ps (func, slow); shift +1,674 ps | pcs_lane 11 | 1c12e7a |
| hold at the slow and fast corners, `pcs_lane` | met | +28.9 / +10.5 ps (func), +28.9 / +5.8 ps (shift) | pcs_lane 11 | 1c12e7a |
| setup and hold, `pcs_top` (estimate on the partition's views and typical-only SRAMs) | met | setup +11.3 ps (func, slow), hold +9.5 ps (shift, fast), +11.9 ps (func, fast) (worst over both modes and corners), met in every mode and corner | pcs_top 32 | 9967899 |
| slew and capacitance | Liberty's and the constraints' limits | met at both levels (sign-off electrical check) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| core_clk insertion at every flop and SRAM (late arrival with OCV, slow; fast reported) | at most 595 ps | 292.8 ps inside the partition (fast 188.8); 721.1 ps at the top's latest register (fast 517.8), 603.4 ps at the earliest sink, missed (the best so far; pending list) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| core_clk skew outside scheduled offsets (slow; fast reported) | at most 100 ps | partition 32.6 ps (fast 33.5); top 61.3 ps (fast 105.2) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| lane clocks insertion and skew (slow) | 595 ps, 100 ps | partition rx 186.6 / 10.3 ps, tx 168.9 / 7.8 ps; top rx_clk_N up to 421.5 / 51.6 ps, tx_clk_Q up to 378.0 / 10.2 ps | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| scheduled offsets (slow; fast reported) | each at most 120 ps, met within 20 ps | partition -60 ps row off by 6.7 ps, -40 ps row by 11.9 ps (fast 23.8, 19.6); top SRAM rows (-80 ps) off by at most 4.0 ps (fast 18.3), distributor ready row (+30 ps) off by 3.8 ps (fast -57.0) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| hold-buffer area | under 8% (partition), 10% (top) | 2.43% (partition), 4.57% (top) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| SLVT cells | at most 35% | 6.2% (partition), 11.8% (top) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| static IR drop (sign-off command, bump pads of the integration notes) | 1.0% partition, 2.0% top | 0.32% (partition); top: 4.98% (VDD) and 5.01% (VSS) with each bump fed over its 16 um pad, missed; the command joins each partition's current at the middle of its M5 pin straps (pending list) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| DRC, LVS, router violations | none beyond a stock block's | both levels: 0 DRC markers beyond the stock block's, LVS pass, 0 router violations | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| decoder latency, last symbol in to first corrected symbol out | at most 101 cycles (16 slices) | 98 cycles | `make decoder-bench` | bc458c5 |
| core cycles per corrected codeword at the client port, worst lane | at most 106 | 105.89 | testbench workload run, pcs_top 32 | 9967899 |
| coverage of lines and branches, all runs | 90% | top 99.9% / 99.2%, partition 99.4% / 98.4% (its own bench alone) | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| mutants caught (main, control draws) | 26 of 30, 14 of 20 | partition 27 of 30, 19 of 20 (its own bench alone); top 26 of 30, 16 of 20 | pcs_lane 11, pcs_top 32r | 1c12e7a, 8fe2bdf |
| port-level faults P1, P2, P4 to P7 (design review) | a testbench case fails before the repair and passes after it | each case fails on commit bc458c5's parent and passes on bc458c5 (unit benches, the top's tx_reset and domain_reset runs, the partition's resets run) | `make unit`, bench runs | bc458c5 |
| uncorrectable codeword with fewer roots than its locator's degree (P3) | earlier blocks as received | missed: 50 of 140 uncorrectable codewords leave with changed words ahead of their last block (listed miss, run `+case=uncorrectable_as_received` of the decoder bench) | decoder bench | bc458c5 |
| `pcs_lane` outline and utilization | 1:2, 58% | 86.4 x 172.8 um, 60.9% routed | pcs_lane 11 | 1c12e7a |
| `pcs_top` outline and channels | 2.5:1, channels at most 12 um | 765 x 306 um, channels at most 10.08 um | pcs_top 32 | 9967899 |
| routing layers | M1-M5 (partition), M1-M7 (top), power on M8-M9 | no signal net above M5 (partition) or M7 (top), supplies only on the planned layers | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |
| scan chains | at most 1,500 flops each, every chain shifts | 6 chains in the partition, 53 at the top, each shifted with its measured length and inversion | `make scan-shift-lane scan-shift-top` on runs pcs_lane 11 and pcs_top 32 | 9967899 |
| no control output unknown after reset | four-state run | passes (`make xprop`) | `make xprop` | 9967899 |
| exceptions on the configuration pins | proof or testbench assertion | proved at the top's register block (`make formal-cfg`, bad input rejected); that the partition's readers take the group reset is read from the RTL, not proven | `make formal-cfg` | 9967899 |
| flat timing across the hierarchy | met | setup met in both modes at both corners (func +15.9 ps slow); func hold met at both corners (+13.3 ps slow, +1.4 ps fast); shift hold missed: -34.3 ps at the slow corner (client outputs) and -43.1 ps at the fast corner (PMA inputs into the copies' receive registers; pending list) | `make flat-timing` on runs pcs_lane 11 and pcs_top 32 | 9967899 |
| cells | about 27,000 (partition), 16,000 (top) | 53,665 synthesized (partition); the top's own logic 30,260 synthesized; nothing padded or cut | pcs_lane 11, pcs_top 32 | 1c12e7a, 9967899 |

Run names refer to [runs/README.rst](runs/README.rst), where each run that decided something has its
record. Both levels were built by `make` at eight threads: the partition at commit 1c12e7a (run
pcs_lane 11) and the top at commit 9967899 (run pcs_top 32), and the sign-off command judged each with
`--record` ([runs/signoff.csv](runs/signoff.csv)). Run pcs_top 32r is the same layout judged again,
whole, at commit 8fe2bdf, whose top-level testbench catches two more control mutants. It gave the same
verdict and figures. The own reports (clock, offsets, hold cells, SLVT,
outline, flat timing, scan shift) were read on the same layouts, and the pictures in `doc/` are written
by `make images` from their routed DEFs. Every repair of these layouts is a stage of the flow that
`make` runs, so there is no ECO or metal-change script to keep beside it. `make signoff` on a clean checkout of commit f43a79e rebuilt both
levels in 45 minutes with netlists and DEFs identical to those of runs pcs_lane 11 and pcs_top 32, and
gave the same verdicts and figures (runs/README.rst, Clean-checkout rehearsal).

## Release 1.0

Release 1.0 is the commit that the tag `v1.0` names on main (commit b3f6631): the design, constraints
and flow of commit bbe0c9e with the records of runs pcs_lane 10r and pcs_top 31, not signed off, with
four targets open at the time (static IR drop, the pma_tx_data shift budget, core_clk insertion and
flat timing in shift). Main has moved on since: the RTL repairs of commit bc458c5 and the layouts of
runs pcs_lane 11 and pcs_top 32 are not in it, and no later release is tagged. `make` builds the
hand-off views (`build/handoff`: GDS of both levels with the partition merged into the top, the
partition's LEF and Liberty per corner, Verilog netlists, SPEF per corner, the SDC of each mode and
level) and the acceptance reports of clock insertion and skew, scheduled offsets, hold-buffer area and
decoder latency; [runs/acceptance_reports.rst](runs/acceptance_reports.rst) gives their excerpts and
the load check.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in queues that run side by side: unit benches, decoder latency, the sign-off command's lock, design and bench checks on both levels, mutants on both levels and coverage, the four-state reset check and its bad input, the static configuration proof and its bad input, the bad inputs of the floorplan check and of the hold, SLVT and layout reports, the partition flow through placement with its stage and floorplan checks, equivalence of the placed partition with the RTL, and early sign-off on both levels (the top on views of the placed partition) |
| `make` | both levels to GDS and the hand-off views in `build/handoff` (GDS, netlist, SPEF, SDC by mode, the partition's LEF and Liberty per corner) |
| `make signoff` | everything `make` builds, then the sign-off command on the partition and on the top, and the project's own checks |
| `make reports-lane`, `make reports-top` | clock insertion and skew, scheduled offsets, hold-buffer area, SLVT share, outline and layers of a routed level |
| `make flat-timing` | setup and hold across both levels, every partition copy with its own parasitics, both modes and corners |
| `make scan-shift-lane`, `make scan-shift-top`, `make xprop` | the scan shift simulation through every chain, and the four-state reset check |
| `make formal-cfg`, `make formal-cfg-bad-input` | the proof behind the exceptions on the configuration pins, and its bad input |
| `make unit`, `make decoder-bench`, `make coverage` | the unit benches, the decoder latency bench, and coverage under the sign-off command |
| `make bench-top`, `make bench-lane` | the top-level testbench under the sign-off command |
| `make model` | the Murphi models of the flush handshake and the 128GFC turn order (needs Rumur, outside CI) |

Required tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
ORFS in `$FLOW_HOME` with OpenROAD, Yosys, KLayout and Verilator, SymbiYosys with ABC, Python 3, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pcs_pkg.sv` holds the shared constants |
| `models/` | simulation models of the register-file macros |
| `tb/` | the top-level testbench, the four-state reset bench and the SystemVerilog reference model |
| `tests/unit/` | unit benches; `tests/formal/` the static configuration proof; `tests/cases/` inputs that the project's own checks are shown to reject |
| `constraints/` | SDC for each level and mode, and the scheduled clock-offset table |
| `flow/` | ORFS configuration and hooks for both levels |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the own checks and reports, the floorplan check, the bump feed points and the CI runners |
| `model/` | Murphi models |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `doc/`, `runs/` | specification, interface, review table, integration notes and run records |
