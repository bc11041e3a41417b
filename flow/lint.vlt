// =============================================================================
// lint.vlt : Verilator lint waivers, each with its reason
// =============================================================================
`verilator_config

// ECP5 black boxes from the Yosys library have ports and no body
lint_off -file "*/ecp5/cells_bb.v"

// Package constants serve the model, the testbench and other units as well
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/readout_pkg.sv"
