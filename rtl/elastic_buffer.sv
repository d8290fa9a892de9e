// Elastic buffer between a lane and the core
//
// The lane side writes one frame per lane clock into sixteen entries, and
// its 5-bit write pointer has the same value q at every multiframe start.
// The core side takes a release when the occupancy over q is 1 to 13, reads
// the multiframe start at q and then one word per strobe. Pointers cross in
// Gray code and flags through sync_bit. The core reads an entry only once the
// synchronized write pointer shows it written, and the lane side never writes
// an entry while its copy of the read pointer shows the buffer full.
module elastic_buffer (
  // lane side
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        core_rst_lane_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [31:0] write_sample,
  input  logic        write_valid,
  input  logic        write_start,
  input  logic        data_state,
  input  logic        sync_lost,
  input  logic        setting_change,
  input  logic        setting_applied,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_rst_core_n,
  input  logic        strobe,
  input  logic        release_request,
  input  logic        ctl_link_enable,
  input  logic        ctl_scramble_enable,
  output logic        read_valid,
  output logic [31:0] read_word,
  output logic        read_word_valid,

  // status on core_clk
  output logic        stat_aligned,
  output logic [4:0]  stat_occupancy,
  output logic        stat_released,
  output logic        stat_lane_late,
  output logic        stat_overflow,
  output logic        stat_underflow,
  output logic        stat_sync_lost
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  // Lane side state
  logic        write_reset_n;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [3:0]  write_index;
  logic [4:0]  start_pointer;
  logic        aligned;
  logic        overflow_toggle;
  logic        sync_lost_toggle;

  // Core side state
  logic        read_reset_n;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [3:0]  read_index;
  logic        released;
  logic        read_loaded;
  logic        read_loaded_valid;

  // Entries
  logic [31:0] buffer_sample [16];
  logic        buffer_valid [16];

  // Write side reset
  // A reset of either side clears both pointers.
  assign write_reset_n = lane_rst_n & core_rst_lane_n;

  // Read pointer and release on the lane side
  logic [4:0]  read_gray_lane;
  logic [4:0]  read_pointer_lane;
  logic        released_lane;
  logic        released_lane_delayed;
  logic        full;
  logic        store;
  logic        store_valid;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk (lane_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_lane[bit_index])
    );
  end

  sync_bit u_released_sync (
    .clk (lane_clk),
    .d   (released),
    .q   (released_lane)
  );

  // The read pointer jumps to q + 1 at a release, so several of its Gray
  // bits change at once. We check for a full buffer only from one lane clock
  // after the release shows here, when the pointer synchronizers have
  // settled on the new value.
  always_ff @(posedge lane_clk) begin
    if (!write_reset_n)
      released_lane_delayed <= 1'b0;
    else
      released_lane_delayed <= released_lane;
  end

  // Full check
  // A frame that meets a full buffer is not stored, since its entry is the
  // one that the core reads next. The pointer still moves on, and the
  // alignment drops until the next stored multiframe start, so that a later
  // release never reads the words that were skipped.
  assign read_pointer_lane = gray_to_binary(read_gray_lane);
  assign full = released_lane & released_lane_delayed & ((write_pointer - read_pointer_lane) >= 5'd16);
  assign store = write_reset_n & write_enable & ~full;
  assign store_valid = write_valid;

  // Write pointer
  // Each pointer is kept as its Gray code, which is the bus that crosses,
  // and its low four binary bits. Bit 4 is the same in both codes.
  assign write_pointer = {write_gray[4], write_index};
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge lane_clk) begin
    if (!write_reset_n) begin
      write_gray <= 5'd0;
      write_index <= 4'd0;
    end else if (write_enable) begin
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      write_index <= write_pointer_next[3:0];
    end
  end

  // Multiframe start pointer and alignment
  // q is loaded no later than the flag rises and holds while the flag is
  // high, so the core may read it while the synchronized flag is set. After
  // a reset in the data state, a change of the scrambling setting or a
  // skipped frame, the flag waits for the next stored multiframe start.
  always_ff @(posedge lane_clk) begin
    if (!write_reset_n) begin
      start_pointer <= 5'd0;
      aligned <= 1'b0;
    end else begin
      if (write_enable & write_start)
        start_pointer <= write_pointer;
      if (!data_state | setting_change | (write_enable & full))
        aligned <= 1'b0;
      else if (write_enable & write_start)
        aligned <= 1'b1;
    end
  end

  // Lane events as toggles
  always_ff @(posedge lane_clk) begin
    if (!write_reset_n) begin
      overflow_toggle <= 1'b0;
      sync_lost_toggle <= 1'b0;
    end else begin
      overflow_toggle <= overflow_toggle ^ (write_enable & full);
      sync_lost_toggle <= sync_lost_toggle ^ sync_lost;
    end
  end

  // Entries, one clock gate each
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (store & (write_index == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] sample;
    logic        valid;

    always_ff @(posedge entry_clk) begin
      sample <= write_sample;
      valid <= store_valid;
    end

    assign buffer_sample[entry] = sample;
    assign buffer_valid[entry] = valid;
  end

  // Read side reset
  assign read_reset_n = core_rst_n & lane_rst_core_n;

  // Write pointer and lane flags on the core side
  logic [4:0]  write_gray_core;
  logic [4:0]  write_pointer_core;
  logic        aligned_core;
  logic        setting_core;
  logic        overflow_toggle_core;
  logic        overflow_seen;
  logic        overflow_event;
  logic        sync_lost_toggle_core;
  logic        sync_lost_seen;
  logic        sync_lost_event;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_core[bit_index])
    );
  end

  sync_bit u_aligned_sync (
    .clk (core_clk),
    .d   (aligned),
    .q   (aligned_core)
  );

  sync_bit u_setting_sync (
    .clk (core_clk),
    .d   (setting_applied),
    .q   (setting_core)
  );

  sync_bit u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  sync_bit u_sync_lost_sync (
    .clk (core_clk),
    .d   (sync_lost_toggle),
    .q   (sync_lost_toggle_core)
  );

  // Toggle edges
  // The seen copies follow the toggles through reset as well, so that a
  // reset of one side alone raises no event.
  always_ff @(posedge core_clk) begin
    overflow_seen <= overflow_toggle_core;
    sync_lost_seen <= sync_lost_toggle_core;
  end

  assign overflow_event = overflow_toggle_core ^ overflow_seen;
  assign sync_lost_event = sync_lost_toggle_core ^ sync_lost_seen;

  // Alignment, q and occupancy over q
  // The core copies q while the flag is set, so that the read address and
  // the release come from core registers.
  logic [4:0]  start_core;

  assign write_pointer_core = gray_to_binary(write_gray_core);

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      stat_aligned <= 1'b0;
      stat_occupancy <= 5'd0;
      start_core <= 5'd0;
    end else begin
      stat_aligned <= aligned_core;
      stat_occupancy <= aligned_core ? write_pointer_core - start_pointer : 5'd0;
      if (aligned_core)
        start_core <= start_pointer;
    end
  end

  // Release and reads
  logic        occupancy_fits;
  logic        link_up;
  logic        take_release;
  logic        lane_late;
  logic        keep;
  logic        empty;
  logic        read_next;
  logic        underflow;
  logic        read_now;
  logic [3:0]  read_address;

  // Release window
  // The write side sees the read pointer about two words late and the
  // release about three lane clocks late, so a release above 13 words would
  // meet a full buffer or read entries already overwritten.
  assign occupancy_fits = (stat_occupancy != 5'd0) & (stat_occupancy <= 5'd13);

  // Link up
  // Until the lane shows the scrambling setting of the register, its flag
  // may still come from frames decoded under the old one.
  assign link_up = ctl_link_enable & stat_aligned & (setting_core == ctl_scramble_enable);
  assign take_release = release_request & ~released & link_up & occupancy_fits;
  assign lane_late = release_request & ~released & link_up & ~occupancy_fits;
  assign keep = released & link_up & ~overflow_event;
  assign read_pointer = {read_gray[4], read_index};
  assign empty = write_gray_core == read_gray;
  assign read_next = strobe & keep & ~empty;
  assign underflow = strobe & keep & empty;
  assign read_now = take_release | read_next;
  assign read_address = released ? read_index : start_core[3:0];

  always_comb begin
    if (take_release)
      read_pointer_next = start_core + 5'd1;
    else if (read_next)
      read_pointer_next = read_pointer + 5'd1;
    else
      read_pointer_next = read_pointer;
  end

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      released <= 1'b0;
      read_gray <= 5'd0;
      read_index <= 4'd0;
      read_loaded <= 1'b0;
      read_loaded_valid <= 1'b0;
      stat_lane_late <= 1'b0;
      stat_overflow <= 1'b0;
      stat_underflow <= 1'b0;
      stat_sync_lost <= 1'b0;
    end else begin
      released <= take_release | (keep & ~underflow);
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_index <= read_pointer_next[3:0];
      read_loaded <= read_now;
      read_loaded_valid <= read_now & buffer_valid[read_address];
      stat_lane_late <= lane_late;
      stat_overflow <= released & overflow_event;
      stat_underflow <= underflow;
      stat_sync_lost <= sync_lost_event;
    end
  end

  // Read data
  always_ff @(posedge core_clk) begin
    if (read_now)
      read_word <= buffer_sample[read_address];
  end

  // A word read in the cycle before a reset takes effect is not passed on,
  // so that nothing is valid while either side is in reset.
  assign read_valid = read_loaded & read_reset_n;
  assign read_word_valid = read_loaded_valid & read_reset_n;
  assign stat_released = released;

endmodule
