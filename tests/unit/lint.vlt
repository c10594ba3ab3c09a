// ====================================================================
// lint.vlt
// Lint waivers for the unit tests' kit cell models
// ====================================================================

`verilator_config

// The clock gate model is the kit cell's latch, named after the cell.
lint_off -rule LATCH -file "*tb/models/tf_cells.v"
lint_off -rule DECLFILENAME -file "*tb/models/tf_cells.v"
