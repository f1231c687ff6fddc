`verilator_config

// Vendor primitive declarations are read as a library
lint_off -file "*/ecp5/cells_bb.v"

// Unused PLL outputs stay open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'CLKOS*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'INTLOCK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'REFCLK'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/aniseed_top.sv" -match "*'CLKINTFB'"

// The power-on counter starts from its configuration value
lint_off -rule PROCASSINIT -file "*rtl/top/aniseed_top.sv" -match "*'power_on_*"
