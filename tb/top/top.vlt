`verilator_config

// Sample alignment and run boundaries
public_flat_rd -module "sample_capture" -var "write_reset"
public_flat_rd -module "sample_capture" -var "sample_word"
public_flat_rd -module "sample_capture" -var "sample_running"

// Reset observation for the access and restart cases
public_flat_rd -module "clock_supervisor" -var "rst_corr"
public_flat_rd -module "clock_supervisor" -var "rst_sys"
public_flat_rd -module "clock_supervisor" -var "rst_rx"
public_flat_rd -module "clock_supervisor" -var "settle_count"

// Register bridge to corr, for the access at reset case
public_flat_rd -module "bus_bridge" -var "pending"
public_flat_rd -module "bus_bridge" -var "target_in_reset"

// Ring RAM contents, for the ring checks
public_flat_rd -module "history_rings" -var "storage"

// Forcing of a sys, rx or sdram reset alone, which the image never applies, for the reset cases
forceable -module "clock_supervisor" -var "rst_sys"
forceable -module "clock_supervisor" -var "rst_rx"
forceable -module "clock_supervisor" -var "rst_sdram"
public_flat_rd -module "clock_supervisor" -var "rst_sample"

// Port handshakes, checked on every clock while a far side is in reset
public_flat_rd -module "bus_bridge" -var "request"
public_flat_rd -module "bus_bridge" -var "bus_ready"
public_flat_rd -module "bus_bridge" -var "bus_status"
public_flat_rd -module "bus_bridge" -var "target_valid"
public_flat_rd -module "sample_capture" -var "write_pointer"
public_flat_rd -module "sample_capture" -var "read_pointer"
public_flat_rd -module "event_fifo" -var "write_pointer"
public_flat_rd -module "event_fifo" -var "read_pointer"
public_flat_rd -module "frame_fifo" -var "write_pointer"
public_flat_rd -module "frame_fifo" -var "read_pointer"
public_flat_rd -module "measurement_queue" -var "pending"
public_flat_rd -module "measurement_queue" -var "measurement_frames"
public_flat_rd -module "capture_fifo" -var "write_pointer"
public_flat_rd -module "capture_fifo" -var "read_pointer"
public_flat_rd -module "readout_port" -var "request"
public_flat_rd -module "readout_port" -var "fetch_start"
public_flat_rd -module "readout_port" -var "readout_fetch_done"
public_flat_rd -module "readout_port" -var "readout_fetch_status"

// Measurement requests held from the transmitter, to fill the measurement queue
forceable -module "net_subsystem" -var "source_request"
public_flat_rd -module "measurement_queue" -var "measurement_drops"
