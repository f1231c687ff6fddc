`verilator_config

// Vendor primitive declarations are read as a library
lint_off -file "*/ecp5/cells_bb.v"

// Unused PLL outputs stay open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'CLKOS*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'INTLOCK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'REFCLK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'CLKINTFB'"


// The power-on counter and the sample toggle start from their configuration values
lint_off -rule PROCASSINIT -file "*rtl/top/clock_supervisor.sv" -match "*'power_on_*"
lint_off -rule PROCASSINIT -file "*rtl/top/clock_supervisor.sv" -match "*'sample_toggle'"

// Reset synchronizers come out of configuration asserted
lint_off -rule PROCASSINIT -file "*rtl/common/reset_sync.sv" -match "*'chain'"

// The history rings' registered write enables start from their configuration value of zero
lint_off -rule PROCASSINIT -file "*rtl/corr/history_rings.sv" -match "*'write_enable'"

// The status reads only some fields of the first ring stage's slot control
lint_off -rule UNUSEDSIGNAL -file "*rtl/corr/predictor_bank.sv" -match "*'first_control'*"
