rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/xing_flush.sv
tests/unit/ctl_xing_flush_tb.sv
