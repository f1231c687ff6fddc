rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/common/register_slice.sv
rtl/top/clock_supervisor.sv
rtl/top/aniseed_core.sv
rtl/top/aniseed_top.sv
