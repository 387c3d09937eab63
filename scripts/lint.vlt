`verilator_config

// The latch in the clock gate is intended.
lint_off -rule LATCH -file "*rtl/dpe_clock_gate.v"
