# Proof of the top's static configuration (top_regs_cfg_static.sv gives the properties).
[options]
mode prove

[engines]
abc pdr

[script]
read_slang pcs_pkg.sv top_regs.sv top_regs_cfg_static.sv --top top_regs_cfg_static
prep -top top_regs_cfg_static

[files]
rtl/pcs_pkg.sv
rtl/top_regs.sv
tests/formal/top_regs_cfg_static.sv
