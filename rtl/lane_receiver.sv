// JESD204B lane receiver, F = 4, K = 32
//
// We register the PHY word at the pins, wait for four words of /K/ and take
// the /R/ after them as frame 0 of the ILAS. Every frame is cut from the
// previous and the current word at the octet offset of /R/, so it leaves one
// word after the word that holds its first octet. From the first ILAS frame
// on we hand the elastic buffer one frame per lane clock, with character
// replacement undone or the data descrambled, valid only in the data state
// and only if no octet that it depends on came in a missing word.
module lane_receiver (
  input  logic        lane_clk,
  input  logic        lane_rst_n,

  // lane pins
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_charisk,
  input  logic        lane_valid,

  // static setting on core_clk
  input  logic        ctl_scramble_enable,

  // frames to the elastic buffer
  output logic        write_enable,
  output logic [31:0] write_sample,
  output logic        write_valid,
  output logic        write_start,
  output logic        data_state,
  output logic        sync_lost,
  output logic        setting_change,
  output logic        setting_applied
);

  localparam logic [7:0] CONTROL_K = 8'hBC;
  localparam logic [7:0] CONTROL_R = 8'h1C;
  localparam logic [7:0] CONTROL_A = 8'h7C;
  localparam logic [7:0] CONTROL_F = 8'hFC;

  typedef enum logic [1:0] {
    CODE_GROUP_SYNC = 2'd0,
    ALIGNMENT       = 2'd1,
    DATA            = 2'd2
  } state_t;

  state_t      state;
  logic [6:0]  frame_count;
  logic [1:0]  offset;
  logic [2:0]  k_count;
  logic        scramble;

  // Pin registers
  // No reset, so that nothing sits between the pins and these flops.
  logic [31:0] pin_data;
  logic [3:0]  pin_charisk;
  logic        pin_valid;

  always_ff @(posedge lane_clk) begin
    pin_data    <= lane_data;
    pin_charisk <= lane_charisk;
    pin_valid   <= lane_valid;
  end

  // Previous word
  logic [31:0] previous_data;
  logic [3:0]  previous_charisk;
  logic        previous_valid;

  always_ff @(posedge lane_clk) begin
    previous_data    <= pin_data;
    previous_charisk <= pin_charisk;
    previous_valid   <= pin_valid;
  end

  // Scrambling setting
  sync_bit u_scramble_sync (
    .clk (lane_clk),
    .d   (ctl_scramble_enable),
    .q   (scramble)
  );

  // Setting change
  // Frames decoded under the old setting must never be released, so a change
  // counts as a new alignment in the buffer. The copy that goes back to the
  // core moves one lane clock after that, so the core sees the lane's
  // alignment drop before it sees the setting match.
  logic scramble_previous;

  always_ff @(posedge lane_clk) begin
    scramble_previous <= scramble;
    setting_applied <= scramble_previous;
  end

  assign setting_change = scramble ^ scramble_previous;

  // Control characters in the pin word
  // Bit 3 of each vector is octet 0, lane_data[31:24].
  logic [3:0] pin_is_k;
  logic [3:0] pin_is_r;
  logic       pin_all_k;

  for (genvar octet = 0; octet < 4; octet++) begin : g_pin_octet
    assign pin_is_k[octet] = pin_charisk[octet] & (pin_data[8 * octet +: 8] == CONTROL_K);
    assign pin_is_r[octet] = pin_charisk[octet] & (pin_data[8 * octet +: 8] == CONTROL_R);
  end

  assign pin_all_k = pin_valid & (&pin_is_k);

  // First octet after /K/ is /R/
  logic       r_found;
  logic [1:0] r_offset;
  logic       take_alignment;

  always_comb begin
    r_found = 1'b1;
    r_offset = 2'd0;
    if (pin_is_r[3])
      r_offset = 2'd0;
    else if (pin_is_k[3] & pin_is_r[2])
      r_offset = 2'd1;
    else if ((&pin_is_k[3:2]) & pin_is_r[1])
      r_offset = 2'd2;
    else if ((&pin_is_k[3:1]) & pin_is_r[0])
      r_offset = 2'd3;
    else
      r_found = 1'b0;
  end

  assign take_alignment = (state == CODE_GROUP_SYNC) & pin_valid & (k_count == 3'd4) & r_found;

  // Frame window
  logic [31:0] frame_data;
  logic [3:0]  frame_charisk;
  logic [3:0]  frame_present;
  logic [3:0]  frame_control;

  always_comb begin
    case (offset)
      2'd0: begin
        frame_data = previous_data;
        frame_charisk = previous_charisk;
        frame_present = {4{previous_valid}};
      end
      2'd1: begin
        frame_data = {previous_data[23:0], pin_data[31:24]};
        frame_charisk = {previous_charisk[2:0], pin_charisk[3]};
        frame_present = {{3{previous_valid}}, pin_valid};
      end
      2'd2: begin
        frame_data = {previous_data[15:0], pin_data[31:16]};
        frame_charisk = {previous_charisk[1:0], pin_charisk[3:2]};
        frame_present = {{2{previous_valid}}, {2{pin_valid}}};
      end
      default: begin
        frame_data = {previous_data[7:0], pin_data[31:8]};
        frame_charisk = {previous_charisk[0], pin_charisk[3:1]};
        frame_present = {previous_valid, {3{pin_valid}}};
      end
    endcase
  end

  // A missing word carries no control characters
  assign frame_control = frame_charisk & frame_present;

  // Transmitter restart
  // A frame of four /K/ ends ILAS as well as the data state, and only the
  // data state reports it as a sync loss.
  logic frame_all_k;
  logic restart;

  assign frame_all_k = (&frame_control)
                     & (frame_data[31:24] == CONTROL_K)
                     & (frame_data[23:16] == CONTROL_K)
                     & (frame_data[15:8] == CONTROL_K)
                     & (frame_data[7:0] == CONTROL_K);
  assign restart = (state != CODE_GROUP_SYNC) & frame_all_k;

  // Character replacement
  logic [7:0] last_octet;
  logic       last_unknown;
  logic       replaced;
  logic [7:0] restored_last;
  logic       restored_last_unknown;

  assign replaced = ~scramble
                  & frame_control[0]
                  & ((frame_data[7:0] == CONTROL_F) | (frame_data[7:0] == CONTROL_A));
  assign restored_last = replaced ? last_octet : frame_data[7:0];
  assign restored_last_unknown = replaced ? last_unknown : ~frame_present[0];

  // Descrambler
  // Bit k of the frame is undone with the bits 14 and 15 places earlier in
  // the stream, which for k below 15 lie in the previous frame.
  logic [14:0] history;
  logic [46:0] stream;
  logic [31:0] descrambled;
  logic        tail_missing;

  assign stream = {history, frame_data};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_descramble
    assign descrambled[bit_index] = stream[bit_index] ^ stream[bit_index + 14] ^ stream[bit_index + 15];
  end

  // Frame and stream history
  // The history also runs through code group sync, since the first ILAS
  // frames are never user data.
  always_ff @(posedge lane_clk) begin
    history <= frame_data[14:0];
    last_octet <= restored_last;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      last_unknown <= 1'b0;
      tail_missing <= 1'b0;
    end else begin
      last_unknown <= restored_last_unknown;
      tail_missing <= ~frame_present[1] | ~frame_present[0];
    end
  end

  // Frame validity
  // Descrambling depends on the last two octets of the previous frame, and a
  // replaced octet on the restored last octet of the previous frame.
  logic frame_unknown;

  assign frame_unknown = scramble
                       ? (~(&frame_present) | tail_missing)
                       : (~(&frame_present[3:1]) | restored_last_unknown);

  // Alignment state
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      state <= CODE_GROUP_SYNC;
      frame_count <= 7'd0;
      offset <= 2'd0;
    end else begin
      case (state)
        CODE_GROUP_SYNC: begin
          if (take_alignment) begin
            state <= ALIGNMENT;
            offset <= r_offset;
            frame_count <= 7'd0;
          end
        end
        ALIGNMENT: begin
          frame_count <= frame_count + 7'd1;
          if (restart)
            state <= CODE_GROUP_SYNC;
          else if (frame_count == 7'd127)
            state <= DATA;
        end
        default: begin
          frame_count <= frame_count + 7'd1;
          if (restart)
            state <= CODE_GROUP_SYNC;
        end
      endcase
    end
  end

  // Words of /K/ in a row
  // At a restart with frames at offset 0, the pin word already follows the
  // /K/ frame and counts as the first word of the new run.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n)
      k_count <= 3'd0;
    else if (state == CODE_GROUP_SYNC)
      k_count <= !pin_all_k ? 3'd0 : (k_count == 3'd4) ? 3'd4 : k_count + 3'd1;
    else if (restart & (offset == 2'd0) & pin_all_k)
      k_count <= 3'd1;
    else
      k_count <= 3'd0;
  end

  // Frames to the buffer
  assign write_enable = (state != CODE_GROUP_SYNC) & ~restart;
  assign write_sample = scramble ? descrambled : {frame_data[31:8], restored_last};
  assign write_valid = (state == DATA) & ~frame_unknown;
  assign write_start = frame_count[4:0] == 5'd0;
  assign data_state = state == DATA;
  assign sync_lost = restart & (state == DATA);

endmodule
