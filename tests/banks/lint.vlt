`verilator_config
// Library models are not ours to lint
lint_off -file "*/ihp-sg13g2/*"
// The shared code package also serves units outside the banks
lint_off -rule UNUSEDPARAM -file "*rxfec_code_pkg.sv"
