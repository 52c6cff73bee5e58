`verilator_config
// The shared packages also serve units outside the window
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rxfec_window_pkg.sv" -match "*function variable*"
// Testbench and library models are not linted, and the banks have their own bench
lint_off -file "*tests/window/sram_2p_model.sv"
lint_off -file "*tests/stream/cell_models.sv"
lint_off -file "*/ihp-sg13g2/*"
lint_off -file "*rtl/rxfec_bank*"
lint_off -file "*rtl/rxfec_sram_1024x64.sv"
lint_off -file "*rtl/rxfec_result_queue.sv"
lint_off -file "*rtl/rxfec_flip_buffer.sv"
lint_off -file "*rtl/rxfec_writeback.sv"
lint_off -file "*rtl/rxfec_column_pass.sv"
