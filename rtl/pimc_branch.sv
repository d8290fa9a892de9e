module pimc_branch #(
  parameter int K = 4
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk,
  input  logic        lane_rst_n,

  // JESD204B receive lane, lane_clk
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_charisk,
  input  logic        lane_valid,

  // TX reference, core_clk
  input  logic [31:0] txref_data,
  input  logic        txref_valid,

  // corrected RX, core_clk
  output logic [31:0] rxout_data,
  output logic        rxout_valid,

  // sample timing from lane_deskew
  input  logic        sync_strobe,
  input  logic        sync_frame0,
  input  logic        sync_align,
  input  logic        sync_release,

  // lane status, core_clk
  output logic        stat_aligned,
  output logic [4:0]  stat_occupancy,
  output logic        stat_released,
  output logic        stat_lane_late,
  output logic        stat_overflow,
  output logic        stat_underflow,
  output logic        stat_sync_lost,
  output logic        stat_capture_done,
  output logic        stat_switch_busy,

  // memory port, core_clk
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_select,
  input  logic [8:0]  mem_address,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  // static settings
  input  logic        ctl_link_enable,
  input  logic        ctl_tx_enable,
  input  logic        ctl_scramble_enable,
  input  logic [7:0]  ctl_tx_delay,
  input  logic [31:0] ctl_nco_step,

  // scan: chains 0 to 3 on core_clk, chain 4 on lane_clk
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

endmodule
