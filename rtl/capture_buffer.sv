// Capture of 256 consecutive reference and residual pairs
//
// Once armed, the capture starts at the first valid corrected output and
// writes one SRAM entry per output strobe, the reference in bits 63:32 and
// the residual in 31:0. At the first entry it latches the phase, previous
// reference and set of that entry's estimate, and while it runs it notes any
// invalid output and any change of set. The port reads either half of an
// entry in the cycles between the writes.
module capture_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // control
  input  logic        arm,

  // corrected output and the tags of its estimate
  input  logic        output_strobe,
  input  logic        output_valid,
  input  logic [31:0] output_residual,
  input  logic [31:0] output_reference,
  input  logic [31:0] output_previous,
  input  logic [31:0] output_phase,
  input  logic [2:0]  output_set,

  // status
  output logic        armed,
  output logic        running,
  output logic        done,
  output logic        invalid,
  output logic        set_changed,
  output logic [2:0]  capture_set,
  output logic [31:0] capture_phase,
  output logic [31:0] capture_previous,

  // memory port, reads only
  input  logic        port_req,
  input  logic [8:0]  port_address,
  output logic        port_done,
  output logic [31:0] port_rdata
);

  // Capture control
  // An arm in the same cycle as an output strobe restarts the capture and
  // ignores that strobe, which came before the arm took effect.
  logic       start;
  logic       record;
  logic [7:0] entry;

  assign start = output_strobe && output_valid && armed && !arm;
  assign record = output_strobe && (start || (running && !arm));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed       <= 1'b0;
      running     <= 1'b0;
      done        <= 1'b0;
      invalid     <= 1'b0;
      set_changed <= 1'b0;
      entry       <= 8'd0;
    end else if (arm) begin
      armed       <= 1'b1;
      running     <= 1'b0;
      done        <= 1'b0;
      invalid     <= 1'b0;
      set_changed <= 1'b0;
      entry       <= 8'd0;
    end else if (start) begin
      armed   <= 1'b0;
      running <= 1'b1;
      entry   <= 8'd1;
    end else if (running && output_strobe) begin
      entry <= entry + 8'd1;
      if (!output_valid)
        invalid <= 1'b1;
      if (output_set != capture_set)
        set_changed <= 1'b1;
      if (entry == 8'd255) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // Entry 0 latches
  logic latch_clk;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    if (!reset_n) begin
      capture_phase    <= 32'd0;
      capture_previous <= 32'd0;
      capture_set      <= 3'd0;
    end else begin
      capture_phase    <= output_phase;
      capture_previous <= output_previous;
      capture_set      <= output_set;
    end
  end

  // SRAM arbitration
  // Entry writes take the output strobe cycle, so a port read waits at most
  // one cycle.
  logic port_busy;
  logic port_start;

  assign port_start = port_req && !port_busy && !record;

  // SRAM control registers
  // The canceller holds the entry's data in its output registers until the
  // next output strobe, so the write data comes straight from there.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= record || port_start;
      sram_write  <= record;
      if (record)
        sram_address <= start ? 8'd0 : entry;
      else if (port_start)
        sram_address <= port_address[8:1];
    end
  end

  sram_256x64 u_capture_sram (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   ({output_reference, output_residual}),
    .rdata   (sram_rdata)
  );

  // Port access
  logic        port_issued;
  logic        port_returning;
  logic        port_half;
  logic        read_clk;
  logic [63:0] read_data;

  assign port_busy = port_issued || port_returning || port_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_issued    <= 1'b0;
      port_returning <= 1'b0;
      port_done      <= 1'b0;
      port_half      <= 1'b0;
    end else begin
      port_issued    <= port_start;
      port_returning <= port_issued;
      port_done      <= port_returning;
      if (port_start)
        port_half <= port_address[0];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (port_returning),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

  assign port_rdata = port_half ? read_data[31:0] : read_data[63:32];

endmodule
