# pimc_top, scan shift at 25 MHz on every clock pin

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The tester drives cfg_clk in phase with core_clk.
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.43 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

foreach k {0 1 2 3} {
  create_clock -name lane_clk$k -period 40.0 [get_ports lane_clk$k]
  set_clock_uncertainty -setup 1.0 [get_clocks lane_clk$k]
  set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$k]
}

# Shift held on
# Every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets held off
# The tester keeps the reset pins high while shifting, since under scan_mode
# the reset synchronizers pass their pins straight to the flip-flops.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]
set_case_analysis 1 [get_ports lane_rst0_n]
set_case_analysis 1 [get_ports lane_rst1_n]
set_case_analysis 1 [get_ports lane_rst2_n]
set_case_analysis 1 [get_ports lane_rst3_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester budget of 10 ns on every port
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

foreach k {0 1 2 3} {
  set lane_arrival [at_mean_arrival lane_clk$k]
  set chain [expr {6 * $k + 5}]
  set lane_inputs [get_ports [list lane${k}_data[*] lane${k}_charisk[*] lane${k}_valid lane_rst${k}_n "scan_in\[$chain\]"]]
  set_input_delay {*}$lane_arrival -max 10.0 $lane_inputs
  set_input_delay {*}$lane_arrival -min 0.0 $lane_inputs
  set_output_delay {*}$lane_arrival -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$lane_arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

set core_inputs [get_ports {txref* sysref core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26]}]
set core_outputs [get_ports {rxout* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26]}]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

set cfg_inputs [get_ports -filter "direction == input" {s_axi_* cfg_rst_n scan_in[27]}]
set cfg_outputs [get_ports -filter "direction == output" {s_axi_* cfg_irq scan_out[27]}]
set_input_delay {*}$cfg_arrival -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $cfg_outputs

