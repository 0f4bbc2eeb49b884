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
routed partition (run pcs_lane 08), whose design bench is now its own testbench, and passes the
release bars as well (run pcs_lane 08r). `pcs_top` is not
signed off. Its whole sign-off run stands in the table below with the checks that still fail, each of
which is on the pending list ([signoff/pending](signoff/pending)) with its figure and cause. The RTL
is frozen at commit 55b8277 (outlines in the plan's Status section). Figures of the top rest on the
partition's timing views and on the typical-only SRAM views, so they are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off command, `pcs_lane` | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass; with the release bars (`--release`) SIGNOFF PASS, 28 checks pass | pcs_lane 08, pcs_lane 08r | c0910aa, dde3557 |
| sign-off command, `pcs_top` | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass (DRC, LVS, equivalence, levels, clocks, crossings, mutants, coverage, gatesim, routing, power and the rest); open (pending list): slack, electrical, ir; failed: sdc, on the shift-mode budget of the pma_tx_data outputs, now on the pending list | pcs_top 13 | 24a5452 |
| setup at the slow corner with 5% OCV, `pcs_lane` (sign-off command, extracted) | met in every mode and corner | +28.3 ps (func, slow); shift +1,638 ps | pcs_lane 08 | c0910aa |
| hold at the slow and fast corners, `pcs_lane` | met | +27.8 / +8.7 ps (func), +27.8 / +8.0 ps (shift) | pcs_lane 08 | c0910aa |
| setup and hold, `pcs_top` (estimate on the partition's views and typical-only SRAMs) | met | setup +7.1 ps (func, slow) and met in every mode and corner; hold met in func at every corner; in shift hold -13.8 ps at the fast corner and -1.9 ps at the typical at the client_rx_ready inputs (76 and 2 endpoints), missed | pcs_top 13 | 24a5452 |
| core_clk insertion at every flop and SRAM (late arrival with OCV, slow) | at most 595 ps | 305.7 ps inside the partition; 787.5 ps at the top's latest register, 629.1 ps at the earliest sink, missed | pcs_lane 07, pcs_top 13 | dadf838, c0910aa |
| core_clk skew outside scheduled offsets (slow; fast reported) | at most 100 ps | partition 36.4 ps (fast 41.2); top 106.6 ps (fast 76.6), missed | pcs_lane 07, pcs_top 13 | dadf838, c0910aa |
| lane clocks insertion and skew (slow) | 595 ps, 100 ps | partition rx 189.7 / 13.4 ps, tx 133.3 / 5.7 ps; top rx_clk_N up to 425.1 / 48.2 ps, tx_clk_Q up to 342.4 / 8.1 ps | pcs_lane 07, pcs_top 13 | dadf838, c0910aa |
| scheduled offsets (slow; fast reported) | each at most 120 ps, met within 20 ps | partition -60 ps row off by 9.9 ps, -40 ps row by 18.3 ps (fast 16.3, 28.7); top SRAM rows built at -71 to -74 ps on average, worst pin off by 20.2 ps (fast 26.8), missed | pcs_lane 07, pcs_top 13 | dadf838, c0910aa |
| hold-buffer area | under 8% (partition), 10% (top) | 2.3% (partition); 19.26% (top), missed | pcs_lane 07, pcs_top 13 | dadf838, c0910aa |
| SLVT cells | at most 35% | 7.5% (partition), 9.2% (top) | pcs_lane 07, pcs_top 13 | dadf838, c0910aa |
| static IR drop (sign-off command, bump pads of the integration notes) | 1.0% partition, 2.0% top | 0.38% (partition); top: 4.98% (VDD) and 5.01% (VSS) with each bump fed over its 16 um pad, missed; the limit as read adds the specification's SRAM power to the register files' own Liberty power (pending list) | pcs_lane 08, pcs_top 13 | c0910aa, 24a5452 |
| DRC, LVS, router violations | none beyond a stock block's | partition: 0 DRC markers beyond the stock block's, LVS pass, 0 router violations; top: 0 DRC markers beyond the stock block's (326,048 stock markers, 478 of 2,387 windows), LVS pass, 0 router violations | pcs_lane 08, pcs_top 13 | c0910aa, 24a5452 |
| decoder latency, last symbol in to first corrected symbol out | at most 101 cycles (16 slices) | 98 cycles | `make decoder-bench` | 9a2e8e5 |
| core cycles per corrected codeword at the client port, worst lane | at most 106 | 105.89 | testbench workload run | c0910aa |
| coverage of lines and branches, all runs | 90% | top 99.9% / 99.3%, partition 99.4% / 98.4% (its own bench alone) | pcs_lane 08, pcs_top 13 | c0910aa, 24a5452 |
| mutants caught (main, control draws) | 26 of 30, 14 of 20 | partition 27 of 30, 20 of 20 (its own bench alone); top 26 of 30, 17 of 20 | pcs_lane 08, pcs_top 13 | c0910aa, 24a5452 |
| `pcs_lane` outline and utilization | 1:2, 58% | 86.4 x 172.8 um, 60.2% routed | pcs_lane 08 | c0910aa |
| `pcs_top` outline and channels | 2.5:1, channels at most 12 um | 765 x 306 um, channels at most 10.08 um | pcs_top 13 | c0910aa |
| routing layers | M1-M5 (partition), M1-M7 (top), power on M8-M9 | no signal net above M5 (partition) or M7 (top), supplies only on the planned layers | pcs_lane 07, pcs_top 13 | dadf838, c0910aa |
| scan chains | at most 1,500 flops each, every chain shifts | 53 chains of 1,124 to 1,500 flops, each shifted with its measured length and inversion | `make scan-shift-top` on run pcs_top 13 | c0910aa |
| no control output unknown after reset | four-state run | passes (`make xprop`, CI rehearsal) | `make xprop` | c0910aa |
| flat timing across the hierarchy | met | func setup -267.0 ps (slow), func hold -5.2 ps (slow) and -21.1 ps (fast), shift hold -348.9 ps (slow) and -287.2 ps (fast), with the partition's exceptions carried into every copy, missed (pending list) | `make flat-timing` | c0910aa |
| cells | about 27,000 (partition), 16,000 (top) | 52,249 synthesized (partition); the top's own logic about 28,700; nothing padded or cut | pcs_lane 08 | c0910aa |

Run names refer to [runs/README.rst](runs/README.rst), where each run that decided something has its
record. The partition's layout was built by commit dadf838 and is unchanged since; its own clock,
offset, hold and SLVT figures come from that layout (run pcs_lane 07), and run pcs_lane 08 is the
sign-off command's run on it at commit c0910aa. The top's figures come from run pcs_top 13, built by
`make` at commit c0910aa and judged by the sign-off command at commit 24a5452, which changes only
documents and the pending list; later commits change only documents and records. The pictures in
`doc/` are written by `make images` from the routed DEFs of runs pcs_lane 07 and pcs_top 13.
`make signoff` from a clean checkout was not rehearsed whole: its parts were run one by one as the
table says. CI was rehearsed on clean clones of commits c0910aa (15 steps passed in 19 minutes 45
seconds) and 0b92631 (15 steps passed in 13 minutes 25 seconds).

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
