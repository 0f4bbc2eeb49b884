# Kamnik-PCS

Kamnik-PCS is an eight-lane Fibre Channel PCS with RS-FEC for ASAP7 at a 1.125 GHz core clock. Each lane
runs 64GFC on its own (57.8 Gb/s PAM4, RS(544,514)) or serves as one of four 128GFC lanes (28.05 Gb/s NRZ,
RS(528,514)). The design has two levels: the lane partition `pcs_lane`, hardened once and placed eight
times, and the top `pcs_top`, which holds the 32 deskew and delay-buffer SRAMs, the 128GFC aligners and
distributors, the client port registers and the APB slave.

![pcs_top placed](doc/layout_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels are placed on their floorplans; clock trees, routing, GDS and a
whole sign-off run have not been made yet.

TARGETS_TABLE

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches, decoder latency, the sign-off command's lock, design and bench checks on both levels, the partition flow through placement with its stage and floorplan checks, equivalence of the placed partition with the RTL, and early sign-off on both levels |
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
