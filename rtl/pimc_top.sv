module pimc_top (
  // clocks and resets
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        lane_rst0_n,
  input  logic        lane_rst1_n,
  input  logic        lane_rst2_n,
  input  logic        lane_rst3_n,

  // JESD204B receive lanes
  input  logic [31:0] lane0_data,
  input  logic [3:0]  lane0_charisk,
  input  logic        lane0_valid,
  input  logic [31:0] lane1_data,
  input  logic [3:0]  lane1_charisk,
  input  logic        lane1_valid,
  input  logic [31:0] lane2_data,
  input  logic [3:0]  lane2_charisk,
  input  logic        lane2_valid,
  input  logic [31:0] lane3_data,
  input  logic [3:0]  lane3_charisk,
  input  logic        lane3_valid,

  // TX reference from the DFE
  input  logic [31:0] txref0_data,
  input  logic        txref0_valid,
  input  logic [31:0] txref1_data,
  input  logic        txref1_valid,
  input  logic [31:0] txref2_data,
  input  logic        txref2_valid,
  input  logic [31:0] txref3_data,
  input  logic        txref3_valid,

  // corrected RX to the CPRI framer
  output logic [31:0] rxout0_data,
  output logic        rxout0_valid,
  output logic [31:0] rxout1_data,
  output logic        rxout1_valid,
  output logic [31:0] rxout2_data,
  output logic        rxout2_valid,
  output logic [31:0] rxout3_data,
  output logic        rxout3_valid,

  // AXI4-Lite register bus, cfg_clk
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_irq,

  // SYSREF, core_clk
  input  logic        sysref,

  // scan: 0 to 19 are the branch chains (branch b, chain c at 5*b+c),
  // 20 to 22 the top's core_clk chains, 23 its cfg_clk chain
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

endmodule
