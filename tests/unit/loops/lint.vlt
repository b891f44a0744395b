// Loops lint waivers

`verilator_config

// The package holds constants for every unit, and one unit uses only a few.
lint_off -rule UNUSEDPARAM -file "*blesbok_pkg.sv"
