# Kamnik-PCS

Kamnik-PCS is an eight-lane Fibre Channel PCS with RS-FEC for ASAP7 at a 1.125 GHz core clock. Each lane
runs 64GFC on its own (57.8 Gb/s PAM4, RS(544,514)) or serves as one of four 128GFC lanes (28.05 Gb/s NRZ,
RS(528,514)). The design has two levels: the lane partition `pcs_lane`, hardened once and placed eight
times, and the top `pcs_top`, which holds the 32 deskew and delay-buffer SRAMs, the 128GFC aligners and
distributors, the client port registers and the APB slave.

![pcs_top placed, run pcs_top 03](doc/layout_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels are placed on their floorplans. The partition meets its
placement timing target and the top misses it by 7.8 ps. Clock trees, routing, GDS and a whole sign-off run
have not been made yet, so no figure below comes from a routed layout. The sign-off command's lock, design,
bench and mutant checks pass, and its early run gives SIGNOFF PARTIAL at both levels with every check run
passing.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core_clk slack at placement, slow corner, `pcs_lane` | no worse than -44 ps (5% of the period) | +30.0 ps | pcs_lane 04 | 28faef4 |
| core_clk slack at placement, slow corner, `pcs_top` (estimate on the partition's abstract) | no worse than -44 ps | -51.8 ps, 7.8 ps short (the group units' aligner fill count and distributor ready) | pcs_top 04 | 7d2d98f |
| decoder latency, last symbol in to first corrected symbol out | at most 101 cycles (16 slices) | 98 cycles | `make decoder-bench` | d1c1b14 |
| core cycles per corrected codeword at the client port, worst lane | at most 106 | 105.89 | testbench workload run | d1c1b14 |
| mutants caught (main, control draws) | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | runs/bench_mutants.rst | 8fda342 |
| `pcs_lane` outline and utilization | 1:2, 58% | 86.4 x 172.8 um, 57.3% after placement | pcs_lane 04 | 28faef4 |
| `pcs_top` outline and channels | 2.5:1, channels at most 12 um | 765 x 306 um, 10 um channels | pcs_top 04 | 7d2d98f |
| scan chains | at most 1,500 flops each | 1,155 to 1,493 (partition, six chains), 1,364 to 1,368 (top, five chains) | pcs_lane 04, pcs_top 03 | 28faef4 |
| SLVT cells | at most 35% | 4.0% (partition), 8.9% (top) | pcs_lane 04, pcs_top 04 | 28faef4, 7d2d98f |
| cells | about 27,000 (partition), 16,000 (top) | 51,333 and 28,722 synthesized | runs/pcs_lane_solver_slices.rst | 245c236, a52bf06 |
| clock insertion, skew, scheduled offsets, hold-buffer area, static IR drop, DRC, LVS | as in the specification | not measured yet: no clock tree or routing | | |

The partition and the top are each about twice their cell estimates; nothing was padded or cut, and the
floorplans follow the first netlists. Run names refer to [runs/README.rst](runs/README.rst). The pictures
in `doc/` are written by `make images` from the placed DEFs of runs pcs_lane 04 and pcs_top 03.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, decoder latency, the sign-off command's lock, design and bench checks on both levels and its mutants on the top, the floorplan check against its bad input, the partition flow through placement with its stage and floorplan checks, equivalence of the placed partition with the RTL, and early sign-off on both levels |
| `make` | synthesis and placement of both levels, with the partition's abstract views |
| `make unit` | the unit benches in `tests/unit` |
| `make decoder-bench` | the decoder unit bench, which prints `FIGURE decoder_latency_cycles` |
| `make bench-top`, `make bench-lane` | the top-level testbench under the sign-off command |
| `make model` | the Murphi models of the flush handshake and the 128GFC turn order (needs Rumur, outside CI) |

Required tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
ORFS in `$FLOW_HOME` with OpenROAD, Yosys and Verilator, Python 3, and the synthesis, place-and-route,
simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).
Open items of the sign-off command stand in `signoff/pending` and `tb/pending`. Run records are in
[runs/](runs/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `pcs_pkg.sv` holds the shared constants |
| `models/` | simulation models of the register-file macros |
| `tb/` | the top-level testbench and the SystemVerilog reference model |
| `tests/unit/` | unit benches; `tests/cases/` inputs that the project's own checks are shown to reject |
| `constraints/` | SDC for each level and mode, and the scheduled clock-offset table |
| `flow/` | ORFS configuration and hooks for both levels |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the floorplan check and the CI and unit-bench runners |
| `model/` | Murphi models |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `doc/`, `runs/` | specification and run records |
