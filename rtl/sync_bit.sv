// Two-stage synchronizer for a single level signal
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so the first stage sees the foreign signal alone
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
