// Sum or difference of two products, shifted down, plus an addend
//
// The operands of the two products come one cycle apart and the unit forms
// floor((a1 b1 + a2 b2) / 2^SHIFT) + addend, or the same with a2 b2
// subtracted. Each product is taken as partial products of the bytes of a, so
// no multiplier is wider than 16 x 8. We cut the sum of the partial products
// at bit SHIFT and ten bits above it, so the bits below SHIFT only give a
// carry and no carry chain runs across the whole product.
// Latency 4: first operands (with first) in cycle c, second in c + 1, result from c + 4 to the next.
module product_pair #(
  parameter int A_WIDTH = 19,
  parameter int SHIFT = 14,
  parameter int ADDEND_WIDTH = 21,
  parameter int RESULT_WIDTH = 21
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           first,
  input  logic                           subtract,
  input  logic signed [A_WIDTH-1:0]      operand_a,
  input  logic signed [15:0]             operand_b,
  input  logic signed [ADDEND_WIDTH-1:0] addend,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int ROWS = (A_WIDTH + 7) / 8;
  localparam int TOP_WIDTH = A_WIDTH - 8 * (ROWS - 1);
  localparam int ALIGNED_WIDTH = A_WIDTH + 17;
  localparam int LOW_WIDTH = SHIFT + 3;
  localparam int HIGH_WIDTH = RESULT_WIDTH - 10;

  // Pair timing
  logic [3:1] pending;
  logic [2:1] subtract_delay;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pending <= '0;
    else
      pending <= {pending[2:1], first};
  end

  always_ff @(posedge clk) begin
    subtract_delay <= {subtract_delay[1], subtract};
  end

  // Partial products
  // Row j is operand_b times byte j of operand_a, unsigned below the top byte.
  logic signed [23:0] row_second [ROWS];
  logic signed [23:0] row_first [ROWS];

  for (genvar j = 0; j < ROWS; j++) begin : g_row
    logic signed [8:0] part;

    if (j < ROWS - 1) begin : g_byte
      assign part = {1'b0, operand_a[8 * j +: 8]};
    end else begin : g_top
      assign part = 9'($signed(operand_a[A_WIDTH-1 -: TOP_WIDTH]));
    end

    always_ff @(posedge clk) begin
      row_second[j] <= operand_b * part;
      row_first[j]  <= row_second[j];
    end
  end

  // Split sums
  // A negated product is taken as its inverted rows plus 2^(8 j) for each
  // row, which the correction adds at the bottom of the rows.
  logic                     subtract_second;
  logic [ALIGNED_WIDTH-1:0] correction;
  logic [LOW_WIDTH-1:0]     low_next;
  logic [12:0]              middle_next;
  logic [HIGH_WIDTH-1:0]    high_next;
  logic [2:0]               low_carry;
  logic [12:0]              middle_sum;
  logic [HIGH_WIDTH-1:0]    high_sum;

  assign subtract_second = subtract_delay[2];

  always_comb begin
    correction = '0;
    for (int j = 0; j < ROWS; j++) begin
      correction[8 * j] = subtract_second;
    end
  end

  always_comb begin
    logic signed [ALIGNED_WIDTH-1:0] earlier;
    logic signed [ALIGNED_WIDTH-1:0] later;

    low_next    = LOW_WIDTH'(correction[SHIFT-1:0]);
    middle_next = 13'(correction[SHIFT+9:SHIFT]);
    high_next   = HIGH_WIDTH'(correction[ALIGNED_WIDTH-1:SHIFT+10]);
    for (int j = 0; j < ROWS; j++) begin
      earlier = ALIGNED_WIDTH'(row_first[j]);
      later   = ALIGNED_WIDTH'(row_second[j]);
      if (subtract_second)
        later = ~later;
      earlier = earlier <<< (8 * j);
      later   = later <<< (8 * j);
      low_next    = low_next + LOW_WIDTH'(earlier[SHIFT-1:0]) + LOW_WIDTH'(later[SHIFT-1:0]);
      middle_next = middle_next + 13'(earlier[SHIFT+9:SHIFT]) + 13'(later[SHIFT+9:SHIFT]);
      high_next   = high_next + HIGH_WIDTH'(earlier >>> (SHIFT + 10)) + HIGH_WIDTH'(later >>> (SHIFT + 10));
    end
  end

  always_ff @(posedge clk) begin
    low_carry  <= low_next[LOW_WIDTH-1:SHIFT];
    middle_sum <= middle_next;
    high_sum   <= high_next;
  end

  // Result
  always_ff @(posedge clk) begin
    if (pending[3])
      result <= $signed({high_sum, 10'd0})
              + $signed(RESULT_WIDTH'(middle_sum))
              + $signed(RESULT_WIDTH'(low_carry))
              + RESULT_WIDTH'(addend);
  end

endmodule
