`verilator_config
// Package constants serve the other units
lint_off -rule UNUSEDPARAM -file "*dbf_pkg.sv"
