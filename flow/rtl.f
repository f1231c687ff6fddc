rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/top/aniseed_top.sv
