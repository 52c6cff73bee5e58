# rxfec functional mode

# Clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_rx -period 11.95 [get_ports clk_rx]
# clk_axi is clk_core divided by two outside the block with its rising edges
# aligned, so it is a clock of its own port that is timed together with
# clk_core, not apart from it.
create_clock -name clk_axi -period 20.0 [get_ports clk_axi]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The chip may deliver clk_axi to its pin up to 0.5 ns before or after
# clk_core reaches its own (integration notes, section Clocks and resets).
# Every path between the two clocks carries that difference on top of the
# uncertainty above, in both directions and for setup and hold.
set_clock_uncertainty -setup 0.8 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.8 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.55 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.55 -from [get_clocks clk_core] -to [get_clocks clk_axi]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs are held low in functional mode.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in functional mode, so every scan flip-flop takes its
# functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# West edge, rx word clock
set rx_inputs [get_ports {rx_data* rx_valid}]
set_input_delay {*}[at_mean_arrival clk_rx] -max 6.0 $rx_inputs
set_input_delay {*}[at_mean_arrival clk_rx] -min 0.0 $rx_inputs

# East edge, core clock
set out_outputs [get_ports out_*]
set_output_delay {*}[at_mean_arrival clk_core] -max 4.0 $out_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $out_outputs

# South edge, register clock
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay {*}[at_mean_arrival clk_axi] -max 9.0 $axi_inputs
set_input_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival clk_axi] -max 9.0 $axi_outputs
set_output_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_outputs

# Resets
set resets [get_ports {rst_core_n rst_rx_n rst_axi_n}]
# Each reset is asynchronous and reaches only the first flip-flops of its
# synchronizers, in its own domain and in the others. Its assertion is
# bounded to one core period and its release is taken up by the
# synchronizers, so it has no hold check.
set_max_delay -ignore_clock_latency 10.0 -from $resets
set_false_path -hold -from $resets

# Scan ports
# scan_in is held low in functional mode.
set_case_analysis 0 [get_ports scan_in*]
# scan_out is not defined in functional mode. It is still timed, against
# the clock of its chain, with half the shift budget.
source constraints/scan_chain.tcl
foreach port [get_ports scan_out*] {
    foreach clock [chain_clock $port] {
        set_output_delay {*}[at_mean_arrival $clock] -max 5.0 $port
        set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $port
    }
}

# rx FIFO crossing
set write_pointer u_fifo.write_gray*
set write_pointer_sync u_fifo.u_pointer_sync.stage*
set idle_flag u_fifo.idle_lost*
set idle_flag_sync u_fifo.u_idle_sync.stage*
set fifo_words u_fifo.g_entry*stored*
# The write pointer crosses in Gray code into a two-stage synchronizer, and
# the idle flag is a level into another. Each is bounded to the shorter of
# the two periods, so that no two bits of the pointer arrive more than one
# cycle apart, and has no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_cells $write_pointer] -to [get_cells $write_pointer_sync]
set_false_path -hold -from [get_cells $write_pointer] -to [get_cells $write_pointer_sync]
set_max_delay -ignore_clock_latency 10.0 -from [get_cells $idle_flag] -to [get_cells $idle_flag_sync]
set_false_path -hold -from [get_cells $idle_flag] -to [get_cells $idle_flag_sync]
# A word is read in the core domain only after the synchronized write
# pointer shows it written, which is at least two core cycles after its
# write. One core period bounds it, and it has no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_cells $fifo_words] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells $fifo_words] -to [get_clocks clk_core]
