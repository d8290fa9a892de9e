// TX reference delay line
//
// We number each TX sample from the LMFC and write it into the SRAM at its
// index modulo 256, then read sample J' - D at every strobe J' and hand it
// down the estimate pipeline with the tags of strobe J'.
// The number of a sample is settled six cycles after the pin register takes
// it, since the start of multiframe 0 is only known when align arrives with
// strobe 1, so the last three samples wait in registers until then. The port
// gets every SRAM cycle that the read leaves free, and the sample writes take
// the rest.
module tx_delay_line (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // TX reference at the branch pins
  input  logic [31:0] txref_data,
  input  logic        txref_valid,

  // sample timing
  input  logic        strobe,
  input  logic        frame0,
  input  logic        align,

  // settings and the bank to tag a strobe with
  input  logic [7:0]  tx_delay,
  input  logic        tx_enable,
  input  logic        strobe_bank,
  input  logic [2:0]  strobe_set,

  // delayed reference and its tags
  output logic        reference_valid,
  output logic [31:0] reference,
  output logic        sample_bank,
  output logic [2:0]  sample_set,
  output logic        sample_enable,

  // memory port
  input  logic        port_req,
  input  logic        port_write,
  input  logic [7:0]  port_address,
  input  logic [31:0] port_wdata,
  output logic        port_done,
  output logic        port_written,
  output logic [31:0] port_rdata
);

  // Pin registers
  logic        pin_valid;
  logic [31:0] pin_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= txref_valid;
  end

  always_ff @(posedge clk) begin
    if (txref_valid)
      pin_data <= txref_data;
  end

  // Older samples awaiting their numbers
  logic        hold_clk;
  logic [31:0] hold_data;
  logic [31:0] older_data;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (txref_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data  <= pin_data;
    older_data <= hold_data;
  end

  // Valid and frame0 history
  logic [5:1] valid_history;
  logic [4:1] frame0_history;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_history  <= '0;
      frame0_history <= '0;
    end else begin
      valid_history  <= {valid_history[4:1], pin_valid};
      frame0_history <= {frame0_history[3:1], frame0};
    end
  end

  // Sample numbering
  // Both marks below refer to the LMFC boundary at the pin edge six cycles
  // back, which is when the sample in valid_history[5] was taken.
  logic       boundary;
  logic [2:0] multiframe;
  logic [2:0] multiframe_next;
  logic [4:0] position;
  logic [4:0] position_base;
  logic       sample_due;
  logic [2:0] newer_count;
  logic [1:0] due_age;

  assign boundary = frame0_history[4] || align;
  assign position_base = boundary ? 5'd0 : position;
  assign sample_due = valid_history[5];

  // Every newer valid moves a sample one register on, from pin_data to
  // hold_data and then to older_data, so the valids after ours tell where
  // it sits now.
  assign newer_count = 3'(valid_history[1]) + 3'(valid_history[2]) + 3'(valid_history[3]) +
                       3'(valid_history[4]) + 3'(pin_valid);
  assign due_age = (newer_count > 3'd2) ? 2'd2 : newer_count[1:0];

  always_comb begin
    if (align)
      multiframe_next = 3'd0;
    else if (frame0_history[4])
      multiframe_next = multiframe + 3'd1;
    else
      multiframe_next = multiframe;
  end

  // Until the first alignment there is no LMFC, and we let the samples run
  // through all 256 addresses, so that the first strobes find recent samples
  // in the SRAM instead of words that were never written.
  logic aligned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned    <= 1'b0;
      multiframe <= 3'd0;
      position   <= 5'd0;
    end else begin
      aligned <= aligned || align;
      if (sample_due && position_base == 5'd31 && !aligned) begin
        multiframe <= multiframe_next + 3'd1;
        position   <= 5'd0;
      end else begin
        multiframe <= multiframe_next;
        if (sample_due && position_base != 5'd31)
          position <= position_base + 5'd1;
        else
          position <= position_base;
      end
    end
  end

  // Strobe index and read slot
  logic [7:0] strobe_index;
  logic [4:1] strobe_history;
  logic       read_slot;
  logic       tag_bank;
  logic [2:0] tag_set;
  logic       tag_enable;

  assign read_slot = strobe_history[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_index   <= 8'd0;
      strobe_history <= '0;
      tag_bank       <= 1'b0;
      tag_set        <= 3'd0;
      tag_enable     <= 1'b0;
    end else begin
      strobe_history <= {strobe_history[3:1], strobe};
      if (strobe) begin
        strobe_index <= align ? 8'd1 : strobe_index + 8'd1;
        tag_bank     <= strobe_bank;
        tag_set      <= strobe_set;
        tag_enable   <= tx_enable;
      end
    end
  end

  // SRAM arbitration
  // The strobe read always wins, and a waiting port access goes before the
  // sample writes, so that the port answers within its bound. A write then
  // waits at most two cycles. An extra valid can put a second sample behind
  // it, so two writes may queue, oldest first.
  logic        port_busy;
  logic        port_start;
  logic        write_free;
  logic        write_start;
  logic        queue_pop;
  logic        due_queued;
  logic [7:0]  due_address;
  logic [7:0]  write_address;
  logic [1:0]  write_age;
  logic [31:0] write_data;

  logic        first_valid;
  logic [7:0]  first_address;
  logic [1:0]  first_age;
  logic [1:0]  first_age_now;
  logic        second_valid;
  logic [7:0]  second_address;
  logic [1:0]  second_age;
  logic [1:0]  second_age_now;

  assign port_start = port_req && !port_busy && !read_slot;
  assign write_free = !read_slot && !port_start;
  assign write_start = write_free && (first_valid || sample_due);
  assign queue_pop = write_start && first_valid;
  assign due_queued = sample_due && !(write_start && !first_valid);
  assign due_address = {multiframe_next, position_base};

  // Queued samples grow older with every valid, up to older_data
  assign first_age_now = (pin_valid && first_age != 2'd2) ? first_age + 2'd1 : first_age;
  assign second_age_now = (pin_valid && second_age != 2'd2) ? second_age + 2'd1 : second_age;

  assign write_address = first_valid ? first_address : due_address;
  assign write_age = first_valid ? first_age_now : due_age;

  always_comb begin
    case (write_age)
      2'd0: write_data = pin_data;
      2'd1: write_data = hold_data;
      default: write_data = older_data;
    endcase
  end

  // Write queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid    <= 1'b0;
      first_address  <= 8'd0;
      first_age      <= 2'd0;
      second_valid   <= 1'b0;
      second_address <= 8'd0;
      second_age     <= 2'd0;
    end else if (queue_pop) begin
      first_valid    <= second_valid || due_queued;
      first_address  <= second_valid ? second_address : due_address;
      first_age      <= second_valid ? second_age_now : due_age;
      second_valid   <= second_valid && due_queued;
      second_address <= due_address;
      second_age     <= due_age;
    end else if (due_queued && first_valid) begin
      first_age      <= first_age_now;
      second_valid   <= 1'b1;
      second_address <= due_address;
      second_age     <= due_age;
    end else if (due_queued) begin
      first_valid    <= 1'b1;
      first_address  <= due_address;
      first_age      <= due_age;
    end else begin
      first_age      <= first_age_now;
      second_age     <= second_age_now;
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
      sram_enable <= read_slot || port_start || write_start;
      sram_write  <= (port_start && port_write) || write_start;
      if (read_slot)
        sram_address <= strobe_index - tx_delay;
      else if (port_start)
        sram_address <= port_address;
      else if (write_start)
        sram_address <= write_address;
    end
  end

  // The write data loads only with a write, and in reset, so that its
  // flip-flops can stand behind a clock gate.
  always_ff @(posedge clk) begin
    if (!reset_n || port_start || write_start) begin
      if (!reset_n)
        sram_wdata <= 32'd0;
      else if (port_start)
        sram_wdata <= port_wdata;
      else
        sram_wdata <= write_data;
    end
  end

  sram_256x32 u_tx_sram (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // Reference capture
  // The macro output goes straight into gated flops, so that no enable mux
  // sits in its short path. The gate also opens in reset to clear the tags.
  logic reference_clk;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (strobe_history[3] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= sram_rdata;
  end

  always_ff @(posedge reference_clk) begin
    if (!reset_n) begin
      sample_bank   <= 1'b0;
      sample_set    <= 3'd0;
      sample_enable <= 1'b0;
    end else begin
      sample_bank   <= tag_bank;
      sample_set    <= tag_set;
      sample_enable <= tag_enable;
    end
  end

  assign reference_valid = strobe_history[4];

  // Port access
  logic port_issued;
  logic port_returning;
  logic port_clk;

  assign port_busy = port_issued || port_returning || port_done;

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

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_returning),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_rdata <= sram_rdata;
  end

endmodule
