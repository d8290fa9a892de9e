`timescale 1ns/1ps

// Self-checking testbench of pimc_top
module pimc_tb;
  import pimc_tb_pkg::*;

  // Checker states of a branch
  localparam int IDLE     = 0;
  localparam int RELEASED = 1;
  localparam int LENIENT  = 2;
  localparam int MAYBE    = 3;
  localparam int OBSERVE  = 4;

  // Lane transmitter modes
  localparam int SEND_SYNC   = 0;
  localparam int SEND_ILAS   = 1;
  localparam int SEND_DATA   = 2;
  localparam int SEND_REPLAY = 3;

  // Lane sample patterns
  localparam int PATTERN_RANDOM   = 0;
  localparam int PATTERN_SCENARIO = 1;
  localparam int PATTERN_COUNTER  = 2;

  // TX reference patterns
  localparam int REFERENCE_RANDOM   = 0;
  localparam int REFERENCE_SCENARIO = 1;

  localparam real    INPUT_DELAY = 1.0;
  localparam int     RING = 4096;
  localparam longint NEVER = 64'sd1 << 60;

  // Register map
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG      = 16'h0004;
  localparam logic [15:0] ADDRESS_LINK_CTRL   = 16'h0008;
  localparam logic [15:0] ADDRESS_LINK_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_ERROR       = 16'h0010;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE  = 16'h0014;
  localparam logic [15:0] ADDRESS_ARRIVAL     = 16'h0018;
  localparam logic [15:0] ADDRESS_TX_CTRL     = 16'h001C;
  localparam logic [15:0] ADDRESS_LMS_CTRL    = 16'h0020;
  localparam logic [15:0] ADDRESS_LMS_STATUS  = 16'h0024;

  localparam logic [15:0] OFFSET_COEF             = 16'h0400;
  localparam logic [15:0] OFFSET_CAPTURE          = 16'h0800;
  localparam logic [15:0] OFFSET_COEF_CTRL        = 16'h1000;
  localparam logic [15:0] OFFSET_CAPTURE_CTRL     = 16'h1004;
  localparam logic [15:0] OFFSET_CAPTURE_PHASE    = 16'h1008;
  localparam logic [15:0] OFFSET_CAPTURE_PREVIOUS = 16'h100C;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABORTED = -1;
  localparam int EITHER = -2;
  localparam int AUTO = -3;

  localparam word_t ID_VALUE = 32'h50494D43;

  // Run settings
  string       test_name = "workload";
  int          seed = 1;
  real         period = 0.0;
  real         lane_period = 0.0;
  real         start_time = 20.0;
  longint      watchdog_cycles = 200000;
  logic [63:0] random_state = 64'd1;
  int          k_count = 4;
  bit          clocks_running = 0;

  // Clocks
  logic   core_clk = 1'b0;
  logic   cfg_clk = 1'b0;
  logic   lane_clk [4];
  longint cycle = -1;
  longint lane_word [4];
  real    lane_origin [4];
  real    lane_drift [4];
  real    lane_drift_request [4];
  real    lane_delay [4];

  // Resets
  logic   core_rst_n = 1'b0;
  logic   cfg_rst_n = 1'b0;
  logic   lane_rst_n [4];
  longint core_reset_fall = -1;
  longint core_reset_rise = NEVER;
  longint cfg_reset_fall = -1;
  longint cfg_reset_rise = NEVER;
  longint lane_reset_fall [4];
  longint lane_reset_rise [4];
  longint lane_ready_word [4];

  // Lane pins
  logic [31:0] lane_data [4];
  logic [3:0]  lane_charisk [4];
  logic        lane_valid [4];

  // TX reference and SYSREF pins
  logic [31:0] txref_data [4];
  logic        txref_valid [4];
  logic        sysref = 1'b0;

  // Corrected RX pins
  logic [31:0] rxout_data [4];
  logic        rxout_valid [4];

  // AXI4-Lite pins
  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        cfg_irq;

  // Scan, held in functional mode
  logic [27:0] scan_out;

  // Design under test
  pimc_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .lane_rst0_n   (lane_rst_n[0]),
    .lane_rst1_n   (lane_rst_n[1]),
    .lane_rst2_n   (lane_rst_n[2]),
    .lane_rst3_n   (lane_rst_n[3]),
    .lane0_data    (lane_data[0]),
    .lane0_charisk (lane_charisk[0]),
    .lane0_valid   (lane_valid[0]),
    .lane1_data    (lane_data[1]),
    .lane1_charisk (lane_charisk[1]),
    .lane1_valid   (lane_valid[1]),
    .lane2_data    (lane_data[2]),
    .lane2_charisk (lane_charisk[2]),
    .lane2_valid   (lane_valid[2]),
    .lane3_data    (lane_data[3]),
    .lane3_charisk (lane_charisk[3]),
    .lane3_valid   (lane_valid[3]),
    .txref0_data   (txref_data[0]),
    .txref0_valid  (txref_valid[0]),
    .txref1_data   (txref_data[1]),
    .txref1_valid  (txref_valid[1]),
    .txref2_data   (txref_data[2]),
    .txref2_valid  (txref_valid[2]),
    .txref3_data   (txref_data[3]),
    .txref3_valid  (txref_valid[3]),
    .rxout0_data   (rxout_data[0]),
    .rxout0_valid  (rxout_valid[0]),
    .rxout1_data   (rxout_data[1]),
    .rxout1_valid  (rxout_valid[1]),
    .rxout2_data   (rxout_data[2]),
    .rxout2_valid  (rxout_valid[2]),
    .rxout3_data   (rxout_data[3]),
    .rxout3_valid  (rxout_valid[3]),
    .s_axi_awaddr  (axi_awaddr),
    .s_axi_awvalid (axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (axi_wdata),
    .s_axi_wstrb   (axi_wstrb),
    .s_axi_wvalid  (axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (axi_bready),
    .s_axi_araddr  (axi_araddr),
    .s_axi_arvalid (axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (axi_rready),
    .cfg_irq       (cfg_irq),
    .sysref        (sysref),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Utilities
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %s [test %s seed %0d, %0.3f ns, core cycle %0d]",
             message, test_name, seed, $realtime, cycle);
    $error("%s", message);
  endtask

  function automatic longint modulo(longint value, longint divisor);
    longint remainder;
    remainder = value % divisor;
    return (remainder < 0) ? remainder + divisor : remainder;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    return (value - modulo(value, divisor)) / divisor;
  endfunction

  function automatic logic [31:0] random32();
    random_state = mix64(random_state);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32()) / 4294967296.0;
  endfunction

  function automatic real edge_time(longint index);
    return start_time + real'(index) * period;
  endfunction

  function automatic real lane_edge_time(int k, longint index);
    return lane_origin[k] + lane_drift[k] + real'(index) * lane_period;
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  function automatic logic [15:0] branch_address(int k, logic [15:0] offset);
    return 16'h2000 * 16'(k + 1) + offset;
  endfunction

  function automatic logic [15:0] tx_delay_address(int k);
    return 16'h0040 + 16'h0010 * 16'(k);
  endfunction

  function automatic logic [15:0] nco_step_address(int k);
    return 16'h0044 + 16'h0010 * 16'(k);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk and cfg_clk, rising edges aligned, times absolute so that the
  // picosecond rounding never accumulates
  initial begin : core_clock
    while (!clocks_running)
      #1;
    forever begin
      #(edge_time(cycle + 1) - $realtime);
      cycle = cycle + 1;
      core_clk = 1'b1;
      cfg_clk = (cycle % 2 == 0);
      #(period / 2.0);
      core_clk = 1'b0;
    end
  end

  // Lane clocks, frequency-locked at 4.5 core periods
  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin
      real rise_time;
      lane_clk[k] = 1'b0;
      while (!clocks_running)
        #1;
      lane_word[k] = -1;
      forever begin
        #(lane_edge_time(k, lane_word[k] + 1) - $realtime);
        lane_word[k] = lane_word[k] + 1;
        lane_clk[k] = 1'b1;
        rise_time = $realtime;
        lane_drift[k] = lane_drift_request[k];
        #(lane_delay[k]);
        lane_drive_word(k, lane_word[k] + 1);
        #(rise_time + lane_period / 2.0 - $realtime);
        lane_clk[k] = 1'b0;
      end
    end
  end

  // Watchdog
  initial begin : watchdog
    while (!clocks_running)
      #1;
    while (cycle < watchdog_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
  end

  // ==========================================================================
  // Alignment epochs and strobe timing
  // ==========================================================================

  longint grid_s = 400;
  longint epoch_s [64];
  longint epoch_end [64];
  int     epoch_count = 0;
  bit     lmfc_model = 0;
  longint lmfc_change = 0;
  longint sysref_edge = -100;
  int     sysref_length = 3;

  function automatic int epoch_at(longint edge_index);
    for (int n = epoch_count - 1; n >= 0; n--)
      if (edge_index >= epoch_s[n])
        return (edge_index < epoch_end[n]) ? n : -1;
    return -1;
  endfunction

  // Strobe count of an epoch's strobe 0 from the grid. After a burst of
  // SYSREF edges the count goes on from the last strobe before the burst,
  // since a released branch reads one word a strobe across it.
  longint epoch_carry [64];
  bit     epoch_carried [64];

  function automatic longint epoch_shift(int n);
    if (epoch_carried[n])
      return epoch_carry[n];
    return floor_div(2 * (epoch_s[n] - grid_s), 9);
  endfunction

  function automatic int current_epoch();
    if (epoch_count == 0 || epoch_end[epoch_count - 1] != NEVER)
      return -1;
    return epoch_count - 1;
  endfunction

  // Release strobe edge of a multiframe of the current epoch
  function automatic longint release_edge(int n, longint multiframe, int rbd);
    return strobe_edge(epoch_s[n], 32 * multiframe + rbd);
  endfunction

  // Next LMFC boundary edge after the given edge, grid based
  function automatic longint next_boundary(longint edge_index);
    return grid_s + MULTIFRAME_CYCLES * (floor_div(edge_index - grid_s, MULTIFRAME_CYCLES) + 1);
  endfunction

  // ==========================================================================
  // Error and interrupt model
  // ==========================================================================

  logic [16:0] error_allowed = '0;
  logic [16:0] error_sure = '0;
  logic [16:0] error_pending_mask [$];
  longint      error_pending_at [$];
  logic [31:0] irq_enable_model = '0;
  bit          lms_done_allowed = 0;
  bit          lms_done_sure = 0;
  longint      irq_quiet_until = 0;

  task automatic expect_error(input int bit_number, input longint sure_at);
    error_allowed[bit_number] = 1'b1;
    error_pending_mask.push_back(17'(1) << bit_number);
    error_pending_at.push_back(sure_at);
  endtask

  task automatic allow_error(input int bit_number);
    error_allowed[bit_number] = 1'b1;
  endtask

  always @(posedge core_clk) begin
    for (int n = 0; n < error_pending_at.size(); n++)
      if (error_pending_at[n] <= cycle) begin
        error_sure |= error_pending_mask[n] & error_allowed;
        error_pending_at.delete(n);
        error_pending_mask.delete(n);
        n--;
      end
  end

  // ==========================================================================
  // TX reference source
  // ==========================================================================

  bit     tx_source_on [4];
  int     tx_phase [4];
  int     tx_pattern [4];
  word_t  tx_override [longint];
  word_t  scenario_tx [256];
  word_t  scenario_rx [256];
  int     tx_delay_model [4];
  logic [31:0] nco_step_model [4];

  function automatic bit tx_valid_at(int k, longint edge_index);
    longint position;
    position = modulo(edge_index - grid_s - tx_phase[k], 9);
    return tx_source_on[k] && (position == 0 || position == 4);
  endfunction

  // An extra valid in every fourth multiframe, at a cycle that has no
  // regular valid: the last edge of the multiframe, the cycle just after or
  // just before a regular valid, or any other cycle. Every valid from the
  // 32nd of a multiframe on is stored at position 31, and the last one stays.
  bit     tx_extra_on [4];
  longint tx_extra_from [4];

  // Extra valids from the next multiframe on
  task automatic enable_extra_valids(input int k);
    tx_extra_on[k] = 1;
    tx_extra_from[k] = cycle + 2;
  endtask

  function automatic longint tx_extra_position(int k, int n, longint multiframe);
    logic [63:0] h;
    longint      start;
    longint      position;
    h = hash3(64'(seed), 64'h4558_0000 + 64'(k) + 64'(16 * n), 64'(multiframe));
    start = epoch_s[n] + MULTIFRAME_CYCLES * multiframe;
    position = longint'(h[47:32] % 16'(MULTIFRAME_CYCLES));
    if (h[1:0] == 2'd1 || h[1:0] == 2'd2) begin
      for (int y = 0; y < 9 && !tx_valid_at(k, start + position); y++)
        position++;
      position = (h[1:0] == 2'd1) ? position + 1 : position - 1;
    end else if (h[1:0] == 2'd0)
      position = MULTIFRAME_CYCLES - 1;
    if (position > MULTIFRAME_CYCLES - 1)
      position = MULTIFRAME_CYCLES - 1;
    if (position < 0)
      position = 0;
    if (tx_valid_at(k, start + position))
      position = (position == MULTIFRAME_CYCLES - 1) ? position - 1 : position + 1;
    return position;
  endfunction

  function automatic bit tx_extra_multiframe(int k, int n, longint multiframe);
    return tx_extra_on[k] && n >= 0 && multiframe >= 0 && multiframe % 4 == 2
           && epoch_s[n] + MULTIFRAME_CYCLES * multiframe >= tx_extra_from[k];
  endfunction

  function automatic bit tx_extra_at(int k, int n, longint edge_index);
    longint offset;
    if (n < 0)
      return 0;
    offset = edge_index - epoch_s[n];
    if (offset < 0 || !tx_extra_multiframe(k, n, offset / MULTIFRAME_CYCLES))
      return 0;
    return offset % MULTIFRAME_CYCLES == tx_extra_position(k, n, offset / MULTIFRAME_CYCLES);
  endfunction

  // Valids of a multiframe before an edge, the extra one included
  function automatic longint tx_count(int k, int n, longint edge_index);
    longint offset;
    longint multiframe;
    longint position;
    longint start;
    longint count;
    offset = edge_index - epoch_s[n];
    multiframe = offset / MULTIFRAME_CYCLES;
    position = offset % MULTIFRAME_CYCLES;
    start = modulo(epoch_s[n] + MULTIFRAME_CYCLES * multiframe - grid_s - tx_phase[k], 9);
    count = 2 * (position / 9);
    for (longint y = 0; y < position % 9; y++)
      if ((start + y) % 9 == 0 || (start + y) % 9 == 4)
        count++;
    if (tx_extra_multiframe(k, n, multiframe) && tx_extra_position(k, n, multiframe) < position)
      count++;
    return count;
  endfunction

  // Index of the TX sample at an edge: the p-th valid of its multiframe
  function automatic longint tx_index(int k, int n, longint edge_index);
    longint count;
    count = tx_count(k, n, edge_index);
    return 32 * ((edge_index - epoch_s[n]) / MULTIFRAME_CYCLES) + ((count > 31) ? 31 : count);
  endfunction

  function automatic longint override_key(int k, int n, longint index);
    return (longint'(k) << 56) | (longint'(n) << 40) | (index & 64'hFF_FFFF_FFFF);
  endfunction

  function automatic word_t shaped_sample(logic [63:0] h);
    logic [15:0] i_part;
    logic [15:0] q_part;
    int          amount;
    case (h[63:62])
      2'd0: amount = 0;
      2'd1: amount = 2;
      2'd2: amount = 5;
      default: amount = 1;
    endcase
    i_part = 16'($signed(h[31:16]) >>> amount);
    q_part = 16'($signed(h[15:0]) >>> amount);
    return {i_part, q_part};
  endfunction

  function automatic word_t tx_value(int k, int n, longint index);
    longint key;
    key = override_key(k, n, index);
    if (tx_override.exists(key))
      return tx_override[key];
    if (tx_pattern[k] == REFERENCE_SCENARIO)
      return scenario_tx[modulo(index, 256)];
    return shaped_sample(hash3(64'(seed), 64'h5458_0000 + 64'(k) + 64'(16 * n), 64'(index)));
  endfunction

  // SYSREF high for one cycle at each edge of a burst
  longint sysref_burst [$];

  function automatic bit sysref_burst_at(longint edge_index);
    foreach (sysref_burst[m])
      if (sysref_burst[m] == edge_index)
        return 1;
    return 0;
  endfunction

  // Inputs on core_clk, driven a little after each edge for the next one
  word_t  tx_overwritten [longint];
  longint tx_overwrite_edge [longint];

  always @(posedge core_clk) begin
    longint next_edge;
    longint index;
    int     n;
    #(INPUT_DELAY);
    next_edge = cycle + 1;
    sysref = ((next_edge >= sysref_edge) && (next_edge < sysref_edge + sysref_length)) || sysref_burst_at(next_edge);
    for (int k = 0; k < 4; k++) begin
      n = epoch_at(next_edge);
      if (tx_valid_at(k, next_edge) || tx_extra_at(k, n, next_edge)) begin
        txref_valid[k] = 1'b1;
        if (n < 0) begin
          txref_data[k] = shaped_sample(hash3(64'(seed), 64'h5052_4500 + 64'(k), 64'(next_edge)));
        end else if (tx_count(k, n, next_edge) > 31) begin
          // A second valid at position 31 brings a sample of its own, so
          // that we can tell which one stayed
          index = tx_index(k, n, next_edge);
          txref_data[k] = shaped_sample(hash3(64'(seed), 64'h3333_0000 + 64'(k), 64'(next_edge)));
          tx_overwritten[override_key(k, n, index)] = tx_value(k, n, index);
          tx_overwrite_edge[override_key(k, n, index)] = next_edge;
          tx_override[override_key(k, n, index)] = txref_data[k];
        end else
          txref_data[k] = tx_value(k, n, tx_index(k, n, next_edge));
        if (verbose && n >= 0 && tx_extra_at(k, n, next_edge))
          $display("%0d: extra TX valid of branch %0d at edge %0d, multiframe %0d cycle %0d, sample %0d", cycle, k,
                   next_edge, (next_edge - epoch_s[n]) / MULTIFRAME_CYCLES, (next_edge - epoch_s[n]) % MULTIFRAME_CYCLES,
                   tx_index(k, n, next_edge));
      end else begin
        txref_valid[k] = 1'b0;
        txref_data[k] = random32();
      end
    end
  end

  // ==========================================================================
  // Lane transmitters
  // ==========================================================================

  int          lane_offset [4];
  longint      lane_base [4];
  int          lane_mode [4];
  int          lane_pattern [4];
  int          lane_sync_count [4];
  int          lane_ilas_frame [4];
  bit          lane_restart_request [4];
  int          lane_next_offset [4];
  logic [7:0]  lane_frame_octet [4][4];
  logic [3:0]  lane_frame_flag [4];
  bit          lane_frame_missing [4][4];
  logic [14:0] lane_history [4];
  logic [7:0]  lane_last_octet [4];
  bit          lane_last_was_f [4];
  logic [14:0] lane_unknown_history [4];
  bit          lane_last_unknown [4];
  longint      lane_missing [4][$];
  longint      lane_delta [4];
  bit          lane_scramble;
  bit          lane_hold [4];

  // Receiver model
  int          lane_link [4];
  bit          lane_link_good [4];
  longint      lane_link_first [4];
  bit          lane_in_data [4];
  longint      lane_aligned_at [4];
  longint      lane_unaligned_at [4];

  // Frames as sent, by absolute frame number g
  longint      frame_tag [4][RING];
  word_t       frame_sample [4][RING];
  bit          frame_user [4][RING];
  bit          frame_good [4][RING];
  real         frame_pin [4][RING];

  // Replay of a PHY word stream from tests/cases
  logic [35:0] replay_word [4][1024];
  int          replay_length [4];
  int          replay_r_word [4];
  int          replay_offset [4];
  longint      replay_start [4];
  word_t       replay_sample [4][512];
  bit          replay_frame_valid [4][512];
  bit          replay_frame_user [4][512];
  int          replay_frames [4];

  function automatic bit word_missing(int k, longint w);
    foreach (lane_missing[k][n])
      if (lane_missing[k][n] == w)
        return 1;
    return 0;
  endfunction

  function automatic word_t lane_sample_value(int k, longint g);
    logic [63:0] h;
    word_t       sample;
    longint      strobe;
    case (lane_pattern[k])
      PATTERN_SCENARIO: begin
        strobe = g + lane_delta[k];
        return scenario_rx[modulo(strobe, 256)];
      end
      PATTERN_COUNTER:
        return {16'(g), ~16'(g)};
      default: begin
        h = hash3(64'(seed), 64'h4C41_4E45 + 64'(k), 64'(g));
        sample = shaped_sample(h);
        if (modulo(g / 4, 5) == 0)
          sample[7:0] = 8'h35;
        if (modulo(g, 61) == 7)
          sample = 32'h35353535;
        if (modulo(g, 32) == 31 && h[40])
          sample[7:0] = 8'h35;
        if (modulo(g, 53) == 11)
          sample[7:0] = 8'h7C;
        if (modulo(g, 59) == 13)
          sample[7:0] = 8'hFC;
        return sample;
      end
    endcase
  endfunction

  // Word that the PHY delivers at lane edge w, from the tail of frame w-1 and
  // the head of frame w
  task automatic lane_drive_word(input int k, input longint w);
    logic [7:0]  octet [4];
    logic [3:0]  flag;
    logic [7:0]  previous_octet [4];
    logic [3:0]  previous_flag;
    int          offset;
    logic [35:0] raw;
    longint      index;
    if (lane_mode[k] == SEND_REPLAY) begin
      index = w - replay_start[k];
      if (index >= 0 && index < replay_stream_end(k)) begin
        raw = replay_word[k][index];
        lane_data[k] = raw[31:0];
        lane_charisk[k] = raw[35:32];
        lane_valid[k] = replay_valid_store[k][index];
        if (index == replay_r_word[k])
          lane_replay_prepare(k);
        if (index >= replay_r_word[k])
          lane_replay_frame(k, index - replay_r_word[k]);
        return;
      end
      if (index >= replay_stream_end(k)) begin
        lane_mode[k] = SEND_DATA;
        lane_unknown_history[k] = '0;
        lane_last_unknown[k] = 0;
      end
    end
    offset = lane_offset[k];
    for (int n = 0; n < 4; n++)
      previous_octet[n] = lane_frame_octet[k][n];
    previous_flag = lane_frame_flag[k];
    lane_make_frame(k, w, octet, flag);
    for (int p = 0; p < 4; p++) begin
      if (p < offset) begin
        lane_data[k][31 - 8 * p -: 8] = previous_octet[4 - offset + p];
        lane_charisk[k][3 - p] = previous_flag[3 - (4 - offset + p)];
      end else begin
        lane_data[k][31 - 8 * p -: 8] = octet[p - offset];
        lane_charisk[k][3 - p] = flag[3 - (p - offset)];
      end
    end
    lane_valid[k] = 1'b1;
    if (word_missing(k, w)) begin
      if (verbose)
        $display("%0d: lane %0d word %0d (frame %0d) sent with valid low, offset %0d", cycle, k, w, w - lane_base[k],
                 lane_offset[k]);
      lane_valid[k] = 1'b0;
      lane_data[k] = random32();
      lane_charisk[k] = 4'b0000;
    end
  endtask

  bit replay_valid_store [4][1024];

  // Raw stream words: everything before the word that holds the end of the
  // last replayed frame's neighbour
  function automatic longint replay_stream_end(int k);
    return longint'(replay_r_word[k] + replay_frames[k]);
  endfunction

  // Frame j, starting at the lane's octet offset of word j
  task automatic lane_make_frame(input int k, input longint j, output logic [7:0] octet [4],
                                 output logic [3:0] flag);
    longint      g;
    longint      slot;
    word_t       sample;
    bit          multiframe_end;
    bit          missing [4];
    bit          unknown;
    bit          replaced;
    int          ilas_position;
    int          multiframe;
    logic [7:0]  value;
    logic [7:0]  config_octet [14];

    g = j - lane_base[k];
    slot = modulo(g, RING);
    for (int n = 0; n < 4; n++)
      missing[n] = word_missing(k, (n < 4 - lane_offset[k]) ? j : j + 1);
    frame_tag[k][slot] = g;
    frame_link[k][slot] = lane_link[k];
    frame_user[k][slot] = 1'b0;
    frame_good[k][slot] = 1'b0;
    frame_sample[k][slot] = '0;
    frame_pin[k][slot] = lane_edge_time(k, j + ((lane_offset[k] > 0) ? 1 : 0));

    // Transmitter restart
    if (lane_restart_request[k] && lane_mode[k] != SEND_REPLAY) begin
      lane_restart_request[k] = 0;
      lane_mode[k] = SEND_SYNC;
      lane_sync_count[k] = 0;
      lane_last_was_f[k] = 0;
    end

    // Code group sync, then ILAS at a multiframe boundary
    if (lane_mode[k] == SEND_SYNC && lane_sync_count[k] >= 8 && modulo(g, 32) == 0 && !lane_hold[k]
        && lane_rst_n[k] && j - 8 >= lane_ready_word[k] && lane_offset_pending_done(k)) begin
      lane_mode[k] = SEND_ILAS;
      lane_ilas_frame[k] = 0;
    end

    case (lane_mode[k])
      SEND_SYNC, SEND_REPLAY: begin
        for (int n = 0; n < 4; n++)
          octet[n] = CONTROL_K;
        flag = 4'b1111;
        lane_sync_count[k]++;
        if (lane_in_data[k]) begin
          // The receiver sees /K/ in the data state
          lane_in_data[k] = 0;
          lane_link_good[k] = 0;
          lane_unaligned_at[k] = cycle;
          expect_error(12 + k, cycle + 40);
        end
      end

      SEND_ILAS: begin
        begin
          ilas_position = lane_ilas_frame[k];
          multiframe = ilas_position / 32;
          lane_link_configuration(config_octet);
          for (int n = 0; n < 4; n++) begin
            value = 8'((4 * (ilas_position % 32) + n + 4 * multiframe) & 255);
            octet[n] = value;
          end
          flag = 4'b0000;
          if (ilas_position % 32 == 0) begin
            octet[0] = CONTROL_R;
            flag[3] = 1'b1;
            if (multiframe == 1) begin
              octet[1] = CONTROL_Q;
              flag[2] = 1'b1;
              octet[2] = config_octet[0];
              octet[3] = config_octet[1];
            end
          end
          if (multiframe == 1 && ilas_position % 32 >= 1 && ilas_position % 32 <= 3)
            for (int n = 0; n < 4; n++)
              octet[n] = config_octet[2 + 4 * (ilas_position % 32 - 1) + n];
          if (ilas_position % 32 == 31) begin
            octet[3] = CONTROL_A;
            flag[0] = 1'b1;
          end
          if (ilas_position == 0)
            lane_new_link(k, j);
          if (!(flag[0] && (octet[3] == CONTROL_F || octet[3] == CONTROL_A)))
            lane_last_octet[k] = octet[3];
          lane_last_was_f[k] = flag[0] && octet[3] == CONTROL_F;
          for (int n = 0; n < 4; n++) begin
            lane_history[k] = shift_history(octet[n], lane_history[k]);
            lane_unknown_history[k] = {lane_unknown_history[k][6:0], 8'h00};
          end
          lane_last_unknown[k] = 0;
          lane_ilas_frame[k]++;
          if (lane_ilas_frame[k] == 128) begin
            lane_mode[k] = SEND_DATA;
            if (lane_link_good[k]) begin
              lane_in_data[k] = 1;
              lane_aligned_at[k] = cycle + 20;
            end
          end
        end
      end

      default: begin
        // User data with character replacement or scrambling
        sample = lane_sample_value(k, g);
        multiframe_end = (modulo(g, 32) == 31);
        for (int n = 0; n < 4; n++)
          octet[n] = sample[31 - 8 * n -: 8];
        flag = 4'b0000;
        unknown = 0;
        if (lane_scramble) begin
          for (int n = 0; n < 4; n++) begin
            octet[n] = scramble_octet(octet[n], lane_history[k]);
            unknown |= missing[n] || (lane_unknown_history[k] != 0);
            lane_unknown_history[k] = {lane_unknown_history[k][6:0], missing[n] ? 8'hFF : 8'h00};
          end
          if (octet[3] == CONTROL_F)
            flag[0] = 1'b1;
          else if (multiframe_end && octet[3] == CONTROL_A)
            flag[0] = 1'b1;
          lane_last_was_f[k] = flag[0] && octet[3] == CONTROL_F;
          lane_last_octet[k] = octet[3];
        end else begin
          value = octet[3];
          replaced = 0;
          if (multiframe_end && value == lane_last_octet[k]) begin
            octet[3] = CONTROL_A;
            flag[0] = 1'b1;
            replaced = 1;
          end else if (!multiframe_end && value == lane_last_octet[k] && !lane_last_was_f[k]) begin
            octet[3] = CONTROL_F;
            flag[0] = 1'b1;
            replaced = 1;
          end
          lane_last_was_f[k] = flag[0] && octet[3] == CONTROL_F;
          lane_last_octet[k] = value;
          for (int n = 0; n < 3; n++)
            unknown |= missing[n];
          if (replaced && !missing[3])
            lane_last_unknown[k] = lane_last_unknown[k];
          else
            lane_last_unknown[k] = missing[3];
          unknown |= lane_last_unknown[k];
          for (int n = 0; n < 4; n++)
            lane_history[k] = shift_history(octet[n], lane_history[k]);
        end
        frame_user[k][slot] = lane_link_good[k];
        frame_replaced[k][slot] = flag[0];
        frame_good[k][slot] = !unknown;
        frame_sample[k][slot] = sample;
      end
    endcase

    for (int n = 0; n < 4; n++)
      lane_frame_octet[k][n] = octet[n];
    lane_frame_flag[k] = flag;
  endtask

  // The offset of the next link takes effect while the lane sends /K/
  function automatic bit lane_offset_pending_done(int k);
    if (lane_next_offset[k] != lane_offset[k]) begin
      lane_offset[k] = lane_next_offset[k];
      return 0;
    end
    return 1;
  endfunction

  task automatic lane_link_configuration(output logic [7:0] octet [14]);
    octet[0] = 8'h00;
    octet[1] = 8'h00;
    octet[2] = 8'h00;
    octet[3] = lane_scramble ? 8'h80 : 8'h00;
    octet[4] = 8'h03;
    octet[5] = 8'h1F;
    octet[6] = 8'h01;
    octet[7] = 8'h0F;
    octet[8] = 8'h2F;
    octet[9] = 8'h20;
    octet[10] = 8'h00;
    octet[11] = 8'h00;
    octet[12] = 8'h00;
    octet[13] = 8'(8'h00 + 8'h80 * lane_scramble + 8'h03 + 8'h1F + 8'h01 + 8'h0F + 8'h2F + 8'h20);
  endtask

  // A new /R/ at frame j: the receiver aligns if it has seen code group sync
  // since its reset
  task automatic lane_new_link(input int k, input longint j);
    lane_link[k]++;
    lane_link_good[k] = lane_rst_n[k] && (j - 6 >= lane_ready_word[k]) && lane_sync_words_ok(k);
    lane_link_first[k] = j + 128 - lane_base[k];
    lane_unknown_history[k] = 15'h7FFF;
    lane_last_unknown[k] = 1;
  endtask

  function automatic bit lane_sync_words_ok(int k);
    return (lane_mode[k] == SEND_REPLAY) || (lane_sync_count[k] >= 6);
  endfunction

  // Replay: from the /R/ word on, frames come from the file
  task automatic lane_replay_prepare(input int k);
    longint j_r;
    longint g;
    longint slot;
    j_r = replay_start[k] + replay_r_word[k];
    lane_sync_count[k] = 0;
    lane_offset[k] = replay_offset[k];
    lane_next_offset[k] = replay_offset[k];
    lane_next_offset[k] = replay_offset[k];
    lane_link[k]++;
    lane_link_good[k] = lane_rst_n[k] && (j_r - 6 >= lane_ready_word[k]);
    lane_link_first[k] = j_r + 128 - lane_base[k];
    for (int f = 0; f < replay_frames[k]; f++) begin
      g = j_r + f - lane_base[k];
      slot = modulo(g, RING);
      frame_tag[k][slot] = g;
      frame_link[k][slot] = lane_link[k];
      frame_user[k][slot] = replay_frame_user[k][f] && lane_link_good[k];
      frame_good[k][slot] = replay_frame_valid[k][f];
      frame_sample[k][slot] = replay_sample[k][f];
      frame_pin[k][slot] = lane_edge_time(k, j_r + f + ((replay_offset[k] > 0) ? 1 : 0));
    end
  endtask

  // Transmitter state over replayed frame f (counted from /R/), taken from
  // the word stream
  task automatic lane_replay_frame(input int k, input longint f);
    longint      position;
    longint      word_index;
    int          p;
    logic [35:0] raw;
    logic [7:0]  octet [4];
    logic [3:0]  flag;
    for (int n = 0; n < 4; n++) begin
      position = 4 * (replay_r_word[k] + f) + replay_offset[k] + n;
      word_index = position / 4;
      p = int'(position % 4);
      raw = replay_word[k][word_index];
      octet[n] = raw[31 - 8 * p -: 8];
      flag[3 - n] = raw[35 - p];
      lane_history[k] = shift_history(octet[n], lane_history[k]);
    end
    if (!(flag[0] && (octet[3] == CONTROL_F || octet[3] == CONTROL_A)))
      lane_last_octet[k] = octet[3];
    lane_last_was_f[k] = flag[0] && octet[3] == CONTROL_F;
    if (f >= 128 && replay_frame_valid[k][f])
      lane_last_octet[k] = replay_sample[k][f][7:0];
    if (f == 127 && lane_link_good[k]) begin
      lane_in_data[k] = 1;
      lane_aligned_at[k] = cycle + 20;
    end
    for (int n = 0; n < 4; n++)
      lane_frame_octet[k][n] = octet[n];
    lane_frame_flag[k] = flag;
  endtask

  // ==========================================================================
  // Settings models
  // ==========================================================================

  bit     link_enable_model = 0;
  int     rbd_model = 0;
  bit     realign_model = 0;
  bit     scramble_model = 0;
  longint link_change_from = -1;
  longint link_change_sure = -1;

  // Last change of the scrambling setting. Frames that the lanes write before
  // the first edge are decoded under the old setting, frames written after
  // the second under the new one.
  longint scramble_change_from = -1;
  longint scramble_change_sure = -1;

  function automatic longint edge_after(real at_time);
    return longint'($ceil((at_time - start_time) / period));
  endfunction

  // Lane edge at which the receiver writes frame g into the buffer, two lane
  // clocks after the pins took the word of its first octet
  function automatic real frame_write_time(int k, longint g);
    return lane_edge_time(k, lane_base[k] + g + 2);
  endfunction

  // Edge by which the lane has written its first multiframe start from a
  // given edge on
  function automatic longint start_written_after(int k, longint edge_index);
    real    at_time;
    longint g;
    at_time = edge_time(edge_index);
    g = 32 * floor_div(longint'($floor((at_time - frame_write_time(k, 0)) / lane_period)), 32);
    while (frame_write_time(k, g) < at_time)
      g += 32;
    return edge_after(frame_write_time(k, g));
  endfunction

  // A lane in the data state shows itself aligned again only from its first
  // multiframe start written under the new setting
  task automatic note_scramble_change(input longint from_edge, input longint sure_edge);
    longint aligned_edge;
    scramble_change_from = from_edge;
    scramble_change_sure = sure_edge;
    for (int k = 0; k < 4; k++) begin
      aligned_edge = start_written_after(k, sure_edge) + 8;
      if (lane_in_data[k] && lane_aligned_at[k] < aligned_edge)
        lane_aligned_at[k] = aligned_edge;
    end
  endtask

  // Active coefficient bank and TX_CTRL bit, as histories of candidates
  set_t   bank_content [4][16];
  longint bank_from [4][16];
  longint bank_sure [4][16];
  bit     bank_optional [4][16];
  bit     bank_known [4][16];
  int     bank_count [4];
  int     bank_committed [4];
  bit     enable_value [4][16];
  longint enable_from [4][16];
  longint enable_sure [4][16];
  int     enable_count [4];
  int     enable_committed [4];

  // Coefficient SRAM as written
  word_t  coef_shadow [4][256];
  bit     coef_known [4][256];
  bit     coef_either [4][256];
  word_t  coef_alternative [4][256];

  task automatic reset_bank_history(input int k);
    for (int w = 0; w < 32; w++)
      bank_content[k][0][w] = '0;
    bank_count[k] = 1;
    bank_committed[k] = 0;
    bank_known[k][0] = 1;
    bank_optional[k][0] = 0;
    bank_from[k][0] = -1;
    bank_sure[k][0] = -1;
    enable_value[k][0] = 0;
    enable_count[k] = 1;
    enable_committed[k] = 0;
    enable_from[k][0] = -1;
    enable_sure[k][0] = -1;
  endtask

  task automatic push_bank(input int k, input set_t content, input bit known, input longint from_edge,
                           input longint sure_edge, input bit optional_entry);
    if (bank_count[k] >= 16)
      fail("bench: too many pending set switches");
    bank_content[k][bank_count[k]] = content;
    bank_known[k][bank_count[k]] = known;
    bank_from[k][bank_count[k]] = from_edge;
    bank_sure[k][bank_count[k]] = sure_edge;
    bank_optional[k][bank_count[k]] = optional_entry;
    bank_count[k]++;
  endtask

  task automatic push_enable(input int k, input bit value, input longint from_edge, input longint sure_edge);
    if (enable_count[k] >= 16)
      fail("bench: too many pending TX_CTRL changes");
    enable_value[k][enable_count[k]] = value;
    enable_from[k][enable_count[k]] = from_edge;
    enable_sure[k][enable_count[k]] = sure_edge;
    enable_count[k]++;
  endtask

  function automatic bit enable_latest(int k);
    return enable_value[k][enable_count[k] - 1];
  endfunction

  // ==========================================================================
  // Output checking
  // ==========================================================================

  bit     output_checks_on = 0;
  bit     verbose = 0;
  int     branch_state [4];
  longint branch_delta [4];
  longint branch_maybe_strobe [4];
  bit     branch_maybe_refused [4];
  longint branch_lenient_until [4];
  int     branch_lenient_final [4];
  longint branch_state_cycle [4];
  longint branch_release_edge [4];
  longint branch_release_strobe [4];
  bit     branch_expect_first [4];
  bit     branch_last_slot_valid [4];
  real    pin_latency_of [4][$];
  longint release_latency_of [4][$];
  longint last_output_cycle [4];
  bit     output_hold_known [4];
  word_t  output_hold_word [4];
  int     delivered [4];
  int     data_checked [4];
  int     data_unknown [4];
  int     missing_checked [4];
  int     releases_seen [4];
  longint shortest_interval = NEVER;
  longint release_latency_max = -1;
  longint release_latency_count = 0;
  bit     record_pin_latency = 0;
  bit     late_recurring [4];
  localparam int OUTPUT_RING = 16384;
  word_t  output_word [4][OUTPUT_RING];
  bit     output_valid_record [4][OUTPUT_RING];
  longint output_tag [4][OUTPUT_RING];

  task automatic set_branch_state(input int k, input int state);
    if (branch_state[k] != state)
      branch_state_cycle[k] = cycle;
    branch_state[k] = state;
  endtask

  // Drop every branch in the mask out of release after a window
  task automatic drop_branches(input logic [3:0] mask, input longint until_cycle, input int final_state);
    for (int k = 0; k < 4; k++)
      if (mask[k] && branch_state[k] != IDLE) begin
        set_branch_state(k, LENIENT);
        branch_lenient_until[k] = until_cycle;
        branch_lenient_final[k] = final_state;
      end
  endtask

  // Occupancy that the core counts at an edge, from the time x in lane words
  // since the pins took the word that completes a multiframe start. The
  // receiver writes that frame d lane clocks later, and a write counts once
  // it lies more than the given margin before the edge. Within 0.01 word of
  // the margin either count is allowed, since a lane edge then meets a core
  // edge.
  task automatic occupancy_range(input int k, input real x, input real margin, output longint low,
                                 output longint high);
    real value;
    value = x - ((lane_offset[k] == 0) ? 2.0 : 1.0) - margin;
    low = longint'($ceil(value - 0.01));
    high = longint'($ceil(value + 0.01));
  endtask

  // Release decision of a branch at the release edge, from the pins
  task automatic evaluate_release(input int k, input int n, input longint strobe);
    real    release_time;
    longint estimate_m;
    longint g;
    longint slot;
    bit     found;
    bit     first;
    bit     unsure;
    bit     refused;
    longint low;
    longint high;
    int     outcome [2];
    release_time = edge_time(cycle);
    estimate_m = floor_div(longint'((release_time - lane_edge_time(k, lane_base[k])) / lane_period), 32);
    found = 0;
    g = 0;
    slot = 0;
    for (longint m = estimate_m + 2; m >= estimate_m - 2 && !found; m--) begin
      g = 32 * m;
      slot = modulo(g, RING);
      if (frame_tag[k][slot] == g && frame_pin[k][slot] <= release_time)
        found = 1;
    end
    if (!found || !frame_user[k][slot] || !lane_in_data[k] || frame_link[k][slot] != lane_link[k]) begin
      // Not in the data state, unless frame 127 is just in
      if (lane_link_good[k] && lane_link_first[k] - 1 <= g + 31 && found)
        allow_error(k);
      return;
    end
    // A multiframe start written under the old scrambling setting is never
    // released, one written while the change reaches the lane may be
    unsure = 0;
    refused = 0;
    if (scramble_change_from >= 0 && frame_write_time(k, g) < edge_time(scramble_change_sure)) begin
      if (frame_write_time(k, g) < edge_time(scramble_change_from + 6))
        refused = 1;
      else
        unsure = 1;
    end

    // The release counts the writes made more than one core cycle before
    // its edge, and a count of 1 to 13 is taken
    first = (g == lane_link_first[k]);
    occupancy_range(k, (release_time - frame_pin[k][slot]) / lane_period, 2.0 / 9.0, low, high);
    for (longint o = low; o <= high; o++)
      outcome[o - low] = (first && o <= 0) ? 0 : ((modulo(o, 32) >= 1 && modulo(o, 32) <= 13) ? 1 : 2);
    if (verbose)
      $display("%0d: release edge of strobe %0d, lane %0d multiframe start %0d, occupancy %0d to %0d (first %0d)",
               cycle, strobe, k, g, low, high, first);
    if (outcome[0] == 0 && outcome[high - low] == 0) begin
      return;
    end else if (outcome[0] == 1 && outcome[high - low] == 1 && !unsure && !refused) begin
      set_branch_state(k, RELEASED);
      branch_release_strobe[k] = strobe + epoch_shift(n);
      branch_delta[k] = strobe + epoch_shift(n) - g;
      branch_release_edge[k] = cycle;
      branch_expect_first[k] = 1;
    end else if (outcome[0] == 2 && outcome[high - low] == 2 && (unsure || refused)) begin
      allow_error(k);
    end else if (outcome[0] == 2 && outcome[high - low] == 2) begin
      late_recurring[k] = 1;
      expect_error(k, cycle + 12);
    end else begin
      // A refused release is followed as a possible one, so that the words
      // it would deliver are compared before the release itself is failed
      set_branch_state(k, MAYBE);
      branch_maybe_strobe[k] = strobe + epoch_shift(n);
      branch_maybe_refused[k] = refused;
      branch_delta[k] = strobe + epoch_shift(n) - g;
      branch_release_edge[k] = cycle;
      if (!refused || outcome[0] == 2 || outcome[high - low] == 2)
        allow_error(k);
    end
  endtask

  // Release edges, evaluated as they happen
  always @(negedge core_clk) begin
    int     n;
    longint strobe;
    if (output_checks_on) begin
      n = epoch_at(cycle);
      if (n >= 0 && link_enable_at(cycle)) begin
        strobe = strobe_at(epoch_s[n], cycle);
        if (strobe > 0 && int'(strobe % 32) == rbd_model)
          for (int k = 0; k < 4; k++)
            if (branch_state[k] == IDLE)
              evaluate_release(k, n, strobe);
      end
    end
  end

  function automatic bit link_enable_at(longint edge_index);
    if (edge_index >= link_change_from && edge_index <= link_change_sure)
      return 0;
    return link_enable_model;
  endfunction

  // Candidate range of a history at an edge
  task automatic history_range(input longint edge_index, input longint from_edges [16],
                               input longint sure_edges [16], input int count, input int committed,
                               output int low, output int high);
    low = committed;
    high = committed;
    for (int n = 1; n < count; n++) begin
      if (from_edges[n] <= edge_index && n > high)
        high = n;
      if (sure_edges[n] <= edge_index && n > low)
        low = n;
    end
    if (high < low)
      high = low;
  endtask

  // Expected corrected word of strobe J, checked against the pins
  task automatic check_sample(input int k, input int n, input longint strobe, input word_t rx, input word_t got);
    longint   edge8;
    int       bank_low;
    int       bank_high;
    int       enable_low;
    int       enable_high;
    longint   index;
    bit       matched;
    int       matched_bank;
    int       matched_enable;
    complex_t z;
    word_t    expected;
    word_t    first_expected;
    logic [31:0] phase;
    longint   bank_from_copy [16];
    longint   bank_sure_copy [16];
    longint   enable_from_copy [16];
    longint   enable_sure_copy [16];

    edge8 = strobe_edge(epoch_s[n], strobe - PIPELINE_STROBES);
    for (int m = 0; m < 16; m++) begin
      bank_from_copy[m] = bank_from[k][m];
      bank_sure_copy[m] = bank_sure[k][m];
      enable_from_copy[m] = enable_from[k][m];
      enable_sure_copy[m] = enable_sure[k][m];
    end
    history_range(edge8, bank_from_copy, bank_sure_copy, bank_count[k], bank_committed[k], bank_low, bank_high);
    history_range(edge8, enable_from_copy, enable_sure_copy, enable_count[k], enable_committed[k],
                  enable_low, enable_high);
    index = strobe - PIPELINE_STROBES - tx_delay_model[k];
    phase = 32'(strobe - PIPELINE_STROBES) * nco_step_model[k];
    matched = 0;
    matched_bank = bank_low;
    matched_enable = enable_low;
    first_expected = '0;
    for (int b = bank_low; b <= bank_high && !matched; b++) begin
      for (int e = enable_low; e <= enable_high && !matched; e++) begin
        if (enable_value[k][e]) begin
          if (index - 1 < 0 || !bank_known[k][b]) begin
            data_unknown[k]++;
            return;
          end
          z = estimate(tx_value(k, n, index), tx_value(k, n, index - 1), phase, bank_content[k][b], k_count);
        end else begin
          z.i = 0;
          z.q = 0;
        end
        expected = corrected(rx, z);
        if (b == bank_low && e == enable_low)
          first_expected = expected;
        if (expected == got) begin
          matched = 1;
          matched_bank = b;
          matched_enable = e;
        end
      end
    end
    if (!matched && verbose) begin
      // Which TX samples would explain the output
      for (longint a = index - 4; a <= index + 4; a++)
        for (longint b = index - 5; b <= index + 3; b++) begin
          z = estimate(tx_value(k, n, a), tx_value(k, n, b), phase, bank_content[k][bank_low], k_count);
          if (corrected(rx, z) == got)
            $display("output explained by TX samples %0d and %0d", a, b);
        end
      for (longint a = index - 2; a <= index + 2; a++) begin
        word_t raw;
        raw = shaped_sample(hash3(64'(seed), 64'h5458_0000 + 64'(k) + 64'(16 * n), 64'(a)));
        for (longint b = index - 3; b <= index + 3; b++) begin
          z = estimate(raw, tx_value(k, n, b), phase, bank_content[k][bank_low], k_count);
          if (corrected(rx, z) == got)
            $display("output explained by the regular TX sample %0d and TX sample %0d", a, b);
          z = estimate(tx_value(k, n, b), raw, phase, bank_content[k][bank_low], k_count);
          if (corrected(rx, z) == got)
            $display("output explained by TX sample %0d and the regular TX sample %0d", b, a);
        end
      end
      $display("TX phase of branch %0d: %0d, D %0d", k, tx_phase[k], tx_delay_model[k]);
    end
    if (!matched)
      fail($sformatf("rxout%0d_data = %h at strobe J = %0d, expected %h (rx %h, TX %0d and %0d, phase %h, set entry %0d of %0d, TX_CTRL %0d; sections The estimate and TX sample numbering)",
                     k, got, strobe, first_expected, rx, index, index - 1, phase, bank_low, bank_count[k] - 1,
                     enable_value[k][enable_low]));
    data_checked[k]++;

    // Commit the histories and drop what is behind
    bank_committed[k] = matched_bank;
    enable_committed[k] = matched_enable;
    if (matched_bank > 0 && bank_sure[k][matched_bank] <= edge8) begin
      for (int m = matched_bank; m < bank_count[k]; m++) begin
        bank_content[k][m - matched_bank] = bank_content[k][m];
        bank_known[k][m - matched_bank] = bank_known[k][m];
        bank_from[k][m - matched_bank] = bank_from[k][m];
        bank_sure[k][m - matched_bank] = bank_sure[k][m];
        bank_optional[k][m - matched_bank] = bank_optional[k][m];
      end
      bank_count[k] -= matched_bank;
      bank_committed[k] = 0;
    end
    if (matched_enable > 0 && enable_sure[k][matched_enable] <= edge8) begin
      for (int m = matched_enable; m < enable_count[k]; m++) begin
        enable_value[k][m - matched_enable] = enable_value[k][m];
        enable_from[k][m - matched_enable] = enable_from[k][m];
        enable_sure[k][m - matched_enable] = enable_sure[k][m];
      end
      enable_count[k] -= matched_enable;
      enable_committed[k] = 0;
    end
  endtask

  // Every core cycle, every branch
  always @(negedge core_clk) begin
    if (output_checks_on)
      for (int k = 0; k < 4; k++)
        check_output(k);
  end

  function automatic bit core_reset_window(longint c);
    // From the pin falling end_cycle the synchronized release has passed
    return (core_reset_fall >= 0 && c >= core_reset_fall && (core_reset_rise == NEVER || c <= core_reset_rise + 4));
  endfunction

  bit frame_replaced [4][RING];
  int frame_link [4][RING];

  function automatic void frame_replaced_clear(int k);
    for (int n = 0; n < RING; n++) begin
      frame_replaced[k][n] = 0;
      frame_link[k][n] = -1;
    end
  endfunction

  task automatic check_output(input int k);
    longint c;
    bit     v;
    word_t  d;
    int     n;
    longint strobe;
    longint absolute;
    longint g;
    longint slot;
    bit     expected_valid;
    bit     refused_taken;
    string  during;
    c = cycle;
    v = rxout_valid[k];
    d = rxout_data[k];

    // Data holds between valid cycles, through a core reset too
    if (!v && output_hold_known[k] && d != output_hold_word[k]) begin
      during = core_reset_window(c) ? " during a core reset" : "";
      fail($sformatf("rxout%0d_data changed to %h while rxout%0d_valid is low%s, it must hold %h (interface, Top ports; checker state %0d)",
                     k, d, k, during, output_hold_word[k], branch_state[k]));
      output_hold_word[k] = d;
    end

    // Lenient window ends, in a given state or in the one the pins show
    if (branch_state[k] == LENIENT && c > branch_lenient_until[k]) begin
      if (branch_lenient_final[k] == OBSERVE)
        set_branch_state(k, branch_last_slot_valid[k] ? RELEASED : IDLE);
      else
        set_branch_state(k, branch_lenient_final[k]);
    end

    // During a core reset and its synchronizer the output must be low after
    // the reset has acted
    if (core_reset_window(c) && c >= core_reset_fall + 4) begin
      if (v)
        fail($sformatf("rxout%0d_valid high during core reset (design, Resets)", k));
      return;
    end

    n = epoch_at(c - OUTPUT_CYCLES);
    strobe = (n >= 0) ? strobe_at(epoch_s[n], c - OUTPUT_CYCLES) : -1;
    if (strobe <= 0) begin
      if (v)
        fail($sformatf("rxout%0d_valid high at a cycle with no sample due (no strobe 5 cycles before; design, Latency budget)", k));
      return;
    end
    absolute = strobe + epoch_shift(n);

    refused_taken = 0;
    if (branch_state[k] == MAYBE) begin
      if (absolute == branch_maybe_strobe[k]) begin
        set_branch_state(k, v ? RELEASED : IDLE);
        branch_expect_first[k] = v;
        refused_taken = v && branch_maybe_refused[k];
      end else if (v)
        fail($sformatf("rxout%0d_valid high before the release that it could follow", k));
    end

    // After an overflow, the strobes before the overflow has crossed its two
    // synchronizer stages still read. The strobe one cycle later may read
    // too, and every later one finds the branch out of release.
    if (branch_state[k] == RELEASED && buffer_full_edge[k] >= 0) begin
      if (c > buffer_full_edge[k] + OUTPUT_CYCLES || (c == buffer_full_edge[k] + OUTPUT_CYCLES && !v))
        set_branch_state(k, IDLE);
    end

    if (branch_state[k] == IDLE || (branch_state[k] == RELEASED && branch_expect_first[k]
                                    && absolute < branch_release_strobe[k])) begin
      if (v)
        fail($sformatf("rxout%0d_valid high while branch %0d is not released (design, Release and deterministic latency)", k, k));
      last_output_cycle[k] = -1;
      return;
    end

    // Released or in transition
    g = absolute - branch_delta[k];
    slot = modulo(g, RING);
    expected_valid = frame_tag[k][slot] == g && frame_user[k][slot] && frame_good[k][slot];
    if (branch_state[k] == RELEASED && v != expected_valid) begin
      if (expected_valid && buffer_full_edge[k] >= 0 && c >= buffer_full_edge[k] + OUTPUT_CYCLES - 2)
        fail($sformatf("rxout%0d_valid low at strobe J = %0d, which read lane frame %0d (sample %h) after the write side found the buffer full and before the branch dropped out (design, Release and deterministic latency)",
                       k, strobe, g, frame_sample[k][slot]));
      else if (expected_valid)
        fail($sformatf("rxout%0d_valid low at strobe J = %0d, expected lane frame %0d (sample %h) there (design, Latency budget)",
                       k, strobe, g, frame_sample[k][slot]));
      else
        fail($sformatf("rxout%0d_valid high at strobe J = %0d, but lane frame %0d is %s (design, Lane receiver)",
                       k, strobe, g, (frame_tag[k][slot] != g) ? "not sent" : (!frame_user[k][slot] ? "not user data" : "missing")));
    end
    if (branch_state[k] == RELEASED && frame_tag[k][slot] == g && frame_user[k][slot] && !frame_good[k][slot])
      missing_checked[k]++;
    if (v && !expected_valid)
      fail($sformatf("rxout%0d_valid high at strobe J = %0d with lane frame %0d that is not valid user data (stale or invented word)",
                     k, strobe, g));
    if (branch_state[k] == LENIENT)
      branch_last_slot_valid[k] = v;
    if (verbose && v)
      $display("%0d: branch %0d strobe %0d frame %0d sample %h replaced %0d out %h", c, k, strobe, g,
               frame_sample[k][slot], frame_replaced[k][slot], d);
    if (v) begin
      // The few samples already in the output stages when a core reset
      // arrives were formed before it
      if (!(core_reset_fall >= 0 && c >= core_reset_fall && c < core_reset_fall + 4))
        check_sample(k, n, strobe, frame_sample[k][slot], d);
      if (refused_taken)
        fail($sformatf("rxout%0d_valid high from a release at strobe J = %0d on lane frame %0d, a multiframe start written under the former scrambling setting (design, Lane receiver)",
                       k, strobe, g));
      delivered[k]++;
      output_hold_known[k] = 1;
      output_hold_word[k] = d;
      output_word[k][modulo(absolute, OUTPUT_RING)] = d;
      output_valid_record[k][modulo(absolute, OUTPUT_RING)] = 1;
      output_tag[k][modulo(absolute, OUTPUT_RING)] = absolute;
      if (last_output_cycle[k] >= 0 && c - last_output_cycle[k] < shortest_interval)
        shortest_interval = c - last_output_cycle[k];
      last_output_cycle[k] = c;
      if (branch_expect_first[k]) begin
        branch_expect_first[k] = 0;
        releases_seen[k]++;
        if (c - branch_release_edge[k] > release_latency_max)
          release_latency_max = c - branch_release_edge[k];
        release_latency_count++;
        if (record_pin_latency) begin
          pin_latency_of[k].push_back((edge_time(c) - frame_pin[k][slot]) / period);
          release_latency_of[k].push_back(c - branch_release_edge[k]);
        end
      end
    end else begin
      output_valid_record[k][modulo(absolute, OUTPUT_RING)] = 0;
      output_tag[k][modulo(absolute, OUTPUT_RING)] = absolute;
      last_output_cycle[k] = -1;
    end
  endtask

  // Elastic buffer as its write side sees it, in frame numbers: the next
  // frame that the core reads, and that number through the two synchronizer
  // stages on the lane clock. The core reads at strobe edge E in edge E + 2,
  // and the lane writes frame g at lane edge lane_base + g + 2. Lane edges
  // must lie apart from the core edges while it runs.
  bit     buffer_watch [4];
  longint buffer_read_next [4];
  longint buffer_read_meta [4];
  longint buffer_read_lane [4];
  longint buffer_full_edge [4] = '{-1, -1, -1, -1};

  task automatic watch_buffers(input bit on);
    for (int k = 0; k < 4; k++) begin
      buffer_watch[k] = on;
      buffer_read_next[k] = NEVER;
      buffer_read_meta[k] = NEVER;
      buffer_read_lane[k] = NEVER;
      buffer_full_edge[k] = -1;
    end
  endtask

  always @(posedge core_clk) begin
    int     n;
    longint strobe;
    for (int k = 0; k < 4; k++)
      if (buffer_watch[k] && branch_state[k] == RELEASED && (buffer_full_edge[k] < 0 || cycle - 2 < buffer_full_edge[k])) begin
        n = epoch_at(cycle - 2);
        strobe = (n >= 0) ? strobe_at(epoch_s[n], cycle - 2) : -1;
        if (strobe > 0)
          buffer_read_next[k] = strobe + epoch_shift(n) - branch_delta[k] + 1;
      end
  end

  // The frame that finds 16 unread frames, as the lane sees the read pointer,
  // is the overflow. Its first core edge is kept.
  for (genvar k = 0; k < 4; k++) begin : g_buffer_model
    always @(posedge lane_clk[k]) begin
      longint g;
      g = lane_word[k] - lane_base[k] - 2;
      if (buffer_watch[k] && buffer_full_edge[k] < 0 && g - buffer_read_lane[k] >= 16) begin
        if (branch_state[k] == RELEASED) begin
          buffer_full_edge[k] = cycle + 1;
          expect_error(4 + k, cycle + 20);
          if (lane_aligned_at[k] < start_written_after(k, cycle) + 8)
            lane_aligned_at[k] = start_written_after(k, cycle) + 8;
          if (verbose)
            $display("%0d: lane %0d writes frame %0d into a full buffer, next read frame %0d as the lane sees it", cycle,
                     k, g, buffer_read_lane[k]);
        end else if (branch_state[k] == LENIENT)
          allow_error(4 + k);
      end
      buffer_read_lane[k] = buffer_read_meta[k];
      buffer_read_meta[k] = buffer_read_next[k];
    end
  end

  // ==========================================================================
  // AXI4-Lite master and protocol checks
  // ==========================================================================

  bit     axi_checks_on = 0;
  int     writes_open = 0;
  int     reads_open = 0;
  bit     response_held = 0;
  logic [1:0] response_value;
  bit     read_held = 0;
  word_t  read_data_value;
  logic [1:0] read_response_value;
  longint axi_accesses = 0;

  // Sample point before a cfg rising edge
  task automatic cfg_sample_point();
    @(negedge core_clk);
    while (cycle % 2 == 0)
      @(negedge core_clk);
  endtask

  // Drive point after a cfg rising edge
  task automatic cfg_drive_point();
    @(posedge core_clk);
    while (cycle % 2 != 0)
      @(posedge core_clk);
    #(INPUT_DELAY);
  endtask

  // Requests go through queues to one engine per channel, so that the bus
  // code exists once in the simulation model
  logic [15:0] write_queue_address [$];
  word_t       write_queue_data [$];
  logic [3:0]  write_queue_strobe [$];
  int          write_ticket_next = 0;
  int          write_ticket_done = -1;
  int          write_result_response [64];
  longint      write_result_accepted [64];
  longint      write_result_answered [64];
  logic [15:0] read_queue_address [$];
  int          read_ticket_next = 0;
  int          read_ticket_done = -1;
  word_t       read_result_data [64];
  int          read_result_response [64];
  longint      read_result_accepted [64];
  longint      read_result_answered [64];

  task automatic axi_write(input logic [15:0] address, input word_t data, input logic [3:0] strobe,
                           output int response, output longint accepted, output longint answered);
    int ticket;
    ticket = write_ticket_next;
    write_ticket_next++;
    write_queue_address.push_back(address);
    write_queue_data.push_back(data);
    write_queue_strobe.push_back(strobe);
    while (write_ticket_done < ticket)
      @(posedge core_clk);
    response = write_result_response[ticket % 64];
    accepted = write_result_accepted[ticket % 64];
    answered = write_result_answered[ticket % 64];
  endtask

  task automatic axi_read(input logic [15:0] address, output word_t data, output int response,
                          output longint accepted, output longint answered);
    int ticket;
    ticket = read_ticket_next;
    read_ticket_next++;
    read_queue_address.push_back(address);
    while (read_ticket_done < ticket)
      @(posedge core_clk);
    data = read_result_data[ticket % 64];
    response = read_result_response[ticket % 64];
    accepted = read_result_accepted[ticket % 64];
    answered = read_result_answered[ticket % 64];
  endtask

  // Accesses accepted in each branch window
  int branch_accesses [4] = '{0, 0, 0, 0};

  function automatic void count_branch_access(logic [15:0] address);
    if (address >= 16'h2000 && address < 16'hA000)
      branch_accesses[address[15:13] - 1]++;
  endfunction

  // Ticket of the write whose address and data are both on the bus
  int          write_presented = -1;

  // A write, and a read of the same address that the slave accepts one cfg
  // cycle after it. We queue the read once the write's address and data are
  // both on the bus, and the read engine then drives it a cfg cycle later.
  task automatic write_then_read(input logic [15:0] address, input word_t data, output word_t value,
                                 output longint write_accepted, output longint read_accepted);
    int     ticket;
    int     write_response;
    int     read_response;
    longint write_answered;
    longint read_answered;
    ticket = write_ticket_next;
    fork
      axi_write(address, data, 4'b1111, write_response, write_accepted, write_answered);
      begin
        @(negedge core_clk);
        while (write_presented != ticket)
          @(negedge core_clk);
        axi_read(address, value, read_response, read_accepted, read_answered);
      end
    join
    last_accepted = write_accepted;
    last_answered = write_answered;
    last_response = write_response;
    if (write_response != OKAY || read_response != OKAY)
      fail($sformatf("write of %h to %h answered %0d and the read after it %0d, expected OKAY (interface, AXI4-Lite behaviour)",
                     data, address, write_response, read_response));
    if (read_accepted != write_accepted + 2)
      fail($sformatf("bench: read of %h accepted at cycle %0d, the write at %0d, not one cfg cycle apart", address,
                     read_accepted, write_accepted));
  endtask

  // Write channel engine
  initial begin : write_engine
    int          slot;
    logic [15:0] address;
    word_t       data;
    logic [3:0]  strobe;
    int          address_lag;
    int          data_lag;
    int          ready_lag;
    int          step;
    bit          address_done;
    bit          data_done;
    bit          aborted;
    forever begin
      while (write_ticket_next <= write_ticket_done + 1)
        @(posedge core_clk);
      address = write_queue_address.pop_front();
      data = write_queue_data.pop_front();
      strobe = write_queue_strobe.pop_front();
      axi_accesses++;
      slot = (write_ticket_done + 1) % 64;
      write_result_response[slot] = ABORTED;
      write_result_accepted[slot] = -1;
      write_result_answered[slot] = -1;
      case (random_range(0, 5))
        0: begin address_lag = 1; data_lag = 0; end
        1: begin address_lag = 0; data_lag = 2; end
        default: begin address_lag = 0; data_lag = 0; end
      endcase
      ready_lag = (random_range(0, 3) == 0) ? random_range(1, 2) : 0;
      address_done = 0;
      data_done = 0;
      aborted = 0;
      step = 0;
      cfg_drive_point();
      while (!(address_done && data_done) && !aborted) begin
        if (!cfg_rst_n) begin
          aborted = 1;
        end else begin
          if (!address_done && step >= address_lag) begin
            axi_awvalid = 1'b1;
            axi_awaddr = address;
          end
          if (!data_done && step >= data_lag) begin
            axi_wvalid = 1'b1;
            axi_wdata = data;
            axi_wstrb = strobe;
          end
          if (axi_awvalid && axi_wvalid)
            write_presented = write_ticket_done + 1;
          cfg_sample_point();
          if (axi_awvalid && s_axi_awready) begin
            address_done = 1;
            write_result_accepted[slot] = cycle + 1;
            count_branch_access(address);
          end
          if (axi_wvalid && s_axi_wready)
            data_done = 1;
          cfg_drive_point();
          if (address_done)
            axi_awvalid = 1'b0;
          if (data_done) begin
            axi_wvalid = 1'b0;
            axi_wdata = random32();
          end
          step++;
          if (step > 4000)
            fail($sformatf("AXI write to %h not accepted within 4000 cfg cycles", address));
        end
      end
      step = 0;
      while (!aborted) begin
        if (!cfg_rst_n) begin
          aborted = 1;
        end else begin
          axi_bready = (step >= ready_lag);
          cfg_sample_point();
          if (s_axi_bvalid && axi_bready) begin
            write_result_response[slot] = int'(s_axi_bresp);
            write_result_answered[slot] = cycle + 1;
            cfg_drive_point();
            axi_bready = 1'b0;
            break;
          end
          cfg_drive_point();
          step++;
          if (step > 4000)
            fail($sformatf("AXI write to %h got no response within 4000 cfg cycles", address));
        end
      end
      if (aborted) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
      end
      write_ticket_done++;
    end
  end

  // Read channel engine
  initial begin : read_engine
    int          slot;
    logic [15:0] address;
    int          ready_lag;
    int          step;
    bit          aborted;
    bit          taken;
    forever begin
      while (read_ticket_next <= read_ticket_done + 1)
        @(posedge core_clk);
      address = read_queue_address.pop_front();
      axi_accesses++;
      slot = (read_ticket_done + 1) % 64;
      read_result_response[slot] = ABORTED;
      read_result_data[slot] = '0;
      read_result_accepted[slot] = -1;
      read_result_answered[slot] = -1;
      ready_lag = (random_range(0, 3) == 0) ? random_range(1, 2) : 0;
      aborted = 0;
      taken = 0;
      step = 0;
      cfg_drive_point();
      while (!taken && !aborted) begin
        if (!cfg_rst_n) begin
          aborted = 1;
        end else begin
          axi_arvalid = 1'b1;
          axi_araddr = address;
          cfg_sample_point();
          if (s_axi_arready) begin
            taken = 1;
            read_result_accepted[slot] = cycle + 1;
            count_branch_access(address);
          end
          cfg_drive_point();
          if (taken)
            axi_arvalid = 1'b0;
          step++;
          if (step > 4000)
            fail($sformatf("AXI read of %h not accepted within 4000 cfg cycles", address));
        end
      end
      step = 0;
      while (!aborted) begin
        if (!cfg_rst_n) begin
          aborted = 1;
        end else begin
          axi_rready = (step >= ready_lag);
          cfg_sample_point();
          if (s_axi_rvalid && axi_rready) begin
            read_result_response[slot] = int'(s_axi_rresp);
            read_result_data[slot] = s_axi_rdata;
            read_result_answered[slot] = cycle + 1;
            cfg_drive_point();
            axi_rready = 1'b0;
            break;
          end
          cfg_drive_point();
          step++;
          if (step > 4000)
            fail($sformatf("AXI read of %h got no data within 4000 cfg cycles", address));
        end
      end
      if (aborted) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
      end
      read_ticket_done++;
    end
  end

  // Write driven on the pins while the write engine is idle: address and
  // data together from the drive point after a given even edge (or the next
  // one), bready high throughout
  task automatic direct_write_start(input logic [15:0] address, input word_t data, input longint drive_edge,
                                    output longint accepted);
    int step;
    while (write_ticket_next != write_ticket_done + 1 || axi_awvalid || axi_wvalid || axi_bready)
      @(posedge core_clk);
    if (drive_edge >= 0) begin
      if (drive_edge <= cycle || drive_edge % 2 != 0)
        fail($sformatf("bench: direct write to %h cannot start at edge %0d", address, drive_edge));
      wait_until_cycle(drive_edge - 1);
    end
    cfg_drive_point();
    axi_accesses++;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'b1111;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    step = 0;
    forever begin
      cfg_sample_point();
      if (s_axi_awready)
        break;
      cfg_drive_point();
      step++;
      if (step > 4000)
        fail($sformatf("AXI write to %h not accepted within 4000 cfg cycles", address));
    end
    accepted = cycle + 1;
    count_branch_access(address);
    cfg_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_wdata = random32();
  endtask

  task automatic direct_write_finish(output int response, output longint answered);
    int step;
    step = 0;
    forever begin
      cfg_sample_point();
      if (s_axi_bvalid) begin
        response = int'(s_axi_bresp);
        answered = cycle + 1;
        cfg_drive_point();
        axi_bready = 1'b0;
        return;
      end
      cfg_drive_point();
      step++;
      if (step > 4000)
        fail("AXI write got no response within 4000 cfg cycles");
    end
  endtask

  // Protocol of the slave at every cfg sample point
  function automatic bit cfg_reset_hold(longint c);
    return cfg_reset_fall >= 0 && c >= cfg_reset_fall + 6 && (cfg_reset_rise == NEVER || c <= cfg_reset_rise + 2);
  endfunction

  function automatic bit cfg_reset_settling(longint c);
    return cfg_reset_fall >= 0 && c >= cfg_reset_fall && c < cfg_reset_fall + 6;
  endfunction

  always @(negedge core_clk) begin
    if (axi_checks_on && cycle % 2 == 1) begin
      if (cfg_reset_settling(cycle)) begin
        writes_open = 0;
        reads_open = 0;
        response_held = 0;
        read_held = 0;
      end else if (cfg_reset_hold(cycle)) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI slave active during cfg reset (awready %b wready %b arready %b bvalid %b rvalid %b; design, Resets)",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        writes_open = 0;
        reads_open = 0;
        response_held = 0;
        read_held = 0;
      end else begin
        if (s_axi_awready !== s_axi_wready)
          fail($sformatf("s_axi_awready %b and s_axi_wready %b differ (interface, AXI4-Lite behaviour)", s_axi_awready, s_axi_wready));
        if (s_axi_awready && !(axi_awvalid && axi_wvalid))
          fail("s_axi_awready raised without both awvalid and wvalid (interface, AXI4-Lite behaviour)");
        if (s_axi_awready && writes_open != 0)
          fail("s_axi_awready raised while a write is still open");
        if (s_axi_arready && !axi_arvalid)
          fail("s_axi_arready raised without arvalid");
        if (s_axi_arready && reads_open != 0)
          fail("s_axi_arready raised while the read channel is busy (interface, AXI4-Lite behaviour)");
        if (s_axi_bvalid && writes_open == 0 && !(s_axi_awready && axi_awvalid))
          fail("s_axi_bvalid without an accepted write");
        if (response_held && !s_axi_bvalid)
          fail("s_axi_bvalid dropped before bready");
        if (response_held && s_axi_bresp != response_value)
          fail("s_axi_bresp changed while bvalid waited for bready");
        if (s_axi_rvalid && reads_open == 0 && !(s_axi_arready && axi_arvalid))
          fail("s_axi_rvalid without an accepted read");
        if (read_held && !s_axi_rvalid)
          fail("s_axi_rvalid dropped before rready");
        if (read_held && (s_axi_rdata != read_data_value || s_axi_rresp != read_response_value))
          fail("s_axi_rdata or s_axi_rresp changed while rvalid waited for rready");
        if (s_axi_awready && axi_awvalid)
          writes_open++;
        if (s_axi_bvalid && axi_bready)
          writes_open--;
        if (s_axi_arready && axi_arvalid)
          reads_open++;
        if (s_axi_rvalid && axi_rready)
          reads_open--;
        response_held = s_axi_bvalid && !axi_bready;
        response_value = s_axi_bresp;
        read_held = s_axi_rvalid && !axi_rready;
        read_data_value = s_axi_rdata;
        read_response_value = s_axi_rresp;
      end
    end
  end

  // Interrupt line against the error model
  always @(negedge core_clk) begin
    bit must_be_low;
    bit must_be_high;
    if (axi_checks_on && cycle % 2 == 1 && cycle >= irq_quiet_until && !cfg_reset_settling(cycle)) begin
      must_be_low = ((error_allowed & irq_enable_model[16:0]) == 0) && !(irq_enable_model[31] && lms_done_allowed);
      must_be_high = ((error_sure & irq_enable_model[16:0]) != 0) || (irq_enable_model[31] && lms_done_sure);
      if (cfg_reset_hold(cycle)) begin
        must_be_high = 0;
        must_be_low = (cycle >= cfg_reset_fall + 8);
      end
      if (must_be_low && cfg_irq)
        fail($sformatf("cfg_irq high with no enabled event (allowed errors %h, enable %h; interface, Register map)",
                       error_allowed, irq_enable_model));
      if (must_be_high && !cfg_irq)
        fail($sformatf("cfg_irq low while enabled error bits %h are set (interface, Register map)",
                       error_sure & irq_enable_model[16:0]));
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic bit core_resource(logic [15:0] address);
    return !(address[15:2] == ADDRESS_ID[15:2] || address[15:2] == ADDRESS_CONFIG[15:2]
             || address[15:2] == ADDRESS_LINK_STATUS[15:2]);
  endfunction

  // Whether the core is in reset over a whole window, out of it, or either
  function automatic int core_state_over(longint from_cycle, longint to_cycle);
    if (core_reset_fall >= 0 && core_reset_fall <= from_cycle - 4 && (core_reset_rise == NEVER || core_reset_rise >= to_cycle + 2))
      return 1;
    if (core_reset_rise != NEVER && core_reset_rise <= from_cycle - 8)
      return 0;
    if (core_reset_fall < 0)
      return 0;
    return 2;
  endfunction

  // Expected response of an access, from the map and the core reset
  function automatic int expected_response(logic [15:0] address, bit write, logic [3:0] strobe,
                                           longint accepted, longint answered);
    int state;
    if (!mapped(address))
      return DECERR;
    if (core_resource(address)) begin
      state = core_state_over(accepted, answered);
      if (state == 1)
        return SLVERR;
      if (state == 2)
        return EITHER;
    end
    if (write && strobe != 4'b1111)
      return SLVERR;
    return OKAY;
  endfunction


  function automatic bit mapped(logic [15:0] address);
    logic [15:0] a;
    a = {address[15:2], 2'b00};
    if (a <= 16'h0024)
      return 1;
    if (a >= 16'h0040 && a <= 16'h007F && a[3:2] <= 2'd1)
      return 1;
    if (a >= 16'h2000 && a <= 16'h9FFF)
      return 1;
    return 0;
  endfunction

  task automatic write_register(input logic [15:0] address, input word_t data, input int wanted_response = AUTO,
                                input logic [3:0] strobe = 4'b1111);
    int     response;
    longint accepted;
    longint answered;
    int     wanted;
    axi_write(address, data, strobe, response, accepted, answered);
    last_accepted = accepted;
    last_answered = answered;
    last_response = response;
    if (response == ABORTED)
      return;
    wanted = (wanted_response == AUTO) ? expected_response(address, 1, strobe, accepted, answered) : wanted_response;
    if (wanted != EITHER && response != wanted)
      fail($sformatf("AXI write of %h to %h answered %0d, expected %0d (interface, AXI4-Lite behaviour)",
                     data, address, response, wanted));
  endtask

  task automatic read_register(input logic [15:0] address, output word_t data, input int wanted_response = AUTO);
    int     response;
    longint accepted;
    longint answered;
    int     wanted;
    axi_read(address, data, response, accepted, answered);
    last_accepted = accepted;
    last_answered = answered;
    last_response = response;
    if (response == ABORTED)
      return;
    wanted = (wanted_response == AUTO) ? expected_response(address, 0, 4'b1111, accepted, answered) : wanted_response;
    if (wanted != EITHER && response != wanted)
      fail($sformatf("AXI read of %h answered %0d, expected %0d (interface, AXI4-Lite behaviour)",
                     address, response, wanted));
  endtask

  longint last_accepted;
  longint last_answered;
  int     last_response;

  task automatic expect_register(input logic [15:0] address, input word_t expected, input word_t mask,
                                 input string what);
    word_t value;
    read_register(address, value);
    if (last_response == OKAY && (value & mask) != (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, value, address, expected, mask));
  endtask

  // ==========================================================================
  // Settings through the bus
  // ==========================================================================

  task automatic set_irq_enable(input word_t value);
    write_register(ADDRESS_IRQ_ENABLE, value);
    irq_quiet_until = last_answered + 4;
    if (last_response == OKAY)
      irq_enable_model = value & 32'h8001FFFF;
  endtask

  task automatic clear_errors(input logic [16:0] mask);
    logic [16:0] recurring;
    irq_quiet_until = NEVER;
    write_register(ADDRESS_ERROR, {15'd0, mask});
    recurring = '0;
    for (int k = 0; k < 4; k++)
      recurring[k] = late_recurring[k];
    error_sure &= ~mask;
    error_allowed &= ~mask | recurring;
    irq_quiet_until = last_answered + 6;
  endtask

  // Errors read back against the model
  task automatic check_errors(input string what);
    word_t value;
    read_register(ADDRESS_ERROR, value);
    if (last_response != OKAY)
      return;
    if ((value[16:0] & ~error_allowed) != 0)
      fail($sformatf("%s: ERROR reads %h, bits %h were never caused (interface, Register map)",
                     what, value, value[16:0] & ~error_allowed));
    if ((value[16:0] & error_sure) != error_sure)
      fail($sformatf("%s: ERROR reads %h, bits %h should be set", what, value, error_sure & ~value[16:0]));
    if (value[31:17] != 0)
      fail($sformatf("%s: ERROR reads %h with undefined bits set", what, value));
  endtask

  // Wait for a point far from every release edge of the old and new RBD
  task automatic wait_link_safe(input int new_rbd);
    int     n;
    longint position;
    longint old_edge;
    longint new_edge;
    bit     safe;
    n = current_epoch();
    if (n < 0)
      return;
    forever begin
      position = modulo(cycle - epoch_s[n], MULTIFRAME_CYCLES);
      old_edge = (9 * rbd_model) / 2;
      new_edge = (9 * new_rbd) / 2;
      safe = 1;
      for (longint d = -4; d <= 44; d++) begin
        if ((link_enable_model && modulo(position + d, MULTIFRAME_CYCLES) == old_edge)
            || modulo(position + d, MULTIFRAME_CYCLES) == new_edge)
          safe = 0;
      end
      if (safe)
        return;
      @(posedge core_clk);
    end
  endtask

  task automatic set_link(input bit enable, input int rbd, input bit scramble, input bit realign);
    bit was_enabled;
    wait_link_safe(rbd);
    was_enabled = link_enable_model;
    write_register(ADDRESS_LINK_CTRL, {19'd0, 5'(rbd), 5'd0, scramble, realign, enable});
    if (last_response != OKAY)
      return;
    link_change_from = last_accepted - 2;
    link_change_sure = last_answered + 12;
    if (link_change_sure - link_change_from > 46)
      fail($sformatf("bench: LINK_CTRL write took %0d cycles", link_change_sure - link_change_from));
    if (scramble != scramble_model)
      note_scramble_change(last_accepted, last_answered + 24);
    link_enable_model = enable;
    rbd_model = rbd;
    realign_model = realign;
    scramble_model = scramble;
    if (was_enabled && !enable)
      drop_branches(4'b1111, link_change_sure + 8, IDLE);
    if (!enable)
      for (int k = 0; k < 4; k++)
        late_recurring[k] = 0;
  endtask


  task automatic set_tx_enable(input logic [3:0] mask);
    write_register(ADDRESS_TX_CTRL, {28'd0, mask});
    if (last_response != OKAY)
      return;
    for (int k = 0; k < 4; k++)
      if (mask[k] != enable_latest(k))
        push_enable(k, mask[k], last_accepted - 2, last_answered + 12);
  endtask

  // Switch request through COEF_CTRL; the loaded set is the SRAM as written
  // before the request
  task automatic request_switch(input int k, input int set_number, input bit check_taken);
    set_t   content;
    longint accepted;
    longint answered;
    word_t  value;
    for (int w = 0; w < 32; w++)
      content[w] = coef_shadow[k][32 * set_number + w];
    write_register(branch_address(k, OFFSET_COEF_CTRL), set_number);
    if (last_response != OKAY)
      return;
    accepted = last_accepted;
    answered = last_answered;
    push_bank(k, content, 1, accepted - 2, answered + 60, 0);
    if (check_taken) begin
      read_register(branch_address(k, OFFSET_COEF_CTRL), value);
      if (verbose && value[6:4] != 3'(set_number))
        for (int m = 0; m < 4; m++) begin
          $display("%0d: COEF_CTRL %h (response %0d, accepted %0d)", cycle, value, last_response, last_accepted);
          read_register(branch_address(k, OFFSET_COEF_CTRL), value);
        end
      if (value[6:4] != 3'(set_number))
        fail($sformatf("COEF_CTRL of branch %0d reads %h after a request for set %0d (interface, Branch windows)",
                       k, value, set_number));
    end
  endtask

  task automatic wait_switch_done(input int k, input int set_number);
    word_t value;
    int    tries;
    tries = 0;
    forever begin
      read_register(branch_address(k, OFFSET_COEF_CTRL), value);
      if (!value[3] && value[2:0] == 3'(set_number))
        break;
      tries++;
      if (tries > 40)
        fail($sformatf("set switch of branch %0d to set %0d not done, COEF_CTRL %h (design, Coefficient sets)",
                       k, set_number, value));
    end
  endtask

  // Coefficient set words through the bus
  task automatic write_coef(input int k, input int address, input word_t value);
    write_register(branch_address(k, OFFSET_COEF + 16'(4 * address)), value);
    if (last_response == OKAY) begin
      coef_shadow[k][address] = value;
      coef_known[k][address] = 1;
      coef_either[k][address] = 0;
    end
  endtask

  task automatic write_set(input int k, input int set_number, input set_t content, input bit all_words);
    for (int w = 0; w < 32; w++)
      if (all_words || set_used_word(w, k_count))
        write_coef(k, 32 * set_number + w, content[w]);
  endtask

  function automatic set_t random_set(int style);
    set_t        content;
    int          threshold [6];
    int          sigma;
    logic [15:0] i_part;
    logic [15:0] q_part;
    for (int w = 0; w < 32; w++)
      content[w] = random32();
    for (int k = 0; k < 6; k++)
      threshold[k] = random_range(0, 40000);
    threshold.sort();
    sigma = (style == 0) ? 12 : ((style == 1) ? 9 : 16);
    for (int k = 0; k < 6; k++) begin
      content[k] = {random32()[15:0], 16'(threshold[k])};
      i_part = 16'($signed(random32()[15:0]) >>> (16 - sigma));
      q_part = 16'($signed(random32()[15:0]) >>> (16 - sigma));
      content[8 + k] = {i_part, q_part};
      i_part = 16'($signed(random32()[15:0]) >>> (16 - sigma));
      q_part = 16'($signed(random32()[15:0]) >>> (16 - sigma));
      content[16 + k] = {i_part, q_part};
    end
    i_part = 16'($signed(random32()[15:0]) >>> (16 - sigma));
    q_part = 16'($signed(random32()[15:0]) >>> (16 - sigma));
    content[24] = {i_part, q_part};
    return content;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic apply_core_reset_model();
    int n;
    n = current_epoch();
    if (n >= 0)
      epoch_end[n] = cycle + 4;
    lmfc_model = 0;
    link_enable_model = 0;
    rbd_model = 0;
    realign_model = 0;
    link_change_from = -1;
    link_change_sure = -1;
    if (scramble_model)
      note_scramble_change(cycle, cycle + 40);
    scramble_model = 0;
    for (int k = 0; k < 4; k++) begin
      tx_delay_model[k] = 2;
      nco_step_model[k] = '0;
      reset_bank_history(k);
      late_recurring[k] = 0;
      if (branch_state[k] != IDLE)
        set_branch_state(k, LENIENT);
      branch_lenient_until[k] = cycle + 4;
      branch_lenient_final[k] = IDLE;
    end
    error_allowed = '0;
    error_sure = '0;
    error_pending_at.delete();
    error_pending_mask.delete();
    lms_done_allowed = 0;
    lms_done_sure = 0;
  endtask

  // Core reset of a given length in core cycles, asserted between edges: at
  // a random time in the next core cycle, or, with a lead of 0 or more, that
  // many ns after the call.
  task automatic core_reset_pulse(input int length, input real lead = -1.0);
    if (lead >= 0.0)
      #(lead);
    else
      #(random_real(0.5, period - 0.5));
    core_rst_n = 1'b0;
    core_reset_fall = cycle;
    core_reset_rise = NEVER;
    apply_core_reset_model();
    #(real'(length) * period + 0.05);
    core_rst_n = 1'b1;
    core_reset_rise = cycle;
  endtask

  // The pin falls at a random time in the next cfg cycle, or, with a lead
  // of 0 or more, that many ns after the call.
  task automatic cfg_reset_pulse(input int length, input real lead = -1.0);
    if (lead >= 0.0)
      #(lead);
    else
      #(random_real(0.5, 2.0 * period - 0.5));
    cfg_rst_n = 1'b0;
    cfg_reset_fall = cycle;
    cfg_reset_rise = NEVER;
    irq_enable_model = '0;
    irq_quiet_until = cycle + 10;
    #(real'(length) * 2.0 * period + 0.05);
    cfg_rst_n = 1'b1;
    cfg_reset_rise = cycle;
  endtask

  task automatic lane_reset_pulse(input int k, input int length);
    if (verbose)
      $display("%0d: lane %0d reset for %0d lane cycles", cycle, k, length);
    #(random_real(0.5, lane_period - 0.5));
    lane_rst_n[k] = 1'b0;
    lane_reset_fall[k] = cycle;
    lane_reset_rise[k] = NEVER;
    lane_link_good[k] = 0;
    lane_in_data[k] = 0;
    lane_unaligned_at[k] = cycle;
    lane_ready_word[k] = NEVER;
    late_recurring[k] = 0;
    drop_branches(4'(1) << k, cycle + 48, IDLE);
    #(real'(length) * lane_period + 0.05);
    lane_rst_n[k] = 1'b1;
    lane_reset_rise[k] = cycle;
    lane_ready_word[k] = lane_word[k] + 4;
  endtask

  // ==========================================================================
  // Alignment and link bring-up
  // ==========================================================================

  task automatic new_epoch(input longint edge_index);
    if (epoch_count > 0 && epoch_end[epoch_count - 1] == NEVER)
      epoch_end[epoch_count - 1] = edge_index;
    epoch_s[epoch_count] = edge_index;
    epoch_end[epoch_count] = NEVER;
    epoch_carried[epoch_count] = 0;
    epoch_count++;
  endtask

  // SYSREF pulse sampled first at the given edge
  task automatic send_sysref(input longint edge_index);
    int n;
    if (edge_index < cycle + 3)
      fail("bench: SYSREF scheduled too late");
    n = current_epoch();
    if (!lmfc_model || n < 0) begin
      new_epoch(edge_index);
      lmfc_model = 1;
      lmfc_change = edge_index;
    end else if (modulo(edge_index - epoch_s[n], MULTIFRAME_CYCLES) != 0) begin
      expect_error(16, edge_index + 12);
      if (realign_model) begin
        new_epoch(edge_index);
        lmfc_change = edge_index;
      end
    end
    sysref_edge = edge_index;
    if (verbose && n >= 0)
      $display("%0d: SYSREF at edge %0d, multiframe %0d of the alignment", cycle, edge_index,
               floor_div(edge_index - epoch_s[n], MULTIFRAME_CYCLES));
    wait_until_cycle(edge_index + sysref_length + 1);
  endtask

  // First LMFC boundary at or after an edge, from the alignment in force
  function automatic longint next_grid_edge(longint after);
    int     n;
    longint origin;
    n = current_epoch();
    origin = (n >= 0) ? epoch_s[n] : grid_s;
    return origin + MULTIFRAME_CYCLES * (floor_div(after - origin - 1, MULTIFRAME_CYCLES) + 1);
  endfunction

  // Latest multiframe start of a lane at the pins by a given time
  task automatic latest_start(input int k, input real at_time, output bit found, output longint g,
                              output real pin);
    longint estimate_m;
    longint slot;
    found = 0;
    g = 0;
    pin = 0.0;
    estimate_m = floor_div(longint'((at_time - lane_edge_time(k, lane_base[k])) / lane_period), 32);
    for (longint m = estimate_m + 2; m >= estimate_m - 2 && !found; m--) begin
      g = 32 * m;
      slot = modulo(g, RING);
      if (frame_tag[k][slot] == g && frame_pin[k][slot] <= at_time && frame_user[k][slot]) begin
        found = 1;
        pin = frame_pin[k][slot];
      end
    end
  endtask

  // Strobe minus lane frame at the release of a future multiframe, from the
  // lane grid
  function automatic longint predicted_delta(int k, int n, int rbd);
    longint multiframe;
    longint edge_index;
    real    release_time;
    real    first_pin;
    longint m;
    multiframe = floor_div(cycle - epoch_s[n], MULTIFRAME_CYCLES) + 2;
    edge_index = release_edge(n, multiframe, rbd);
    release_time = edge_time(edge_index);
    first_pin = lane_edge_time(k, lane_base[k] + ((lane_offset[k] > 0) ? 1 : 0));
    m = floor_div(longint'($floor((release_time - first_pin) / lane_period)), 32);
    return 32 * multiframe + rbd + epoch_shift(n) - 32 * m;
  endfunction

  task automatic wait_lanes_aligned(input logic [3:0] mask, input longint timeout);
    longint limit;
    bit     done;
    limit = cycle + timeout;
    forever begin
      done = 1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && !(lane_in_data[k] && cycle >= lane_aligned_at[k]))
          done = 0;
      if (done)
        return;
      if (cycle > limit)
        fail($sformatf("bench: lanes %b did not start user data in time", mask));
      @(posedge core_clk);
    end
  endtask

  task automatic check_link_status(input string what);
    word_t  value;
    longint from_cycle;
    int     state;
    read_register(ADDRESS_LINK_STATUS, value);
    if (last_response != OKAY)
      return;
    from_cycle = last_accepted;
    for (int k = 0; k < 4; k++) begin
      if (lane_in_data[k] && lane_aligned_at[k] + 12 <= from_cycle && core_reset_rise != NEVER
          && core_reset_rise + 12 <= from_cycle && !value[k])
        fail($sformatf("%s: LINK_STATUS %h shows lane %0d not aligned", what, value, k));
      if (!lane_in_data[k] && lane_unaligned_at[k] + 40 <= from_cycle && value[k])
        fail($sformatf("%s: LINK_STATUS %h shows lane %0d aligned", what, value, k));
      if (branch_state_cycle[k] + 12 <= from_cycle && branch_state[k] == RELEASED && !value[4 + k])
        fail($sformatf("%s: LINK_STATUS %h shows branch %0d not released", what, value, k));
      if (branch_state_cycle[k] + 12 <= from_cycle && branch_state[k] == IDLE && value[4 + k])
        fail($sformatf("%s: LINK_STATUS %h shows branch %0d released", what, value, k));
    end
    if (lmfc_model && lmfc_change + 8 <= from_cycle && !value[8])
      fail($sformatf("%s: LINK_STATUS %h without lmfc_valid", what, value));
    if (!lmfc_model && core_reset_fall + 8 <= from_cycle && value[8])
      fail($sformatf("%s: LINK_STATUS %h with lmfc_valid before any SYSREF", what, value));
    state = core_state_over(last_accepted, last_answered);
    if (state == 1 && !value[9])
      fail($sformatf("%s: LINK_STATUS %h does not show the core in reset", what, value));
    if (state == 0 && value[9])
      fail($sformatf("%s: LINK_STATUS %h shows the core in reset", what, value));
    if (value[31:10] != 0)
      fail($sformatf("%s: LINK_STATUS %h has undefined bits set", what, value));
  endtask

  // LINK_STATUS while lanes must show themselves unaligned: a lane in the
  // mask may be aligned again only once it has written a multiframe start
  // from its given edge on
  int unaligned_checked = 0;

  task automatic check_unaligned(input logic [3:0] mask, input longint since [4], input string what);
    word_t  value;
    longint rise;
    read_register(ADDRESS_LINK_STATUS, value);
    if (last_response != OKAY)
      return;
    for (int k = 0; k < 4; k++)
      if (mask[k] && lane_in_data[k]) begin
        rise = start_written_after(k, since[k]);
        if (last_answered < rise) begin
          unaligned_checked++;
          if (value[k])
            fail($sformatf("%s: LINK_STATUS %h shows lane %0d aligned, but its first multiframe start since edge %0d is written at edge %0d (interface, Register map; design, Lane receiver)",
                           what, value, k, since[k], rise));
        end
      end
  endtask

  // LINK_CTRL written on the pins, with the models taken over at the
  // handshake
  task automatic link_ctrl_direct(input word_t value, input longint drive_edge, output longint accepted);
    int     response;
    longint answered;
    direct_write_start(ADDRESS_LINK_CTRL, value, drive_edge, accepted);
    if (value[2] != scramble_model)
      note_scramble_change(accepted, accepted + 24);
    if (link_enable_model && !value[0])
      drop_branches(4'b1111, accepted + 20, IDLE);
    if (!value[0])
      for (int k = 0; k < 4; k++)
        late_recurring[k] = 0;
    link_enable_model = value[0];
    realign_model = value[1];
    scramble_model = value[2];
    rbd_model = int'(value[12:8]);
    link_change_from = accepted - 2;
    link_change_sure = accepted + 4;
    direct_write_finish(response, answered);
    if (response != OKAY)
      fail($sformatf("AXI write of %h to LINK_CTRL answered %0d, expected OKAY (interface, AXI4-Lite behaviour)", value,
                     response));
  endtask

  // ARRIVAL just after a boundary, against the pins
  task automatic measure_arrival(output logic [4:0] arrival [4], input logic [3:0] mask);
    longint boundary;
    word_t  value;
    real    boundary_time;
    bit     found;
    longint g;
    real    pin;
    real    expected;
    longint low;
    longint high;
    boundary = next_grid_edge(cycle + 1);
    wait_until_cycle(boundary + 6);
    read_register(ADDRESS_ARRIVAL, value);
    if (last_answered >= boundary + MULTIFRAME_CYCLES)
      fail("bench: ARRIVAL read took a whole multiframe");
    boundary_time = edge_time(boundary);
    for (int k = 0; k < 4; k++) begin
      arrival[k] = value[8 * k +: 5];
      if (value[8 * k + 5 +: 3] != 0)
        fail($sformatf("ARRIVAL %h has undefined bits set", value));
      if (!mask[k])
        continue;
      latest_start(k, boundary_time, found, g, pin);
      if (!found)
        continue;
      expected = (boundary_time - pin) / lane_period;
      occupancy_range(k, expected, 2.0 / 3.0, low, high);
      $display("ARRIVAL lane %0d: %0d, start at the pins %0.2f words before the boundary, octet offset %0d", k,
               arrival[k], expected, lane_offset[k]);
      if (arrival[k] != 5'(low) && arrival[k] != 5'(high))
        fail($sformatf("ARRIVAL of lane %0d reads %0d, expected %0d, since its multiframe start arrived %0.2f words before the boundary at octet offset %0d (design, Release and deterministic latency)",
                       k, arrival[k], 5'(high), expected, lane_offset[k]));
    end
  endtask

  // RBD that centres (ARRIVAL + RBD) mod 32 on 8 words
  function automatic int choose_rbd(logic [4:0] arrival [4], logic [3:0] mask);
    int reference;
    int low;
    int high;
    int difference;
    bit first;
    int rbd;
    first = 1;
    reference = 0;
    low = 0;
    high = 0;
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        if (first) begin
          reference = arrival[k];
          first = 0;
        end
        difference = int'(modulo(longint'(arrival[k]) - reference + 16, 32)) - 16;
        if (difference < low)
          low = difference;
        if (difference > high)
          high = difference;
      end
    rbd = int'(modulo(8 - reference - floor_div(low + high, 2), 32));
    return rbd;
  endfunction

  task automatic check_rbd_rule(logic [4:0] arrival [4], logic [3:0] mask, int rbd);
    longint occupancy;
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        occupancy = modulo(longint'(arrival[k]) + rbd, 32);
        if (occupancy < 3 || occupancy > 12)
          fail($sformatf("bench: lane skew too large, (ARRIVAL + RBD) mod 32 = %0d for lane %0d", occupancy, k));
      end
  endtask

  task automatic wait_released(input logic [3:0] mask, input longint timeout);
    longint limit;
    bit     done;
    limit = cycle + timeout;
    forever begin
      done = 1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && !(branch_state[k] == RELEASED && !branch_expect_first[k]))
          done = 0;
      if (done)
        return;
      if (cycle > limit)
        fail($sformatf("branches %b not released within %0d cycles (states %0d %0d %0d %0d)", mask, timeout,
                       branch_state[0], branch_state[1], branch_state[2], branch_state[3]));
      @(posedge core_clk);
    end
  endtask

  // Settings that a core reset clears, written again
  task automatic write_static_settings();
    for (int k = 0; k < 4; k++) begin
      write_register(tx_delay_address(k), tx_delay_wanted[k]);
      if (last_response == OKAY)
        tx_delay_model[k] = tx_delay_wanted[k];
      write_register(nco_step_address(k), nco_step_wanted[k]);
      if (last_response == OKAY)
        nco_step_model[k] = nco_step_wanted[k];
    end
  endtask

  int          tx_delay_wanted [4];
  logic [31:0] nco_step_wanted [4];
  int          active_set [4];
  int          rbd_chosen = -1;

  // Sets loaded and switched in
  task automatic load_sets(input logic [3:0] mask, input int count);
    set_t content;
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        for (int s = 1; s <= count; s++) begin
          content = random_set(random_range(0, 2));
          write_set(k, s, content, 0);
        end
      end
  endtask

  task automatic switch_and_wait(input int k, input int set_number);
    request_switch(k, set_number, 1);
    wait_switch_done(k, set_number);
    active_set[k] = set_number;
  endtask

  // From aligned lanes to released branches
  task automatic release_link(input logic [3:0] estimates, input bit scramble, input bit choose);
    logic [4:0] arrival [4];
    int         n;
    measure_arrival(arrival, 4'b1111);
    if (choose || rbd_chosen < 0)
      rbd_chosen = choose_rbd(arrival, 4'b1111);
    check_rbd_rule(arrival, 4'b1111, rbd_chosen);
    n = current_epoch();
    for (int k = 0; k < 4; k++)
      if (lane_pattern[k] == PATTERN_SCENARIO)
        lane_delta[k] = predicted_delta(k, n, rbd_chosen) - epoch_shift(n);
    set_tx_enable(estimates);
    set_link(1, rbd_chosen, scramble, 0);
  endtask

  // Whole start: resets, settings, SYSREF, lanes, sets, release
  task automatic bring_up(input logic [3:0] estimates, input int sets, input bit scramble);
    write_static_settings();
    set_irq_enable(32'h8001FFFF);
    send_sysref(next_grid_edge(cycle + 30));
    load_sets(4'b1111, sets);
    for (int k = 0; k < 4; k++)
      if (sets > 0)
        switch_and_wait(k, 1);
    if (scramble) begin
      write_register(ADDRESS_LINK_CTRL, 32'h0000_0004);
      if (!scramble_model)
        note_scramble_change(last_accepted, last_answered + 24);
      scramble_model = 1;
    end
    wait_lanes_aligned(4'b1111, 4000);
    check_link_status("aligned lanes");
    release_link(estimates, scramble, 1);
    wait_released(4'b1111, 800);
    check_link_status("released branches");
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_reset_values(input string what, input bit after_cfg_reset);
    word_t value;
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    read_register(ADDRESS_CONFIG, value);
    if (value[3:0] < 3 || value[3:0] > 6 || value[7:4] != 4 || value[31:8] != 0)
      fail($sformatf("%s: CONFIG reads %h (interface, Register map)", what, value));
    k_count = int'(value[3:0]);
    expect_register(ADDRESS_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": LINK_CTRL"});
    expect_register(ADDRESS_TX_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": TX_CTRL"});
    expect_register(ADDRESS_LMS_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": LMS_CTRL"});
    expect_register(ADDRESS_LMS_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": LMS_STATUS"});
    expect_register(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ": ERROR"});
    if (after_cfg_reset)
      expect_register(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
    for (int k = 0; k < 4; k++) begin
      expect_register(tx_delay_address(k), 32'd2, 32'hFFFF_FFFF, {what, ": TX_DELAY"});
      expect_register(nco_step_address(k), 32'd0, 32'hFFFF_FFFF, {what, ": NCO_STEP"});
      expect_register(branch_address(k, OFFSET_COEF_CTRL), 32'd0, 32'h0000_000F, {what, ": COEF_CTRL"});
    end
    check_link_status(what);
  endtask

  // TX delay line word against the samples, allowing a write in flight
  task automatic check_tx_word(input int k, input int address);
    word_t  value;
    int     n;
    longint index_old;
    longint index_new;
    longint latest;
    n = current_epoch();
    read_register(branch_address(k, 16'(4 * address)), value);
    if (verbose)
      $display("%0d: TX delay line read of branch %0d word %0d, accepted %0d", cycle, k, address, last_accepted);
    if (last_response != OKAY || n < 0)
      return;
    latest = tx_latest_index(k, n, last_accepted - 8);
    index_old = latest - modulo(latest - address, 256);
    latest = tx_latest_index(k, n, last_answered + 2);
    index_new = latest - modulo(latest - address, 256);
    if (index_old < 0 || epoch_s[n] + 40 > last_accepted)
      return;
    if (value != tx_value(k, n, index_old) && value != tx_value(k, n, index_new)
        && !overwrite_in_flight(k, n, index_old, value, last_answered)
        && !overwrite_in_flight(k, n, index_new, value, last_answered))
      fail($sformatf("TX delay line word %0d of branch %0d reads %h, expected TX sample %0d (%h) (design, TX sample numbering)",
                     address, k, value, index_old, tx_value(k, n, index_old)));
  endtask

  function automatic longint tx_latest_index(int k, int n, longint edge_index);
    for (longint e = edge_index; e > edge_index - 12; e--)
      if (e >= epoch_s[n] && (tx_valid_at(k, e) || tx_extra_at(k, n, e)))
        return tx_index(k, n, e);
    return -1;
  endfunction

  // Position 31 may still hold the sample that a later valid overwrites
  function automatic bit overwrite_in_flight(int k, int n, longint index, word_t value, longint answered);
    longint key;
    key = override_key(k, n, index);
    return tx_overwritten.exists(key) && tx_overwritten[key] == value && answered <= tx_overwrite_edge[key] + 24;
  endfunction

  task automatic check_coef_word(input int k, input int address);
    word_t value;
    read_register(branch_address(k, OFFSET_COEF + 16'(4 * address)), value);
    if (last_response != OKAY || !coef_known[k][address])
      return;
    if (coef_either[k][address]) begin
      if (value != coef_shadow[k][address] && value != coef_alternative[k][address])
        fail($sformatf("coefficient word %0d of branch %0d reads %h, expected %h or %h", address, k, value,
                       coef_shadow[k][address], coef_alternative[k][address]));
      coef_shadow[k][address] = value;
      coef_either[k][address] = 0;
    end else if (value != coef_shadow[k][address])
      fail($sformatf("coefficient word %0d of branch %0d reads %h, expected %h (an access to another word or a reset changed it)",
                     address, k, value, coef_shadow[k][address]));
  endtask

  // Random reads that never disturb the run
  bit background_on = 0;

  task automatic background_reads(input longint until_cycle);
    int    choice;
    int    k;
    word_t value;
    while (cycle < until_cycle && background_on) begin
      choice = random_range(0, 9);
      k = random_range(0, 3);
      case (choice)
        0, 1, 2: check_coef_word(k, random_range(0, 255));
        3, 4: check_tx_word(k, random_range(0, 255));
        5: expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        6: expect_register(nco_step_address(k), nco_step_model[k], 32'hFFFF_FFFF, "NCO_STEP");
        7: expect_register(tx_delay_address(k), tx_delay_model[k], 32'hFFFF_FFFF, "TX_DELAY");
        8: read_register(branch_address(k, 16'h1010 + 16'(4 * random_range(0, 1019))), value);
        default: read_register(ADDRESS_LINK_STATUS, value);
      endcase
      if (choice == 8 && last_response == OKAY && value != 0)
        fail($sformatf("reserved branch register reads %h, expected 0 (interface, Branch windows)", value));
    end
  endtask

  task automatic periodic_sysref(input longint until_cycle, input int every);
    longint next;
    while (cycle < until_cycle - every) begin
      next = next_grid_edge(cycle + every);
      send_sysref(next);
    end
  endtask

  // ==========================================================================
  // Run plan
  // ==========================================================================

  // Lane clock phase and multiframe position from its arrival before the
  // LMFC boundary, in words
  task automatic plan_lane(input int k, input real arrival, input int offset);
    real    boundary;
    real    capture;
    longint last_word;
    boundary = edge_time(grid_s);
    capture = boundary - arrival * lane_period;
    last_word = longint'($floor((capture - 5.0) / lane_period));
    lane_origin[k] = capture - real'(last_word) * lane_period;
    lane_offset[k] = offset;
    lane_next_offset[k] = offset;
    lane_base[k] = last_word - ((offset > 0) ? 1 : 0);
  endtask

  // Arrivals in eighths of a core cycle: a base and a skew of 0 to 6 words
  bit lane_edges_apart = 0;

  task automatic plan_lanes(input bit random_offsets);
    int  base_eighths;
    int  skew_eighths;
    real arrival;
    base_eighths = random_range(0, 32 * 36 - 1);
    for (int k = 0; k < 4; k++) begin
      skew_eighths = random_range(0, 6 * 36);
      arrival = real'(base_eighths + skew_eighths) / 36.0 + 4.0;
      // Whole words and 1/18 put every lane edge a quarter core period
      // away from the core edges
      if (lane_edges_apart)
        arrival = $floor(arrival) + 1.0 / 18.0;
      plan_lane(k, arrival, random_offsets ? random_range(0, 3) : 0);
      lane_delay[k] = random_real(2.05, 13.95);
    end
  endtask

  task automatic init_state();
    for (int k = 0; k < 4; k++) begin
      lane_rst_n[k] = 1'b0;
      lane_data[k] = '0;
      lane_charisk[k] = '0;
      lane_valid[k] = 1'b0;
      txref_data[k] = '0;
      txref_valid[k] = 1'b0;
      lane_drift[k] = 0.0;
      lane_drift_request[k] = 0.0;
      lane_mode[k] = SEND_SYNC;
      lane_sync_count[k] = 100;
      lane_restart_request[k] = 0;
      lane_hold[k] = 0;
      lane_history[k] = '0;
      lane_last_octet[k] = '0;
      lane_last_was_f[k] = 0;
      lane_unknown_history[k] = '1;
      lane_last_unknown[k] = 1;
      lane_link[k] = 0;
      lane_link_good[k] = 0;
      lane_link_first[k] = NEVER;
      lane_in_data[k] = 0;
      lane_aligned_at[k] = NEVER;
      lane_unaligned_at[k] = 0;
      lane_ready_word[k] = NEVER;
      lane_reset_fall[k] = 0;
      lane_reset_rise[k] = NEVER;
      lane_pattern[k] = PATTERN_RANDOM;
      lane_delta[k] = 0;
      for (int n = 0; n < 4; n++)
        lane_frame_octet[k][n] = CONTROL_K;
      lane_frame_flag[k] = 4'b1111;
      tx_source_on[k] = 1;
      tx_extra_on[k] = 0;
      tx_extra_from[k] = 0;
      frame_replaced_clear(k);
      tx_phase[k] = random_range(0, 8);
      tx_pattern[k] = REFERENCE_RANDOM;
      tx_delay_model[k] = 2;
      nco_step_model[k] = '0;
      tx_delay_wanted[k] = random_range(2, 40);
      nco_step_wanted[k] = random32() | 32'h0000_1000;
      active_set[k] = 0;
      branch_state[k] = IDLE;
      branch_state_cycle[k] = 0;
      branch_expect_first[k] = 0;
      last_output_cycle[k] = -1;
      output_hold_known[k] = 0;
      late_recurring[k] = 0;
      delivered[k] = 0;
      data_checked[k] = 0;
      data_unknown[k] = 0;
      missing_checked[k] = 0;
      releases_seen[k] = 0;
      reset_bank_history(k);
      for (int w = 0; w < 256; w++) begin
        coef_shadow[k][w] = '0;
        coef_known[k][w] = 0;
        coef_either[k][w] = 0;
      end
      for (int n = 0; n < RING; n++)
        frame_tag[k][n] = -1;
      for (int n = 0; n < OUTPUT_RING; n++)
        output_tag[k][n] = -1;
    end
    lane_scramble = 0;
  endtask

  // Resets from time zero, each released at its minimum length
  task automatic initial_resets();
    fork
      begin
        wait_until_cycle(14);
        #(random_real(0.3, 2.0 * period - 0.3));
        cfg_rst_n = 1'b1;
        cfg_reset_rise = cycle;
      end
      begin
        wait_until_cycle(23);
        #(random_real(0.3, period - 0.3));
        core_rst_n = 1'b1;
        core_reset_rise = cycle;
      end
      begin
        while (lane_word[0] < 7)
          @(posedge core_clk);
        #(random_real(0.3, 10.0));
        lane_rst_n[0] = 1'b1;
        lane_reset_rise[0] = cycle;
        lane_ready_word[0] = lane_word[0] + 4;
      end
      begin
        while (lane_word[1] < 7)
          @(posedge core_clk);
        #(random_real(0.3, 10.0));
        lane_rst_n[1] = 1'b1;
        lane_reset_rise[1] = cycle;
        lane_ready_word[1] = lane_word[1] + 4;
      end
      begin
        while (lane_word[2] < 7)
          @(posedge core_clk);
        #(random_real(0.3, 10.0));
        lane_rst_n[2] = 1'b1;
        lane_reset_rise[2] = cycle;
        lane_ready_word[2] = lane_word[2] + 4;
      end
      begin
        while (lane_word[3] < 7)
          @(posedge core_clk);
        #(random_real(0.3, 10.0));
        lane_rst_n[3] = 1'b1;
        lane_reset_rise[3] = cycle;
        lane_ready_word[3] = lane_word[3] + 4;
      end
    join
  endtask

  // ==========================================================================
  // Test files
  // ==========================================================================

  // Scenario tables and figures of tests/cases/pim_scenario.txt
  longint scenario_power [16];
  word_t  scenario_set [16][13];
  int     scenario_updates = 0;

  task automatic read_table(input string name, output word_t table_words [256]);
    int    fd;
    string line;
    int    count;
    word_t value;
    fd = $fopen(name, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", name));
    count = 0;
    while (!$feof(fd) && count < 256) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 8 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        table_words[count] = value;
        count++;
      end
    end
    $fclose(fd);
    if (count != 256)
      fail($sformatf("%s holds %0d words, expected 256", name, count));
  endtask

  task automatic read_scenario();
    int     fd;
    string  line;
    int     n;
    longint power;
    word_t  w [13];
    read_table("tests/cases/pim_scenario_tx.hex", scenario_tx);
    read_table("tests/cases/pim_scenario_rx.hex", scenario_rx);
    fd = $fopen("tests/cases/pim_scenario.txt", "r");
    if (fd == 0)
      fail("cannot open tests/cases/pim_scenario.txt");
    scenario_updates = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if ($sscanf(line, "residual_power_%d = %d", n, power) == 2 && n < 16)
        scenario_power[n] = power;
      if ($sscanf(line, "set_after_update_%d = %h %h %h %h %h %h %h %h %h %h %h %h %h", n,
                  w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7], w[8], w[9], w[10], w[11], w[12]) == 14 && n < 16) begin
        for (int m = 0; m < 13; m++)
          scenario_set[n][m] = w[m];
        if (n > scenario_updates)
          scenario_updates = n;
      end
    end
    $fclose(fd);
    if (scenario_updates < 4)
      fail("tests/cases/pim_scenario.txt holds fewer than four updates");
  endtask

  // Model self-check against the reference model's vectors
  task automatic check_model_vectors();
    int    fd;
    string line;
    word_t field [32];
    set_t  content;
    complex_t z;
    int    count;
    string name;
    int    fields;
    name = $sformatf("tests/cases/estimate_k%0d.hex", k_count);
    fd = $fopen(name, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", name));
    count = 0;
    fields = 3 * k_count + 8;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 8 || line.substr(0, 1) == "//")
        continue;
      for (int f = 0; f < fields; f++)
        void'($sscanf(line.substr(9 * f, 9 * f + 7), "%h", field[f]));
      for (int w = 0; w < 32; w++)
        content[w] = '0;
      for (int k = 0; k < k_count; k++) begin
        content[k] = field[3 + k];
        content[8 + k] = field[3 + k_count + k];
        content[16 + k] = field[3 + 2 * k_count + k];
      end
      content[24] = field[3 + 3 * k_count];
      z = estimate(field[0], field[1], field[2], content, k_count);
      if (corrected(field[3 * k_count + 4], z) != field[3 * k_count + 7] || 32'(z.i) != field[3 * k_count + 5]
          || 32'(z.q) != field[3 * k_count + 6])
        fail($sformatf("bench model differs from %s at case %0d", name, count));
      count++;
    end
    $fclose(fd);
    if (count < 100)
      fail($sformatf("%s holds only %0d cases", name, count));
  endtask

  // PHY word stream and user frames of a lane case
  task automatic read_lane_case(input int k, input string name, input int offset);
    int          fd;
    string       line;
    logic [31:0] data;
    logic [3:0]  charisk;
    int          valid;
    int          state;
    int          previous_state;
    int          count;
    int          link;
    int          frame;
    int          user;
    int          start;
    fd = $fopen({"tests/cases/lane_", name, "_phy.hex"}, "r");
    if (fd == 0)
      fail($sformatf("cannot open tests/cases/lane_%s_phy.hex", name));
    count = 0;
    previous_state = 0;
    replay_r_word[k] = -1;
    while (!$feof(fd) && count < 1024) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 8 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h %h", data, charisk, valid, state) == 4) begin
        replay_word[k][count] = {charisk, data};
        replay_valid_store[k][count] = (valid != 0);
        if (state == 1 && previous_state == 0 && replay_r_word[k] < 0)
          replay_r_word[k] = count;
        previous_state = state;
        count++;
      end
    end
    $fclose(fd);
    replay_length[k] = count;
    replay_offset[k] = offset;
    fd = $fopen({"tests/cases/lane_", name, "_frames.hex"}, "r");
    if (fd == 0)
      fail($sformatf("cannot open tests/cases/lane_%s_frames.hex", name));
    count = 0;
    while (!$feof(fd) && count < 512) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 8 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h", link, frame, user, start, valid, data) == 6 && link == 0) begin
        replay_frame_user[k][frame] = (user != 0);
        replay_frame_valid[k][frame] = (valid != 0);
        replay_sample[k][frame] = data;
        if (frame + 1 > count)
          count = frame + 1;
      end
    end
    $fclose(fd);
    replay_frames[k] = count;
    if (replay_r_word[k] < 0 || count <= 128)
      fail($sformatf("lane case %s: no alignment found", name));
  endtask

  // Replay a lane case so that its /R/ falls on the lane's multiframe grid
  task automatic start_replay(input int k);
    longint target;
    target = lane_word[k] + 40;
    target = target + modulo(lane_base[k] - target, 32);
    replay_start[k] = target - replay_r_word[k];
    lane_mode[k] = SEND_REPLAY;
  endtask

  // ==========================================================================
  // LMS support
  // ==========================================================================

  // True set of the synthetic PIM for a K other than the scenario's
  function automatic set_t scenario_true_set();
    set_t content;
    for (int w = 0; w < 32; w++)
      content[w] = '0;
    for (int k = 0; k < k_count; k++) begin
      content[k] = 32'(k * (24000 / k_count));
      content[8 + k] = {16'(3000 >> k), 16'(-(1500 >> k))};
      content[16 + k] = {16'(300 >> k), 16'(150 >> k)};
    end
    content[24] = {16'd4000, -16'sd2000};
    return content;
  endfunction

  // Periodic RX table of the synthetic PIM when K is not the scenario's 4
  task automatic make_own_scenario();
    set_t        truth;
    complex_t    z;
    complex_t    rx;
    logic [63:0] h;
    for (int i = 0; i < 256; i++) begin
      h = hash3(64'(seed), 64'h5343, 64'(i));
      scenario_tx[i] = {16'(2100 * (2 * int'(h[2:0]) - 7)), 16'(2100 * (2 * int'(h[5:3]) - 7))};
    end
    truth = scenario_true_set();
    for (int j = 0; j < 256; j++) begin
      z = estimate(scenario_tx[modulo(j - 8 - 4, 256)], scenario_tx[modulo(j - 9 - 4, 256)],
                   32'(j - 8) * 32'h2a000000, truth, k_count);
      h = hash3(64'(seed), 64'h4E4F, 64'(j));
      rx.i = sat16(z.i + longint'($signed(h[3:0])));
      rx.q = sat16(z.q + longint'($signed(h[7:4])));
      scenario_rx[j] = join_word(rx);
    end
  endtask

  // Step size for the own scenario: the largest whose model residual falls at
  // every update
  function automatic int choose_mu(set_t start, int updates);
    set_t   current;
    set_t   next;
    longint power;
    longint previous;
    bit     falls;
    for (int mu = 14; mu <= 30; mu++) begin
      current = start;
      previous = -1;
      falls = 1;
      for (int u = 0; u <= updates; u++) begin
        scenario_update_model(current, mu, next, power);
        if (previous >= 0 && power >= previous)
          falls = 0;
        previous = power;
        current = next;
      end
      if (falls)
        return mu;
    end
    return 30;
  endfunction

  function automatic void scenario_update_model(input set_t source, input int mu, output set_t written,
                                                output longint power);
    word_t    references [256];
    word_t    residuals [256];
    complex_t z;
    complex_t r;
    longint   j0;
    j0 = 1000;
    power = 0;
    for (int e = 0; e < 256; e++) begin
      references[e] = scenario_tx[modulo(j0 + e - 8 - 4, 256)];
      z = estimate(references[e], scenario_tx[modulo(j0 + e - 9 - 4, 256)], 32'(j0 + e - 8) * 32'h2a000000,
                   source, k_count);
      residuals[e] = corrected(scenario_rx[modulo(j0 + e, 256)], z);
      r = split_word(residuals[e]);
      power += r.i * r.i + r.q * r.q;
    end
    written = lms_update(references, residuals, 32'(j0 - 8) * 32'h2a000000, scenario_tx[modulo(j0 - 9 - 4, 256)],
                         source, 32'h2a000000, mu, k_count);
  endfunction

  // Capture and update of a branch on the periodic scenario, from the model
  task automatic scenario_update(input int k, input set_t source, input int mu, output set_t written,
                                 output longint power);
    word_t    references [256];
    word_t    residuals [256];
    complex_t z;
    complex_t r;
    longint   j0;
    int       d;
    j0 = 1000;
    d = tx_delay_model[k];
    power = 0;
    for (int e = 0; e < 256; e++) begin
      references[e] = scenario_tx[modulo(j0 + e - 8 - d, 256)];
      z = estimate(references[e], scenario_tx[modulo(j0 + e - 9 - d, 256)],
                   32'(j0 + e - 8) * nco_step_model[k], source, k_count);
      residuals[e] = corrected(scenario_rx[modulo(j0 + e, 256)], z);
      r = split_word(residuals[e]);
      power += r.i * r.i + r.q * r.q;
    end
    written = lms_update(references, residuals, 32'(j0 - 8) * nco_step_model[k],
                         scenario_tx[modulo(j0 - 9 - d, 256)], source, nco_step_model[k], mu, k_count);
  endtask

  // Residual power of 256 strobes from the pins
  function automatic longint pin_power(int k, longint first_absolute);
    longint   power;
    complex_t r;
    longint   slot;
    power = 0;
    for (int e = 0; e < 256; e++) begin
      slot = modulo(first_absolute + e, OUTPUT_RING);
      if (output_tag[k][slot] != first_absolute + e || !output_valid_record[k][slot])
        return -1;
      r = split_word(output_word[k][slot]);
      power += r.i * r.i + r.q * r.q;
    end
    return power;
  endfunction

  // First strobe of a capture from its latched phase
  function automatic longint capture_first_strobe(int k, int n, logic [31:0] phase, longint from_strobe,
                                                  longint to_strobe);
    for (longint j = from_strobe; j <= to_strobe; j++)
      if (32'(j - PIPELINE_STROBES) * nco_step_model[k] == phase)
        return j;
    return -1;
  endfunction

  longint lms_first_strobe;
  longint lms_start_strobe;
  longint lms_done_cycle;

  // Cycles of an update from the strobe edge of the capture's last entry to
  // the rise of cfg_irq, with no AXI access on the branch's port, and from
  // the start to done with the capture
  int lms_mu_now = 21;

  function automatic longint lms_update_cycles();
    return 15492 * k_count + 9539 + (2 * k_count + 1) * lms_mu_now;
  endfunction

  function automatic longint lms_expected_cycles();
    return 1150 + lms_update_cycles();
  endfunction

  // First rise of cfg_irq after an LMS start
  int     irq_watch_generation = 0;
  longint lms_irq_rise = -1;
  longint lms_duration = -1;
  int     lms_durations_measured = 0;

  task automatic watch_irq_rise(input int generation);
    wait_cycles(100);
    while (!cfg_irq && generation == irq_watch_generation)
      @(posedge core_clk);
    if (generation == irq_watch_generation)
      lms_irq_rise = cycle;
  endtask

  // Each AXI access to the branch's port may delay one updater access by a
  // port access of 8 cycles, so we allow that much per access. cfg_irq can
  // only rise at a cfg edge, which leaves one core cycle either way.
  task automatic check_lms_duration(input int k, input int n, input bit measurable, input int accesses);
    longint expected;
    lms_duration = -1;
    if (!measurable || lms_irq_rise < 0)
      return;
    lms_duration = lms_irq_rise - strobe_edge(epoch_s[n], lms_first_strobe + 255);
    if (lms_duration <= 0)
      return;
    expected = lms_update_cycles();
    lms_durations_measured++;
    $display("LMS update: cfg_irq %0d cycles after the capture's last strobe, %0d specified, %0d AXI accesses on the port",
             lms_duration, expected, accesses);
    if (lms_duration < expected - 1 || lms_duration > expected + 1 + 8 * accesses)
      fail($sformatf("LMS update of branch %0d took %0d cycles from the capture's last strobe to cfg_irq at K = %0d and mu = %0d, expected %0d (%0d AXI accesses on its port; design, LMS updater)",
                     k, lms_duration, k_count, lms_mu_now, expected, accesses));
  endtask

  // Poll LMS_STATUS, sparsely while the update cannot be near its end
  task automatic wait_lms_end(input longint started, input bit rejected_expected, output word_t value);
    int polls;
    longint fine_from;
    fine_from = rejected_expected ? started : started + (lms_expected_cycles() * 9) / 10;
    polls = 0;
    forever begin
      if (cycle < fine_from)
        wait_cycles(1000);
      read_register(ADDRESS_LMS_STATUS, value);
      if (value[31:3] != 0)
        fail($sformatf("LMS_STATUS %h has undefined bits set", value));
      if (value[1] || value[2])
        break;
      if (!value[0])
        fail($sformatf("LMS_STATUS %h: not busy and not done during an update", value));
      polls++;
      if (cycle > started + 2 * lms_expected_cycles())
        fail($sformatf("LMS update not done after %0d cycles (design, LMS updater)", cycle - started));
    end
  endtask

  // One LMS update: start, wait for done, check the target set and the
  // capture registers
  bit lms_aborted = 0;
  longint lms_arm_delay = 0;

  task automatic run_lms(input int k, input int target, input int mu, input set_t expected_target,
                         input bit expected_known, input bit expect_rejected, input bit want_half_turn = 0);
    word_t  value;
    longint accepted;
    int     n;
    int     entry;
    bit     measurable;
    int     accesses;
    n = current_epoch();
    lms_done_allowed = 1;
    irq_quiet_until = NEVER;
    lms_mu_now = mu;
    measurable = irq_enable_model[31] && ((error_allowed & irq_enable_model[16:0]) == 0);
    accesses = branch_accesses[k];
    irq_watch_generation++;
    lms_irq_rise = -1;
    fork
      watch_irq_rise(irq_watch_generation);
    join_none
    write_register(ADDRESS_LMS_CTRL, {1'b1, 17'd0, 6'(mu), 1'b0, 3'(target), 2'd0, 2'(k)});
    if (last_response != OKAY)
      fail("LMS_CTRL start refused");
    accepted = last_accepted;
    last_lms_accepted = accepted;
    lms_start_strobe = strobe_at_or_after(n, accepted);

    // The switch to the target set may come from the start on; done bounds it
    entry = bank_count[k];
    if (!expect_rejected)
      push_bank(k, expected_target, expected_known, accepted - 2, NEVER, 0);

    // A directed capture that missed its phase is given up by the caller
    lms_aborted = 0;
    if (want_half_turn) begin
      value = 0;
      while (!value[2]) begin
        wait_cycles(100);
        read_register(branch_address(k, OFFSET_CAPTURE_CTRL), value);
      end
      read_register(branch_address(k, OFFSET_CAPTURE_PHASE), value);
      if (value != 32'h8000_0000) begin
        $display("directed capture at %0.1f degrees, tried again", real'(value) * 360.0 / 4294967296.0);
        lms_aborted = 1;
        return;
      end
    end

    wait_lms_end(accepted, expect_rejected, value);
    lms_done_cycle = last_answered;
    accesses = branch_accesses[k] - accesses;
    measurable &= irq_enable_model[31] && ((error_allowed & irq_enable_model[16:0]) == 0);
    if (expect_rejected) begin
      if (!value[2] || value[1])
        fail($sformatf("LMS_STATUS %h, expected rejected (design, LMS updater)", value));
      lms_done_allowed = 0;
      clear_lms_status(32'h4, "rejected");
      irq_quiet_until = cycle + 6;
      expect_register(ADDRESS_LMS_STATUS, 32'h0, 32'h7, "LMS_STATUS after clearing rejected");
      return;
    end
    if (value[2])
      fail($sformatf("LMS_STATUS %h: update rejected (design, LMS updater)", value));
    if (value[0])
      fail($sformatf("LMS_STATUS %h: busy with done (design, LMS updater)", value));
    lms_done_sure = 1;
    irq_quiet_until = cycle + 2;
    for (int m = 0; m < bank_count[k]; m++)
      if (bank_sure[k][m] == NEVER && !bank_optional[k][m])
        bank_sure[k][m] = lms_done_cycle + 60;

    // Capture registers
    read_register(branch_address(k, OFFSET_CAPTURE_CTRL), value);
    if (value[2:0] != 3'b100 || value[3] || value[4] || value[10:8] != 3'(active_set[k]))
      fail($sformatf("CAPTURE_CTRL of branch %0d reads %h after an update from set %0d (interface, Branch windows)",
                     k, value, active_set[k]));
    read_register(branch_address(k, OFFSET_CAPTURE_PHASE), value);
    lms_first_strobe = capture_first_strobe(k, n, value, lms_start_strobe, lms_start_strobe + 12);
    if (lms_first_strobe < 0)
      fail($sformatf("CAPTURE_PHASE %h of branch %0d matches no strobe after the start (design, Capture buffer)", value, k));
    check_lms_duration(k, n, measurable, accesses);
    read_register(branch_address(k, OFFSET_CAPTURE_PREVIOUS), value);
    if (value != tx_value(k, n, lms_first_strobe - PIPELINE_STROBES - tx_delay_model[k] - 1))
      fail($sformatf("CAPTURE_PREVIOUS %h, expected TX sample %0d (design, Capture buffer)", value,
                     lms_first_strobe - PIPELINE_STROBES - tx_delay_model[k] - 1));

    // Target set in the SRAM: the words in use, thresholds copied whole
    for (int w = 0; w < 32; w++) begin
      read_register(branch_address(k, OFFSET_COEF + 16'(4 * (32 * target + w))), value);
      if (lms_written_word(w, k_count)) begin
        if (expected_known && value != expected_target[w])
          fail($sformatf("LMS wrote %h to word %0d of set %0d, expected %h (design, LMS updater)", value, w, target,
                         expected_target[w]));
        coef_shadow[k][32 * target + w] = value;
        coef_known[k][32 * target + w] = 1;
        coef_either[k][32 * target + w] = 0;
      end else if (coef_known[k][32 * target + w] && value != coef_shadow[k][32 * target + w])
        fail($sformatf("LMS changed unused word %0d of set %0d to %h", w, target, value));
    end
    wait_switch_done(k, target);
    active_set[k] = target;

    // Writing 0 leaves done, writing 1 clears it
    write_register(ADDRESS_LMS_STATUS, 32'h0);
    expect_register(ADDRESS_LMS_STATUS, 32'h2, 32'h7, "LMS_STATUS after writing 0");
    lms_done_allowed = 1;
    lms_done_sure = 0;
    irq_quiet_until = NEVER;
    clear_lms_status(32'h2, "done");
    lms_done_allowed = 0;
    irq_quiet_until = cycle + 6;
    expect_register(ADDRESS_LMS_STATUS, 32'h0, 32'h7, "LMS_STATUS after clearing done");
  endtask

  // W1C of LMS_STATUS, read back one cfg cycle after the write
  task automatic clear_lms_status(input word_t bits, input string what);
    word_t  value;
    longint write_accepted;
    longint read_accepted;
    write_then_read(ADDRESS_LMS_STATUS, bits, value, write_accepted, read_accepted);
    if ((value & bits) != 0)
      fail($sformatf("LMS_STATUS reads %h in a read accepted %0d core cycles after the write that clears %s (interface, AXI4-Lite behaviour and Register map)",
                     value, read_accepted - write_accepted, what));
  endtask

  function automatic longint strobe_at_or_after(int n, longint edge_index);
    longint strobe;
    for (longint e = edge_index; e < edge_index + 10; e++) begin
      strobe = strobe_at(epoch_s[n], e);
      if (strobe > 0)
        return strobe;
    end
    return 0;
  endfunction

  // Capture entries read over the bus against the pins and the TX samples
  task automatic check_capture_entries(input int k, input longint first_strobe, input int count);
    word_t  value;
    int     n;
    int     e;
    longint absolute;
    longint slot;
    n = current_epoch();
    for (int m = 0; m < count; m++) begin
      e = (count >= 256) ? m : random_range(0, 255);
      read_register(branch_address(k, OFFSET_CAPTURE + 16'(8 * e)), value);
      if (value != tx_value(k, n, first_strobe + e - PIPELINE_STROBES - tx_delay_model[k]))
        fail($sformatf("capture entry %0d reference %h, expected TX sample %0d (design, Capture buffer)", e, value,
                       first_strobe + e - PIPELINE_STROBES - tx_delay_model[k]));
      read_register(branch_address(k, OFFSET_CAPTURE + 16'(8 * e + 4)), value);
      absolute = first_strobe + e + epoch_shift(n);
      slot = modulo(absolute, OUTPUT_RING);
      if (output_tag[k][slot] == absolute && value != output_word[k][slot])
        fail($sformatf("capture entry %0d residual %h, the pins gave %h at strobe %0d (design, Capture buffer)", e, value,
                       output_word[k][slot], first_strobe + e));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_checks();
    wait_until_cycle(8);
    output_checks_on = 1;
    wait_until_cycle(12);
    axi_checks_on = 1;
  endtask

  task automatic common_start(input bit random_offsets);
    plan_lanes(random_offsets);
    clocks_running = 1;
    fork
      initial_resets();
      start_checks();
    join
    wait_until_cycle(40);
    check_reset_values("after the power-on reset", 1);
  endtask

  // Sustained traffic on all four branches
  task automatic test_workload();
    longint end_cycle;
    bit     scramble;
    scramble = random_range(0, 1);
    lane_scramble = scramble;
    common_start(1);
    check_model_vectors();
    bring_up(4'b1111, 3, scramble);
    end_cycle = cycle + workload_cycles;
    background_on = 1;
    fork
      background_reads(end_cycle);
      periodic_sysref(end_cycle, 1100);
      begin
        for (int round = 0; round < 3; round++) begin
          wait_cycles(workload_cycles / 4);
          for (int k = 0; k < 4; k++)
            switch_and_wait(k, 1 + (active_set[k] % 3));
        end
      end
    join
    background_on = 0;
    wait_cycles(100);
    for (int k = 0; k < 4; k++) begin
      if (branch_state[k] != RELEASED)
        fail($sformatf("branch %0d dropped out of release during the workload", k));
      $display("branch %0d: %0d samples delivered, %0d compared bit-exactly, %0d without a known reference",
               k, delivered[k], data_checked[k], data_unknown[k]);
      if (data_checked[k] < delivered[k] - 40)
        fail($sformatf("branch %0d: only %0d of %0d samples compared", k, data_checked[k], delivered[k]));
    end
    check_link_status("end of the workload");
    check_errors("end of the workload");
    $display("FIGURE sample_interval_cycles %0d", shortest_interval);
  endtask

  // Restart sets
  // Every lane clock of set s has its phase in slice s of the lane period, and
  // the widest lane skew steps from 0 to 6 words over the sets. The starts of
  // a set differ only by a drift of less than a quarter of a slice.
  int     set_base;
  int     set_whole [4];
  real    set_slice_position [4];
  real    start_phase [4];

  function automatic real real_modulo(real value, real divisor);
    return value - divisor * $floor(value / divisor);
  endfunction

  task automatic draw_restart_set(input int s);
    int widest;
    widest = (6 * s + (restart_sets - 1) / 2) / (restart_sets - 1);
    set_base = random_range(5, 36);
    for (int k = 0; k < 4; k++) begin
      set_whole[k] = random_range(0, widest);
      set_slice_position[k] = random_real(0.0, 0.75);
    end
    set_whole[s % 4] = 0;
    set_whole[(s + 2) % 4] = widest;
  endtask

  // Lane phases of one start, as fractions of the lane period after an LMFC
  // boundary. A lane six words out copies the latest lane's phase, so that
  // the skew never exceeds six words.
  task automatic draw_start_phases(input int s);
    int latest;
    latest = -1;
    for (int k = 0; k < 4; k++) begin
      start_phase[k] = (real'(s) + set_slice_position[k] + random_real(0.0, 0.25)) / real'(restart_sets);
      if (set_whole[k] == 0 && (latest < 0 || start_phase[k] > start_phase[latest]))
        latest = k;
    end
    for (int k = 0; k < 4; k++)
      if (set_whole[k] == 6)
        start_phase[k] = start_phase[latest];
  endtask

  // Multiframe starts of every lane moved to their drawn arrivals before an
  // LMFC boundary, while the transmitters send /K/. A shift may be up to 2 ns
  // early, so that a drift between starts never moves a lane by a multiframe.
  task automatic place_lanes();
    real    multiframe_time;
    real    arrival;
    real    current_pin;
    real    shift;
    longint words;
    multiframe_time = real'(MULTIFRAME_CYCLES) * period;
    for (int k = 0; k < 4; k++) begin
      arrival = real'(set_base + set_whole[k]) - start_phase[k];
      current_pin = lane_origin[k] + lane_drift_request[k]
                    + real'(lane_base[k] + ((lane_offset[k] > 0) ? 1 : 0)) * lane_period;
      shift = edge_time(grid_s) - arrival * lane_period - current_pin;
      shift = shift - multiframe_time * $floor((shift + 2.0) / multiframe_time);
      words = longint'($floor((shift + 2.0) / lane_period));
      lane_base[k] += words;
      lane_drift_request[k] = lane_drift_request[k] + shift - real'(words) * lane_period;
    end
  endtask

  // One line per start, from the lane model and the releases just seen:
  // skew and phase of each lane at the pins, and its two latencies
  task automatic report_start(input int start, input int s, output real latency [4]);
    real    pin [4];
    real    arrival [4];
    real    earliest;
    real    difference [4];
    string  skews;
    string  phases;
    string  latencies;
    string  release_latencies;
    longint release_latency;
    for (int k = 0; k < 4; k++) begin
      pin[k] = lane_edge_time(k, lane_base[k] + ((lane_offset[k] > 0) ? 1 : 0));
      arrival[k] = real_modulo(edge_time(grid_s) - pin[k], real'(MULTIFRAME_CYCLES) * period) / lane_period;
      difference[k] = real_modulo(arrival[k] - arrival[0] + 16.0, 32.0) - 16.0;
    end
    earliest = difference[0];
    for (int k = 1; k < 4; k++)
      if (difference[k] < earliest)
        earliest = difference[k];
    skews = "";
    phases = "";
    latencies = "";
    release_latencies = "";
    for (int k = 0; k < 4; k++) begin
      latency[k] = pin_latency_of[k][pin_latency_of[k].size() - 1];
      release_latency = release_latency_of[k][release_latency_of[k].size() - 1];
      if (difference[k] - earliest > 6.0001)
        fail($sformatf("bench: lane %0d drawn %0.4f words out, above six", k, difference[k] - earliest));
      skews = {skews, (k > 0) ? "," : "", $sformatf("%0.3f", difference[k] - earliest)};
      phases = {phases, (k > 0) ? "," : "", $sformatf("%0.3f", real_modulo(pin[k] - edge_time(grid_s), lane_period))};
      latencies = {latencies, (k > 0) ? "," : "", $sformatf("%0.3f", latency[k])};
      release_latencies = {release_latencies, (k > 0) ? "," : "", $sformatf("%0d", release_latency)};
    end
    $display("RESTART index=%0d seed=%0d set=%0d rbd=%0d skew_words=%s phase_ns=%s pin_to_output_cycles=%s release_to_output_cycles=%s",
             start, seed, s, rbd_chosen, skews, phases, latencies, release_latencies);
  endtask

  // Link restarts over the restart sets, then a late and an early lane
  task automatic test_restarts();
    bit     scramble;
    int     s;
    int     released_before [4];
    real    latency [4];
    real    set_low [4];
    real    set_high [4];
    real    spread;
    int     late_lane;
    int     early_lane;
    int     n;
    longint release_at;
    real    release_time;
    real    target;
    real    current_pin;
    real    shift;
    longint words;
    logic [4:0] arrival [4];
    logic [16:0] sync_lost_bits;
    scramble = random_range(0, 1);
    lane_scramble = scramble;

    // The first set is placed while the transmitters are held in /K/
    for (int k = 0; k < 4; k++)
      lane_hold[k] = 1;
    common_start(1);
    record_pin_latency = 1;
    draw_restart_set(0);
    draw_start_phases(0);
    place_lanes();
    wait_cycles(12);
    for (int k = 0; k < 4; k++)
      lane_hold[k] = 0;

    spread = 0.0;
    for (int start = 0; start < restart_sets * starts_per_set; start++) begin
      s = start / starts_per_set;
      for (int k = 0; k < 4; k++)
        released_before[k] = pin_latency_of[k].size();
      if (start == 0) begin
        bring_up(4'b0101, 2, scramble);
      end else begin
        set_link(0, rbd_chosen, scramble, 0);
        wait_cycles(30);
        for (int k = 0; k < 4; k++)
          lane_restart_request[k] = 1;
        wait_cycles(12);
        if (start % starts_per_set == 0)
          draw_restart_set(s);
        draw_start_phases(s);
        place_lanes();
        wait_lanes_aligned(4'b1111, 4000);
        sync_lost_bits = 17'h0F000;
        check_errors("after the transmitters restarted");
        clear_errors(sync_lost_bits);
        check_errors("after clearing sync_lost");
        measure_arrival(arrival, 4'b1111);
        if (start % starts_per_set == 0)
          rbd_chosen = choose_rbd(arrival, 4'b1111);
        check_rbd_rule(arrival, 4'b1111, rbd_chosen);
        set_link(1, rbd_chosen, scramble, 0);
        wait_released(4'b1111, 800);
      end
      for (int k = 0; k < 4; k++)
        if (pin_latency_of[k].size() != released_before[k] + 1)
          fail($sformatf("branch %0d was released %0d times in start %0d", k,
                         pin_latency_of[k].size() - released_before[k], start));
      report_start(start, s, latency);

      // Spread of the lane-pin-to-output latency within the set
      for (int k = 0; k < 4; k++) begin
        if (start % starts_per_set == 0 || latency[k] < set_low[k])
          set_low[k] = latency[k];
        if (start % starts_per_set == 0 || latency[k] > set_high[k])
          set_high[k] = latency[k];
        if (set_high[k] - set_low[k] > spread)
          spread = set_high[k] - set_low[k];
      end
      wait_cycles(random_range(200, 600));
      check_errors("after the restart");
    end
    $display("RESTART_SPREAD seed=%0d starts=%0d sets=%0d spread_cycles=%0.3f bound_cycles=1.000", seed,
             restart_sets * starts_per_set, restart_sets, spread);
    $display("FIGURE latency_spread_cycles %0.3f", spread);
    if (spread > 1.0)
      fail($sformatf("lane-pin-to-output latency spread %0.3f core cycles over the restarts of a set (design, Release and deterministic latency)", spread));

    // A lane whose multiframe start lands within one cycle before the release
    late_lane = random_range(0, 3);
    set_link(0, rbd_chosen, scramble, 0);
    wait_cycles(30);
    for (int k = 0; k < 4; k++)
      lane_restart_request[k] = 1;
    wait_cycles(12);
    n = current_epoch();
    release_at = release_edge(n, floor_div(cycle - epoch_s[n], MULTIFRAME_CYCLES) + 4, rbd_chosen);
    release_time = edge_time(release_at);
    target = release_time - random_real(0.15, 0.85) * period;
    current_pin = lane_edge_time(late_lane, lane_base[late_lane] + ((lane_offset[late_lane] > 0) ? 1 : 0));
    shift = target - current_pin;
    shift = shift - 144.0 * period * $floor(shift / (144.0 * period));
    words = longint'($floor(shift / lane_period));
    lane_base[late_lane] += words;
    lane_drift_request[late_lane] = lane_drift[late_lane] + (shift - real'(words) * lane_period);
    wait_lanes_aligned(4'b1111, 5000);
    clear_errors(17'h0F000);
    set_link(1, rbd_chosen, scramble, 0);
    wait_released(4'b1111 & ~(4'(1) << late_lane), 800);
    wait_cycles(3 * MULTIFRAME_CYCLES);
    if (branch_state[late_lane] != IDLE)
      fail($sformatf("branch %0d released although its lane arrived within one cycle of the release", late_lane));
    if (!error_sure[late_lane])
      fail("bench: the late lane was not predicted late");
    check_errors("late lane");
    check_link_status("late lane");

    // A lane with 14 to 16 words in its buffer at the release is refused
    // with lane_late
    early_lane = (late_lane + 1 + random_range(0, 2)) % 4;
    set_link(0, rbd_chosen, scramble, 0);
    wait_cycles(30);
    for (int k = 0; k < 4; k++)
      lane_restart_request[k] = 1;
    wait_cycles(12);
    n = current_epoch();
    release_at = release_edge(n, floor_div(cycle - epoch_s[n], MULTIFRAME_CYCLES) + 4, rbd_chosen);
    release_time = edge_time(release_at);
    target = release_time - (random_real(13.2, 15.8) + ((lane_offset[early_lane] == 0) ? 2.0 : 1.0) + 2.0 / 9.0) * lane_period;
    current_pin = lane_edge_time(early_lane, lane_base[early_lane] + ((lane_offset[early_lane] > 0) ? 1 : 0));
    shift = target - current_pin;
    shift = shift - 144.0 * period * $floor(shift / (144.0 * period));
    words = longint'($floor(shift / lane_period));
    lane_base[early_lane] += words;
    lane_drift_request[early_lane] = lane_drift[early_lane] + (shift - real'(words) * lane_period);
    wait_lanes_aligned(4'b1111, 5000);
    clear_errors(17'h0F000);
    set_link(1, rbd_chosen, scramble, 0);
    wait_released(4'b1111 & ~(4'(1) << late_lane) & ~(4'(1) << early_lane), 800);
    wait_cycles(3 * MULTIFRAME_CYCLES);
    if (branch_state[early_lane] != IDLE)
      fail($sformatf("branch %0d released with 14 to 16 words in its buffer (design, Release and deterministic latency)",
                     early_lane));
    if (!error_sure[early_lane])
      fail("bench: the early lane was not predicted late");
    check_errors("early lane");
    check_link_status("early lane");
  endtask

  // Each reset alone in mid-traffic, and all together, at minimum length
  task automatic test_resets();
    int     address;
    word_t  value;
    word_t  old_value;
    word_t  new_value;
    int     response;
    longint accepted;
    longint answered;
    common_start(0);
    bring_up(4'b1111, 2, 0);
    wait_cycles(1500);

    // cfg reset during a coefficient write
    address = 32 * 6 + random_range(0, 31);
    old_value = coef_shadow[2][address];
    new_value = random32();
    coef_alternative[2][address] = new_value;
    coef_either[2][address] = coef_known[2][address];
    fork
      axi_write(branch_address(2, OFFSET_COEF + 16'(4 * address)), new_value, 4'b1111, response, accepted, answered);
      begin
        wait_cycles(random_range(1, 10));
        cfg_reset_pulse(8);
      end
    join
    if (response != ABORTED) begin
      coef_shadow[2][address] = new_value;
      coef_known[2][address] = 1;
      coef_either[2][address] = 0;
    end
    // Access in the first cfg cycle after the reset
    expect_register(ADDRESS_TX_CTRL, 32'h0000_000F, 32'hFFFF_FFFF, "TX_CTRL kept through a cfg reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a cfg reset");
    for (int k = 0; k < 4; k++)
      expect_register(nco_step_address(k), nco_step_model[k], 32'hFFFF_FFFF, "NCO_STEP kept through a cfg reset");
    expect_register(ADDRESS_LINK_CTRL, {19'd0, 5'(rbd_chosen), 7'd0, 1'b1}, 32'hFFFF_FFFF, "LINK_CTRL kept through a cfg reset");
    check_coef_word(2, address);
    set_irq_enable(32'h8001FFFF);
    check_errors("after a cfg reset");
    wait_cycles(600);
    for (int k = 0; k < 4; k++)
      if (branch_state[k] != RELEASED)
        fail($sformatf("branch %0d lost its release through a cfg reset", k));

    // Each lane reset alone
    for (int k = 0; k < 4; k++) begin
      lane_reset_pulse(k, 8);
      check_coef_word(k, random_range(0, 255));
      wait_cycles(random_range(20, 200));
      lane_restart_request[k] = 1;
      wait_lanes_aligned(4'(1) << k, 4000);
      wait_released(4'b1111, 1000);
      check_errors("after a lane reset");
    end

    // Core reset alone at its minimum length, a read during it
    fork
      core_reset_pulse(24);
      begin
        wait_cycles(6);
        read_register(ADDRESS_TX_CTRL, value);
        read_register(ADDRESS_LINK_STATUS, value);
      end
    join
    // Access in the first cfg cycle after the reset
    read_register(branch_address(3, OFFSET_COEF_CTRL), value);
    wait_cycles(10);
    check_reset_values("after a core reset", 0);

    // A longer core reset: SLVERR and no effect, ID, CONFIG and LINK_STATUS
    // still answer
    fork
      core_reset_pulse(120);
      begin
        wait_cycles(8);
        read_register(ADDRESS_TX_CTRL, value, SLVERR);
        write_register(ADDRESS_TX_CTRL, 32'hF, SLVERR);
        write_register(branch_address(1, OFFSET_COEF + 16'(4 * 40)), 32'h1234_5678, SLVERR);
        read_register(branch_address(1, OFFSET_COEF + 16'(4 * 40)), value, SLVERR);
        write_register(ADDRESS_IRQ_ENABLE, 32'h0, SLVERR);
        expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during a core reset");
        check_link_status("during a core reset");
      end
    join
    check_coef_word(1, 40);
    wait_cycles(10);
    check_reset_values("after a core reset", 0);
    expect_register(ADDRESS_IRQ_ENABLE, irq_enable_model, 32'hFFFF_FFFF, "IRQ_ENABLE kept through a core reset");
    rebuild_link(4'b1111, 0);

    // Core reset from each cycle after a strobe edge, with samples on their
    // way to the pins. The output checker holds the data through it.
    for (int offset = 0; offset < 9; offset++) begin
      wait_cycles(random_range(40, 200));
      core_reset_after_strobe(offset);
      wait_cycles(10);
      rebuild_link(4'b1111, 0);
    end

    // All resets together at their minimum lengths
    fork
      core_reset_pulse(24);
      cfg_reset_pulse(8);
      lane_reset_pulse(0, 8);
      lane_reset_pulse(1, 8);
      lane_reset_pulse(2, 8);
      lane_reset_pulse(3, 8);
    join
    wait_cycles(10);
    check_reset_values("after all resets together", 1);
    for (int k = 0; k < 4; k++)
      lane_restart_request[k] = 1;
    set_irq_enable(32'h8001FFFF);
    write_static_settings();
    send_sysref(next_grid_edge(cycle + 30));
    for (int k = 0; k < 4; k++)
      switch_and_wait(k, 2);
    wait_lanes_aligned(4'b1111, 4000);
    release_link(4'b1111, 0, 1);
    wait_released(4'b1111, 800);
    wait_cycles(1000);
    check_errors("after all resets");
  endtask

  task automatic core_reset_after_strobe(input int offset);
    int     n;
    longint edge_index;
    n = current_epoch();
    edge_index = cycle + 2;
    while (strobe_at(epoch_s[n], edge_index) <= 0)
      edge_index++;
    wait_until_cycle(edge_index + offset);
    if (verbose)
      $display("%0d: core reset %0d cycles after the strobe edge %0d", cycle, offset, edge_index);
    core_reset_pulse(24);
  endtask

  // After a core reset: settings, SYSREF and release again, with the
  // estimate enabled on the zero banks for a while before the sets return
  task automatic rebuild_link(input logic [3:0] estimates, input bit scramble);
    write_static_settings();
    if (scramble) begin
      write_register(ADDRESS_LINK_CTRL, 32'h0000_0004);
      if (!scramble_model)
        note_scramble_change(last_accepted, last_answered + 24);
      scramble_model = 1;
    end
    send_sysref(next_grid_edge(cycle + 30));
    release_link(4'b1111, scramble, 0);
    wait_released(4'b1111, 800);
    wait_cycles(100);
    for (int k = 0; k < 4; k++)
      switch_and_wait(k, (active_set[k] == 0) ? 1 : active_set[k]);
    set_tx_enable(estimates);
  endtask

  // Resets in each cycle of a transfer between clocks, then every SRAM word
  task automatic test_reset_sweep();
    int     address;
    word_t  new_value;
    int     response;
    longint accepted;
    longint answered;
    int     target;
    set_t   source;
    set_t   written;
    longint power;
    longint reference_length;
    longint start_cycle;
    word_t  value;
    int     lane_offset_cycles [4];

    tx_pattern[2] = REFERENCE_SCENARIO;
    lane_pattern[2] = PATTERN_SCENARIO;
    tx_delay_wanted[2] = 4;
    nco_step_wanted[2] = 32'h2a000000;
    common_start(0);
    if (k_count != 4)
      make_own_scenario();
    bring_up(4'b1111, 2, 0);

    // cfg reset at every cfg cycle of a coefficient write
    for (int offset = 0; offset < 12; offset++) begin
      address = 32 * 7 + 2 * offset;
      new_value = random32();
      coef_alternative[0][address] = new_value;
      coef_either[0][address] = coef_known[0][address];
      fork
        axi_write(branch_address(0, OFFSET_COEF + 16'(4 * address)), new_value, 4'b1111, response, accepted, answered);
        begin
          cfg_drive_point();
          repeat (offset)
            cfg_drive_point();
          cfg_reset_pulse(8);
        end
      join
      if (response != ABORTED) begin
        coef_shadow[0][address] = new_value;
        coef_known[0][address] = 1;
        coef_either[0][address] = 0;
      end else if (!coef_known[0][address]) begin
        coef_shadow[0][address] = new_value;
        coef_alternative[0][address] = new_value;
        coef_known[0][address] = 0;
      end
      check_coef_word(0, address);
    end

    // cfg reset at every cfg cycle of a coefficient read, from the drive
    // point of arvalid to past its response. The pin falls in the first
    // core cycle after a drive point, so that each offset reaches the
    // registers at an edge of its own. A read that the reset cuts off leaves
    // nothing behind it: the protocol monitor fails an rvalid that no
    // accepted read asked for, and the next read of the word answers OKAY
    // with the word.
    for (int offset = 0; offset < 12; offset++) begin
      address = 32 * 7 + 2 * offset;
      fork
        axi_read(branch_address(0, OFFSET_COEF + 16'(4 * address)), value, response, accepted, answered);
        begin
          cfg_drive_point();
          repeat (offset)
            cfg_drive_point();
          cfg_reset_pulse(8, random_real(0.5, period - INPUT_DELAY - 0.5));
        end
      join
      if (verbose)
        $display("%0d: read of coefficient word %0d of branch 0, cfg reset at cfg cycle %0d: response %0d, accepted %0d, answered %0d",
                 cycle, address, offset, response, accepted, answered);
      if (response == OKAY) begin
        if (coef_known[0][address] && !coef_either[0][address] && value != coef_shadow[0][address])
          fail($sformatf("coefficient word %0d of branch 0 reads %h, expected %h, in a read answered before a cfg reset",
                         address, value, coef_shadow[0][address]));
      end else if (response != ABORTED) begin
        fail($sformatf("read of coefficient word %0d of branch 0 answered %0d before a cfg reset (interface, AXI4-Lite behaviour)",
                       address, response));
      end
      read_register(branch_address(0, OFFSET_COEF + 16'(4 * address)), value, OKAY);
      if (coef_known[0][address] && !coef_either[0][address] && value != coef_shadow[0][address])
        fail($sformatf("coefficient word %0d of branch 0 reads %h after a read cut off by a cfg reset, expected %h",
                       address, value, coef_shadow[0][address]));
    end
    set_irq_enable(32'h8001FFFF);

    // Core reset at every cfg cycle of a coefficient write
    for (int offset = 0; offset < 12; offset++) begin
      address = 32 * 7 + 2 * offset + 1;
      new_value = random32();
      coef_alternative[1][address] = new_value;
      coef_either[1][address] = coef_known[1][address];
      fork
        axi_write(branch_address(1, OFFSET_COEF + 16'(4 * address)), new_value, 4'b1111, response, accepted, answered);
        begin
          cfg_drive_point();
          repeat (offset)
            cfg_drive_point();
          core_reset_pulse(24);
        end
      join
      if (response == OKAY) begin
        coef_shadow[1][address] = new_value;
        coef_known[1][address] = 1;
        coef_either[1][address] = 0;
      end else if (response == SLVERR) begin
        coef_either[1][address] = 0;
      end
      wait_cycles(8);
      check_coef_word(1, address);
    end

    // Core reset from 2 to 20 cycles after a branch write was raised, on a
    // coefficient word and on a TX delay line word. No TX sample is written
    // meanwhile, so the line keeps the words.
    for (int k = 0; k < 4; k++)
      tx_source_on[k] = 0;
    for (int delay = 2; delay <= 20; delay++) begin
      address = 32 * 5 + delay;
      branch_write_reset(delay % 4, OFFSET_COEF + 16'(4 * address), $sformatf("coefficient word %0d", address), delay,
                         value);
      coef_shadow[delay % 4][address] = value;
      coef_known[delay % 4][address] = 1;
      coef_either[delay % 4][address] = 0;
      branch_write_reset((delay + 1) % 4, 16'(4 * (100 + 7 * delay)), $sformatf("TX delay line word %0d", 100 + 7 * delay),
                         delay, value);
    end

    // cfg reset starting from 8 core cycles before to 8 after the end of a
    // core reset, both at their minimum lengths: with a TX delay line write
    // caught by the core reset, and with an IRQ_ENABLE write in the core
    // reset after a coefficient write. Each case follows both resets at once
    // and runs with and without one more branch read before it, so that it
    // follows an even and an odd number of branch accesses. After the resets
    // each word holds what the response of its last write says; every
    // coefficient word is read again at the end of the test.
    for (int offset = -8; offset <= 8; offset++)
      for (int extra = 0; extra < 2; extra++) begin
        tx_write_at_reset_end(modulo(offset + extra, 4), 254 - 2 * (offset + 8) - extra, offset, extra);
        register_write_at_reset_end(modulo(offset + extra + 1, 4), 32 * 4 + 2 * (offset + 8) + extra, offset, extra);
      end
    set_irq_enable(32'h8001FFFF);
    for (int k = 0; k < 4; k++)
      tx_source_on[k] = 1;
    rebuild_link(4'b1111, 0);

    // Lane reset at every core cycle of a word crossing, four lanes at once
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++)
        lane_offset_cycles[k] = (4 * round + k) % 9;
      fork
        lane_reset_at(0, lane_offset_cycles[0]);
        lane_reset_at(1, lane_offset_cycles[1]);
        lane_reset_at(2, lane_offset_cycles[2]);
        lane_reset_at(3, lane_offset_cycles[3]);
      join
      for (int k = 0; k < 4; k++)
        lane_restart_request[k] = 1;
      wait_lanes_aligned(4'b1111, 4000);
      wait_released(4'b1111, 1000);
      check_errors("after lane resets");
    end

    // Every coefficient word and a TX delay line
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 256; w++)
        check_coef_word(k, w);
    for (int w = 0; w < 256; w++)
      check_tx_word(0, w);
  
    // Core reset among the LMS update's writes. An update takes about 57,500
    // cycles, so only a reference, timed by cfg_irq from the end of its
    // capture, and two resets in the write phase fit
    source = bank_content[2][bank_count[2] - 1];
    scenario_update(2, source, 21, written, power);
    target = 6;
    for (int w = 0; w < 32; w++)
      if (!lms_written_word(w, k_count))
        written[w] = coef_shadow[2][32 * target + w];
    set_irq_enable(32'h8000_0000);
    run_lms(2, target, 21, written, 1, 0);
    set_irq_enable(32'h8001FFFF);
    if (lms_duration <= 0)
      fail("bench: the reference update's duration was not measured, since cfg_irq had another enabled source");
    lms_capture_to_done = lms_duration;
    source = bank_content[2][bank_count[2] - 1];
    scenario_update(2, source, 21, written, power);
    for (int offset = 0; offset < lms_sweep_count; offset++) begin
      target = 3 + offset;
      write_set(2, target, random_set(0), 1);
      for (int w = 0; w < 32; w++) begin
        if (lms_written_word(w, k_count)) begin
          coef_alternative[2][32 * target + w] = written[w];
          coef_either[2][32 * target + w] = 1;
          if (!coef_known[2][32 * target + w]) begin
            coef_shadow[2][32 * target + w] = written[w];
            coef_known[2][32 * target + w] = 1;
          end
        end
      end
      lms_done_allowed = 1;
      irq_quiet_until = NEVER;
      write_register(ADDRESS_LMS_CTRL, {1'b1, 17'd0, 6'(21), 1'b0, 3'(target), 2'd0, 2'd2});
      push_bank(2, written, 1, last_accepted - 2, NEVER, 1);
      reference_length = strobe_at_or_after(current_epoch(), last_accepted);
      value = 0;
      while (!value[2])
        read_register(branch_address(2, OFFSET_CAPTURE_CTRL), value);
      read_register(branch_address(2, OFFSET_CAPTURE_PHASE), value);
      start_cycle = capture_first_strobe(2, current_epoch(), value, reference_length, reference_length + 12);
      if (start_cycle < 0)
        fail("CAPTURE_PHASE matches no strobe after the LMS start");
      start_cycle = strobe_edge(epoch_s[current_epoch()], start_cycle + 255) + lms_capture_to_done;
      wait_until_cycle(start_cycle - lms_reset_margin[offset]);
      core_reset_pulse(24);
      wait_cycles(8);
      lms_words_new = 0;
      lms_words_old = 0;
      for (int w = 0; w < 32; w++) begin
        check_coef_word(2, 32 * target + w);
        if (lms_written_word(w, k_count)) begin
          if (coef_shadow[2][32 * target + w] == written[w])
            lms_words_new++;
          else
            lms_words_old++;
        end
      end
      $display("core reset %0d cycles before the expected cfg_irq: %0d target words written, %0d not", lms_reset_margin[offset],
               lms_words_new, lms_words_old);
      rebuild_link(4'b1111, 0);
    end

    // Every word of the updated branch's coefficient SRAM
    for (int w = 0; w < 256; w++)
      check_coef_word(2, w);
  endtask

  longint last_lms_accepted;

  // A branch word written over a known old value while a core reset starts
  // a given number of cycles after awvalid and wvalid rise. A write that
  // ends with SLVERR has no effect, one that changed the word ends with OKAY.
  task automatic branch_write_reset(input int k, input logic [15:0] offset, input string what, input int delay,
                                    output word_t value);
    word_t  old_value;
    word_t  new_value;
    longint drive_edge;
    longint accepted;
    longint answered;
    int     response;
    wait_until_cycle(core_reset_rise + 10);
    old_value = random32();
    new_value = random32();
    if (new_value == old_value)
      new_value = ~old_value;
    write_register(branch_address(k, offset), old_value, OKAY);
    drive_edge = cycle + 4 + (cycle % 2);
    fork
      begin
        direct_write_start(branch_address(k, offset), new_value, drive_edge, accepted);
        direct_write_finish(response, answered);
      end
      begin
        wait_until_cycle(drive_edge + delay);
        core_reset_pulse(24);
      end
    join
    wait_until_cycle(core_reset_rise + 10);
    read_register(branch_address(k, offset), value, OKAY);
    if (verbose)
      $display("%0d: write of %h over %h to %s of branch %0d, core reset %0d cycles after awvalid: response %0d, reads %h",
               cycle, new_value, old_value, what, k, delay, response, value);
    if (response == OKAY && value != new_value)
      fail($sformatf("%s of branch %0d reads %h after a write of %h over %h that ended with OKAY, core reset %0d cycles after awvalid (interface, AXI4-Lite behaviour)",
                     what, k, value, new_value, old_value, delay));
    else if (response == SLVERR && value != old_value)
      fail($sformatf("%s of branch %0d reads %h after a write of %h over %h that ended with SLVERR, core reset %0d cycles after awvalid; the write must have no effect (interface, AXI4-Lite behaviour)",
                     what, k, value, new_value, old_value, delay));
    else if (response != OKAY && response != SLVERR)
      fail($sformatf("write to %s of branch %0d answered %0d with a core reset %0d cycles after awvalid (interface, AXI4-Lite behaviour)",
                     what, k, response, delay));
  endtask

  // Both resets at their minimum lengths, the cfg reset inside the core reset
  task automatic overlapping_resets();
    longint start;
    start = cycle + 2;
    fork
      begin
        wait_until_cycle(start);
        core_reset_pulse(24, random_real(0.5, period - 0.5));
      end
      begin
        wait_until_cycle(start + 4);
        cfg_reset_pulse(8, random_real(0.5, period - 0.5));
      end
    join
    wait_until_cycle(core_reset_rise + 10);
  endtask

  // Core reset pin low from core cycle fall_cycle for 24 core cycles, and the
  // cfg reset pin low for 8 cfg cycles from the core cycle that lies offset
  // cycles after the one in which the core reset pin rises
  task automatic reset_end_pair(input longint fall_cycle, input int offset);
    fork
      begin
        wait_until_cycle(fall_cycle);
        core_reset_pulse(24, random_real(0.5, period - 0.5));
      end
      begin
        wait_until_cycle(fall_cycle + 24 + offset);
        cfg_reset_pulse(8, random_real(0.5, period - 0.5));
      end
    join
    wait_until_cycle(((core_reset_rise > cfg_reset_rise) ? core_reset_rise : cfg_reset_rise) + 16);
  endtask

  // A TX delay line word written over a known old value, the core reset
  // pin falling 0 to 3 core cycles after the write's handshake, and the cfg
  // reset at an offset from the core reset's end. The write ends with OKAY
  // and changes the word, or ends with SLVERR and leaves it, or the cfg
  // reset cuts off its response.
  task automatic tx_write_at_reset_end(input int k, input int address, input int offset, input bit extra);
    logic [15:0] target;
    word_t       old_value;
    word_t       new_value;
    word_t       value;
    int          response;
    longint      accepted;
    longint      answered;
    longint      handshake;
    int          delay;
    int          step;
    target = branch_address(k, 16'(4 * address));
    overlapping_resets();
    if (extra)
      read_register(target, value, OKAY);
    old_value = random32();
    new_value = random32();
    if (new_value == old_value)
      new_value = ~old_value;
    write_register(target, old_value, OKAY);
    delay = random_range(0, 3);
    fork
      axi_write(target, new_value, 4'b1111, response, accepted, answered);
      begin
        step = 0;
        do begin
          cfg_sample_point();
          step++;
          if (step > 100)
            fail("bench: the write before a core reset was not accepted within 100 cfg cycles");
        end while (!(axi_awvalid && axi_wvalid && s_axi_awready));
        handshake = cycle + 1;
        reset_end_pair(handshake + delay, offset);
      end
    join
    read_register(target, value, OKAY);
    if (verbose)
      $display("%0d: write of %h over %h to TX delay line word %0d of branch %0d, core reset %0d cycles after its handshake, cfg reset %0d cycles from the core reset's end, %0d more branch reads: response %0d, reads %h",
               cycle, new_value, old_value, address, k, delay, offset, extra, response, value);
    if (response == OKAY && value != new_value)
      fail($sformatf("TX delay line word %0d of branch %0d reads %h after a write of %h over %h that ended with OKAY (core reset %0d cycles after the handshake, cfg reset %0d cycles from the core reset's end; interface, AXI4-Lite behaviour)",
                     address, k, value, new_value, old_value, delay, offset));
    else if (response == SLVERR && value != old_value)
      fail($sformatf("TX delay line word %0d of branch %0d reads %h after a write of %h over %h that ended with SLVERR (core reset %0d cycles after the handshake, cfg reset %0d cycles from the core reset's end); the write must have no effect (interface, AXI4-Lite behaviour)",
                     address, k, value, new_value, old_value, delay, offset));
    else if (response == ABORTED && value != old_value && value != new_value)
      fail($sformatf("TX delay line word %0d of branch %0d reads %h after a write of %h over %h that a cfg reset cut off (core reset %0d cycles after the handshake, cfg reset %0d cycles from the core reset's end)",
                     address, k, value, new_value, old_value, delay, offset));
    else if (response != OKAY && response != SLVERR && response != ABORTED)
      fail($sformatf("write to TX delay line word %0d of branch %0d answered %0d in a core reset (interface, AXI4-Lite behaviour)",
                     address, k, response));
  endtask

  // A coefficient word written with OKAY as the last branch access, then a
  // core reset with an IRQ_ENABLE write in it, and the cfg reset at an offset
  // from the core reset's end. Neither reset nor the register write may
  // change the word.
  task automatic register_write_at_reset_end(input int k, input int address, input int offset, input bit extra);
    logic [15:0] target;
    word_t       written;
    word_t       value;
    longint      fall_cycle;
    target = branch_address(k, OFFSET_COEF + 16'(4 * address));
    overlapping_resets();
    if (extra)
      read_register(target, value, OKAY);
    written = random32();
    write_register(target, written, OKAY);
    coef_shadow[k][address] = written;
    coef_known[k][address] = 1;
    coef_either[k][address] = 0;
    fall_cycle = cycle + 2;
    fork
      reset_end_pair(fall_cycle, offset);
      begin
        wait_until_cycle(fall_cycle + random_range(4, 8));
        write_register(ADDRESS_IRQ_ENABLE, random32());
      end
    join
    read_register(target, value, OKAY);
    if (verbose)
      $display("%0d: coefficient word %0d of branch %0d written with %h, IRQ_ENABLE write in a core reset, cfg reset %0d cycles from its end, %0d more branch reads: reads %h",
               cycle, address, k, written, offset, extra, value);
    if (value != written)
      fail($sformatf("coefficient word %0d of branch %0d reads %h after its last write of %h, with a register write in a core reset and a cfg reset %0d cycles from the core reset's end; no access asked for a change (interface, AXI4-Lite behaviour)",
                     address, k, value, written, offset));
  endtask

  task automatic wait_lmfc_position(input int position);
    int n;
    n = current_epoch();
    if (n < 0)
      return;
    while (modulo(cycle - epoch_s[n], MULTIFRAME_CYCLES) != position)
      @(posedge core_clk);
  endtask

  // Lane reset at a core-cycle offset after a multiframe start reached the pins
  task automatic lane_reset_at(input int k, input int offset);
    bit     found;
    longint g;
    real    pin;
    latest_start(k, edge_time(cycle), found, g, pin);
    while ($realtime < pin + real'(32 * 4.5 + offset) * period)
      @(posedge core_clk);
    lane_reset_pulse(k, 8);
  endtask

  // Requests that meet on one resource
  task automatic test_collisions();
    set_t   source;
    set_t   written;
    longint power;
    int     n;
    longint strobe_now;
    longint index;
    word_t  value;
    word_t  old_value;
    word_t  new_value;
    int     read_response;
    int     write_response;
    longint read_accepted;
    longint write_accepted;
    longint read_answered;
    longint write_answered;
    int     address;
    bit     done;
    longint first_strobe;
    longint capture_reads_e [$];
    word_t  capture_reads_value [$];
    longint capture_reads_at [$];
    longint second_first;
    longint slot;

    tx_pattern[3] = REFERENCE_SCENARIO;
    lane_pattern[3] = PATTERN_SCENARIO;
    tx_delay_wanted[3] = 4;
    nco_step_wanted[3] = 32'h2a000000;
    tx_delay_wanted[1] = 200;
    tx_delay_wanted[2] = random_range(6, 40);
    tx_extra_on[1] = 1;
    tx_extra_on[2] = 1;
    tx_extra_from[1] = 0;
    tx_extra_from[2] = 0;
    tx_phase[2] = 6;
    common_start(1);
    if (k_count != 4)
      make_own_scenario();
    bring_up(4'b1111, 3, 0);
    wait_cycles(500);

    // Port write to the TX delay line word that the datapath reads later
    n = current_epoch();
    for (int m = 0; m < 6; m++) begin
      strobe_now = strobe_at_or_after(n, cycle);
      index = strobe_now - 40 - 10 * m;
      new_value = random32();
      tx_override[override_key(1, n, index)] = new_value;
      write_register(branch_address(1, 16'(4 * modulo(index, 256))), new_value);
      check_tx_word(1, int'(modulo(index, 256)));
      wait_cycles(random_range(5, 40));
    end

    // A write acknowledged before a switch is in the loaded set, one after it is not
    address = 32 * 2 + 8;
    write_coef(0, address, random32());
    request_switch(0, 2, 0);
    write_coef(0, address + 1, random32());
    write_coef(0, 32 * 2 + 0, {16'd0, 16'(random_range(0, 40000))});
    wait_switch_done(0, 2);
    active_set[0] = 2;
    wait_cycles(300);
    request_switch(0, 2, 0);
    wait_switch_done(0, 2);

    // Read and write of one register accepted together
    for (int m = 0; m < 4; m++) begin
      old_value = irq_enable_model;
      new_value = (m % 2) ? 32'h8001FFFF : 32'h0001FFFF;
      irq_quiet_until = NEVER;
      fork
        axi_read(ADDRESS_IRQ_ENABLE, value, read_response, read_accepted, read_answered);
        axi_write(ADDRESS_IRQ_ENABLE, new_value, 4'b1111, write_response, write_accepted, write_answered);
      join
      irq_enable_model = new_value;
      irq_quiet_until = cycle + 4;
      if (read_accepted == write_accepted)
        same_cycle_register++;
      if (read_accepted == write_accepted && value != old_value)
        fail($sformatf("IRQ_ENABLE read with a write in the same cycle returned %h, expected the old %h (interface, AXI4-Lite behaviour)",
                       value, old_value));
      if (read_accepted < write_accepted && value != old_value)
        fail("IRQ_ENABLE read accepted before a write returned the new value");
      if (read_accepted > write_accepted && value != (new_value & 32'h8001FFFF))
        fail($sformatf("IRQ_ENABLE read accepted after a write returned %h, expected the new %h (interface, AXI4-Lite behaviour)",
                       value, new_value & 32'h8001FFFF));
    end

    $display("%0d of 4 register read and write pairs accepted in one cycle", same_cycle_register);

    // Read and write of one branch word pending together: read first
    for (int m = 0; m < 6; m++) begin
      address = 32 * 7 + random_range(0, 31);
      old_value = coef_shadow[2][address];
      new_value = random32();
      fork
        axi_read(branch_address(2, OFFSET_COEF + 16'(4 * address)), value, read_response, read_accepted, read_answered);
        axi_write(branch_address(2, OFFSET_COEF + 16'(4 * address)), new_value, 4'b1111, write_response,
                  write_accepted, write_answered);
      join
      if (read_accepted == write_accepted)
        same_cycle_branch++;
      if (read_accepted == write_accepted && coef_known[2][address] && value != old_value)
        fail($sformatf("coefficient read pending with a write returned %h, expected the old %h (interface, AXI4-Lite behaviour)",
                       value, old_value));
      coef_shadow[2][address] = new_value;
      coef_known[2][address] = 1;
      check_coef_word(2, address);
    end
    $display("%0d of 6 branch read and write pairs accepted in one cycle", same_cycle_branch);
    // Capture armed over the bus, checked against the pins
    capture_run(3, active_set[3], first_strobe);
    check_capture_entries(3, first_strobe, 24);

    // Capture read while a new capture runs
    write_register(branch_address(3, OFFSET_CAPTURE_CTRL), 32'h1);
    second_first = strobe_at_or_after(n, last_accepted);
    for (int m = 0; m < 40; m++) begin
      address = random_range(0, 255);
      read_register(branch_address(3, OFFSET_CAPTURE + 16'(8 * address + 4)), value);
      capture_reads_e.push_back(address);
      capture_reads_value.push_back(value);
      capture_reads_at.push_back(last_accepted);
    end
    wait_cycles(1300);
    expect_register(branch_address(3, OFFSET_CAPTURE_CTRL), 32'h4, 32'h1F, "CAPTURE_CTRL after an armed capture");
    read_register(branch_address(3, OFFSET_CAPTURE_PHASE), value);
    second_first = capture_first_strobe(3, n, value, second_first, second_first + 8);
    if (second_first < 0)
      fail("CAPTURE_PHASE of the armed capture matches no strobe");
    foreach (capture_reads_e[m]) begin
      longint written_at;
      longint new_slot;
      longint old_slot;
      written_at = strobe_edge(epoch_s[n], second_first + capture_reads_e[m]) + 6;
      new_slot = modulo(second_first + capture_reads_e[m] + epoch_shift(n), OUTPUT_RING);
      old_slot = modulo(first_strobe + capture_reads_e[m] + epoch_shift(n), OUTPUT_RING);
      if (capture_reads_at[m] > written_at + 20 && capture_reads_value[m] != output_word[3][new_slot])
        fail($sformatf("capture entry %0d read at cycle %0d, after it was written at %0d, gave %h, expected %h (previous capture %h, strobes %0d and %0d; interface, Requests that meet)",
                       capture_reads_e[m], capture_reads_at[m], written_at, capture_reads_value[m], output_word[3][new_slot],
                       output_word[3][old_slot], second_first, first_strobe));
      if (capture_reads_at[m] + 20 < written_at - 6 && capture_reads_value[m] != output_word[3][old_slot])
        fail($sformatf("capture entry %0d read before it was written gave %h, expected the previous capture's %h",
                       capture_reads_e[m], capture_reads_value[m], output_word[3][old_slot]));
    end
    check_capture_entries(3, second_first, 16);

    // The LMS updater and AXI on one memory port, both complete; near its
    // end AXI also requests switches to another set. Branch 0 runs random
    // samples at a random NCO step, so the expected set follows from the
    // capture at the pins
    run_lms_racing(0, 4, 26);
    check_capture_entries(0, lms_first_strobe, 24);

    // Port reads of the TX delay line around the extra valids, at the
    // extra sample's address and at position 31
    for (int offset = 0; offset < 32; offset++) begin
      longint extra_edge;
      n = current_epoch();
      extra_edge = cycle + 40;
      while (!tx_extra_at(2, n, extra_edge))
        extra_edge++;
      wait_until_cycle(extra_edge - 16 + offset);
      index = (offset % 2) ? 32 * ((extra_edge - epoch_s[n]) / MULTIFRAME_CYCLES) + 31 : tx_index(2, n, extra_edge);
      check_tx_word(2, int'(modulo(index, 256)));
    end

    wait_cycles(500);
    check_errors("end of the collisions");
  endtask

  // Capture armed through CAPTURE_CTRL, run to done, registers checked
  task automatic capture_run(input int k, input int set_number, output longint first_strobe);
    word_t  value;
    int     n;
    longint armed_strobe;
    int     polls;
    n = current_epoch();
    write_register(branch_address(k, OFFSET_CAPTURE_CTRL), 32'h1);
    armed_strobe = strobe_at_or_after(n, last_accepted);
    read_register(branch_address(k, OFFSET_CAPTURE_CTRL), value);
    if (!value[0] && !value[1])
      fail($sformatf("CAPTURE_CTRL %h right after arming shows neither armed nor running (interface, Branch windows)", value));
    polls = 0;
    while (!value[2]) begin
      read_register(branch_address(k, OFFSET_CAPTURE_CTRL), value);
      polls++;
      if (polls > 400)
        fail("capture did not finish");
    end
    if (value[1:0] != 0 || value[4:3] != 0 || value[10:8] != 3'(set_number) || value[31:11] != 0 || value[7:5] != 0)
      fail($sformatf("CAPTURE_CTRL %h after a capture with set %0d (interface, Branch windows)", value, set_number));
    read_register(branch_address(k, OFFSET_CAPTURE_PHASE), value);
    first_strobe = capture_first_strobe(k, n, value, armed_strobe, armed_strobe + 8);
    if (first_strobe < 0)
      fail($sformatf("CAPTURE_PHASE %h matches no strobe just after arming at strobe %0d (design, Capture buffer)", value,
                     armed_strobe));
    read_register(branch_address(k, OFFSET_CAPTURE_PREVIOUS), value);
    if (value != tx_value(k, n, first_strobe - PIPELINE_STROBES - tx_delay_model[k] - 1))
      fail($sformatf("CAPTURE_PREVIOUS %h, expected TX sample %0d (design, Capture buffer)", value,
                     first_strobe - PIPELINE_STROBES - tx_delay_model[k] - 1));
  endtask

  int same_cycle_register = 0;
  int same_cycle_branch = 0;

  // Update that the bench expects from a capture at the pins
  task automatic expected_update(input int k, input int n, input longint first_strobe, input int mu,
                                 input int target, output set_t written);
    word_t references [256];
    word_t residuals [256];
    set_t  source;
    int    d;
    longint slot;
    d = tx_delay_model[k];
    for (int w = 0; w < 32; w++)
      source[w] = coef_shadow[k][32 * active_set[k] + w];
    for (int e = 0; e < 256; e++) begin
      references[e] = tx_value(k, n, first_strobe + e - PIPELINE_STROBES - d);
      slot = modulo(first_strobe + e + epoch_shift(n), OUTPUT_RING);
      if (output_tag[k][slot] != first_strobe + e + epoch_shift(n) || !output_valid_record[k][slot])
        fail($sformatf("bench: capture strobe %0d of branch %0d not seen at the pins", first_strobe + e, k));
      residuals[e] = output_word[k][slot];
    end
    written = lms_update(references, residuals, 32'(first_strobe - PIPELINE_STROBES) * nco_step_model[k],
                         tx_value(k, n, first_strobe - PIPELINE_STROBES - d - 1), source, nco_step_model[k], mu,
                         k_count);
    for (int w = 0; w < 32; w++)
      if (!lms_written_word(w, k_count))
        written[w] = coef_shadow[k][32 * target + w];
  endtask

  // LMS update with AXI traffic on the same memory port, and AXI switch
  // requests to another set near its end
  task automatic run_lms_racing(input int k, input int target, input int mu);
    word_t  value;
    longint accepted;
    set_t   other;
    set_t   expected_target;
    int     other_set;
    int     requests;
    bit     racing;
    int     n;
    n = current_epoch();
    other_set = (active_set[k] == 3) ? 2 : 3;
    for (int w = 0; w < 32; w++)
      other[w] = coef_shadow[k][32 * other_set + w];
    lms_done_allowed = 1;
    irq_quiet_until = NEVER;
    lms_mu_now = mu;
    write_register(ADDRESS_LMS_CTRL, {1'b1, 17'd0, 6'(mu), 1'b0, 3'(target), 2'd0, 2'(k)});
    accepted = last_accepted;
    last_lms_accepted = accepted;
    lms_start_strobe = strobe_at_or_after(n, accepted);

    // The capture, then the expected set
    value = 0;
    while (!value[2]) begin
      wait_cycles(50);
      read_register(branch_address(k, OFFSET_CAPTURE_CTRL), value);
    end
    read_register(branch_address(k, OFFSET_CAPTURE_PHASE), value);
    lms_first_strobe = capture_first_strobe(k, n, value, lms_start_strobe, lms_start_strobe + 12);
    if (lms_first_strobe < 0)
      fail($sformatf("CAPTURE_PHASE %h of branch %0d matches no strobe after the LMS start (design, Capture buffer)", value, k));
    wait_cycles(60);
    expected_update(k, n, lms_first_strobe, mu, target, expected_target);
    push_bank(k, expected_target, 1, accepted - 2, NEVER, 0);

    // AXI traffic on the branch's port while the update runs
    while (cycle < accepted + lms_expected_cycles() - 1500) begin
      case (random_range(0, 4))
        0: check_coef_word(k, random_range(0, 63));
        1: check_tx_word(k, random_range(0, 255));
        2: write_coef(k, 32 * 6 + random_range(0, 31), random32());
        3: check_coef_word(k, 32 * 6 + random_range(0, 31));
        default: begin
          read_register(ADDRESS_LMS_STATUS, value);
          if (value[2:0] != 3'b001)
            fail($sformatf("LMS_STATUS %h while the update runs", value));
        end
      endcase
    end

    // Switch requests from AXI until the update is done. The LMS entry goes
    // behind the first AXI one, since either can come first
    requests = 0;
    racing = 1;
    while (racing) begin
      write_register(branch_address(k, OFFSET_COEF_CTRL), other_set);
      requests++;
      if (requests == 1) begin
        bank_count[k]--;
        push_bank(k, other, 1, last_accepted - 2, NEVER, 1);
        push_bank(k, expected_target, 1, accepted - 2, NEVER, 0);
      end
      read_register(ADDRESS_LMS_STATUS, value);
      if (value[1])
        racing = 0;
      if (value[2])
        fail($sformatf("LMS_STATUS %h: update rejected", value));
      if (cycle > accepted + 2 * lms_expected_cycles())
        fail("LMS update did not finish while AXI requested switches");
    end
    lms_done_cycle = last_answered;
    bank_sure[k][bank_count[k] - 1] = lms_done_cycle + 60;
    push_bank(k, other, 1, accepted - 2, NEVER, 1);
    $display("%0d AXI switch requests while the LMS update finished", requests);
    wait_cycles(80);
    read_register(branch_address(k, OFFSET_COEF_CTRL), value);
    if (value[3])
      fail($sformatf("COEF_CTRL %h still busy after the LMS update", value));
    if (value[2:0] != 3'(target) && value[2:0] != 3'(other_set))
      fail($sformatf("COEF_CTRL %h: active set is neither the LMS target %0d nor the AXI request %0d (interface, Requests that meet)",
                     value, target, other_set));
    if (value[2:0] == 3'(other_set))
      push_bank(k, other, 1, cycle - 100, cycle, 0);
    active_set[k] = value[2:0];
    for (int w = 0; w < 32; w++)
      if (lms_written_word(w, k_count)) begin
        read_register(branch_address(k, OFFSET_COEF + 16'(4 * (32 * target + w))), value);
        if (value != expected_target[w])
          fail($sformatf("LMS wrote %h to word %0d of set %0d, expected %h (design, LMS updater)", value, w, target,
                         expected_target[w]));
        coef_shadow[k][32 * target + w] = value;
        coef_known[k][32 * target + w] = 1;
      end
    lms_done_sure = 1;
    irq_quiet_until = cycle + 2;
    wait_cycles(8);
    lms_done_sure = 0;
    irq_quiet_until = NEVER;
    clear_lms_status(32'h2, "done");
    lms_done_allowed = 0;
    irq_quiet_until = cycle + 6;
  endtask

  // LMS convergence on the PIM scenario at a 5 MHz NCO offset
  task automatic test_lms();
    set_t   source;
    set_t   written;
    longint power;
    longint measured;
    longint previous_power;
    int     target;
    int     n;
    int     mu;
    longint strobe_now;
    longint wanted;
    longint arm_delay;
    word_t  value;
    real    degrees;
    bit     done;
    tx_pattern[0] = REFERENCE_SCENARIO;
    lane_pattern[0] = PATTERN_SCENARIO;
    tx_delay_wanted[0] = 4;
    nco_step_wanted[0] = 32'h2a000000;
    common_start(1);
    if (k_count != 4)
      make_own_scenario();

    // Start set: the true thresholds, every weight zero
    for (int k = 1; k < 4; k++)
      write_set(k, 1, random_set(1), 0);
    source = scenario_true_set();
    if (k_count == 4)
      for (int t = 0; t < 4; t++)
        source[t] = scenario_set[1][t];
    for (int w = 8; w < 32; w++)
      source[w] = '0;
    write_set(0, 1, source, 1);
    mu = (k_count == 4) ? 21 : choose_mu(source, lms_updates);
    $display("LMS step: mu_shift %0d", mu);
    bring_up(4'b1111, 0, 0);
    for (int k = 0; k < 4; k++)
      switch_and_wait(k, 1);
    wait_cycles(400);
    n = current_epoch();

    // Clearing done and rejected while they are not set leaves the next
    // update's done alone
    write_register(ADDRESS_LMS_STATUS, 32'h6);
    expect_register(ADDRESS_LMS_STATUS, 32'h0, 32'hFFFF_FFFF, "LMS_STATUS before any update");
    previous_power = -1;
    for (int update = 1; update <= lms_updates; update++) begin
      target = (update % 2) ? 2 : 1;
      source = bank_content[0][bank_count[0] - 1];
      scenario_update(0, source, mu, written, power);
      for (int w = 0; w < 32; w++)
        if (!lms_written_word(w, k_count))
          written[w] = coef_shadow[0][32 * target + w];
      if (k_count == 4) begin
        for (int m = 0; m < 13; m++)
          if (written[(m < 4) ? m : ((m < 8) ? 8 + m - 4 : ((m < 12) ? 16 + m - 8 : 24))] != scenario_set[update][m])
            fail($sformatf("bench model differs from pim_scenario.txt in update %0d, field %0d", update, m));
        if (power != scenario_power[update - 1])
          fail($sformatf("bench model residual power %0d differs from pim_scenario.txt (%0d)", power,
                         scenario_power[update - 1]));
      end
      for (int attempt = 0; attempt < 6; attempt++) begin
        n = current_epoch();
        if (update >= 2) begin
          // Entry 0 at 180 degrees: J0 - 8 = 64 mod 128 for this step
          strobe_now = strobe_at_or_after(n, cycle + 20);
          arm_delay = lms_arm_delay;
          wanted = strobe_now + 8 + modulo(72 - (strobe_now + 8 + arm_delay), 128);
          wait_until_cycle(strobe_edge(epoch_s[n], wanted - arm_delay) - 6 + 2 * attempt);
        end else
          wait_cycles(random_range(0, 600));
        fork
          run_lms(0, target, mu, written, 1, 0, update >= 2);
          begin
            // A second start while busy changes nothing
            if (update == 1) begin
              wait_cycles(2000);
              write_register(ADDRESS_LMS_CTRL, {1'b1, 17'd0, 6'(mu - 1), 1'b0, 3'd6, 2'd0, 2'd1}, SLVERR);
              expect_register(ADDRESS_LMS_CTRL, {17'd0, 6'(mu), 1'b0, 3'(target), 2'd0, 2'd0}, 32'hFFFF_FFFF,
                              "LMS_CTRL after a start while busy");
            end
          end
        join
        if (!lms_aborted)
          break;
        core_reset_pulse(24);
        wait_cycles(8);
        rebuild_link(4'b1111, 0);
        wait_cycles(200);
      end
      if (lms_aborted)
        fail("no directed capture started at 180 degrees of NCO phase");
      n = current_epoch();
      read_register(branch_address(0, OFFSET_CAPTURE_PHASE), value);
      degrees = real'(value) * 360.0 / 4294967296.0;
      $display("update %0d: capture from strobe %0d, entry 0 at %0.1f degrees of NCO phase", update,
               lms_first_strobe, degrees);
      if (update == 1)
        lms_arm_delay = lms_first_strobe - lms_start_strobe;
      if (update >= 2 && value != 32'h8000_0000)
        fail("the directed capture did not start at 180 degrees of NCO phase");
      check_capture_entries(0, lms_first_strobe, (update == 1) ? 256 : 8);
      measured = pin_power(0, lms_first_strobe + epoch_shift(n));
      if (measured != power)
        fail($sformatf("residual power of capture %0d at the pins %0d, the model gives %0d", update, measured, power));
      if (previous_power >= 0 && measured >= previous_power)
        fail($sformatf("residual PIM power did not fall at update %0d: %0d after %0d (design, LMS updater)",
                       update - 1, measured, previous_power));
      $display("update %0d: residual power %0d", update, measured);
      previous_power = measured;
      wait_cycles(300);
    end
    // Residual with the last update's set, at the pins
    source = bank_content[0][bank_count[0] - 1];
    scenario_update(0, source, mu, written, power);
    wait_cycles(200);
    strobe_now = strobe_at_or_after(n, cycle + 4);
    wait_cycles(256 * 5);
    measured = pin_power(0, strobe_now + epoch_shift(n));
    $display("after the last update: residual power %0d", measured);
    if (measured != power)
      fail($sformatf("residual power after the last update %0d at the pins, the model gives %0d", measured, power));
    if (measured >= previous_power)
      fail($sformatf("residual PIM power did not fall at the last update: %0d after %0d (design, LMS updater)",
                     measured, previous_power));

    // Rejected update: a set switch during the capture
    write_set(0, 3, bank_content[0][bank_count[0] - 1], 1);
    fork
      run_lms(0, 4, mu, written, 0, 1);
      begin
        wait_cycles(400);
        switch_and_wait(0, 3);
      end
    join
    for (int w = 0; w < 32; w++)
      check_coef_word(0, 32 * 4 + w);
    wait_cycles(400);
    check_errors("end of the LMS run");
    if (lms_durations_measured == 0)
      fail("bench: no update's duration was measured, since cfg_irq always had another enabled source");
  endtask

  // Set switches every 7 samples between sets with different thresholds
  task automatic test_switches();
    int     n;
    longint next_strobe;
    int     next_set;
    word_t  value;
    int     accepted_count;
    int     refused_count;
    longint spacing_sum;
    longint last_accepted_strobe;
    common_start(1);
    bring_up(4'b1111, 4, 0);
    wait_cycles(300);
    n = current_epoch();
    for (int k = 0; k < 4; k++) begin
      accepted_count = 0;
      refused_count = 0;
      next_strobe = strobe_at_or_after(n, cycle + 4);
      next_set = active_set[k];
      last_accepted_strobe = -1;
      spacing_sum = 0;
      for (int m = 0; m < switch_count; m++) begin
        wait_until_cycle(strobe_edge(epoch_s[n], next_strobe) - 4);
        next_set = 1 + (next_set % 4);
        write_register(branch_address(k, OFFSET_COEF_CTRL), next_set);
        previous_write_accepted = last_accepted;
        previous_write_answered = last_answered;
        read_register(branch_address(k, OFFSET_COEF_CTRL), value);
        if (verbose)
          $display("%0d: branch %0d request for set %0d at strobe %0d, COEF_CTRL %h", cycle, k, next_set, next_strobe, value);
        if (value[6:4] == 3'(next_set)) begin
          push_switch_record(k, next_set);
          if (value[2:0] == 3'(next_set) && !value[3])
            bank_sure[k][bank_count[k] - 1] = last_answered + 2;
          accepted_count++;
          if (last_accepted_strobe >= 0)
            spacing_sum += next_strobe - last_accepted_strobe;
          last_accepted_strobe = next_strobe;
        end else begin
          refused_count++;
          next_set = (next_set == 1) ? 4 : next_set - 1;
        end
        next_strobe += 7;
      end
      $display("branch %0d: %0d switches taken at 7-sample requests, %0d refused while busy", k, accepted_count, refused_count);
      if (accepted_count < switch_count / 2)
        fail($sformatf("branch %0d took only %0d of %0d set switches requested every 7 samples", k, accepted_count, switch_count));
      wait_switch_done(k, next_set);
      active_set[k] = next_set;
    end

    // Back-to-back requests: the second is refused while the first is busy,
    // or taken after it
    refused_count = 0;
    for (int k = 0; k < 4; k++) begin
      next_set = 1 + (active_set[k] % 4);
      request_switch(k, next_set, 0);
      write_register(branch_address(k, OFFSET_COEF_CTRL), 1 + (next_set % 4));
      previous_write_accepted = last_accepted;
      previous_write_answered = last_answered;
      read_register(branch_address(k, OFFSET_COEF_CTRL), value);
      if (value[6:4] == 3'(1 + (next_set % 4))) begin
        push_switch_record(k, 1 + (next_set % 4));
        next_set = 1 + (next_set % 4);
      end else if (value[6:4] == 3'(next_set))
        refused_count++;
      else
        fail($sformatf("COEF_CTRL %h after two requests (interface, Branch windows)", value));
      wait_switch_done(k, next_set);
      active_set[k] = next_set;
    end
    $display("%0d of 4 back-to-back requests found the first switch busy", refused_count);
    wait_cycles(600);
    check_errors("end of the switches");
  endtask

  task automatic push_switch_record(input int k, input int set_number);
    set_t content;
    for (int w = 0; w < 32; w++)
      content[w] = coef_shadow[k][32 * set_number + w];
    push_bank(k, content, 1, previous_write_accepted - 2, previous_write_answered + 60, 0);
  endtask

  longint previous_write_accepted;
  longint previous_write_answered;

  // All nine phases of txref_valid against the strobes at D = 2
  task automatic test_txphase();
    int     n;
    longint boundary;
    for (int k = 0; k < 4; k++) begin
      tx_delay_wanted[k] = 2;
      tx_phase[k] = k;
    end
    common_start(1);
    bring_up(4'b1111, 2, 0);
    n = current_epoch();
    for (int segment = 1; segment < 4; segment++) begin
      wait_cycles(txphase_cycles);
      boundary = next_grid_edge(cycle + 10);
      wait_until_cycle(boundary - 1);
      for (int k = 0; k < 4; k++)
        tx_phase[k] = (k + 3 * segment + (segment == 3 ? 1 : 0)) % 9;
    end
    wait_cycles(txphase_cycles);
    check_errors("end of the TX phases");

    // An extra valid in every fourth multiframe, at the last edge or at
    // another cycle, one cycle from a regular valid at the closest
    for (int k = 0; k < 4; k++)
      enable_extra_valids(k);
    for (int segment = 0; segment < 3; segment++) begin
      boundary = next_grid_edge(cycle + 10);
      wait_until_cycle(boundary - 1);
      for (int k = 0; k < 4; k++)
        tx_phase[k] = (3 * k + segment) % 9;
      wait_cycles(txphase_cycles);
    end
    check_errors("end of the extra valids");
  endtask

  // Lane receiver: replayed cases, replacement, scrambling, missing words,
  // transmitter restarts and every octet offset
  task automatic test_lane();
    longint w;
    string  name;
    common_start(1);
    bring_up(4'b1010, 2, 0);
    wait_cycles(500);

    // Missing words at every offset of the generated links
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++)
        lane_missing[k].push_back(lane_word[k] + 20 + 7 * k + 3 * round);
      wait_cycles(700);
    end

    // Replayed cases without scrambling, offsets 0 to 3 on lanes 0 to 3
    set_link(0, rbd_chosen, 0, 0);
    for (int k = 0; k < 4; k++) begin
      read_lane_case(k, $sformatf("s0_o%0d", k), k);
      lane_restart_request[k] = 1;
    end
    wait_cycles(60);
    for (int k = 0; k < 4; k++)
      start_replay(k);
    set_link(1, rbd_chosen, 0, 0);
    wait_lanes_aligned(4'b1111, 4000);
    wait_released(4'b1111, 1200);
    wait_cycles(1400);
    check_errors("after the replayed links");

    // Transmitter restart on a released branch
    for (int k = 0; k < 4; k += 2) begin
      lane_restart_request[k] = 1;
      allow_error(8 + k);
      drop_branches(4'(1) << k, cycle + 1400, OBSERVE);
    end
    wait_cycles(1500);
    wait_released(4'b1111, 1200);
    check_errors("after transmitter restarts");
    clear_errors(17'h0FF00);

    // Scrambling on, replayed cases, then generated data with missing words
    set_link(0, rbd_chosen, 1, 0);
    lane_scramble = 1;
    for (int k = 0; k < 4; k++) begin
      read_lane_case(k, $sformatf("s1_o%0d", 3 - k), 3 - k);
      lane_restart_request[k] = 1;
    end
    wait_cycles(60);
    for (int k = 0; k < 4; k++)
      start_replay(k);
    set_link(1, rbd_chosen, 1, 0);
    wait_lanes_aligned(4'b1111, 4000);
    wait_released(4'b1111, 1200);
    wait_cycles(1400);
    for (int k = 0; k < 4; k++)
      lane_missing[k].push_back(lane_word[k] + 20 + 5 * k);
    wait_cycles(600);
    lane_restart_request[1] = 1;
    allow_error(9);
    drop_branches(4'b0010, cycle + 1400, OBSERVE);
    wait_cycles(1500);
    wait_released(4'b1111, 1200);
    check_errors("after the scrambled links");
    clear_errors(17'h0FF00);

    // Bad start: short code group sync and /Q/ instead of /R/
    set_link(0, rbd_chosen, 0, 0);
    lane_scramble = 0;
    read_lane_case(2, "badstart", 2);
    for (int k = 0; k < 4; k++)
      lane_restart_request[k] = 1;
    wait_cycles(60);
    start_replay(2);
    set_link(1, rbd_chosen, 0, 0);
    wait_lanes_aligned(4'b1111, 4000);
    wait_released(4'b1111, 1200);
    wait_cycles(600);
    check_errors("after the bad start");

    // A lane clock that gains 14 words overflows its buffer, one that loses
    // 14 words underflows it
    clear_errors(17'h1FFFF);
    for (int k = 0; k < 4; k++)
      late_recurring[k] = 1;
    allow_error(0);
    allow_error(1);
    allow_error(2);
    allow_error(3);
    drop_branches(4'b0011, cycle + 100000, OBSERVE);
    fork
      lane_slip(0, -14.0);
      lane_slip(1, 14.0);
    join
    expect_error(4, cycle + 60);
    expect_error(9, cycle + 60);
    wait_cycles(300);
    check_errors("after lane clocks ran fast and slow");
  endtask

  // Lane clock phase moved by a number of words, a quarter word a cycle
  task automatic lane_slip(input int k, input real words);
    real step;
    int  count;
    count = int'(4.0 * (words < 0.0 ? -words : words));
    step = (words < 0.0 ? -0.25 : 0.25) * lane_period;
    repeat (count) begin
      lane_drift_request[k] = lane_drift_request[k] + step;
      @(posedge lane_clk[k]);
      @(posedge lane_clk[k]);
    end
  endtask

  // Registers: reset values, access rules, W1C, interrupt, SYSREF errors
  task automatic test_registers();
    word_t  value;
    word_t  previous_value;
    logic [15:0] address;
    int     n;
    longint edge_index;
    logic [15:0] unmapped [12];
    common_start(1);

    // Read-only registers ignore writes
    write_register(ADDRESS_ID, 32'h0, OKAY);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_register(ADDRESS_LINK_STATUS, 32'hFFFF_FFFF, OKAY);
    write_register(ADDRESS_ARRIVAL, 32'hFFFF_FFFF, OKAY);
    expect_register(ADDRESS_ARRIVAL, 32'h0, 32'hE0E0_E0E0, "ARRIVAL after a write");
    check_link_status("LINK_STATUS after a write");
    write_register(ADDRESS_CONFIG, 32'hFFFF_FFFF, OKAY);
    read_register(ADDRESS_CONFIG, value);
    if (value[3:0] != 4'(k_count) || value[7:4] != 4'd4)
      fail($sformatf("CONFIG reads %h after a write", value));

    // Read and write registers, defined bits only
    for (int m = 0; m < 6; m++) begin
      value = random32();
      write_register(ADDRESS_IRQ_ENABLE, value);
      irq_enable_model = value & 32'h8001FFFF;
      expect_register(ADDRESS_IRQ_ENABLE, value & 32'h8001FFFF, 32'hFFFF_FFFF, "IRQ_ENABLE");
      value = random32();
      write_register(ADDRESS_TX_CTRL, value);
      expect_register(ADDRESS_TX_CTRL, value & 32'hF, 32'hFFFF_FFFF, "TX_CTRL");
      value = random32() & 32'h7FFF_FFFF;
      write_register(ADDRESS_LMS_CTRL, value);
      expect_register(ADDRESS_LMS_CTRL, value & 32'h0000_3F73, 32'hFFFF_FFFF, "LMS_CTRL");
      value = random32() & 32'hFFFF_FFFE;
      write_register(ADDRESS_LINK_CTRL, value);
      expect_register(ADDRESS_LINK_CTRL, value & 32'h0000_1F07, 32'hFFFF_FFFF, "LINK_CTRL");
      for (int k = 0; k < 4; k++) begin
        value = {random32()[31:8], 8'(random_range(2, 254))};
        write_register(tx_delay_address(k), value);
        expect_register(tx_delay_address(k), value & 32'hFF, 32'hFFFF_FFFF, "TX_DELAY");
        value = random32();
        write_register(nco_step_address(k), value);
        expect_register(nco_step_address(k), value, 32'hFFFF_FFFF, "NCO_STEP");
      end
    end
    write_register(ADDRESS_LMS_CTRL, 32'h0);
    write_register(ADDRESS_LINK_CTRL, 32'h0);
    write_register(ADDRESS_TX_CTRL, 32'h0);
    irq_enable_model = 32'h8001FFFF;
    write_register(ADDRESS_IRQ_ENABLE, irq_enable_model);

    // Partial strobes: no effect, SLVERR
    for (int m = 0; m < 15; m++) begin
      read_register(nco_step_address(m % 4), previous_value);
      write_register(nco_step_address(m % 4), ~previous_value, SLVERR, 4'(m));
      expect_register(nco_step_address(m % 4), previous_value, 32'hFFFF_FFFF, "NCO_STEP after a partial write");
    end
    write_coef(1, 100, 32'h0BAD_F00D);
    write_register(branch_address(1, OFFSET_COEF + 16'(400)), 32'hFFFF_FFFF, SLVERR, 4'b0111);
    check_coef_word(1, 100);

    // Outside the map: DECERR
    unmapped = '{16'h0028, 16'h002C, 16'h0038, 16'h003C, 16'h0048, 16'h004C, 16'h0078, 16'h0080,
                 16'h1FFC, 16'hA000, 16'hC004, 16'hFFFC};
    foreach (unmapped[m]) begin
      read_register(unmapped[m] + 16'(random_range(0, 3)), value, DECERR);
      write_register(unmapped[m], 32'hFFFF_FFFF, DECERR);
      write_register(unmapped[m], 32'hFFFF_FFFF, DECERR, 4'(random_range(0, 14)));
    end
    expect_register(ADDRESS_TX_CTRL, 32'h0, 32'hFFFF_FFFF, "TX_CTRL after writes outside the map");

    // Address bits 1:0 ignored
    write_register(tx_delay_address(2) + 16'd3, 32'd77);
    expect_register(tx_delay_address(2) + 16'd1, 32'd77, 32'hFFFF_FFFF, "TX_DELAY2 through unaligned addresses");

    // Reserved branch registers and the read-only capture SRAM
    for (int k = 0; k < 4; k++) begin
      address = branch_address(k, 16'h1010 + 16'(4 * random_range(0, 1019)));
      write_register(address, 32'hFFFF_FFFF, OKAY);
      expect_register(address, 32'h0, 32'hFFFF_FFFF, "reserved branch register");
      address = branch_address(k, OFFSET_CAPTURE + 16'(4 * random_range(0, 511)));
      read_register(address, previous_value);
      write_register(address, ~previous_value, OKAY);
      expect_register(address, previous_value, 32'hFFFF_FFFF, "capture SRAM after a write");
    end
    for (int k = 0; k < 4; k++) begin
      tx_delay_wanted[k] = random_range(2, 40);
    end

    // SYSREF that misses the boundary, with and without realignment
    bring_up(4'b1111, 2, 0);
    wait_cycles(400);
    n = current_epoch();
    edge_index = next_grid_edge(cycle + 40) + 9 * random_range(1, 15);
    send_sysref(edge_index);
    wait_cycles(40);
    check_errors("SYSREF off the boundary");
    if (!cfg_irq)
      fail("cfg_irq low with sysref_error set and enabled");
    clear_errors(17'h10000);
    wait_cycles(4);
    if (cfg_irq)
      fail("cfg_irq high after ERROR was cleared");
    check_errors("after clearing sysref_error");
    wait_cycles(600);

    set_link(0, rbd_chosen, 0, 1);
    edge_index = next_grid_edge(cycle + 40) + random_range(1, 143);
    send_sysref(edge_index);
    wait_cycles(20);
    check_errors("realigned by SYSREF");
    clear_errors(17'h10000);
    check_link_status("after realignment");
    release_link(4'b1111, 0, 1);
    wait_released(4'b1111, 1000);
    wait_cycles(600);

    // cfg reset keeps static settings, core reset keeps IRQ_ENABLE
    cfg_reset_pulse(8);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a cfg reset");
    expect_register(ADDRESS_TX_CTRL, 32'hF, 32'hFFFF_FFFF, "TX_CTRL after a cfg reset");
    set_irq_enable(32'h0001_0F0F);
    check_errors("after a cfg reset");
    core_reset_pulse(24);
    wait_cycles(10);
    check_reset_values("after a core reset", 0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0001_0F0F, 32'hFFFF_FFFF, "IRQ_ENABLE after a core reset");
  endtask

  // Scrambling switched on a few cycles before a release strobe: at the first
  // bring-up and after LINK_CTRL was cleared, after a core reset, and with
  // link_enable written about 12 cycles after scramble
  int scramble_bring_up [4] = '{8, 20, 32, 44};
  int scramble_after_reset [7] = '{6, 12, 18, 26, 35, 45, 55};
  int scramble_split [4] = '{18, 24, 32, 40};

  task automatic test_scramble();
    logic [4:0] arrival [4];
    lane_scramble = 1;
    common_start(1);
    write_static_settings();
    set_irq_enable(32'h8001FFFF);
    send_sysref(next_grid_edge(cycle + 30));
    wait_lanes_aligned(4'b1111, 4000);
    check_link_status("lanes aligned with scrambling off");
    measure_arrival(arrival, 4'b1111);
    rbd_chosen = choose_rbd(arrival, 4'b1111);
    check_rbd_rule(arrival, 4'b1111, rbd_chosen);

    foreach (scramble_bring_up[m]) begin
      if (m > 0) begin
        set_link(0, rbd_chosen, 0, 0);
        wait_cycles(2 * MULTIFRAME_CYCLES);
      end
      scramble_release(scramble_bring_up[m], 0);
    end
    check_errors("after the bring-ups");

    foreach (scramble_after_reset[m]) begin
      scramble_core_reset();
      scramble_release(scramble_after_reset[m], 0);
    end
    foreach (scramble_split[m]) begin
      scramble_core_reset();
      scramble_release(scramble_split[m], 1);
    end
    check_link_status("end of the scrambling changes");
    check_errors("end of the scrambling changes");
    $display("%0d lane states read while a realignment was due", unaligned_checked);
  endtask

  // Core reset that leaves the lanes in the data state, then SYSREF on the
  // transmitters' multiframe phase. The reset starts at a strobe edge, which
  // clears the sample of that strobe before it reaches the output registers.
  task automatic scramble_core_reset();
    core_reset_after_strobe(0);
    wait_cycles(8);
    send_sysref(next_grid_edge(cycle + 30));
  endtask

  // LINK_CTRL with link_enable, scramble and RBD in one write, or scramble
  // first and link_enable 12 cycles later, the first handshake a given
  // number of cycles before a release strobe R. The branches take the release
  // at R only from a multiframe start written under the new setting, or else
  // at the next one.
  task automatic scramble_release(input int distance, input bit split);
    int     n;
    longint multiframe;
    longint release_at;
    longint drive_edge;
    longint first_accepted;
    longint accepted;
    longint since [4];
    word_t  value;
    string  taken;
    n = current_epoch();
    multiframe = floor_div(cycle - epoch_s[n], MULTIFRAME_CYCLES);
    do begin
      release_at = release_edge(n, multiframe, rbd_chosen);
      multiframe++;
    end while (release_at - distance - 6 <= cycle + 4 || release_at <= epoch_s[n] + 4
               || (core_reset_rise != NEVER && release_at < core_reset_rise + 200));
    drive_edge = release_at - distance - 4;
    if (drive_edge % 2 != 0)
      drive_edge--;
    value = {19'd0, 5'(rbd_chosen), 5'd0, 1'b1, 1'b0, 1'b1};
    if (split) begin
      link_ctrl_direct(value & ~32'h1, drive_edge, first_accepted);
      link_ctrl_direct(value, first_accepted + 8, accepted);
    end else begin
      link_ctrl_direct(value, drive_edge, first_accepted);
      accepted = first_accepted;
    end

    // Every lane drops its alignment until a multiframe start under the new
    // setting
    wait_until_cycle(first_accepted + 44);
    for (int k = 0; k < 4; k++)
      since[k] = first_accepted + 6;
    check_unaligned(4'b1111, since, "after scrambling was switched on");

    wait_until_cycle(release_at + MULTIFRAME_CYCLES + 8);
    wait_released(4'b1111, 400);
    taken = "";
    for (int k = 0; k < 4; k++) begin
      if (branch_release_edge[k] == release_at)
        taken = {taken, " R"};
      else if (branch_release_edge[k] == release_at + MULTIFRAME_CYCLES)
        taken = {taken, " R+144"};
      else
        taken = {taken, " later"};
    end
    $display("scramble written %0d cycles and link_enable %0d cycles before the release strobe R at edge %0d: branches released at%s",
             release_at - first_accepted, release_at - accepted, release_at, taken);
    wait_cycles(2 * MULTIFRAME_CYCLES);
  endtask

  // Strobes stopped by SYSREF edges two or three cycles apart while the
  // branches stay released, and resumed around the cycle at which a lane
  // finds its buffer full, at offsets over more than a lane period
  int overflow_offsets [12] = '{-2, -1, 0, 1, -3, -4, -5, -6, -7, -8, -9, -10};

  task automatic test_overflow();
    lane_edges_apart = 1;
    common_start(1);
    bring_up(4'b0000, 0, 0);
    wait_cycles(300);
    foreach (overflow_offsets[m])
      overflow_trial(m % 4, overflow_offsets[m]);
    check_link_status("end of the overflows");
    check_errors("end of the overflows");
    $display("%0d lane states read while a realignment was due", unaligned_checked);
  endtask

  task automatic overflow_trial(input int target, input int offset);
    int     n;
    int     carried;
    longint last_strobe;
    longint first_edge;
    longint last_edge;
    longint read_next;
    longint full_edge;
    longint since [4];
    logic [3:0] overflowed;

    // A late release strobe, so that the link is cleared before the new
    // alignment brings one
    set_link(1, 31, 0, 1);
    watch_buffers(1);
    wait_cycles(30);

    // The burst starts one cycle after a strobe, and the target lane finds
    // its buffer full at the core edge full_edge if no strobe reads again
    n = current_epoch();
    last_strobe = cycle + 4;
    while (strobe_at(epoch_s[n], last_strobe) <= 0)
      last_strobe++;
    first_edge = last_strobe + 1;
    read_next = strobe_at(epoch_s[n], last_strobe) + epoch_shift(n) - branch_delta[target] + 1;
    full_edge = edge_after(lane_edge_time(target, lane_base[target] + 2 + read_next + 16));
    last_edge = full_edge + offset - 4;
    if (last_edge < first_edge + 2)
      last_edge = first_edge + 2;
    sysref_burst.delete();
    for (longint e = first_edge; e <= last_edge; e += ((last_edge - e) % 2 == 1) ? 3 : 2)
      sysref_burst.push_back(e);

    // One alignment from the last edge, counting on from the last strobe
    carried = epoch_count;
    epoch_s[carried] = last_edge;
    epoch_end[carried] = NEVER;
    epoch_carry[carried] = strobe_at(epoch_s[n], last_strobe) + epoch_shift(n);
    epoch_carried[carried] = 1;
    epoch_end[n] = first_edge;
    epoch_count++;
    lmfc_change = last_edge;
    expect_error(16, first_edge + 12);
    wait_until_cycle(last_edge + 4);
    $display("overflow trial on lane %0d: strobes stopped from edge %0d to %0d, resumed %0d cycles from the edge after the predicted overflow at %0d",
             target, first_edge, last_edge, last_edge + 4 - full_edge, full_edge);

    // Lanes that overflowed show themselves unaligned until a later
    // multiframe start
    wait_until_cycle(((full_edge > last_edge) ? full_edge : last_edge) + 16);
    overflowed = '0;
    for (int k = 0; k < 4; k++) begin
      overflowed[k] = buffer_full_edge[k] >= 0 && buffer_full_edge[k] + 12 <= cycle;
      since[k] = buffer_full_edge[k] - 1;
    end
    if (overflowed != 0)
      check_unaligned(overflowed, since, "after an overflow");
    if (buffer_full_edge[target] < 0)
      $display("lane %0d did not overflow", target);
    else
      $display("lane %0d overflowed, edge %0d", target, buffer_full_edge[target]);

    // Link restart on the transmitters' multiframe phase
    set_link(0, 31, 0, 1);
    wait_cycles(40);
    watch_buffers(0);
    send_sysref(next_boundary(cycle + 30));
    set_link(1, rbd_chosen, 0, 0);
    wait_released(4'b1111, 800);
    wait_cycles(2 * MULTIFRAME_CYCLES);
    check_errors("after an overflow");
    clear_errors(17'h1FFFF);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  longint workload_cycles = 40000;
  int     restart_sets = 9;
  int     starts_per_set = 2;
  int     lms_updates = 2;
  int     lms_sweep_count = 2;
  int     lms_reset_margin [2] = '{16, 22};
  longint lms_capture_to_done;
  int     lms_words_new;
  int     lms_words_old;
  int     switch_count = 24;
  longint txphase_cycles = 3000;

  bit test_finished = 0;

  initial begin #1; if (test_name == "workload") begin test_workload(); test_finished = 1; end end
  initial begin #1; if (test_name == "restarts") begin test_restarts(); test_finished = 1; end end
  initial begin #1; if (test_name == "resets") begin test_resets(); test_finished = 1; end end
  initial begin #1; if (test_name == "reset_sweep") begin test_reset_sweep(); test_finished = 1; end end
  initial begin #1; if (test_name == "collisions") begin test_collisions(); test_finished = 1; end end
  initial begin #1; if (test_name == "lms") begin test_lms(); test_finished = 1; end end
  initial begin #1; if (test_name == "switches") begin test_switches(); test_finished = 1; end end
  initial begin #1; if (test_name == "txphase") begin test_txphase(); test_finished = 1; end end
  initial begin #1; if (test_name == "lane") begin test_lane(); test_finished = 1; end end
  initial begin #1; if (test_name == "registers") begin test_registers(); test_finished = 1; end end
  initial begin #1; if (test_name == "scramble") begin test_scramble(); test_finished = 1; end end
  initial begin #1; if (test_name == "overflow") begin test_overflow(); test_finished = 1; end end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.2338;
    lane_period = 4.5 * period;
    random_state = mix64(64'(seed) ^ 64'h5365_6177_6179);
    grid_s = 300 + 9 * random_range(0, 15);
    init_state();
    if (test_name == "lms" || test_name == "reset_sweep" || test_name == "collisions")
      read_scenario();
    case (test_name)
      "workload":    watchdog_cycles = workload_cycles + 12000;
      "restarts":    watchdog_cycles = 60000;
      "resets":      watchdog_cycles = 40000;
      "reset_sweep": watchdog_cycles = 260000;
      "collisions":  watchdog_cycles = 100000;
      "lms":         watchdog_cycles = 200000;
      "switches":    watchdog_cycles = 30000;
      "txphase":     watchdog_cycles = 40000;
      "lane":        watchdog_cycles = 40000;
      "registers":   watchdog_cycles = 30000;
      "scramble":    watchdog_cycles = 40000;
      "overflow":    watchdog_cycles = 40000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
      end
    endcase
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, period);
    while (!test_finished)
      #100;
    wait_cycles(20);
    for (int k = 0; k < 4; k++)
      $display("branch %0d: %0d samples delivered, %0d compared, %0d missing words seen", k, delivered[k], data_checked[k],
               missing_checked[k]);
    if (release_latency_count > 0)
      $display("FIGURE release_latency_cycles %0d", release_latency_max);
    $display("%0d AXI accesses", axi_accesses);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
