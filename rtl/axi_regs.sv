// Each AXI access is decoded in the cycle after its handshake and is either
// answered at once or queued for the bridge into the branch memory ports,
// which takes a queued read before a queued write. The cfg and core clocks
// are synchronous, so nothing here needs a synchronizer. Every cfg register
// that the core reads is cleared by the core reset alone, and each cfg pulse
// meets an edge detect on the core side so that it acts once.
module axi_regs #(
  parameter int K = pimc_config::THRESHOLDS
) (
  input  logic             cfg_clk,
  input  logic             cfg_reset_n,
  input  logic             core_clk,
  input  logic             scan_en,

  // core reset on cfg_clk, and on core_clk for the core side
  input  logic             core_reset_n,
  input  logic             core_side_reset_n,

  // AXI4-Lite slave
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [15:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic             cfg_irq,

  // static settings
  output logic             link_enable,
  output logic             sysref_realign,
  output logic             scramble_enable,
  output logic [4:0]       rbd,
  output logic [3:0]       tx_enable,
  output logic [3:0][7:0]  tx_delay,
  output logic [3:0][31:0] nco_step,
  output logic [1:0]       lms_branch,
  output logic [2:0]       lms_target_set,
  output logic [5:0]       lms_mu_shift,

  // commands to the core, one core cycle each
  output logic             error_clear,
  output logic [16:0]      error_clear_mask,
  output logic             lms_start,
  output logic             lms_clear_done,
  output logic             lms_clear_rejected,

  // core status
  input  logic [3:0]       lane_aligned,
  input  logic [3:0]       lane_released,
  input  logic             lmfc_valid,
  input  logic [3:0][4:0]  arrival,
  input  logic [16:0]      error,
  input  logic             lms_busy,
  input  logic             lms_done,
  input  logic             lms_rejected,

  // LMS updater memory requests
  input  logic             lms_mem_req,
  input  logic             lms_mem_write,
  input  logic [1:0]       lms_mem_branch,
  input  logic [1:0]       lms_mem_select,
  input  logic [8:0]       lms_mem_address,
  input  logic [31:0]      lms_mem_wdata,
  output logic             lms_mem_ack,
  output logic [31:0]      lms_mem_rdata,

  // branch memory ports
  output logic [3:0]       mem_req,
  output logic [3:0]       mem_write,
  output logic [3:0][1:0]  mem_select,
  output logic [3:0][8:0]  mem_address,
  output logic [3:0][31:0] mem_wdata,
  input  logic [3:0]       mem_ack,
  input  logic [3:0][31:0] mem_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CONFIG = 5'd1;
  localparam logic [4:0] WORD_LINK_CTRL = 5'd2;
  localparam logic [4:0] WORD_LINK_STATUS = 5'd3;
  localparam logic [4:0] WORD_ERROR = 5'd4;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'd5;
  localparam logic [4:0] WORD_ARRIVAL = 5'd6;
  localparam logic [4:0] WORD_TX_CTRL = 5'd7;
  localparam logic [4:0] WORD_LMS_CTRL = 5'd8;
  localparam logic [4:0] WORD_LMS_STATUS = 5'd9;

  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;

  // Address classes, on byte address bits 15:2
  function automatic logic is_register(input logic [15:2] address);
    return (address[15:7] == 9'd0) & ((address[6:2] <= WORD_LMS_STATUS) | (address[6] & ~address[3]));
  endfunction

  function automatic logic is_window(input logic [15:13] window);
    return (window != 3'd0) & (window <= 3'd4);
  endfunction

  function automatic logic is_open_in_reset(input logic [15:2] address);
    return (address[15:7] == 9'd0)
         & ((address[6:2] == WORD_ID) | (address[6:2] == WORD_CONFIG) | (address[6:2] == WORD_LINK_STATUS));
  endfunction

  function automatic logic is_reserved(input logic [12:4] offset);
    return offset[12] & (offset[11:4] != 8'd0);
  endfunction

  function automatic logic is_capture(input logic [12:11] offset);
    return ~offset[12] & offset[11];
  endfunction

  logic        core_in_reset;

  logic        write_ready;
  logic        write_decode;
  logic        write_queued;
  logic        write_issued;
  logic        write_accept;
  logic        write_start;
  logic        write_capture_clk;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic        write_strobe_full;

  logic        read_ready;
  logic        read_decode;
  logic        read_queued;
  logic        read_issued;
  logic        read_accept;
  logic        read_capture_clk;
  logic [15:2] read_address;

  logic        write_unmapped;
  logic        write_closed;
  logic        write_refused;
  logic        write_to_bridge;
  logic        write_local;
  logic [1:0]  write_response;
  logic        write_effect;

  logic        read_unmapped;
  logic        read_closed;
  logic        read_to_bridge;
  logic [1:0]  read_response;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        read_load;
  logic [31:0] read_load_value;
  logic        read_data_clk;

  logic        write_link_ctrl;
  logic        write_error;
  logic        write_irq_enable;
  logic        write_tx_ctrl;
  logic        write_lms_ctrl;
  logic        write_lms_status;
  logic [3:0]  write_tx_delay;
  logic [3:0]  write_nco_step;
  logic [3:0]  nco_clk;
  logic [17:0] irq_enable;

  logic        error_clear_pulse;
  logic        start_pulse;
  logic        clear_done_pulse;
  logic        clear_rejected_pulse;
  logic        error_clear_seen;
  logic        start_seen;
  logic        clear_done_seen;
  logic        clear_rejected_seen;

  logic        request_toggle;
  logic        done_toggle;
  logic        bridge_free;
  logic        issue_read;
  logic        issue_write;
  logic [14:2] issue_address;
  logic        bridge_write;
  logic [1:0]  bridge_branch;
  logic [1:0]  bridge_select;
  logic [8:0]  bridge_address;
  logic        bridge_ack;
  logic        bridge_failed;
  logic        bridge_data_clk;
  logic [31:0] bridge_rdata;
  logic [3:0]  owner;
  logic [3:0]  bridge_wants;
  logic [3:0]  lms_wants;
  logic [3:0]  bridge_raise;

  assign core_in_reset = ~core_reset_n;

  // Write channel
  // A new write waits while a bridge write from before a cfg reset is still
  // running, because the bridge drives the branch from the write data register.
  assign write_start = ~(write_ready | write_decode | write_queued | write_issued | s_axi_bvalid)
                     & s_axi_awvalid & s_axi_wvalid
                     & ~(~bridge_free & bridge_write);
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  clock_gate u_write_capture_gate (
    .clk         (cfg_clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_address <= s_axi_awaddr[15:2];
    write_data <= s_axi_wdata;
    write_strobe_full <= &s_axi_wstrb;
  end

  // Write decode
  assign write_unmapped = ~is_register(write_address) & ~is_window(write_address[15:13]);
  assign write_closed = core_in_reset & ~is_open_in_reset(write_address);
  assign write_refused = ~write_strobe_full
                       | (is_register(write_address) & (write_address[6:2] == WORD_LMS_CTRL) & write_data[31] & lms_busy);
  assign write_to_bridge = is_window(write_address[15:13]) & ~is_capture(write_address[12:11]) & ~is_reserved(write_address[12:4])
                         & ~write_closed & ~write_refused;
  assign write_local = is_register(write_address) & ~write_closed & ~write_refused;

  always_comb begin
    if (write_unmapped) begin
      write_response = RESP_DECERR;
    end else if (write_closed | write_refused) begin
      write_response = RESP_SLVERR;
    end else begin
      write_response = RESP_OKAY;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      write_ready <= 1'b0;
      write_decode <= 1'b0;
      write_queued <= 1'b0;
      write_issued <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= write_ready ? ~write_accept : write_start;
      write_decode <= write_accept;

      if (write_decode) begin
        if (write_to_bridge) begin
          write_queued <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= write_response;
        end
      end

      if (write_queued) begin
        if (core_in_reset) begin
          write_queued <= 1'b0;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_SLVERR;
        end else if (issue_write) begin
          write_queued <= 1'b0;
          write_issued <= 1'b1;
        end
      end

      // An issued write waits for the bridge through a core reset too, since
      // only the bridge knows whether the word was written.
      if (write_issued) begin
        if (bridge_free) begin
          write_issued <= 1'b0;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= bridge_failed ? RESP_SLVERR : RESP_OKAY;
        end
      end

      if (s_axi_bvalid & s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Read channel
  assign read_accept = read_ready & s_axi_arvalid;
  assign s_axi_arready = read_ready;

  clock_gate u_read_capture_gate (
    .clk         (cfg_clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_address <= s_axi_araddr[15:2];
  end

  // Read decode
  assign read_unmapped = ~is_register(read_address) & ~is_window(read_address[15:13]);
  assign read_closed = core_in_reset & ~is_open_in_reset(read_address);
  assign read_to_bridge = is_window(read_address[15:13]) & ~is_reserved(read_address[12:4]) & ~read_closed;

  always_comb begin
    if (read_unmapped) begin
      read_response = RESP_DECERR;
    end else if (read_closed) begin
      read_response = RESP_SLVERR;
    end else begin
      read_response = RESP_OKAY;
    end
  end

  // Register read mux
  always_comb begin
    register_value = 32'd0;
    case (read_address[6:2])
      WORD_ID: register_value = ID_VALUE;
      WORD_CONFIG: register_value = {24'd0, 4'd4, 4'(K)};
      WORD_LINK_CTRL: register_value = {19'd0, rbd, 5'd0, scramble_enable, sysref_realign, link_enable};
      WORD_LINK_STATUS: register_value = {22'd0, core_in_reset, lmfc_valid, lane_released, lane_aligned};
      WORD_ERROR: register_value = {15'd0, error};
      WORD_IRQ_ENABLE: register_value = {irq_enable[17], 14'd0, irq_enable[16:0]};
      WORD_ARRIVAL: register_value = {3'd0, arrival[3], 3'd0, arrival[2], 3'd0, arrival[1], 3'd0, arrival[0]};
      WORD_TX_CTRL: register_value = {28'd0, tx_enable};
      WORD_LMS_CTRL: register_value = {18'd0, lms_mu_shift, 1'b0, lms_target_set, 2'd0, lms_branch};
      WORD_LMS_STATUS: register_value = {29'd0, lms_rejected, lms_done, lms_busy};
      default: begin
        if (read_address[2]) begin
          register_value = nco_step[read_address[5:4]];
        end else begin
          register_value = {24'd0, tx_delay[read_address[5:4]]};
        end
      end
    endcase
  end

  assign read_value = (read_response == RESP_OKAY) & is_register(read_address) ? register_value : 32'd0;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      read_ready <= 1'b0;
      read_decode <= 1'b0;
      read_queued <= 1'b0;
      read_issued <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      read_ready <= read_ready ? ~read_accept
                               : ~(read_decode | read_queued | read_issued | s_axi_rvalid) & s_axi_arvalid;
      read_decode <= read_accept;

      if (read_decode) begin
        if (read_to_bridge) begin
          read_queued <= 1'b1;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= read_response;
        end
      end

      if (read_queued) begin
        if (core_in_reset) begin
          read_queued <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_SLVERR;
        end else if (issue_read) begin
          read_queued <= 1'b0;
          read_issued <= 1'b1;
        end
      end

      if (read_issued) begin
        if (core_in_reset | (bridge_free & bridge_failed)) begin
          read_issued <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_SLVERR;
        end else if (bridge_free) begin
          read_issued <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_OKAY;
        end
      end

      if (s_axi_rvalid & s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Read data register
  assign read_load = (read_decode & ~read_to_bridge)
                   | ((read_queued | read_issued) & core_in_reset)
                   | (read_issued & bridge_free);

  always_comb begin
    if (read_decode) begin
      read_load_value = read_value;
    end else if (core_in_reset | bridge_failed) begin
      read_load_value = 32'd0;
    end else begin
      read_load_value = bridge_rdata;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_load | ~cfg_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!cfg_reset_n) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= read_load_value;
    end
  end

  // Register writes
  assign write_effect = write_decode & write_local & cfg_reset_n;
  assign write_link_ctrl = write_effect & (write_address[6:2] == WORD_LINK_CTRL);
  assign write_error = write_effect & (write_address[6:2] == WORD_ERROR);
  assign write_irq_enable = write_effect & (write_address[6:2] == WORD_IRQ_ENABLE);
  assign write_tx_ctrl = write_effect & (write_address[6:2] == WORD_TX_CTRL);
  assign write_lms_ctrl = write_effect & (write_address[6:2] == WORD_LMS_CTRL);
  assign write_lms_status = write_effect & (write_address[6:2] == WORD_LMS_STATUS);

  for (genvar k = 0; k < 4; k++) begin : g_branch_write
    assign write_tx_delay[k] = write_effect & (write_address[6:2] == 5'(16 + 4 * k));
    assign write_nco_step[k] = write_effect & (write_address[6:2] == 5'(17 + 4 * k));
  end

  // Static settings
  always_ff @(posedge cfg_clk) begin
    if (!core_reset_n) begin
      link_enable <= 1'b0;
      sysref_realign <= 1'b0;
      scramble_enable <= 1'b0;
      rbd <= 5'd0;
      tx_enable <= 4'd0;
      lms_branch <= 2'd0;
      lms_target_set <= 3'd0;
      lms_mu_shift <= 6'd0;
    end else begin
      if (write_link_ctrl) begin
        link_enable <= write_data[0];
        sysref_realign <= write_data[1];
        scramble_enable <= write_data[2];
        rbd <= write_data[12:8];
      end
      if (write_tx_ctrl) begin
        tx_enable <= write_data[3:0];
      end
      if (write_lms_ctrl) begin
        lms_branch <= write_data[1:0];
        lms_target_set <= write_data[6:4];
        lms_mu_shift <= write_data[13:8];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_branch_settings
    logic [31:0] nco_register;

    always_ff @(posedge cfg_clk) begin
      if (!core_reset_n) begin
        tx_delay[k] <= 8'd2;
      end else if (write_tx_delay[k]) begin
        tx_delay[k] <= write_data[7:0];
      end
    end

    clock_gate u_nco_gate (
      .clk         (cfg_clk),
      .enable      (write_nco_step[k] | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (nco_clk[k])
    );

    always_ff @(posedge nco_clk[k]) begin
      if (!core_reset_n) begin
        nco_register <= 32'd0;
      end else begin
        nco_register <= write_data;
      end
    end

    assign nco_step[k] = nco_register;
  end

  // Command pulses, one cfg cycle
  always_ff @(posedge cfg_clk) begin
    if (!core_reset_n) begin
      error_clear_pulse <= 1'b0;
      error_clear_mask <= 17'd0;
      start_pulse <= 1'b0;
      clear_done_pulse <= 1'b0;
      clear_rejected_pulse <= 1'b0;
    end else begin
      error_clear_pulse <= write_error;
      if (write_error) begin
        error_clear_mask <= write_data[16:0];
      end
      start_pulse <= write_lms_ctrl & write_data[31];
      clear_done_pulse <= write_lms_status & write_data[1];
      clear_rejected_pulse <= write_lms_status & write_data[2];
    end
  end

  // Command edges, one core cycle
  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      error_clear_seen <= 1'b0;
      start_seen <= 1'b0;
      clear_done_seen <= 1'b0;
      clear_rejected_seen <= 1'b0;
    end else begin
      error_clear_seen <= error_clear_pulse;
      start_seen <= start_pulse;
      clear_done_seen <= clear_done_pulse;
      clear_rejected_seen <= clear_rejected_pulse;
    end
  end

  assign error_clear = error_clear_pulse & ~error_clear_seen;
  assign lms_start = start_pulse & ~start_seen;
  assign lms_clear_done = clear_done_pulse & ~clear_done_seen;
  assign lms_clear_rejected = clear_rejected_pulse & ~clear_rejected_seen;

  // Interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      irq_enable <= 18'd0;
      cfg_irq <= 1'b0;
    end else begin
      if (write_irq_enable) begin
        irq_enable <= {write_data[31], write_data[16:0]};
      end
      cfg_irq <= (|(error & irq_enable[16:0])) | (lms_done & irq_enable[17]);
    end
  end

  // Bridge request, cfg side
  // A request is pending while the two toggles differ. A request that has
  // reached the core runs to its end through a reset of either side. The
  // toggles, the request fields and the answer are cleared only while both
  // are in reset, and both halves of the bridge take that condition from
  // the same two cfg registers, core_reset_n and cfg_reset_n, so that they
  // clear at the same cfg edges. The core side's own copy of the core reset
  // ends one core cycle later, so it does not serve here: a cfg reset that
  // starts in that cycle would clear one half alone.
  assign bridge_free = (request_toggle == done_toggle);
  assign issue_read = read_queued & bridge_free & core_reset_n & cfg_reset_n;
  assign issue_write = write_queued & ~read_queued & bridge_free & core_reset_n & cfg_reset_n;
  assign issue_address = issue_read ? read_address[14:2] : write_address[14:2];

  always_ff @(posedge cfg_clk) begin
    if (!core_reset_n & !cfg_reset_n) begin
      request_toggle <= 1'b0;
      bridge_write <= 1'b0;
      bridge_branch <= 2'd0;
      bridge_select <= 2'd0;
      bridge_address <= 9'd0;
    end else if (issue_read | issue_write) begin
      request_toggle <= ~request_toggle;
      bridge_write <= issue_write;
      bridge_branch <= issue_address[14:13] - 2'd1;
      bridge_select <= issue_address[12] ? 2'd3 : {issue_address[11], issue_address[10] & ~issue_address[11]};
      bridge_address <= {issue_address[11] & issue_address[10], issue_address[9:2]};
    end
  end

  // Memory port arbitration
  // When the bridge and the LMS updater both wait for one branch, the one not
  // served last goes first. The request drops in the cycle after the
  // acknowledge, so the branch sees it low for at least one cycle.
  for (genvar b = 0; b < 4; b++) begin : g_port
    assign bridge_wants[b] = ~bridge_free & (bridge_branch == 2'(b));
    assign lms_wants[b] = lms_mem_req & (lms_mem_branch == 2'(b));
    assign bridge_raise[b] = ~mem_req[b] & bridge_wants[b] & ~(lms_wants[b] & ~owner[b]);

    always_ff @(posedge core_clk) begin
      if (!core_side_reset_n) begin
        mem_req[b] <= 1'b0;
        owner[b] <= 1'b0;
      end else if (mem_req[b]) begin
        if (mem_ack[b]) begin
          mem_req[b] <= 1'b0;
        end
      end else if (bridge_wants[b] | lms_wants[b]) begin
        mem_req[b] <= 1'b1;
        owner[b] <= lms_wants[b] & (~bridge_wants[b] | ~owner[b]);
      end
    end

    assign mem_write[b] = owner[b] ? lms_mem_write : bridge_write;
    assign mem_select[b] = owner[b] ? lms_mem_select : bridge_select;
    assign mem_address[b] = owner[b] ? lms_mem_address : bridge_address;
    assign mem_wdata[b] = owner[b] ? lms_mem_wdata : write_data;
  end

  assign lms_mem_ack = |(mem_ack & mem_req & owner);
  assign lms_mem_rdata = mem_rdata[lms_mem_branch];
  assign bridge_ack = |(mem_ack & mem_req & ~owner);

  // Bridge answer, core side
  // In a core reset the branches acknowledge only SRAM writes that landed,
  // at most three cycles after this side's reset starts. A request caught
  // by the reset ends with that acknowledge as written, and otherwise as
  // failed after LATE_CYCLES. The clear under both resets is the cfg side's
  // (see above). It also acts at the core edge between two cfg edges, one
  // core cycle before the cfg side clears; the toggles may differ for that
  // cycle, but this side's own reset is then asserted at the next edge, so
  // mem_req cannot rise on it.
  localparam logic [2:0] LATE_CYCLES = 3'd7;

  logic       bridge_raised;
  logic       bridge_late_ack;
  logic [2:0] late_count;

  assign bridge_late_ack = bridge_raised & bridge_write & mem_ack[bridge_branch];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n & !cfg_reset_n) begin
      done_toggle <= 1'b0;
      bridge_raised <= 1'b0;
      bridge_failed <= 1'b0;
      late_count <= 3'd0;
    end else if (!core_side_reset_n) begin
      if (!bridge_free) begin
        if (bridge_late_ack | (late_count == LATE_CYCLES)) begin
          done_toggle <= ~done_toggle;
          bridge_raised <= 1'b0;
          bridge_failed <= ~bridge_late_ack;
          late_count <= 3'd0;
        end else begin
          late_count <= late_count + 3'd1;
        end
      end
    end else begin
      late_count <= 3'd0;
      if (bridge_ack) begin
        done_toggle <= ~done_toggle;
        bridge_raised <= 1'b0;
        bridge_failed <= 1'b0;
      end else if (bridge_raise[bridge_branch]) begin
        bridge_raised <= 1'b1;
      end
    end
  end

  clock_gate u_bridge_data_gate (
    .clk         (core_clk),
    .enable      (bridge_ack),
    .test_enable (scan_en),
    .gated_clk   (bridge_data_clk)
  );

  always_ff @(posedge bridge_data_clk) begin
    bridge_rdata <= mem_rdata[bridge_branch];
  end

endmodule
