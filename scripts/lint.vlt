`verilator_config

// The latch in the clock gate is intended.
lint_off -rule LATCH -file "*rtl/dpe_clock_gate.v"

// scan_in is read only once the chains are stitched after placement.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rhinestone_dpe.v" -match "*scan_in*"

// The lane's carry-save terms are wider than the sums they build, and the
// rounding drops the eight fraction bits of the weighted sum.
lint_off -rule UNUSEDSIGNAL -file "*rtl/dpe_lane.v"

// The history shifts five rows, and the oldest flag of each column leaves
// the window in the same step; synthesis drops those eight bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/dpe_cost.v" -match "*bank_history*"
