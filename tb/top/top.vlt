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
