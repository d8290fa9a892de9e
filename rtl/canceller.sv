// Estimate queue and the subtraction from the RX word
//
// Each sample takes the queue entry of its count modulo 8. Its tags are
// written when the sample enters the pipeline and its estimate when it comes
// out, and the entry is read at the eighth strobe after the sample's own, so
// samples meet their strobes by counting. The estimate is taken at the strobe,
// subtracted from the buffer word in the next cycle and saturated in the one
// after, and the tags of the estimate go out beside it for the capture.
module canceller (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // sample timing
  input  logic               strobe,

  // sample of this strobe and its tags
  input  logic               sample_valid,
  input  logic [31:0]        reference,
  input  logic [31:0]        phase,
  input  logic [2:0]         sample_set,
  input  logic               sample_enable,

  // Z of a sample
  input  logic               estimate_valid,
  input  logic signed [21:0] estimate_i,
  input  logic signed [21:0] estimate_q,

  // buffer word read at the strobe
  input  logic               read_valid,
  input  logic [31:0]        read_word,
  input  logic               read_word_valid,

  // corrected sample
  output logic [31:0]        rxout_data,
  output logic               rxout_valid,

  // output of every strobe and the tags of its estimate
  output logic               output_strobe,
  output logic               output_valid,
  output logic [31:0]        output_residual,
  output logic [31:0]        output_reference,
  output logic [31:0]        output_previous,
  output logic [31:0]        output_phase,
  output logic [2:0]         output_set
);

  // Queue pointers
  logic [2:0] tag_pointer;
  logic [2:0] estimate_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_pointer      <= 3'd0;
      estimate_pointer <= 3'd0;
      read_pointer     <= 3'd0;
      read_slot        <= 3'd0;
    end else begin
      if (sample_valid)
        tag_pointer <= tag_pointer + 3'd1;
      if (estimate_valid)
        estimate_pointer <= estimate_pointer + 3'd1;
      if (strobe) begin
        read_pointer <= read_pointer + 3'd1;
        read_slot    <= read_pointer;
      end
    end
  end

  // Phase of the strobe
  // The entries take the phase from this register, which loads two cycles
  // after each strobe and holds over the tag write three cycles later. The
  // NCO phase register can change on the edge that writes an entry, and a
  // simulation may then hand the new value to the gated flops.
  logic [2:1]  strobe_delay;
  logic [31:0] strobe_phase;

  always_ff @(posedge clk) begin
    if (!reset_n)
      strobe_delay <= '0;
    else
      strobe_delay <= {strobe_delay[1], strobe};
  end

  always_ff @(posedge clk) begin
    if (strobe_delay[1])
      strobe_phase <= phase;
  end

  // Estimate clamp
  // An estimate beyond 17 bits saturates the output whatever the RX word, so
  // the queue keeps it clamped to 17 bits.
  logic signed [16:0] clamped_i;
  logic signed [16:0] clamped_q;

  always_comb begin
    if (estimate_i > 22'sd65535)
      clamped_i = 17'sd65535;
    else if (estimate_i < -22'sd65536)
      clamped_i = -17'sd65536;
    else
      clamped_i = estimate_i[16:0];
    if (estimate_q > 22'sd65535)
      clamped_q = 17'sd65535;
    else if (estimate_q < -22'sd65536)
      clamped_q = -17'sd65536;
    else
      clamped_q = estimate_q[16:0];
  end

  // Queue entries
  // The sample that reuses an entry writes its tags five cycles after its
  // strobe, two cycles after the output stage has read the entry. Reset opens
  // the tag gates to clear the enables, so the first eight strobes after
  // reset subtract nothing.
  logic [31:0]        entry_reference [8];
  logic [31:0]        entry_phase [8];
  logic [2:0]         entry_set [8];
  logic               entry_enable [8];
  logic signed [16:0] entry_i [8];
  logic signed [16:0] entry_q [8];

  for (genvar n = 0; n < 8; n++) begin : g_entry
    logic               tag_clk;
    logic               estimate_clk;
    logic [31:0]        held_reference;
    logic [31:0]        held_phase;
    logic [2:0]         held_set;
    logic               held_enable;
    logic signed [16:0] held_i;
    logic signed [16:0] held_q;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((sample_valid && tag_pointer == 3'(n)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    clock_gate u_estimate_gate (
      .clk         (clk),
      .enable      (estimate_valid && estimate_pointer == 3'(n)),
      .test_enable (scan_en),
      .gated_clk   (estimate_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!reset_n)
        held_enable <= 1'b0;
      else
        held_enable <= sample_enable;
    end

    always_ff @(posedge tag_clk) begin
      held_reference <= reference;
      held_phase     <= strobe_phase;
      held_set       <= sample_set;
    end

    always_ff @(posedge estimate_clk) begin
      held_i <= clamped_i;
      held_q <= clamped_q;
    end

    assign entry_reference[n] = held_reference;
    assign entry_phase[n] = held_phase;
    assign entry_set[n] = held_set;
    assign entry_enable[n] = held_enable;
    assign entry_i[n] = held_i;
    assign entry_q[n] = held_q;
  end

  // Estimate of the strobe
  // A sample whose estimate was disabled at its own strobe subtracts zero.
  logic signed [16:0] subtract_i;
  logic signed [16:0] subtract_q;

  always_ff @(posedge clk) begin
    if (strobe) begin
      subtract_i <= entry_enable[read_pointer] ? entry_i[read_pointer] : 17'sd0;
      subtract_q <= entry_enable[read_pointer] ? entry_q[read_pointer] : 17'sd0;
    end
  end

  // Difference, cycle 3
  logic signed [15:0] rx_i;
  logic signed [15:0] rx_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;
  logic               difference_valid;

  assign rx_i = read_word[31:16];
  assign rx_q = read_word[15:0];

  // Only the cycle whose word goes out loads the difference, so that the
  // subtractors' results hold between samples.
  always_ff @(posedge clk) begin
    if (read_valid && read_word_valid) begin
      difference_i <= 18'(rx_i) - 18'(subtract_i);
      difference_q <= 18'(rx_q) - 18'(subtract_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      difference_valid <= 1'b0;
    else
      difference_valid <= read_valid && read_word_valid;
  end

  // Saturation, cycle 4
  logic [15:0] saturated_i;
  logic [15:0] saturated_q;

  always_comb begin
    if (difference_i > 18'sd32767)
      saturated_i = 16'h7FFF;
    else if (difference_i < -18'sd32768)
      saturated_i = 16'h8000;
    else
      saturated_i = difference_i[15:0];
    if (difference_q > 18'sd32767)
      saturated_q = 16'h7FFF;
    else if (difference_q < -18'sd32768)
      saturated_q = 16'h8000;
    else
      saturated_q = difference_q[15:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rxout_valid   <= 1'b0;
      output_strobe <= 1'b0;
    end else begin
      rxout_valid   <= difference_valid;
      output_strobe <= strobe_delay[2];
    end
  end

  // The data loads only with a valid beside it, so it holds through reset
  always_ff @(posedge clk) begin
    if (difference_valid && reset_n)
      rxout_data <= {saturated_i, saturated_q};
  end

  // Tags of the output
  // The previous reference is the reference of the strobe before, which is
  // also what the delay line gives as the previous sample.
  always_ff @(posedge clk) begin
    if (strobe_delay[2]) begin
      output_reference <= entry_reference[read_slot];
      output_previous  <= output_reference;
      output_phase     <= entry_phase[read_slot];
      output_set       <= entry_set[read_slot];
    end
  end

  assign output_valid = rxout_valid;
  assign output_residual = rxout_data;

endmodule
