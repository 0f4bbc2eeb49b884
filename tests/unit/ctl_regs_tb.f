rtl/pcs_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/xing_flush.sv
rtl/apb_slave.sv
rtl/reg_bus.sv
rtl/top_regs.sv
rtl/lane_regs.sv
tests/unit/ctl_regs_tb.sv
