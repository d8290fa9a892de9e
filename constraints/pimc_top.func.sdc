# pimc_top, functional mode

# Clocks
create_clock -name core_clk -period 7.2338 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cfg_clk comes from the chip's divide-by-2 of core_clk, so it is defined
# with the divider's phase, its rising edges on core_clk rising edges.
create_clock -name cfg_clk -period 14.4676 -waveform {0 7.2338} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.43 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# The chip holds each cfg_clk edge within 0.1 ns of its core_clk edge at the
# pins, which we add to the uncertainty of the paths between the two.
set_clock_uncertainty -setup 0.53 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.53 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

foreach k {0 1 2 3} {
  create_clock -name lane_clk$k -period 32.5521 [get_ports lane_clk$k]
  set_clock_uncertainty -setup 1.0 [get_clocks lane_clk$k]
  set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$k]
}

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
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# lane_clk ports, the PHY lanes on the north edge
# They are timed from the lane clock edge at the pin.
foreach k {0 1 2 3} {
  set lane_inputs [get_ports [list lane${k}_data[*] lane${k}_charisk[*] lane${k}_valid]]
  set_input_delay -clock lane_clk$k -max 14.0 $lane_inputs
  set_input_delay -clock lane_clk$k -min 2.0 $lane_inputs
}

# core_clk ports, TX reference on the west edge
set_input_delay {*}$core_arrival -max 3.3 [get_ports {txref*}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {txref*}]

# core_clk ports, corrected RX on the east edge
set_output_delay {*}$core_arrival -max 3.6 [get_ports {rxout*}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {rxout*}]

# core_clk ports, SYSREF on the south edge
set_input_delay {*}$core_arrival -max 3.3 [get_ports sysref]
set_input_delay {*}$core_arrival -min 0.0 [get_ports sysref]

# cfg_clk ports, register bus on the south edge
set bus_inputs [get_ports -filter "direction == input" {s_axi_*}]
set bus_outputs [get_ports -filter "direction == output" {s_axi_* cfg_irq}]
set_input_delay {*}$cfg_arrival -max 6.5 $bus_inputs
set_input_delay {*}$cfg_arrival -min 0.0 $bus_inputs
set_output_delay {*}$cfg_arrival -max 6.5 $bus_outputs
set_output_delay {*}$cfg_arrival -min 0.0 $bus_outputs

# Scan ports, idle in this mode but still timed
# Chains 0 to 23 are branch b chain c at 6 b + c, with c = 5 on the branch's
# lane clock. Chains 24 to 26 are the top's core chains, 27 its cfg chain.
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[24] scan_in[25] scan_in[26]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[24] scan_out[25] scan_out[26]}]
set_input_delay {*}$core_arrival -max 2.0 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 2.0 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out

set_input_delay {*}$cfg_arrival -max 2.0 [get_ports {scan_in[27]}]
set_input_delay {*}$cfg_arrival -min 0.0 [get_ports {scan_in[27]}]
set_output_delay {*}$cfg_arrival -max 2.0 [get_ports {scan_out[27]}]
set_output_delay {*}$cfg_arrival -min 0.0 [get_ports {scan_out[27]}]

foreach k {0 1 2 3} {
  set lane_arrival [at_mean_arrival lane_clk$k]
  set chain [expr {6 * $k + 5}]
  set_input_delay {*}$lane_arrival -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$lane_arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$lane_arrival -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$lane_arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# The reset pins are asynchronous and reach only the first stage of reset
# synchronizers, here and inside the branches. A zero input delay starts
# their paths, which we bound to 5 ns without the clock trees and free of the
# hold check.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
foreach k {0 1 2 3} {
  set_input_delay -clock lane_clk$k 0.0 [get_ports lane_rst${k}_n]
}
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n lane_rst0_n lane_rst1_n lane_rst2_n lane_rst3_n}]

