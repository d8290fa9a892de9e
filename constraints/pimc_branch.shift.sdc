# pimc_branch, scan shift at 25 MHz on every clock pin

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name lane_clk -period 40.0 [get_ports lane_clk]
set_clock_uncertainty -setup 1.0 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# Shift held on
# Every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets held off
# The tester keeps the reset pins high while shifting, since under scan_mode
# the reset synchronizers pass their pins straight to the flip-flops.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports lane_rst_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lane_clk ports
set lane_arrival [at_mean_arrival lane_clk]
set lane_inputs [get_ports {lane_data[*] lane_charisk[*] lane_valid lane_rst_n scan_in[5]}]
set_input_delay {*}$lane_arrival -max 13.0 $lane_inputs
set_input_delay {*}$lane_arrival -min 0.0 $lane_inputs
set_output_delay {*}$lane_arrival -max 13.0 [get_ports {scan_out[5]}]
set_output_delay {*}$lane_arrival -min 0.0 [get_ports {scan_out[5]}]

# core_clk ports
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {txref_* sync_* mem_req mem_write mem_select[*] mem_address[*] mem_wdata[*] ctl_* core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_arrival -max 13.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set core_outputs [get_ports {rxout_* stat_* mem_ack mem_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_arrival -max 13.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Lane crossings
# Every path between the lane and core domains goes through a synchronizer
# or the elastic buffer, whose words are stable when read, so each is bounded
# to 5 ns without the clock trees and has no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
