// Port registers of the top and its reset synchronizers
module io_staging (
  input  logic             core_clk,
  input  logic             cfg_clk,
  input  logic             scan_mode,

  // reset pins and their synchronized versions
  input  logic             core_rst_n,
  input  logic             cfg_rst_n,
  output logic             core_reset_n,
  output logic             cfg_reset_n,

  // SYSREF
  input  logic             sysref,
  output logic             sysref_sample,

  // corrected RX from the branches and to the pins
  input  logic [3:0][31:0] branch_data,
  input  logic [3:0]       branch_valid,
  output logic [3:0][31:0] rxout_data,
  output logic [3:0]       rxout_valid
);

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_reset_n)
  );

  // SYSREF input register
  always_ff @(posedge core_clk) begin
    sysref_sample <= sysref;
  end

  // East output registers
  // The data holds between valid samples, as the pins promise.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rxout_valid <= '0;
    end else begin
      rxout_valid <= branch_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_output
    always_ff @(posedge core_clk) begin
      if (branch_valid[k]) begin
        rxout_data[k] <= branch_data[k];
      end
    end
  end

endmodule
