// ====================================================================
// lint.vlt
// Lint waivers for the unit tests' kit cell models
// ====================================================================

`verilator_config

// The clock gate model is the kit cell's latch, named after the cell.
lint_off -rule LATCH -file "*tb/models/tf_cells.v"
lint_off -rule DECLFILENAME -file "*tb/models/tf_cells.v"

// The clock gate models count themselves in the probe package, and
// only the testbench, which lint does not read, reads the count.
lint_off -rule UNUSEDSIGNAL -file "*tb/models/tf_probe.sv" -match "*gate_watchers*"
