rtl/pcs_pkg.sv
rtl/sync_bit.sv
rtl/link_sequencer.sv
rtl/top_regs.sv
tests/unit/ctl_link_sequencer_tb.sv
