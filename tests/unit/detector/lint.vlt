`verilator_config
// The shared package carries constants for every unit, so a lint run of the
// detector alone sees most of them unused.
lint_off -rule UNUSEDPARAM -file "*/blesbok_pkg.sv"
