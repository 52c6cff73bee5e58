`verilator_config
// The shared packages also serve units outside the window
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rxfec_window_pkg.sv" -match "*function variable*"
// Testbench models of the macro, the clock-gate cell and the banks are not linted
lint_off -file "*tests/window/sram_2p_model.sv"
lint_off -file "*tests/stream/cell_models.sv"
lint_off -file "*rxfec_banks*"
