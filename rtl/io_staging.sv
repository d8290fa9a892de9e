// Port registers of the top and its reset synchronizers
module io_staging (
  input  logic             core_clk,
  input  logic             cfg_clk,
  input  logic             scan_mode,

  // reset pins, the synchronized cfg reset and a core reset for each unit
  input  logic             core_rst_n,
  input  logic             cfg_rst_n,
  output logic             cfg_reset_n,
  output logic             lane_deskew_reset_n,
  output logic             lms_updater_reset_n,
  output logic             axi_regs_reset_n,
  output logic             axi_regs_core_reset_n,

  // SYSREF
  input  logic             sysref,
  output logic             sysref_sample,

  // corrected RX from the branches and to the pins
  input  logic [3:0][31:0] branch_data,
  input  logic [3:0]       branch_valid,
  output logic [3:0][31:0] rxout_data,
  output logic [3:0]       rxout_valid
);

  logic core_reset_n;
  logic lane_deskew_reset_copy;
  logic lms_updater_reset_copy;
  logic axi_regs_reset_copy;
  logic axi_regs_core_reset_copy;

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

  // Core reset copies
  // Each top unit takes a registered copy of the synchronized reset, which is
  // placed beside the unit, so that no net of the reset crosses the top in
  // the cycle in which it acts. The units leave reset one core cycle after
  // the branches, the register unit two or three. Synthesis would merge the
  // two copies on core_clk into one flip-flop, so each is kept.
  (* keep *)
  always_ff @(posedge core_clk) begin
    lane_deskew_reset_copy <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    lms_updater_reset_copy <= core_reset_n;
  end

  // Most loads of the register unit's reset are cfg registers, which a
  // copy on core_clk would leave half a cfg cycle, so their copy is taken on
  // cfg_clk. The unit's core side takes a copy of that copy. Its bridge
  // answer must not clear before the cfg side sees the core in reset, or a
  // pending access would read as done and end with OKAY.
  always_ff @(posedge cfg_clk) begin
    axi_regs_reset_copy <= core_reset_n;
  end

  always_ff @(posedge core_clk) begin
    axi_regs_core_reset_copy <= axi_regs_reset_copy;
  end

  // Scan mode follows the pin, as in reset_sync
  assign lane_deskew_reset_n = scan_mode ? core_rst_n : lane_deskew_reset_copy;
  assign lms_updater_reset_n = scan_mode ? core_rst_n : lms_updater_reset_copy;
  assign axi_regs_reset_n = scan_mode ? core_rst_n : axi_regs_reset_copy;
  assign axi_regs_core_reset_n = scan_mode ? core_rst_n : axi_regs_core_reset_copy;

  // SYSREF input register
  always_ff @(posedge core_clk) begin
    sysref_sample <= sysref;
  end

  // East output registers
  // They take the synchronized reset itself. The data loads only with a
  // valid that leaves beside it, so it holds between valid samples even
  // when this reset and the branch's act a cycle apart.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rxout_valid <= '0;
    end else begin
      rxout_valid <= branch_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_output
    always_ff @(posedge core_clk) begin
      if (branch_valid[k] && core_reset_n) begin
        rxout_data[k] <= branch_data[k];
      end
    end
  end

endmodule
