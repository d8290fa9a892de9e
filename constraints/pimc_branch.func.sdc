# pimc_branch, functional mode

# Clocks
create_clock -name core_clk -period 7.2338 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name lane_clk -period 32.5521 [get_ports lane_clk]
set_clock_uncertainty -setup 1.0 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# Scan held off
# Functional mode keeps scan_mode and scan_en low, so the reset synchronizers
# drive the resets and every flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The lane word is timed from the lane clock edge at the pin, as at the top.
set lane_inputs [get_ports {lane_data[*] lane_charisk[*] lane_valid}]
set_input_delay -clock lane_clk -max 15.0 $lane_inputs
set_input_delay -clock lane_clk -min 1.0 $lane_inputs

set lane_arrival [at_mean_arrival lane_clk]
set_input_delay {*}$lane_arrival -max 15.0 [get_ports {scan_in[5]}]
set_input_delay {*}$lane_arrival -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$lane_arrival -max 15.0 [get_ports {scan_out[5]}]
set_output_delay {*}$lane_arrival -min 0.0 [get_ports {scan_out[5]}]

# core_clk ports
set core_arrival [at_mean_arrival core_clk]

# TX reference, west edge
set_input_delay {*}$core_arrival -max 3.8 [get_ports {txref_data[*] txref_valid}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {txref_data[*] txref_valid}]

# Top column, east edge
set column_inputs [get_ports {sync_* mem_req mem_write mem_select[*] mem_address[*] mem_wdata[*] ctl_*}]
set_input_delay {*}$core_arrival -max 3.0 $column_inputs
set_input_delay {*}$core_arrival -min 0.0 $column_inputs

set column_outputs [get_ports {rxout_* stat_* mem_rdata[*]}]
set_output_delay {*}$core_arrival -max 3.0 $column_outputs
set_output_delay {*}$core_arrival -min 0.0 $column_outputs

# mem_ack decides in the same cycle which branch the top's LMS updater and
# register bridge take their answer from, through about 4 ns of the top's
# logic, so the branch keeps it to 2 ns after the clock. It leaves from the
# answer registers through one gate, with no reset gate on the reset
# synchronizer's output in front of it.
set_output_delay {*}$core_arrival -max 5.0 [get_ports mem_ack]
set_output_delay {*}$core_arrival -min 0.0 [get_ports mem_ack]

# Scan ports, idle in this mode but still timed
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_arrival -max 3.0 $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# Resets
# The reset pins are asynchronous and reach only the first stage of their
# reset synchronizers. A zero input delay starts their paths, which we bound
# to 5 ns without the clock trees and free of the hold check.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock lane_clk 0.0 [get_ports lane_rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# Lane crossings
# Every path between the lane and core domains goes through a synchronizer
# or the elastic buffer, whose words are stable when read, so each is bounded
# to 5 ns without the clock trees and has no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
