rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/top/clock_supervisor.sv
rtl/top/aniseed_core.sv
rtl/top/aniseed_top.sv
