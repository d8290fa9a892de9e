// Complex FIR over the basis terms, tap rotation and linear term
//
// K multipliers, one per threshold, form the products W(t, k) B(t, k) one
// part a cycle, tap 1 I and Q first and then tap 0, and a byte-sliced adder
// tree sums each part into S(t). Two product pairs rotate S(1) and then S(0)
// by the phasor of their sample, and a third forms the linear term. The
// rotation of tap 1 adds L and the rotation of tap 0 adds that result, so the
// pairs end with Y = R(0) + R(1) + L. Cycle numbers count from sample_valid.
module fir_bank #(
  parameter int K = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,

  // sample of this strobe, cycle 0
  input  logic                    sample_valid,
  input  logic                    sample_bank,
  input  logic [31:0]             reference,

  // both coefficient banks, tap 0 weights, tap 1 weights, linear weight
  input  logic [1:0][2*K:0][31:0] bank_weights,

  // terms from the threshold bank, cycles 12 to 15
  input  logic [K-1:0][15:0]      basis,

  // phasor of the sample, cycle 13
  input  logic                    phasor_valid,
  input  logic [31:0]             phasor,

  // Y, cycles 22 and 23
  output logic                    sum_valid,
  output logic signed [20:0]      sum_i,
  output logic signed [20:0]      sum_q
);

  // Sample timing
  logic [22:1] stage;
  logic [10:1] bank_delay;
  logic        bank;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage <= '0;
    else
      stage <= {stage[21:1], sample_valid};
  end

  assign sum_valid = stage[22];

  // The bank holds from cycle 11 to 14, which covers every weight read.
  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[9:1], sample_bank};
    if (stage[10])
      bank <= bank_delay[10];
  end

  // Reference delay
  // Each register holds its value for four cycles at least, so four of them
  // carry the sample to cycle 14 at any strobe spacing.
  logic [31:0] reference_delay [4];

  always_ff @(posedge clk) begin
    if (sample_valid)
      reference_delay[0] <= reference;
    if (stage[4])
      reference_delay[1] <= reference_delay[0];
    if (stage[8])
      reference_delay[2] <= reference_delay[1];
    if (stage[10])
      reference_delay[3] <= reference_delay[2];
  end

  // Weight operands, cycles 12 to 15
  logic signed [15:0] weight [K];

  for (genvar k = 0; k < K; k++) begin : g_weight
    logic [31:0] current;
    logic [31:0] previous;

    assign current = bank_weights[bank][k];
    assign previous = bank_weights[bank][K + k];

    always_ff @(posedge clk) begin
      if (stage[11])
        weight[k] <= previous[31:16];
      else if (stage[12])
        weight[k] <= previous[15:0];
      else if (stage[13])
        weight[k] <= current[31:16];
      else
        weight[k] <= current[15:0];
    end
  end

  // Partial products, cycles 13 to 16
  logic signed [23:0] product_low [K];
  logic signed [23:0] product_high [K];

  for (genvar k = 0; k < K; k++) begin : g_product
    always_ff @(posedge clk) begin
      product_low[k]  <= weight[k] * $signed({1'b0, basis[k][7:0]});
      product_high[k] <= weight[k] * $signed({1'b0, basis[k][15:8]});
    end
  end

  // Byte sums, cycles 14 to 17
  // The K products of a part add up to byte0 + 2^8 byte1 + 2^16 byte2 +
  // 2^24 top, where the bytes are unsigned sums of the product bytes that
  // land there and top is signed.
  logic [2:0]         byte0_carry;
  logic [11:0]        byte1_sum;
  logic [11:0]        byte2_sum;
  logic signed [11:0] top_sum;
  logic [10:0]        byte0_next;
  logic [11:0]        byte1_next;
  logic [11:0]        byte2_next;
  logic signed [11:0] top_next;

  always_comb begin
    byte0_next = '0;
    byte1_next = '0;
    byte2_next = '0;
    top_next   = '0;
    for (int k = 0; k < K; k++) begin
      byte0_next = byte0_next + 11'(product_low[k][7:0]);
      byte1_next = byte1_next + 12'(product_low[k][15:8]) + 12'(product_high[k][7:0]);
      byte2_next = byte2_next + 12'(product_low[k][23:16]) + 12'(product_high[k][15:8]);
      top_next   = top_next + 12'($signed(product_high[k][23:16])) - 12'(product_low[k][23]);
    end
  end

  always_ff @(posedge clk) begin
    byte0_carry <= byte0_next[10:8];
    byte1_sum   <= byte1_next;
    byte2_sum   <= byte2_next;
    top_sum     <= top_next;
  end

  // Carry and upper part, cycles 15 to 18
  logic [3:0]         low_carry;
  logic signed [19:0] upper;

  always_ff @(posedge clk) begin
    low_carry <= 4'((12'(byte0_carry) + byte1_sum) >> 8);
    upper     <= $signed({top_sum, 8'd0}) + $signed(20'(byte2_sum));
  end

  // S of tap 1 I and Q, then tap 0 I and Q, cycles 16 to 19
  logic signed [18:0] fir_sum;

  always_ff @(posedge clk) begin
    fir_sum <= 19'(upper + $signed(20'(low_carry)));
  end

  // Phasors
  // The current phasor moves to the held register at cycle 17, which is
  // after the previous sample's last read of it at cycle 16.
  logic [31:0] phasor_current;
  logic [31:0] phasor_held;

  always_ff @(posedge clk) begin
    if (phasor_valid)
      phasor_current <= phasor;
    if (stage[16])
      phasor_held <= phasor_current;
  end

  // Phasor factors, cycles 16 to 19
  // The I result takes P.I and then P.Q, the Q result P.Q and then P.I.
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;

  always_ff @(posedge clk) begin
    if (stage[15] || stage[17]) begin
      factor_i <= phasor_held[31:16];
      factor_q <= phasor_held[15:0];
    end else begin
      factor_i <= phasor_held[15:0];
      factor_q <= phasor_held[31:16];
    end
  end

  // Linear operands, cycles 12 to 15
  logic [31:0]        linear_reference;
  logic [31:0]        linear_weight;
  logic signed [15:0] linear_sample;
  logic signed [15:0] linear_factor;

  assign linear_reference = reference_delay[3];
  assign linear_weight = bank_weights[bank][2 * K];

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      linear_sample <= linear_reference[31:16];
      linear_factor <= linear_weight[31:16];
    end else if (stage[12]) begin
      linear_sample <= linear_reference[15:0];
      linear_factor <= linear_weight[15:0];
    end else if (stage[13]) begin
      linear_sample <= linear_reference[15:0];
      linear_factor <= linear_weight[31:16];
    end else begin
      linear_sample <= linear_reference[31:16];
      linear_factor <= linear_weight[15:0];
    end
  end

  // Linear term, L.I at cycle 16 and L.Q at cycle 18
  logic signed [17:0] linear;
  logic signed [17:0] linear_i;

  product_pair #(
    .A_WIDTH      (16),
    .SHIFT        (15),
    .ADDEND_WIDTH (1),
    .RESULT_WIDTH (18)
  ) u_linear (
    .clk       (clk),
    .reset_n   (reset_n),
    .first     (stage[12] || stage[14]),
    .subtract  (stage[12]),
    .operand_a (linear_sample),
    .operand_b (linear_factor),
    .addend    (1'sb0),
    .result    (linear)
  );

  always_ff @(posedge clk) begin
    if (stage[16])
      linear_i <= linear;
  end

  // Rotation of tap 1 plus L at cycle 20, of tap 0 plus that at cycle 22
  logic signed [20:0] addend_i;
  logic signed [20:0] addend_q;

  assign addend_i = stage[21] ? sum_i : 21'(linear_i);
  assign addend_q = stage[21] ? sum_q : 21'(linear);

  product_pair #(
    .A_WIDTH      (19),
    .SHIFT        (14),
    .ADDEND_WIDTH (21),
    .RESULT_WIDTH (21)
  ) u_rotation_i (
    .clk       (clk),
    .reset_n   (reset_n),
    .first     (stage[16] || stage[18]),
    .subtract  (1'b1),
    .operand_a (fir_sum),
    .operand_b (factor_i),
    .addend    (addend_i),
    .result    (sum_i)
  );

  product_pair #(
    .A_WIDTH      (19),
    .SHIFT        (14),
    .ADDEND_WIDTH (21),
    .RESULT_WIDTH (21)
  ) u_rotation_q (
    .clk       (clk),
    .reset_n   (reset_n),
    .first     (stage[16] || stage[18]),
    .subtract  (1'b0),
    .operand_a (fir_sum),
    .operand_b (factor_q),
    .addend    (addend_q),
    .result    (sum_q)
  );

endmodule
