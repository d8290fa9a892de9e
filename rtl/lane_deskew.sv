// We count the local multiframe clock from SYSREF as 16 pairs of frames of
// nine core cycles each, with a strobe on cycles 0 and 4 of every pair. The
// strobe, multiframe start, alignment and release each leave one register here
// and reach all four branches with no register between, so every branch acts
// in the same cycle. At each multiframe boundary we record every lane's
// occupancy, and branch and SYSREF errors are held in sticky bits until cleared.
module lane_deskew (
  input  logic            core_clk,
  input  logic            core_reset_n,
  input  logic            scan_en,

  // SYSREF input register
  input  logic            sysref_sample,

  // static settings
  input  logic            link_enable,
  input  logic            sysref_realign,
  input  logic [4:0]      rbd,

  // branch status
  input  logic [3:0][4:0] occupancy,
  input  logic [3:0]      lane_late,
  input  logic [3:0]      overflow,
  input  logic [3:0]      underflow,
  input  logic [3:0]      sync_lost,

  // error clear from the register bus
  input  logic            error_clear,
  input  logic [16:0]     error_clear_mask,

  // sample timing to every branch
  output logic            sync_strobe,
  output logic            sync_frame0,
  output logic            sync_align,
  output logic            sync_release,

  // status
  output logic            lmfc_valid,
  output logic [3:0][4:0] arrival,
  output logic [16:0]     error
);

  logic       sysref_previous;
  logic [3:0] phase;
  logic [3:0] pair;
  logic       align_pending;

  logic       sysref_edge;
  logic       on_boundary;
  logic       new_alignment;
  logic       sysref_error;
  logic       strobe_next;
  logic       boundary_next;
  logic [4:0] frame_next;
  logic       arrival_clk;
  logic [16:0] error_event;
  logic [16:0] error_kept;

  // SYSREF edge
  // Held high through reset, so that a SYSREF already high when the reset
  // ends is not taken as an edge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sysref_previous <= 1'b1;
    end else begin
      sysref_previous <= sysref_sample;
    end
  end

  assign sysref_edge = sysref_sample & ~sysref_previous;

  // Boundary check
  // In the cycle that shows the edge, the counter holds the position of the
  // edge itself, so a boundary reads as pair 0, phase 0.
  assign on_boundary = (phase == 4'd0) & (pair == 4'd0);
  assign new_alignment = sysref_edge & (~lmfc_valid | (sysref_realign & ~on_boundary));
  assign sysref_error = sysref_edge & lmfc_valid & ~on_boundary;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lmfc_valid <= 1'b0;
    end else if (sysref_edge) begin
      lmfc_valid <= 1'b1;
    end
  end

  // Multiframe counter
  // The edge after S is one cycle into multiframe 0, so alignment loads 1.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= 4'd0;
      pair <= 4'd0;
    end else if (new_alignment) begin
      phase <= 4'd1;
      pair <= 4'd0;
    end else if (phase == 4'd8) begin
      phase <= 4'd0;
      pair <= pair + 4'd1;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Next strobe and its frame
  assign strobe_next = lmfc_valid & ~new_alignment & ((phase == 4'd3) | (phase == 4'd8));
  assign boundary_next = lmfc_valid & ~new_alignment & (phase == 4'd8) & (pair == 4'd15);
  assign frame_next = (phase == 4'd3) ? {pair, 1'b1} : {pair + 4'd1, 1'b0};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      align_pending <= 1'b0;
    end else if (new_alignment) begin
      align_pending <= 1'b1;
    end else if (strobe_next) begin
      align_pending <= 1'b0;
    end
  end

  // Timing registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sync_strobe <= 1'b0;
      sync_frame0 <= 1'b0;
      sync_align <= 1'b0;
      sync_release <= 1'b0;
    end else begin
      sync_strobe <= strobe_next;
      sync_frame0 <= boundary_next;
      sync_align <= strobe_next & align_pending;
      sync_release <= strobe_next & link_enable & (frame_next == rbd);
    end
  end

  // Arrival at each boundary
  clock_gate u_arrival_gate (
    .clk         (core_clk),
    .enable      (boundary_next | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (!core_reset_n) begin
      arrival <= '0;
    end else begin
      arrival <= occupancy;
    end
  end

  // Sticky errors
  // An event in the cycle of a clear is kept.
  assign error_event = {sysref_error, sync_lost, underflow, overflow, lane_late};
  assign error_kept = error_clear ? (error & ~error_clear_mask) : error;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error <= '0;
    end else begin
      error <= error_kept | error_event;
    end
  end

endmodule
