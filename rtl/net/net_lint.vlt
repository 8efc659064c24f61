// ============================================================================
// net_lint.vlt : Verilator waivers for the host link
// ============================================================================

`verilator_config

// Header byte arrays are numbered in wire order, first byte at index 0
lint_off -rule ASCRANGE -file "*net_tx.sv"

// The parser's reset is also sampled by a synchronizer as data, and the
// power-up reset gates a simulation assertion
lint_off -rule SYNCASYNCNET -file "*net_link.sv"
