`verilator_config

// The shared package holds constants for every unit, and each unit uses only a few of them.
lint_off -rule UNUSEDPARAM -file "*blesbok_pkg.sv"
