# Kamnik-PCS

Kamnik-PCS is an eight-lane Fibre Channel PCS with RS-FEC for ASAP7 at a 1.125 GHz core clock. Each lane
runs 64GFC on its own (57.8 Gb/s PAM4, RS(544,514)) or serves as one of four 128GFC lanes (28.05 Gb/s NRZ,
RS(528,514)). The design has two levels: the lane partition `pcs_lane`, hardened once and placed eight
times, and the top `pcs_top`, which holds the 32 deskew and delay-buffer SRAMs, the 128GFC aligners and
distributors, the client port registers and the APB slave.

![pcs_top floorplan with partitions, SRAMs, standard cells and clock nets, run pcs_top 13](doc/layout_top_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

`pcs_lane` is signed off: the sign-off command gives SIGNOFF PASS with all 27 checks passing on the
routed partition (run pcs_lane 09), judged with its own testbench. Its release-bar run (`--release`,
SIGNOFF PASS with 28 checks) was made on the earlier layout of run pcs_lane 08 and has not been
repeated. `pcs_top` is not signed off. Its whole sign-off run gives SIGNOFF OPEN: 27 checks pass, and
the two that fail, static IR drop and the shift-mode budget of the pma_tx_data outputs (sdc), stand on
the pending list ([signoff/pending](signoff/pending)) with their figures and causes, as do the own
checks that miss. The RTL is frozen at commit 55b8277 (outlines in the plan's Status section).
Figures of the top rest on the partition's timing views and on the typical-only SRAM views, so they
are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off command, `pcs_lane` | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (figures recorded) | pcs_lane 09 | 9341d06 |
| sign-off command, `pcs_top` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass (slack, electrical, clocks, DRC, LVS, equivalence, levels, crossings, mutants, coverage, gatesim, routing, power and the rest); open (pending list): ir, sdc | pcs_top 15 | 8c4d77d |
| setup at the slow corner with 5% OCV, `pcs_lane` (sign-off command, extracted) | met in every mode and corner | +40.4 ps (func, slow); shift +1,697 ps | pcs_lane 09 | 9341d06 |
| hold at the slow and fast corners, `pcs_lane` | met | +30.6 / +11.5 ps (func), +30.6 / +9.4 ps (shift) | pcs_lane 09 | 9341d06 |
| setup and hold, `pcs_top` (estimate on the partition's views and typical-only SRAMs) | met | setup +1.7 ps (func, slow), hold +23.6 ps (shift, fast), met in every mode and corner | pcs_top 15 | 8c4d77d |
| slew and capacitance | Liberty's and the constraints' limits | met at both levels; the partition's outputs drive their pins from a buffer beside them (worst view transition 53.8 ps, 279.7 ps before) | pcs_lane 09, pcs_top 15 | 9341d06, 8c4d77d |
| core_clk insertion at every flop and SRAM (late arrival with OCV, slow) | at most 595 ps | 288.4 ps inside the partition; 794.0 ps at the top's latest register, 632.0 ps at the earliest sink, missed | pcs_lane 09, pcs_top 15 | 9341d06, ee3a493 |
| core_clk skew outside scheduled offsets (slow; fast reported) | at most 100 ps | partition 20.7 ps (fast 29.3); top 101.5 ps (fast 77.9), missed (76.9 ps on run pcs_top 14) | pcs_lane 09, pcs_top 15 | 9341d06, ee3a493 |
| lane clocks insertion and skew (slow) | 595 ps, 100 ps | partition rx 216.9 / 11.6 ps, tx 132.8 / 7.8 ps; top rx_clk_N up to 380.2 / 64.4 ps, tx_clk_Q up to 342.8 / 11.2 ps | pcs_lane 09, pcs_top 15 | 9341d06, ee3a493 |
| scheduled offsets (slow; fast reported) | each at most 120 ps, met within 20 ps | partition -60 ps row off by 7.4 ps, -40 ps row by 10.2 ps (fast 19.7, 17.7); top SRAM rows built at -70.5 to -76.1 ps on average, worst pin off by 19.7 ps (fast 31.5) | pcs_lane 09, pcs_top 15 | 9341d06, ee3a493 |
| hold-buffer area | under 8% (partition), 10% (top) | 2.6% (partition); 25.53% (top), missed | pcs_lane 09, pcs_top 15 | 9341d06, ee3a493 |
| SLVT cells | at most 35% | 8.7% (partition), 8.6% (top) | pcs_lane 09, pcs_top 15 | 9341d06, ee3a493 |
| static IR drop (sign-off command, bump pads of the integration notes) | 1.0% partition, 2.0% top | 0.39% (partition); top: 4.89% (VDD) and 4.92% (VSS) with each bump fed over its 16 um pad, missed; the limit as read adds the specification's SRAM power to the register files' own Liberty power (pending list) | pcs_lane 09, pcs_top 15 | 9341d06, 8c4d77d |
| DRC, LVS, router violations | none beyond a stock block's | both levels: 0 DRC markers beyond the stock block's, LVS pass, 0 router violations | pcs_lane 09, pcs_top 15 | 9341d06, 8c4d77d |
| decoder latency, last symbol in to first corrected symbol out | at most 101 cycles (16 slices) | 98 cycles | `make decoder-bench` | 9a2e8e5 |
| core cycles per corrected codeword at the client port, worst lane | at most 106 | 105.89 | testbench workload run | 8c4d77d |
| coverage of lines and branches, all runs | 90% | top 99.9% / 99.3%, partition 99.4% / 98.4% (its own bench alone) | pcs_lane 09, pcs_top 15 | 9341d06, 8c4d77d |
| mutants caught (main, control draws) | 26 of 30, 14 of 20 | partition 27 of 30, 20 of 20 (its own bench alone); top 26 of 30, 17 of 20 | pcs_lane 09, pcs_top 15 | 9341d06, 8c4d77d |
| `pcs_lane` outline and utilization | 1:2, 58% | 86.4 x 172.8 um, 60.2% routed | pcs_lane 09 | 9341d06 |
| `pcs_top` outline and channels | 2.5:1, channels at most 12 um | 765 x 306 um, channels at most 10.08 um | pcs_top 15 | ee3a493 |
| routing layers | M1-M5 (partition), M1-M7 (top), power on M8-M9 | no signal net above M5 (partition) or M7 (top), supplies only on the planned layers | pcs_lane 09, pcs_top 15 | 9341d06, ee3a493 |
| scan chains | at most 1,500 flops each, every chain shifts | 53 chains of 1,124 to 1,500 flops, each shifted with its measured length and inversion | `make scan-shift-top` on run pcs_top 15 | ee3a493 |
| no control output unknown after reset | four-state run | passes (`make xprop`, CI rehearsal) | `make xprop` | 4786286 |
| flat timing across the hierarchy | met | func setup -86.8 ps (slow), func hold -17.5 ps (fast), shift hold +16.9 ps (slow) and -41.0 ps (fast), with the partition's exceptions carried into every copy, missed (pending list) | `make flat-timing` on runs pcs_lane 09 and pcs_top 15 | c61ff1c |
| cells | about 27,000 (partition), 16,000 (top) | 52,249 synthesized (partition); the top's own logic about 29,900 synthesized; nothing padded or cut | pcs_lane 09, pcs_top 15 | 9341d06, 8c4d77d |

Run names refer to [runs/README.rst](runs/README.rst), where each run that decided something has its
record. The partition's layout is that of run pcs_lane 09, built by `make` and judged by the sign-off
command at commit 9341d06. The top's layout is that of run pcs_top 15, built by `make` at commit
ee3a493; the sign-off command judged it with the pending list of commit 8c4d77d, and the commits
between change only the flat timing script, the pending list and documents. The own reports (clock,
offsets, hold cells, SLVT, outline) were read on these layouts. The pictures in `doc/` are written by
`make images` from the routed DEFs of runs pcs_lane 09 and pcs_top 15. CI was rehearsed on clean
clones of commits 4786286 (15 steps passed in 17 minutes 37 seconds, beside a whole sign-off run) and
5cee322 (15 steps passed in 12 minutes 50 seconds).
`make signoff` was rehearsed on a clean checkout of commit 8c4d77d (93 minutes): it rebuilt both
levels with netlists identical to those of runs pcs_lane 09 and pcs_top 15 and reproduced every figure
of this table that comes from them, and it ends with an error because the own checks marked missed here
fail (runs/README.rst, Clean-checkout rehearsal).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in queues that run side by side: unit benches, decoder latency, the sign-off command's lock, design and bench checks on both levels, mutants on both levels and coverage, the four-state reset check and its bad input, the bad inputs of the floorplan check and of the hold, SLVT and layout reports, the partition flow through placement with its stage and floorplan checks, equivalence of the placed partition with the RTL, and early sign-off on both levels (the top on views of the placed partition) |
| `make` | both levels to GDS and the hand-off views in `build/handoff` (GDS, netlist, SPEF, SDC by mode, the partition's LEF and Liberty per corner) |
| `make signoff` | everything `make` builds, then the sign-off command on the partition and on the top, and the project's own checks |
| `make reports-lane`, `make reports-top` | clock insertion and skew, scheduled offsets, hold-buffer area, SLVT share, outline and layers of a routed level |
| `make flat-timing` | setup and hold across both levels, every partition copy with its own parasitics, both modes and corners |
| `make scan-shift-lane`, `make scan-shift-top`, `make xprop` | the scan shift simulation through every chain, and the four-state reset check |
| `make unit`, `make decoder-bench`, `make coverage` | the unit benches, the decoder latency bench, and coverage under the sign-off command |
| `make bench-top`, `make bench-lane` | the top-level testbench under the sign-off command |
| `make model` | the Murphi models of the flush handshake and the 128GFC turn order (needs Rumur, outside CI) |

Required tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
ORFS in `$FLOW_HOME` with OpenROAD, Yosys, KLayout and Verilator, Python 3, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pcs_pkg.sv` holds the shared constants |
| `models/` | simulation models of the register-file macros |
| `tb/` | the top-level testbench, the four-state reset bench and the SystemVerilog reference model |
| `tests/unit/` | unit benches; `tests/cases/` inputs that the project's own checks are shown to reject |
| `constraints/` | SDC for each level and mode, and the scheduled clock-offset table |
| `flow/` | ORFS configuration and hooks for both levels |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the own checks and reports, the floorplan check, the bump feed points and the CI runners |
| `model/` | Murphi models |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `doc/`, `runs/` | specification, interface, review table, integration notes and run records |
