rtl/corr/dump_fifo.sv
rtl/corr/correlator_engine.sv
rtl/corr/correlator_array.sv
rtl/corr/ring_writer.sv
rtl/corr/history_rings.sv
rtl/corr/event_fifo.sv
rtl/corr/corr_subsystem.sv
