# rxfec scan shift mode

# Clocks
# The tester drives every clock port at 25 MHz with aligned edges.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode opens every clock gate and keeps it open through the shift.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is high during the whole shift, so every scan flip-flop
# takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Functional ports
set rx_inputs [get_ports {rx_data* rx_valid}]
set_input_delay {*}[at_mean_arrival clk_rx] -max 10.0 $rx_inputs
set_input_delay {*}[at_mean_arrival clk_rx] -min 0.0 $rx_inputs
set out_outputs [get_ports out_*]
set_output_delay {*}[at_mean_arrival clk_core] -max 10.0 $out_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $out_outputs
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay {*}[at_mean_arrival clk_axi] -max 10.0 $axi_inputs
set_input_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival clk_axi] -max 10.0 $axi_outputs
set_output_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_outputs

# Chain ends, each against the clock of its own chain
source constraints/scan_chain.tcl
foreach port [get_ports {scan_in* scan_out*}] {
    foreach clock [chain_clock $port] {
        set delay [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        $delay {*}[at_mean_arrival $clock] -max 10.0 $port
        $delay {*}[at_mean_arrival $clock] -min 0.0 $port
    }
}

# Resets
set resets [get_ports {rst_core_n rst_rx_n rst_axi_n}]
# The resets stay asynchronous in shift and reach only the synchronizers,
# so they keep the functional bound and have no hold check.
set_max_delay -ignore_clock_latency 10.0 -from $resets
set_false_path -hold -from $resets

# rx FIFO crossing
set write_pointer u_fifo.write_gray*
set write_pointer_sync u_fifo.u_pointer_sync.stage*
set idle_flag u_fifo.idle_lost*
set idle_flag_sync u_fifo.u_idle_sync.stage*
set fifo_words u_fifo.g_entry*stored*
# The scan enable selects the scan input at every flip-flop, so the
# functional crossings capture nothing in shift. They keep their functional
# bound and have no hold check, because the clock trees of the two domains
# are not balanced against each other.
set_max_delay -ignore_clock_latency 10.0 -from [get_cells $write_pointer] -to [get_cells $write_pointer_sync]
set_false_path -hold -from [get_cells $write_pointer] -to [get_cells $write_pointer_sync]
set_max_delay -ignore_clock_latency 10.0 -from [get_cells $idle_flag] -to [get_cells $idle_flag_sync]
set_false_path -hold -from [get_cells $idle_flag] -to [get_cells $idle_flag_sync]
set_max_delay -ignore_clock_latency 10.0 -from [get_cells $fifo_words] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells $fifo_words] -to [get_clocks clk_core]
