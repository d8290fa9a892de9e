// Coefficient sets and the two register banks of the active set
//
// A switch request loads the 3 K + 1 words of the named set from the SRAM into
// the idle bank and makes that bank active at the next strobe. Samples carry
// their bank down the pipeline, so after a switch the old bank stays untouched
// until the last sample tagged with it is past its last bank read, which is
// BANK_READ_CYCLES after its tag edge. Port accesses wait while a switch is
// pending, so a load sees exactly the writes acknowledged before the request.
module coef_store #(
  parameter int K = 4,
  parameter int BANK_READ_CYCLES = 24
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // sample timing
  input  logic                    strobe,

  // set switch
  input  logic                    switch_req,
  input  logic [2:0]              switch_set,
  output logic                    switch_busy,
  output logic [2:0]              active_set,
  output logic [2:0]              requested_set,

  // bank and set to tag the strobe of this cycle with
  output logic                    strobe_bank,
  output logic [2:0]              strobe_set,

  // both register banks
  output logic [1:0][K-1:0][15:0] bank_thresholds,
  output logic [1:0][2*K:0][31:0] bank_weights,

  // memory port
  input  logic                    port_req,
  input  logic                    port_write,
  input  logic [7:0]              port_address,
  input  logic [31:0]             port_wdata,
  output logic                    port_done,
  output logic                    port_written,
  output logic [31:0]             port_rdata
);

  // The sample tagged at the strobe before a switch reads the old bank up to
  // BANK_READ_CYCLES after its tag edge, and that strobe came at least four
  // cycles before the switch. A load writes its first word three cycles
  // after it starts, and the counter is seen one cycle after it is loaded.
  localparam int DRAIN_CYCLES = (BANK_READ_CYCLES > 8) ? BANK_READ_CYCLES - 8 : 0;

  typedef enum logic [2:0] {
    SWITCH_IDLE,
    SWITCH_WAIT,
    SWITCH_LOAD,
    SWITCH_LAND,
    SWITCH_READY
  } switch_state_t;

  switch_state_t switch_state;
  logic          active_bank;
  logic [5:0]    drain_count;
  logic [1:0]    load_group;
  logic [2:0]    load_item;
  logic          load_last;
  logic          load_start;
  logic          issue_now;
  logic          switch_now;
  logic          write_valid;
  logic          write_last;
  logic          port_busy;
  logic          port_start;

  // Switch control
  assign load_last = (load_group == 2'd3);
  assign load_start = (switch_state == SWITCH_WAIT) && (drain_count == 6'd0) && !port_busy;
  assign issue_now = load_start || (switch_state == SWITCH_LOAD);
  assign switch_now = (switch_state == SWITCH_READY) && strobe;
  assign switch_busy = (switch_state != SWITCH_IDLE);

  // The tag of a switch strobe already names the new bank
  assign strobe_bank = switch_now ? !active_bank : active_bank;
  assign strobe_set = switch_now ? requested_set : active_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      switch_state  <= SWITCH_IDLE;
      active_bank   <= 1'b0;
      active_set    <= 3'd0;
      requested_set <= 3'd0;
      drain_count   <= 6'd0;
      load_group    <= 2'd0;
      load_item     <= 3'd0;
    end else begin
      if (drain_count != 6'd0)
        drain_count <= drain_count - 6'd1;

      // next word of the set
      if (issue_now) begin
        if (load_item == 3'(K - 1)) begin
          load_group <= load_group + 2'd1;
          load_item  <= 3'd0;
        end else begin
          load_item <= load_item + 3'd1;
        end
      end

      case (switch_state)
        SWITCH_IDLE: begin
          if (switch_req) begin
            switch_state  <= SWITCH_WAIT;
            requested_set <= switch_set;
            load_group    <= 2'd0;
            load_item     <= 3'd0;
          end
        end
        SWITCH_WAIT: begin
          if (load_start)
            switch_state <= SWITCH_LOAD;
        end
        SWITCH_LOAD: begin
          if (load_last)
            switch_state <= SWITCH_LAND;
        end
        SWITCH_LAND: begin
          if (write_valid && write_last)
            switch_state <= SWITCH_READY;
        end
        SWITCH_READY: begin
          if (strobe) begin
            switch_state <= SWITCH_IDLE;
            active_bank  <= !active_bank;
            active_set   <= requested_set;
            drain_count  <= 6'(DRAIN_CYCLES);
          end
        end
        default: switch_state <= SWITCH_IDLE;
      endcase
    end
  end

  // Load pipeline
  // A word is issued, read by the macro on the next edge, captured on the
  // edge after, and written into the idle bank on the one after that.
  logic       issue_valid;
  logic       issue_last;
  logic [4:0] issue_word;
  logic       capture_valid;
  logic       capture_last;
  logic [4:0] capture_word;
  logic [4:0] write_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid   <= 1'b0;
      issue_last    <= 1'b0;
      issue_word    <= 5'd0;
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
      capture_word  <= 5'd0;
      write_valid   <= 1'b0;
      write_last    <= 1'b0;
      write_word    <= 5'd0;
    end else begin
      issue_valid   <= issue_now;
      issue_last    <= issue_now && load_last;
      issue_word    <= {load_group, load_item};
      capture_valid <= issue_valid;
      capture_last  <= issue_last;
      capture_word  <= issue_word;
      write_valid   <= capture_valid;
      write_last    <= capture_last;
      write_word    <= capture_word;
    end
  end

  // SRAM control registers
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= issue_now || port_start;
      sram_write  <= port_start && port_write;
      if (issue_now)
        sram_address <= {requested_set, load_group, load_item};
      else if (port_start)
        sram_address <= port_address;
    end
  end

  // The write data loads only with a port access, and in reset, so that
  // its flip-flops can stand behind a clock gate.
  always_ff @(posedge clk) begin
    if (!reset_n || port_start) begin
      if (!reset_n)
        sram_wdata <= 32'd0;
      else
        sram_wdata <= port_wdata;
    end
  end

  sram_256x32 u_coef_sram (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // Port access
  logic port_issued;
  logic port_returning;

  assign port_busy = port_issued || port_returning || port_done;
  assign port_start = port_req && !port_busy &&
                      (switch_state == SWITCH_IDLE || switch_state == SWITCH_READY);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_issued    <= 1'b0;
      port_returning <= 1'b0;
      port_done      <= 1'b0;
    end else begin
      port_issued    <= port_start;
      port_returning <= port_issued;
      port_done      <= port_returning;
    end
  end

  // Port write taken
  // High in the cycle after the macro took a port write. It has no reset,
  // because a write registered just before the reset still lands and must
  // still be acknowledged.
  always_ff @(posedge clk) begin
    port_written <= port_issued && sram_write;
  end

  // Read data capture
  // Loads and port reads share one gated capture register straight after the
  // macro. Reset forces the load data to zero and opens every bank gate below,
  // which clears both banks.
  logic        read_clk;
  logic [31:0] read_data;
  logic [31:0] load_data;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture_valid || port_returning),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

  assign port_rdata = read_data;
  assign load_data = reset_n ? read_data : 32'd0;

  // Register banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_load;

    assign bank_load = write_valid && (active_bank != 1'(bank));

    for (genvar k = 0; k < K; k++) begin : g_threshold
      logic word_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((bank_load && write_word == 5'(k)) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [15:0] value;

      always_ff @(posedge word_clk) begin
        value <= load_data[15:0];
      end

      assign bank_thresholds[bank][k] = value;
    end

    for (genvar j = 0; j <= 2 * K; j++) begin : g_weight
      // weights 0 to K-1 are tap 0 (words 8 + k), K to 2K-1 tap 1 (words
      // 16 + k), and 2K the linear weight (word 24)
      localparam logic [4:0] WORD = (j < K) ? 5'(8 + j) : (j < 2 * K) ? 5'(16 + j - K) : 5'd24;
      logic word_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((bank_load && write_word == WORD) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [31:0] value;

      always_ff @(posedge word_clk) begin
        value <= load_data;
      end

      assign bank_weights[bank][j] = value;
    end
  end

endmodule
