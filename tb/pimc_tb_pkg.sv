// Bit-exact datapath and LMS models of the top-level testbench
package pimc_tb_pkg;

  typedef logic [31:0] word_t;

  typedef struct {
    longint i;
    longint q;
  } complex_t;

  typedef struct {
    longint   envelope;
    complex_t phasor;
  } polar_t;

  typedef word_t set_t [32];

  localparam int MULTIFRAME_CYCLES = 144;
  localparam int PIPELINE_STROBES  = 8;
  localparam int OUTPUT_CYCLES     = 5;

  localparam logic [7:0] CONTROL_K = 8'hBC;
  localparam logic [7:0] CONTROL_R = 8'h1C;
  localparam logic [7:0] CONTROL_A = 8'h7C;
  localparam logic [7:0] CONTROL_Q = 8'h9C;
  localparam logic [7:0] CONTROL_F = 8'hFC;

  // Words and complex values

  function automatic longint signed16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic complex_t split_word(word_t word);
    complex_t value;
    value.i = signed16(word[31:16]);
    value.q = signed16(word[15:0]);
    return value;
  endfunction

  function automatic word_t join_word(complex_t value);
    logic [63:0] i_bits;
    logic [63:0] q_bits;
    i_bits = value.i;
    q_bits = value.q;
    return {i_bits[15:0], q_bits[15:0]};
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic complex_t cmul(complex_t a, complex_t b);
    complex_t value;
    value.i = a.i * b.i - a.q * b.q;
    value.q = a.i * b.q + a.q * b.i;
    return value;
  endfunction

  function automatic complex_t conj(complex_t a);
    complex_t value;
    value.i = a.i;
    value.q = -a.q;
    return value;
  endfunction

  function automatic complex_t cshift(complex_t a, int amount);
    complex_t value;
    value.i = a.i >>> amount;
    value.q = a.q >>> amount;
    return value;
  endfunction

  function automatic complex_t cadd(complex_t a, complex_t b);
    complex_t value;
    value.i = a.i + b.i;
    value.q = a.q + b.q;
    return value;
  endfunction

  function automatic longint labs(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Vectoring CORDIC with the companion vector

  function automatic polar_t cordic(word_t sample);
    polar_t   result;
    complex_t x;
    longint   cx;
    longint   cy;
    longint   cu;
    longint   cv;
    longint   nx;
    longint   ny;
    longint   nu;
    longint   nv;
    longint   d;
    x = split_word(sample);
    if (x.i < 0) begin
      cx = -x.i * 4;
      cy = -x.q * 4;
      cu = -39797;
    end else begin
      cx = x.i * 4;
      cy = x.q * 4;
      cu = 39797;
    end
    cv = 0;
    for (int i = 0; i < 12; i++) begin
      d = (cy >= 0) ? 1 : -1;
      nx = cx + d * (cy >>> i);
      ny = cy - d * (cx >>> i);
      nu = cu - d * (cv >>> i);
      nv = cv + d * (cu >>> i);
      cx = nx;
      cy = ny;
      cu = nu;
      cv = nv;
    end
    result.envelope = cx >>> 3;
    result.phasor.i = cu >>> 2;
    result.phasor.q = cv >>> 2;
    return result;
  endfunction

  // Rotation CORDIC of the NCO

  function automatic complex_t nco_phasor(logic [31:0] phase);
    complex_t    result;
    logic [19:0] angle;
    longint      cx;
    longint      cy;
    longint      z;
    longint      nx;
    longint      ny;
    longint      d;
    longint      table_angle [12];
    table_angle = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81};
    angle = phase[31:12];
    case (angle[19:18])
      2'd0: begin cx = 28141;  cy = 28141;  end
      2'd1: begin cx = -28141; cy = 28141;  end
      2'd2: begin cx = -28141; cy = -28141; end
      default: begin cx = 28141; cy = -28141; end
    endcase
    z = longint'({46'd0, angle[17:0]}) - 131072;
    for (int i = 0; i < 12; i++) begin
      d = (z >= 0) ? 1 : -1;
      nx = cx - d * (cy >>> i);
      ny = cy + d * (cx >>> i);
      z = z - d * table_angle[i];
      cx = nx;
      cy = ny;
    end
    result.i = cx >>> 2;
    result.q = cy >>> 2;
    return result;
  endfunction

  // Estimate Z of one strobe

  function automatic complex_t estimate(word_t current, word_t previous, logic [31:0] phase,
                                        set_t set_words, int k_count);
    polar_t   tap [2];
    complex_t sum_value;
    complex_t rotated;
    complex_t total;
    complex_t weight;
    longint   basis;
    tap[0] = cordic(current);
    tap[1] = cordic(previous);
    total.i = 0;
    total.q = 0;
    for (int t = 0; t < 2; t++) begin
      sum_value.i = 0;
      sum_value.q = 0;
      for (int k = 0; k < k_count; k++) begin
        basis = labs(tap[t].envelope - longint'({48'd0, set_words[k][15:0]}));
        weight = split_word(set_words[8 + 8 * t + k]);
        sum_value.i += weight.i * basis;
        sum_value.q += weight.q * basis;
      end
      sum_value = cshift(sum_value, 16);
      rotated = cshift(cmul(sum_value, tap[t].phasor), 14);
      total = cadd(total, rotated);
    end
    total = cadd(total, cshift(cmul(split_word(set_words[24]), split_word(current)), 15));
    return cshift(cmul(total, nco_phasor(phase)), 14);
  endfunction

  function automatic word_t corrected(word_t rx, complex_t z);
    complex_t value;
    complex_t received;
    received = split_word(rx);
    value.i = sat16(received.i - z.i);
    value.q = sat16(received.q - z.q);
    return join_word(value);
  endfunction

  // LMS update of one capture

  function automatic set_t lms_update(word_t references [256], word_t residuals [256],
                                      logic [31:0] phi0, word_t previous_reference, set_t source,
                                      logic [31:0] step, int mu_shift, int k_count);
    set_t        written;
    complex_t    tap_sum [2][6];
    complex_t    linear_sum;
    polar_t      current;
    polar_t      previous;
    complex_t    nco;
    complex_t    basis_phasor;
    complex_t    error;
    complex_t    residual;
    complex_t    weight;
    complex_t    updated;
    polar_t      taps [2];
    longint      term;
    logic [31:0] phase;
    written = source;
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < 6; k++) begin
        tap_sum[t][k].i = 0;
        tap_sum[t][k].q = 0;
      end
    linear_sum.i = 0;
    linear_sum.q = 0;
    previous = cordic(previous_reference);
    for (int e = 0; e < 256; e++) begin
      current = cordic(references[e]);
      residual = split_word(residuals[e]);
      phase = phi0 + 32'(e) * step;
      nco = nco_phasor(phase);
      taps[0] = current;
      taps[1] = previous;
      for (int t = 0; t < 2; t++) begin
        basis_phasor = cshift(cmul(taps[t].phasor, nco), 14);
        error = cshift(cmul(residual, conj(basis_phasor)), 14);
        for (int k = 0; k < k_count; k++) begin
          term = labs(taps[t].envelope - longint'({48'd0, source[k][15:0]}));
          tap_sum[t][k].i += error.i * term;
          tap_sum[t][k].q += error.q * term;
        end
      end
      error = cshift(cmul(residual, conj(nco)), 14);
      linear_sum = cadd(linear_sum, cmul(error, conj(split_word(references[e]))));
      previous = current;
    end
    for (int t = 0; t < 2; t++)
      for (int k = 0; k < k_count; k++) begin
        weight = split_word(source[8 + 8 * t + k]);
        updated.i = sat16(weight.i + (tap_sum[t][k].i >>> mu_shift));
        updated.q = sat16(weight.q + (tap_sum[t][k].q >>> mu_shift));
        written[8 + 8 * t + k] = join_word(updated);
      end
    weight = split_word(source[24]);
    updated.i = sat16(weight.i + (linear_sum.i >>> mu_shift));
    updated.q = sat16(weight.q + (linear_sum.q >>> mu_shift));
    written[24] = join_word(updated);
    return written;
  endfunction

  // Words that an update writes into its target set
  function automatic bit lms_written_word(int position, int k_count);
    return (position < k_count) || (position >= 8 && position < 8 + k_count)
        || (position >= 16 && position < 16 + k_count) || (position == 24);
  endfunction

  // Words that the datapath reads from a set
  function automatic bit set_used_word(int position, int k_count);
    return lms_written_word(position, k_count);
  endfunction

  // Hashing for repeatable stimulus

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] hash3(logic [63:0] a, logic [63:0] b, logic [63:0] c);
    return mix64(mix64(mix64(a) ^ b) ^ c);
  endfunction

  // JESD204B scrambler, one octet, history of transmitted bits
  function automatic logic [7:0] scramble_octet(logic [7:0] value, inout logic [14:0] history);
    logic [7:0] result;
    logic       bit_value;
    for (int b = 7; b >= 0; b--) begin
      bit_value = value[b] ^ history[13] ^ history[14];
      history = {history[13:0], bit_value};
      result[b] = bit_value;
    end
    return result;
  endfunction

  function automatic logic [14:0] shift_history(logic [7:0] value, logic [14:0] history);
    return {history[6:0], value};
  endfunction

  // Strobe timing of one alignment
  function automatic longint strobe_edge(longint edge_s, longint strobe);
    return edge_s + MULTIFRAME_CYCLES * (strobe / 32) + (9 * (strobe % 32)) / 2;
  endfunction

  // Strobe at an edge, or -1
  function automatic longint strobe_at(longint edge_s, longint edge_index);
    longint offset;
    longint position;
    longint m;
    if (edge_index <= edge_s)
      return -1;
    offset = edge_index - edge_s;
    position = offset % MULTIFRAME_CYCLES;
    m = (2 * position + 8) / 9;
    if (m > 31 || (9 * m) / 2 != position)
      return -1;
    return 32 * (offset / MULTIFRAME_CYCLES) + m;
  endfunction

endpackage
