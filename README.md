# Kamnik-PCS

Kamnik-PCS is an eight-lane Fibre Channel PCS with RS-FEC for ASAP7 at a 1.125 GHz core clock. Each lane
runs 64GFC on its own (57.8 Gb/s PAM4, RS(544,514)) or serves as one of four 128GFC lanes (28.05 Gb/s NRZ,
RS(528,514)). The design has two levels: the lane partition `pcs_lane`, hardened once and placed eight
times, and the top `pcs_top`, which holds the 32 deskew and delay-buffer SRAMs, the 128GFC aligners and
distributors, the client port registers and the APB slave.

![pcs_top floorplan with partitions, SRAMs, standard cells and clock nets, layout of the current build](doc/layout_top_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. Both levels are routed to GDS with no router violation, and the sign-off
command has been run whole on both: `pcs_lane` gives SIGNOFF FAIL with its mutant draw as the one failing
check (run pcs_lane 06, before the pending list, where that draw now stands), and `pcs_top` gives SIGNOFF
FAIL. The RTL is frozen at commit 55b8277 (outlines in the plan's Status section). What is still
open stands in [signoff/pending](signoff/pending), and the table below gives every target with its
figure. Figures of the top rest on the partition's timing views and on the typical-only SRAM views, so
they are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core_clk period, setup at the slow corner with 5% OCV, `pcs_lane` (sign-off command, extracted) | met in every mode and corner | +24.6 ps (func, slow); shift +2,112 ps | pcs_lane 06 | 2ef1637 |
| hold at the slow and fast corners, `pcs_lane` | met | +30.3 / +11.0 ps (func), +24.2 / +0.4 ps (shift) | pcs_lane 06 | 2ef1637 |
| setup and hold, `pcs_top` (estimate on the partition's views and typical-only SRAMs) | met | setup -74.5 ps on 8 register-bus paths to lane 7; hold -2.8 ps (func, fast, 4 paths), -16.8 ps (shift, fast, 130 paths) at the client input ports, missed | pcs_top 08 | cc7fef2 |
| placed slack, slow corner | no worse than -44 ps | +24.6 ps after routing (partition); +51.1 ps placed (top, estimate) | pcs_lane 06, pcs_top 05 | 2ef1637, 55b8277 |
| core_clk insertion at every flop and SRAM | at most 595 ps | 265.0 ps inside the partition; 480.5 ps at the top with the partition's own insertion added (slow) | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| core_clk skew outside scheduled offsets | at most 100 ps | 48.0 ps (partition); 179.0 ps (top), missed | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| lane clocks insertion and skew | 595 ps, 100 ps | partition 229.7 / 21.7 ps (rx), 181.0 / 11.7 ps (tx); top rx_clk_N up to 421.9 ps and 216.2 ps skew, missed, tx_clk_Q 349.8 / 16.8 ps | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| scheduled offsets met | within 20 ps, within ±120 ps | partition -60 ps row off by 16.2 ps (slow) and 34.3 ps (fast), -40 ps row off by 29.7 ps; top SRAM rows off by up to 90.4 ps (slow), 42.6 ps (fast), missed | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| hold-buffer area | under 8% (partition), 10% (top) | 3.0% (partition); 24.5% (top), missed | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| SLVT cells | at most 35% | 6.2% (partition), 8.9% (top) | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| static IR drop | 1.0% partition, 2.0% top (3% in all) | 0.36% (partition); top: 16.5% at the SRAMs, missed | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| DRC, LVS, router violations | none beyond a stock block's | partition: 0 DRC (36 of 162 windows), LVS pass, 0 router violations; top: 0 DRC markers beyond a stock block's (150246 stock markers), LVS pass, 0 router violations | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| decoder latency, last symbol in to first corrected symbol out | at most 101 cycles (16 slices) | 98 cycles | `make decoder-bench` | 55b8277 |
| core cycles per corrected codeword at the client port, worst lane | at most 106 | 105.89 | testbench workload run | e0b0ee8 |
| coverage of lines and branches, all runs | 90% | top 99.9% / 99.4%, partition 99.8% / 99.2% | `make coverage` | e0b0ee8 |
| mutants caught (main, control draws) | 26 of 30, 14 of 20 | top 26 of 30, 17 of 20; partition 23 of 30, missed, 17 of 20 | runs/bench_mutants.rst | e0b0ee8 |
| `pcs_lane` outline and utilization | 1:2, 58% | 86.4 x 172.8 um, 59.9% routed | pcs_lane 06 | 2ef1637 |
| `pcs_top` outline and channels | 2.5:1, channels at most 12 um | 765 x 306 um, channels 9.9 to 10.1 um | pcs_top 08 | cc7fef2 |
| routing layers | M1-M5 (partition), M1-M7 (top), power on M8-M9 | signals on M2-M5 and M2-M7; M8/M9 carry only the supply mesh | pcs_lane 06, pcs_top 08 | 2ef1637, cc7fef2 |
| scan chains | at most 1,500 flops each, every chain shifts | 53 chains of 1,141 to 1,500 flops, each shifted with its measured length and inversion | `make scan-shift-top` | cc7fef2 |
| no control output unknown after reset | four-state run | 2,249 core_clk cycles checked, none unknown, 25 reads | `make xprop` | e0b0ee8 |
| flat timing across the hierarchy | met | not judged yet: the flat run lacks the partition's own exceptions (pending list) | `make flat-timing` | cc7fef2 |
| cells | about 27,000 (partition), 16,000 (top) | 52,253 and about 28,700 synthesized; nothing padded or cut | pcs_lane 06 | 2ef1637 |

Run names refer to [runs/README.rst](runs/README.rst), where each run that decided something has its
record. Each figure comes from the commit named beside it. The partition's flow changed after pcs_lane 06
(``test_mode`` timed in the flow constraints, port buffers kept from repair), so the layouts that `make`
builds at the latest commit differ slightly from the judged ones and have not been run through the
sign-off command whole. The pictures in `doc/` are written by `make images` from the routed DEFs of runs pcs_lane 06 and
pcs_top 08.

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
