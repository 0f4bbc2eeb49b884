# Kamnik-PCS

Kamnik-PCS is an eight-lane Fibre Channel PCS with RS-FEC for ASAP7 at a 1.125 GHz core clock. Each lane
runs 64GFC on its own (57.8 Gb/s PAM4, RS(544,514)) or serves as one of four 128GFC lanes (28.05 Gb/s NRZ,
RS(528,514)). The design has two levels: the lane partition `pcs_lane`, hardened once and placed eight
times, and the top `pcs_top`, which holds the 32 deskew and delay-buffer SRAMs, the 128GFC aligners and
distributors, the client port registers and the APB slave.

![pcs_top floorplan with partitions, SRAMs, standard cells and clock nets, run pcs_top 31](doc/layout_top_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

## Status

`pcs_lane` is signed off: the sign-off command gives SIGNOFF PASS with all 27 checks passing on the
routed partition (run pcs_lane 10, commit 1dd4021, layout unchanged since), judged with its own
testbench; its release-bar run (`--release`, SIGNOFF PASS with 28 checks) was made on the same layout at
commit 77f4301 (run pcs_lane 10r). `pcs_top` is not signed off. Its whole sign-off run (run pcs_top 31, commit
bbe0c9e) gives SIGNOFF OPEN: 27 checks pass, and the two that fail, static IR drop and the shift-mode
budget of the pma_tx_data outputs (sdc), stand on the pending list ([signoff/pending](signoff/pending))
with their figures and causes, as do the two own checks that miss: core_clk insertion at the top and
flat timing (hold in shift mode; func now meets it at both corners). Each of these four has had at
least three different attempts, which the pending list and `runs/` record, and the IR row says where
the limit as read misstates the requirements. Release 1.0 goes on from these databases with those four
targets open, as a design that is not signed off. The RTL is frozen at commit 55b8277 (outlines in the
plan's Status section). Figures of the top rest on the partition's timing views and on the
typical-only SRAM views, so they are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| sign-off command, `pcs_lane` | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (figures recorded); with the release bars (`--release`) 28 checks pass | pcs_lane 10, 10r | 1dd4021, 77f4301 |
| sign-off command, `pcs_top` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass (slack, electrical, clocks, exceptions, DRC, LVS, equivalence, levels, crossings, mutants, coverage, gatesim, routing, power and the rest); open (pending list): ir, sdc | pcs_top 31 | bbe0c9e |
| setup at the slow corner with 5% OCV, `pcs_lane` (sign-off command, extracted) | met in every mode and corner | +40.4 ps (func, slow); shift +1,697 ps | pcs_lane 10 | 1dd4021 |
| hold at the slow and fast corners, `pcs_lane` | met | +30.6 / +11.5 ps (func), +30.6 / +9.4 ps (shift) | pcs_lane 10 | 1dd4021 |
| setup and hold, `pcs_top` (estimate on the partition's views and typical-only SRAMs) | met | setup +13.9 ps (func, slow), hold +7.7 ps (shift, fast), +14.9 ps (func, fast) (worst over both modes and corners), met in every mode and corner | pcs_top 31 | bbe0c9e |
| slew and capacitance | Liberty's and the constraints' limits | met at both levels (sign-off electrical check) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| core_clk insertion at every flop and SRAM (late arrival with OCV, slow; fast reported) | at most 595 ps | 288.4 ps inside the partition (fast 189.2); 744.5 ps at the top's latest register (fast 502.9), 627.4 ps at the earliest sink, missed (best 723.3 ps, run pcs_top 22; pending list) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| core_clk skew outside scheduled offsets (slow; fast reported) | at most 100 ps | partition 20.7 ps (fast 29.3); top 48.7 ps (fast 80.0) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| lane clocks insertion and skew (slow) | 595 ps, 100 ps | partition rx 216.9 / 11.6 ps, tx 132.8 / 7.8 ps; top rx_clk_N up to 364.7 / 37.9 ps, tx_clk_Q up to 343.1 / 9.3 ps | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| scheduled offsets (slow; fast reported) | each at most 120 ps, met within 20 ps | partition -60 ps row off by 7.4 ps, -40 ps row by 10.2 ps (fast 19.7, 17.7); top SRAM rows (-80 ps) built at -79.9 to -80.0 ps, worst pin off by 4.0 ps (fast 24.8), distributor ready row (+30 ps) at +31.0 ps, off by 3.4 ps (fast -51.0) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| hold-buffer area | under 8% (partition), 10% (top) | 2.56% (partition), 4.13% (top) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| SLVT cells | at most 35% | 8.7% (partition), 11.5% (top) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| static IR drop (sign-off command, bump pads of the integration notes) | 1.0% partition, 2.0% top | 0.39% (partition); top: 4.88% (VDD) and 4.91% (VSS) with each bump fed over its 16 um pad, missed; the limit as read adds the specification's SRAM power to the register files' own Liberty power (pending list) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| DRC, LVS, router violations | none beyond a stock block's | both levels: 0 DRC markers beyond the stock block's, LVS pass, 0 router violations | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| decoder latency, last symbol in to first corrected symbol out | at most 101 cycles (16 slices) | 98 cycles | `make decoder-bench` | 9a2e8e5 |
| core cycles per corrected codeword at the client port, worst lane | at most 106 | 105.89 | testbench workload run, pcs_top 31 | bbe0c9e |
| coverage of lines and branches, all runs | 90% | top 99.9% / 99.3%, partition 99.4% / 98.4% (its own bench alone) | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| mutants caught (main, control draws) | 26 of 30, 14 of 20 | partition 27 of 30, 20 of 20 (its own bench alone); top 26 of 30, 17 of 20 | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| `pcs_lane` outline and utilization | 1:2, 58% | 86.4 x 172.8 um, 60.2% routed | pcs_lane 10 | 1dd4021 |
| `pcs_top` outline and channels | 2.5:1, channels at most 12 um | 765 x 306 um, channels at most 10.08 um | pcs_top 31 | bbe0c9e |
| routing layers | M1-M5 (partition), M1-M7 (top), power on M8-M9 | no signal net above M5 (partition) or M7 (top), supplies only on the planned layers | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |
| scan chains | at most 1,500 flops each, every chain shifts | 6 chains in the partition, 53 at the top, each shifted with its measured length and inversion | `make scan-shift-lane scan-shift-top` on runs pcs_lane 10 and pcs_top 31 | 77f4301 |
| no control output unknown after reset | four-state run | passes (`make xprop`, CI rehearsal) | `make xprop` | 1dd4021 |
| exceptions on the configuration pins | proof or testbench assertion | proved at the top's register block (`make formal-cfg`, bad input rejected); that the partition's readers take the group reset is read from the RTL, not proven | `make formal-cfg` | 1dd4021 |
| flat timing across the hierarchy | met | setup met in both modes at both corners (func +21.4 ps slow); func hold met at both corners (+20.7 ps slow, +10.5 ps fast; -38.6 ps fast on run pcs_top 30); shift hold missed: -8.7 ps at the slow corner (client outputs) and -30.7 ps at the fast corner (PMA inputs into the copies' receive registers, client outputs; pending list) | `make flat-timing` on runs pcs_lane 10 and pcs_top 31 | bbe0c9e |
| cells | about 27,000 (partition), 16,000 (top) | 52,249 synthesized (partition); the top's own logic 30,002 synthesized; nothing padded or cut | pcs_lane 10, pcs_top 31 | 1dd4021, bbe0c9e |

Run names refer to [runs/README.rst](runs/README.rst), where each run that decided something has its
record. The partition's layout was built by `make` at commit 1dd4021 and judged there (run pcs_lane 10);
its inputs have not changed since, and later builds keep it. At commit bbe0c9e `make` rebuilt the top
from synthesis with the same netlist, and the sign-off command judged it with `--record`
([runs/signoff.csv](runs/signoff.csv), run pcs_top 31). The own reports (clock, offsets, hold cells,
SLVT, outline, flat timing, scan shift) were read on the same layouts; the scan shift check's trace
was corrected at commit 77f4301 (it stopped at a clock inverter cell that the routed repair had used).
The pictures in `doc/` are written by `make images` from the routed DEFs of runs pcs_lane 10 and
pcs_top 31. `make signoff` was rehearsed on a clean checkout of commit 8f24520 with an empty HOME
(63 minutes): it rebuilt both levels from the RTL with synthesized and final netlists and DEFs
identical to those of runs pcs_lane 10 and pcs_top 31, reproduced every figure of this table that
comes from them, and ends with an error because the own checks marked missed here fail
(runs/README.rst, Clean-checkout rehearsal). CI was rehearsed on a clean clone of the same commit
with an empty HOME: 17 steps passed in 10 minutes 27 seconds.

## Release 1.0

Release 1.0 is the commit that the tag `v1.0` names on main. It holds the design, constraints and flow
of commit bbe0c9e, the scan shift check of commit 77f4301, and the records of runs pcs_lane 10r and
pcs_top 31; the commits after 77f4301 change documents, run records and the pending list's text
only. `make` at the tag builds the
hand-off views (`build/handoff`: GDS of both levels with the partition merged into the top, the
partition's LEF and Liberty per corner, Verilog netlists, SPEF per corner, the SDC of each mode and
level) and the acceptance reports of clock insertion and skew, scheduled offsets, hold-buffer area and
decoder latency; [runs/acceptance_reports.rst](runs/acceptance_reports.rst) gives their excerpts and
the load check. The release is not signed off: `pcs_top` stands at SIGNOFF OPEN, and four of its
targets are open on the pending list with their best figures and causes (static IR drop, the
pma_tx_data shift budget, core_clk insertion, flat timing in shift). The partition passes the release
bars (run pcs_lane 10r); the top's release-bar run was not made, since those bars allow nothing on the
pending list.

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
