// One LMS update of a branch's coefficient set from its capture buffer.
// We walk the 256 capture entries once for every weight of the set, which
// makes 2 K + 1 passes, so that one complex 48-bit accumulator and one
// pipelined 17x10 multiplier (used twice for each product) serve every
// gradient term. Each pass regenerates the CORDIC and NCO values of every
// entry and ends by writing its new weight into the target set. The update
// then requests the switch to that set through COEF_CTRL.
module lms_updater #(
  parameter int K = pimc_config::THRESHOLDS
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        start,
  input  logic [1:0]  branch,
  input  logic [2:0]  target_set,
  input  logic [5:0]  mu_shift,
  input  logic [31:0] nco_step,
  input  logic [3:0]  capture_done,
  input  logic [3:0]  switch_busy,
  input  logic        clear_done,
  input  logic        clear_rejected,
  output logic        busy,
  output logic        done,
  output logic        rejected,
  output logic        mem_req,
  output logic        mem_write,
  output logic [1:0]  mem_branch,
  output logic [1:0]  mem_select,
  output logic [8:0]  mem_address,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata
);

  // Memory port selects and branch registers
  localparam logic [1:0] SELECT_COEFFICIENT = 2'd1;
  localparam logic [1:0] SELECT_CAPTURE = 2'd2;
  localparam logic [1:0] SELECT_REGISTER = 2'd3;
  localparam logic [8:0] REGISTER_COEF_CTRL = 9'd0;
  localparam logic [8:0] REGISTER_CAPTURE_CTRL = 9'd1;
  localparam logic [8:0] REGISTER_CAPTURE_PHASE = 9'd2;
  localparam logic [8:0] REGISTER_CAPTURE_PREVIOUS = 9'd3;

  // Pass groups, which are also bits 4:3 of the weight's word in the set
  localparam logic [1:0] GROUP_TAP0 = 2'd1;
  localparam logic [1:0] GROUP_TAP1 = 2'd2;
  localparam logic [1:0] GROUP_LINEAR = 2'd3;

  localparam logic [2:0] LAST_THRESHOLD = 3'(K - 1);
  localparam logic [4:0] LAST_SLOT_TAP = 5'd23;
  localparam logic [4:0] LAST_SLOT_LINEAR = 5'd15;

  // Prefetch of the next entry in a tap pass
  // The reference is read once P is no longer needed and the residual once
  // H has taken r. The CORDIC (13 cycles) and the NCO phasor (11 cycles) may
  // start from slot 13 on, so that their outputs land after slot 23.
  localparam logic [4:0] SLOT_REFERENCE_FREE = 5'd7;
  localparam logic [4:0] SLOT_RESIDUAL_FREE = 5'd17;
  localparam logic [4:0] SLOT_UNITS_START = 5'd13;

  // Multiplier operand sources
  localparam logic [2:0] A_REFERENCE_I = 3'd0;
  localparam logic [2:0] A_REFERENCE_Q = 3'd1;
  localparam logic [2:0] A_VECTOR_I = 3'd2;
  localparam logic [2:0] A_VECTOR_Q = 3'd3;
  localparam logic [2:0] A_ONE = 3'd4;
  localparam logic [2:0] B_VECTOR_I = 3'd0;
  localparam logic [2:0] B_VECTOR_Q = 3'd1;
  localparam logic [2:0] B_RESIDUAL_I = 3'd2;
  localparam logic [2:0] B_RESIDUAL_Q = 3'd3;
  localparam logic [2:0] B_DIFFERENCE = 3'd4;
  localparam logic [2:0] B_REFERENCE_I = 3'd5;
  localparam logic [2:0] B_REFERENCE_Q = 3'd6;

  // Product destinations
  localparam logic [1:0] TARGET_SUM = 2'd0;
  localparam logic [1:0] TARGET_ACCUMULATOR_I = 2'd1;
  localparam logic [1:0] TARGET_ACCUMULATOR_Q = 2'd2;
  localparam logic [1:0] VECTOR_NONE = 2'd0;
  localparam logic [1:0] VECTOR_I = 2'd1;
  localparam logic [1:0] VECTOR_Q = 2'd2;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_ARM,
    STATE_WAIT_CLEAR,
    STATE_WAIT_DONE,
    STATE_STATUS,
    STATE_PHASE,
    STATE_THRESHOLD,
    STATE_COPY,
    STATE_REFERENCE,
    STATE_RESIDUAL,
    STATE_WAIT_UNITS,
    STATE_COMPUTE,
    STATE_DRAIN,
    STATE_SHIFT,
    STATE_WEIGHT_READ,
    STATE_WEIGHT_ADD,
    STATE_SATURATE,
    STATE_WEIGHT_WRITE,
    STATE_SWITCH_WAIT,
    STATE_SWITCH_WRITE,
    STATE_SWITCH_CHECK
  } state_t;

  state_t      state;
  logic [1:0]  update_branch;
  logic [2:0]  update_target;
  logic [5:0]  update_mu;
  logic [31:0] update_step;
  logic [2:0]  source_set;
  logic [1:0]  group;
  logic [2:0]  pass_index;
  logic [7:0]  entry;
  logic [4:0]  slot;
  logic [5:0]  shift_count;
  logic        capture_done_sample;
  logic        switch_busy_sample;

  logic        access_needed;
  logic        access_write;
  logic [1:0]  access_select;
  logic [8:0]  access_address;
  logic        accepted;
  logic        reject_capture;
  logic        switch_taken;
  logic        last_slot;
  logic        pipeline_empty;

  logic [1:0]  prefetched;
  logic [1:0]  prefetched_next;
  logic        prefetch_allowed;
  logic        reference_taken;
  logic        units_allowed;
  logic        units_due;
  logic        units_start;
  logic        cordic_pending;
  logic        phasor_pending;
  logic        cordic_valid;
  logic [15:0] cordic_envelope;
  logic [31:0] cordic_phasor;
  logic        phasor_valid;
  logic [31:0] phasor_value;

  logic [31:0] reference;
  logic [31:0] residual;
  logic [16:0] vector_i;
  logic [16:0] vector_q;
  logic [16:0] difference;
  logic [15:0] threshold;
  logic [31:0] phase;
  logic [16:0] phase_low_sum;
  logic        phase_carry;
  logic        phase_high_due;

  logic [3:0]  pair;
  logic        second;
  logic        difference_negative;
  logic signed [16:0] reference_i;
  logic signed [16:0] reference_q;
  logic signed [16:0] residual_i;
  logic signed [16:0] residual_q;
  logic        issue_valid;
  logic [2:0]  select_a;
  logic [2:0]  select_b;
  logic [1:0]  issue_target;
  logic        issue_load;
  logic        issue_subtract;
  logic [1:0]  issue_vector;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [16:0] factor_a;
  logic signed [9:0]  factor_b;
  logic signed [21:0] low_row;
  logic signed [21:0] high_row;
  logic signed [26:0] partial;
  logic [23:0] lower_product;
  logic [11:0] upper_product;
  logic [11:0] product_high;
  logic        carry;

  logic        factor_valid;
  logic        factor_high;
  logic [1:0]  factor_target;
  logic        factor_load;
  logic        factor_subtract;
  logic [1:0]  factor_vector;
  logic        row_valid;
  logic        row_high;
  logic [1:0]  row_target;
  logic        row_load;
  logic        row_subtract;
  logic [1:0]  row_vector;
  logic        partial_valid;
  logic        partial_high;
  logic [1:0]  partial_target;
  logic        partial_load;
  logic        partial_subtract;
  logic [1:0]  partial_vector;
  logic        upper_valid;
  logic [1:0]  upper_target;
  logic        upper_load;
  logic        upper_subtract;
  logic [1:0]  upper_vector;

  logic [23:0] sum_low;
  logic [6:0]  sum_high;
  logic [47:0] accumulator_i;
  logic [47:0] accumulator_q;
  logic [23:0] accumulator_low_i;
  logic [23:0] accumulator_low_q;
  logic [23:0] accumulator_high_i;
  logic [23:0] accumulator_high_q;
  logic [23:0] lower_addend;
  logic [23:0] lower_operand;
  logic [24:0] lower_result;
  logic [23:0] upper_addend;
  logic [23:0] upper_operand;
  logic [23:0] upper_result;
  logic        overflow_i;
  logic        overflow_q;
  logic [15:0] saturated_i;
  logic [15:0] saturated_q;

  assign busy = (state != STATE_IDLE);
  assign accepted = mem_req & mem_ack;
  assign mem_branch = update_branch;
  assign mem_wdata = residual;

  // Branch status of the updated branch
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      capture_done_sample <= 1'b0;
      switch_busy_sample <= 1'b0;
    end else begin
      capture_done_sample <= capture_done[update_branch];
      switch_busy_sample <= switch_busy[update_branch];
    end
  end

  // Access of each state
  always_comb begin
    access_needed = 1'b1;
    access_write = 1'b0;
    access_select = SELECT_REGISTER;
    access_address = REGISTER_CAPTURE_CTRL;
    case (state)
      STATE_ARM: begin
        access_write = 1'b1;
      end
      STATE_STATUS: begin
        access_write = 1'b0;
      end
      STATE_PHASE: begin
        access_address = REGISTER_CAPTURE_PHASE;
      end
      STATE_THRESHOLD: begin
        access_select = SELECT_COEFFICIENT;
        access_address = {1'b0, source_set, 2'd0, pass_index};
      end
      STATE_COPY: begin
        access_write = 1'b1;
        access_select = SELECT_COEFFICIENT;
        access_address = {1'b0, update_target, 2'd0, pass_index};
      end
      STATE_REFERENCE: begin
        if (group != GROUP_TAP1) begin
          access_select = SELECT_CAPTURE;
          access_address = {entry, 1'b0};
        end else if (entry != 8'd0) begin
          access_select = SELECT_CAPTURE;
          access_address = {entry - 8'd1, 1'b0};
        end else begin
          access_address = REGISTER_CAPTURE_PREVIOUS;
        end
      end
      STATE_RESIDUAL: begin
        access_select = SELECT_CAPTURE;
        access_address = {entry, 1'b1};
      end
      STATE_WEIGHT_READ: begin
        access_select = SELECT_COEFFICIENT;
        access_address = {1'b0, source_set, group, pass_index};
      end
      STATE_WEIGHT_WRITE: begin
        access_write = 1'b1;
        access_select = SELECT_COEFFICIENT;
        access_address = {1'b0, update_target, group, pass_index};
      end
      STATE_SWITCH_WRITE: begin
        access_write = 1'b1;
        access_address = REGISTER_COEF_CTRL;
      end
      STATE_SWITCH_CHECK: begin
        access_address = REGISTER_COEF_CTRL;
      end
      STATE_COMPUTE: begin
        access_select = SELECT_CAPTURE;
        if (prefetched == 2'd0) begin
          access_needed = prefetch_allowed && slot >= SLOT_REFERENCE_FREE;
          access_address = (group == GROUP_TAP1) ? {entry, 1'b0} : {entry + 8'd1, 1'b0};
        end else begin
          access_needed = prefetch_allowed && prefetched == 2'd1 && slot >= SLOT_RESIDUAL_FREE;
          access_address = {entry + 8'd1, 1'b1};
        end
      end
      default: begin
        access_needed = 1'b0;
      end
    endcase
  end

  // Memory port requests
  // A request is raised only while mem_req is low, and every acknowledged
  // access moves the state on, so the request stays low for one cycle between
  // two accesses.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      mem_select <= 2'd0;
      mem_address <= 9'd0;
    end else if (mem_req) begin
      if (mem_ack) begin
        mem_req <= 1'b0;
      end
    end else if (access_needed) begin
      mem_req <= 1'b1;
      mem_write <= access_write;
      mem_select <= access_select;
      mem_address <= access_address;
    end
  end

  // Capture status and switch result
  assign reject_capture = mem_rdata[3] | mem_rdata[4];
  assign switch_taken = mem_rdata[3] ? (mem_rdata[6:4] == update_target) : (mem_rdata[2:0] == update_target);
  assign last_slot = (slot == ((group == GROUP_LINEAR) ? LAST_SLOT_LINEAR : LAST_SLOT_TAP));
  assign pipeline_empty = ~factor_valid & ~row_valid & ~partial_valid & ~upper_valid;

  // Prefetch progress
  // An access still waiting for its acknowledge when the compute slots end
  // is finished by the state of the same access.
  assign prefetch_allowed = (group != GROUP_LINEAR) && (entry != 8'd255);
  assign prefetched_next = prefetched + {1'b0, accepted};
  assign reference_taken = accepted && (state == STATE_REFERENCE || (state == STATE_COMPUTE && prefetched == 2'd0));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      prefetched <= 2'd0;
    end else if (state != STATE_COMPUTE || last_slot) begin
      prefetched <= 2'd0;
    end else begin
      prefetched <= prefetched_next;
    end
  end

  // Sequence
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= STATE_IDLE;
      update_branch <= 2'd0;
      update_target <= 3'd0;
      update_mu <= 6'd0;
      source_set <= 3'd0;
      group <= GROUP_TAP0;
      pass_index <= 3'd0;
      entry <= 8'd0;
      slot <= 5'd0;
      shift_count <= 6'd0;
      done <= 1'b0;
      rejected <= 1'b0;
    end else begin
      if (clear_done) begin
        done <= 1'b0;
      end
      if (clear_rejected) begin
        rejected <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            update_branch <= branch;
            update_target <= target_set;
            update_mu <= mu_shift;
            state <= STATE_ARM;
          end
        end
        STATE_ARM: begin
          if (accepted) begin
            state <= STATE_WAIT_CLEAR;
          end
        end
        STATE_WAIT_CLEAR: begin
          if (!capture_done_sample) begin
            state <= STATE_WAIT_DONE;
          end
        end
        STATE_WAIT_DONE: begin
          if (capture_done_sample) begin
            state <= STATE_STATUS;
          end
        end
        STATE_STATUS: begin
          if (accepted) begin
            if (reject_capture) begin
              rejected <= 1'b1;
              state <= STATE_IDLE;
            end else begin
              source_set <= mem_rdata[10:8];
              group <= GROUP_TAP0;
              pass_index <= 3'd0;
              state <= STATE_PHASE;
            end
          end
        end
        STATE_PHASE: begin
          entry <= 8'd0;
          if (accepted && group == GROUP_LINEAR) begin
            state <= STATE_REFERENCE;
          end else if (accepted) begin
            state <= STATE_THRESHOLD;
          end
        end
        STATE_THRESHOLD: begin
          if (accepted && group == GROUP_TAP0) begin
            state <= STATE_COPY;
          end else if (accepted) begin
            state <= STATE_REFERENCE;
          end
        end
        STATE_COPY: begin
          if (accepted) begin
            state <= STATE_REFERENCE;
          end
        end
        STATE_REFERENCE: begin
          if (accepted) begin
            state <= STATE_RESIDUAL;
          end
        end
        STATE_RESIDUAL: begin
          if (accepted) begin
            state <= STATE_WAIT_UNITS;
          end
        end
        STATE_WAIT_UNITS: begin
          slot <= 5'd0;
          if (!units_due && !units_start && !cordic_pending && !phasor_pending) begin
            state <= STATE_COMPUTE;
          end
        end
        STATE_COMPUTE: begin
          slot <= slot + 5'd1;
          if (last_slot) begin
            entry <= entry + 8'd1;
            if (entry == 8'd255) begin
              state <= STATE_DRAIN;
            end else if (prefetched_next == 2'd2) begin
              state <= STATE_WAIT_UNITS;
            end else if (prefetched_next == 2'd1) begin
              state <= STATE_RESIDUAL;
            end else begin
              state <= STATE_REFERENCE;
            end
          end
        end
        STATE_DRAIN: begin
          shift_count <= update_mu;
          if (pipeline_empty) begin
            state <= STATE_SHIFT;
          end
        end
        STATE_SHIFT: begin
          shift_count <= shift_count - 6'd1;
          if (shift_count == 6'd0) begin
            state <= STATE_WEIGHT_READ;
          end
        end
        STATE_WEIGHT_READ: begin
          slot <= 5'd0;
          if (accepted) begin
            state <= STATE_WEIGHT_ADD;
          end
        end
        STATE_WEIGHT_ADD: begin
          slot <= slot + 5'd1;
          if (slot >= 5'd4 && pipeline_empty) begin
            state <= STATE_SATURATE;
          end
        end
        STATE_SATURATE: begin
          state <= STATE_WEIGHT_WRITE;
        end
        STATE_WEIGHT_WRITE: begin
          if (accepted) begin
            if (group == GROUP_LINEAR) begin
              state <= STATE_SWITCH_WAIT;
            end else begin
              if (pass_index == LAST_THRESHOLD) begin
                group <= group + 2'd1;
                pass_index <= 3'd0;
              end else begin
                pass_index <= pass_index + 3'd1;
              end
              state <= STATE_PHASE;
            end
          end
        end
        STATE_SWITCH_WAIT: begin
          if (!switch_busy_sample) begin
            state <= STATE_SWITCH_WRITE;
          end
        end
        STATE_SWITCH_WRITE: begin
          if (accepted) begin
            state <= STATE_SWITCH_CHECK;
          end
        end
        STATE_SWITCH_CHECK: begin
          if (accepted) begin
            if (switch_taken) begin
              done <= 1'b1;
              state <= STATE_IDLE;
            end else begin
              state <= STATE_SWITCH_WAIT;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Settings of the running update
  // The NCO step comes from the register that LMS_CTRL.branch selects, which
  // software may rewrite during an update, so we take it at start.
  always_ff @(posedge core_clk) begin
    if (state == STATE_IDLE && start) begin
      update_step <= nco_step;
    end
  end

  // Residual and port word
  // Outside the compute slots this register holds the old weight or the word
  // that goes to the port (arm, copied threshold, new weight, switch
  // request). It drives mem_wdata, so it takes the reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      residual <= 32'd0;
    end else if (state == STATE_IDLE) begin
      residual <= 32'd1;
    end else if (state == STATE_SWITCH_WAIT) begin
      residual <= {29'd0, update_target};
    end else if (state == STATE_SATURATE) begin
      residual <= {saturated_i, saturated_q};
    end else if (accepted && (state == STATE_THRESHOLD || state == STATE_RESIDUAL || state == STATE_WEIGHT_READ)) begin
      residual <= mem_rdata;
    end else if (accepted && state == STATE_COMPUTE && prefetched == 2'd1) begin
      residual <= mem_rdata;
    end
  end

  // Threshold of the pass
  always_ff @(posedge core_clk) begin
    if (accepted && state == STATE_THRESHOLD) begin
      threshold <= mem_rdata[15:0];
    end
  end

  // Phase of the entry
  // A 32-bit add does not fit one cycle next to its mux, so the upper half
  // takes the carry one cycle after the lower half. The NCO samples the
  // phase only with units_start, which comes at most once per entry.
  assign phase_low_sum = {1'b0, phase[15:0]} + {1'b0, update_step[15:0]};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase_high_due <= 1'b0;
    end else begin
      phase_high_due <= units_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (units_start) begin
      phase_carry <= phase_low_sum[16];
    end
    if (accepted && state == STATE_PHASE) begin
      phase <= mem_rdata;
    end else begin
      if (units_start) begin
        phase[15:0] <= phase_low_sum[15:0];
      end
      if (phase_high_due) begin
        phase[31:16] <= phase[31:16] + update_step[31:16] + {15'd0, phase_carry};
      end
    end
  end

  // CORDIC and NCO phasor of each entry
  // The linear pass needs no CORDIC, and its reference stays in place for
  // the conjugate product.
  assign units_allowed = (state != STATE_COMPUTE) || (slot >= SLOT_UNITS_START - 5'd1);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      units_due <= 1'b0;
      units_start <= 1'b0;
      cordic_pending <= 1'b0;
      phasor_pending <= 1'b0;
    end else begin
      units_due <= (reference_taken || units_due) && !units_allowed;
      units_start <= (reference_taken || units_due) && units_allowed;
      if (units_start) begin
        cordic_pending <= (group != GROUP_LINEAR);
      end else if (cordic_valid) begin
        cordic_pending <= 1'b0;
      end
      if (units_start) begin
        phasor_pending <= 1'b1;
      end else if (phasor_valid) begin
        phasor_pending <= 1'b0;
      end
    end
  end

  cordic u_cordic (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_valid       (units_start && group != GROUP_LINEAR),
    .in_sample      (reference),
    .out_valid      (cordic_valid),
    .out_envelope   (cordic_envelope),
    .out_phasor     (cordic_phasor)
  );

  nco_phasor u_phasor (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_valid       (units_start),
    .in_phase       (phase[31:12]),
    .out_valid      (phasor_valid),
    .out_phasor     (phasor_value)
  );

  // Unit latency check
  // The prefetch relies on the latencies of cordic and nco_phasor, so an
  // output that lands while the slots still read the old values is an error.
  always @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (!(state == STATE_COMPUTE && (cordic_valid || phasor_valid)));
    end
  end

  // Entry operands
  always_ff @(posedge core_clk) begin
    if (reference_taken) begin
      reference <= mem_rdata;
    end else if (cordic_valid && cordic_pending) begin
      reference <= cordic_phasor;
    end
    if (cordic_valid && cordic_pending) begin
      difference <= {1'b0, cordic_envelope} - {1'b0, threshold};
    end
  end

  // Operand vector
  // It holds the NCO phasor, then Q(t) and then H(t) of the entry. Each
  // result overwrites a part only after the last product that reads the
  // old part has been issued.
  always_ff @(posedge core_clk) begin
    if (phasor_valid && phasor_pending) begin
      vector_i <= {phasor_value[31], phasor_value[31:16]};
      vector_q <= {phasor_value[15], phasor_value[15:0]};
    end else if (upper_valid && upper_vector == VECTOR_I) begin
      vector_i <= {upper_result[6:0], sum_low[23:14]};
    end else if (upper_valid && upper_vector == VECTOR_Q) begin
      vector_q <= {upper_result[6:0], sum_low[23:14]};
    end
  end

  // Product schedule
  // Every product takes two slots, the low nine bits of b first and then its
  // signed high eight bits, so the case below is on the slot pair. Tap pass:
  // Q(t) = cmul(P, N) >>> 14 in pairs 0 to 3, H(t) = cmul(r, conj(Q)) >>> 14
  // in pairs 4 to 8 and A(t, k) += H |E - T| in pairs 9 and 11. Linear pass:
  // H_lin in pairs 0 to 3 and A_lin += cmul(H_lin, conj(x)) in pairs 4 to 7.
  // A sum reaches the vector five cycles after its last slot, just in time
  // for the first pair that reads it, and the empty pairs wait for it.
  assign pair = slot[4:1];
  assign second = slot[0];
  assign difference_negative = difference[16];

  always_comb begin
    issue_valid = 1'b0;
    select_a = A_VECTOR_I;
    select_b = B_RESIDUAL_I;
    issue_target = TARGET_SUM;
    issue_load = 1'b0;
    issue_subtract = 1'b0;
    issue_vector = VECTOR_NONE;
    if (state == STATE_COMPUTE && group != GROUP_LINEAR) begin
      case (pair)
        4'd0: begin
          issue_valid = 1'b1;
          select_a = A_REFERENCE_I;
          select_b = B_VECTOR_I;
          issue_load = ~second;
        end
        4'd1: begin
          issue_valid = 1'b1;
          select_a = A_REFERENCE_Q;
          select_b = B_VECTOR_Q;
          issue_subtract = 1'b1;
          issue_vector = second ? VECTOR_I : VECTOR_NONE;
        end
        4'd2: begin
          issue_valid = 1'b1;
          select_a = A_REFERENCE_Q;
          select_b = B_VECTOR_I;
          issue_load = ~second;
        end
        4'd3: begin
          issue_valid = 1'b1;
          select_a = A_REFERENCE_I;
          select_b = B_VECTOR_Q;
          issue_vector = second ? VECTOR_Q : VECTOR_NONE;
        end
        4'd4: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_I;
          select_b = B_RESIDUAL_I;
          issue_load = ~second;
        end
        4'd6: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_Q;
          select_b = B_RESIDUAL_Q;
          issue_vector = second ? VECTOR_I : VECTOR_NONE;
        end
        4'd7: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_I;
          select_b = B_RESIDUAL_Q;
          issue_load = ~second;
        end
        4'd8: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_Q;
          select_b = B_RESIDUAL_I;
          issue_subtract = 1'b1;
          issue_vector = second ? VECTOR_Q : VECTOR_NONE;
        end
        4'd9: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_I;
          select_b = B_DIFFERENCE;
          issue_target = TARGET_ACCUMULATOR_I;
          issue_subtract = difference_negative;
        end
        4'd11: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_Q;
          select_b = B_DIFFERENCE;
          issue_target = TARGET_ACCUMULATOR_Q;
          issue_subtract = difference_negative;
        end
        default: begin
        end
      endcase
    end else if (state == STATE_COMPUTE) begin
      case (pair)
        4'd0: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_I;
          select_b = B_RESIDUAL_I;
          issue_load = ~second;
        end
        4'd1: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_Q;
          select_b = B_RESIDUAL_Q;
          issue_vector = second ? VECTOR_I : VECTOR_NONE;
        end
        4'd2: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_I;
          select_b = B_RESIDUAL_Q;
          issue_load = ~second;
        end
        4'd3: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_Q;
          select_b = B_RESIDUAL_I;
          issue_subtract = 1'b1;
          issue_vector = second ? VECTOR_Q : VECTOR_NONE;
        end
        4'd4: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_I;
          select_b = B_REFERENCE_I;
          issue_target = TARGET_ACCUMULATOR_I;
        end
        4'd5: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_I;
          select_b = B_REFERENCE_Q;
          issue_target = TARGET_ACCUMULATOR_Q;
          issue_subtract = 1'b1;
        end
        4'd6: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_Q;
          select_b = B_REFERENCE_Q;
          issue_target = TARGET_ACCUMULATOR_I;
        end
        4'd7: begin
          issue_valid = 1'b1;
          select_a = A_VECTOR_Q;
          select_b = B_REFERENCE_I;
          issue_target = TARGET_ACCUMULATOR_Q;
        end
        default: begin
        end
      endcase
    end else if (state == STATE_WEIGHT_ADD) begin
      case (pair)
        4'd0: begin
          issue_valid = 1'b1;
          select_a = A_ONE;
          select_b = B_RESIDUAL_I;
          issue_target = TARGET_ACCUMULATOR_I;
        end
        4'd1: begin
          issue_valid = 1'b1;
          select_a = A_ONE;
          select_b = B_RESIDUAL_Q;
          issue_target = TARGET_ACCUMULATOR_Q;
        end
        default: begin
        end
      endcase
    end
  end

  // Operand selection
  assign reference_i = {reference[31], reference[31:16]};
  assign reference_q = {reference[15], reference[15:0]};
  assign residual_i = {residual[31], residual[31:16]};
  assign residual_q = {residual[15], residual[15:0]};

  always_comb begin
    case (select_a)
      A_REFERENCE_I: operand_a = reference_i;
      A_REFERENCE_Q: operand_a = reference_q;
      A_VECTOR_I: operand_a = vector_i;
      A_VECTOR_Q: operand_a = vector_q;
      default: operand_a = 17'sd1;
    endcase
    case (select_b)
      B_VECTOR_I: operand_b = vector_i;
      B_VECTOR_Q: operand_b = vector_q;
      B_RESIDUAL_I: operand_b = residual_i;
      B_RESIDUAL_Q: operand_b = residual_q;
      B_DIFFERENCE: operand_b = difference;
      B_REFERENCE_I: operand_b = reference_i;
      default: operand_b = reference_q;
    endcase
  end

  // Multiplier operands, b as its low or high part
  always_ff @(posedge core_clk) begin
    factor_a <= operand_a;
    if (second) begin
      factor_b <= {operand_b[16], operand_b[16], operand_b[16:9]};
    end else begin
      factor_b <= {1'b0, operand_b[8:0]};
    end
  end

  // Multiplier, 17 by 10 bits in two steps
  // One cycle does not fit the whole product at the slow corner, so we
  // register a by the unsigned low five bits and by the signed high five
  // bits of b, and add the two rows in the next cycle.
  always_ff @(posedge core_clk) begin
    low_row <= factor_a * $signed({1'b0, factor_b[4:0]});
    high_row <= factor_a * $signed(factor_b[9:5]);
  end

  always_ff @(posedge core_clk) begin
    partial <= {high_row, 5'd0} + {{5{low_row[21]}}, low_row};
  end

  // Pipeline tags
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      factor_valid <= 1'b0;
      row_valid <= 1'b0;
      partial_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      factor_valid <= issue_valid;
      row_valid <= factor_valid;
      partial_valid <= row_valid;
      upper_valid <= partial_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    factor_high <= second;
    factor_target <= issue_target;
    factor_load <= issue_load;
    factor_subtract <= issue_subtract;
    factor_vector <= issue_vector;
    row_high <= factor_high;
    row_target <= factor_target;
    row_load <= factor_load;
    row_subtract <= factor_subtract;
    row_vector <= factor_vector;
    partial_high <= row_high;
    partial_target <= row_target;
    partial_load <= row_load;
    partial_subtract <= row_subtract;
    partial_vector <= row_vector;
    upper_target <= partial_target;
    upper_load <= partial_load;
    upper_subtract <= partial_subtract;
    upper_vector <= partial_vector;
  end

  // Partial product in place
  // The high part of b weighs 2^9, so its product moves up by nine bits.
  assign lower_product = partial_high ? {partial[14:0], 9'd0} : partial[23:0];
  assign upper_product = partial_high ? partial[26:15] : {{9{partial[26]}}, partial[26:24]};

  assign accumulator_low_i = accumulator_i[23:0];
  assign accumulator_low_q = accumulator_q[23:0];
  assign accumulator_high_i = accumulator_i[47:24];
  assign accumulator_high_q = accumulator_q[47:24];

  // Accumulation, lower 24 bits
  always_comb begin
    if (partial_load) begin
      lower_addend = 24'd0;
    end else if (partial_target == TARGET_ACCUMULATOR_I) begin
      lower_addend = accumulator_low_i;
    end else if (partial_target == TARGET_ACCUMULATOR_Q) begin
      lower_addend = accumulator_low_q;
    end else begin
      lower_addend = sum_low;
    end
  end

  assign lower_operand = lower_product ^ {24{partial_subtract}};
  assign lower_result = {1'b0, lower_addend} + {1'b0, lower_operand} + {24'd0, partial_subtract};

  // Accumulation, upper 24 bits with the carry of the cycle before
  always_comb begin
    if (upper_load) begin
      upper_addend = 24'd0;
    end else if (upper_target == TARGET_ACCUMULATOR_I) begin
      upper_addend = accumulator_high_i;
    end else if (upper_target == TARGET_ACCUMULATOR_Q) begin
      upper_addend = accumulator_high_q;
    end else begin
      upper_addend = {17'd0, sum_high};
    end
  end

  assign upper_operand = {{12{product_high[11]}}, product_high} ^ {24{upper_subtract}};
  assign upper_result = upper_addend + upper_operand + {23'd0, carry};

  always_ff @(posedge core_clk) begin
    carry <= lower_result[24];
    product_high <= upper_product;
  end

  // Sum of a product pair
  // Q and H fit 17 bits after the shift by 14, so 31 bits of the sum are
  // exact.
  always_ff @(posedge core_clk) begin
    if (partial_valid && partial_target == TARGET_SUM) begin
      sum_low <= lower_result[23:0];
    end
    if (upper_valid && upper_target == TARGET_SUM) begin
      sum_high <= upper_result[6:0];
    end
  end

  // Accumulators
  // Clearing and shifting happen only while no product is in flight.
  always_ff @(posedge core_clk) begin
    if (state == STATE_PHASE) begin
      accumulator_i <= 48'd0;
      accumulator_q <= 48'd0;
    end else if (state == STATE_SHIFT && shift_count != 6'd0) begin
      accumulator_i <= {accumulator_i[47], accumulator_i[47:1]};
      accumulator_q <= {accumulator_q[47], accumulator_q[47:1]};
    end else begin
      if (partial_valid && partial_target == TARGET_ACCUMULATOR_I) begin
        accumulator_i[23:0] <= lower_result[23:0];
      end
      if (upper_valid && upper_target == TARGET_ACCUMULATOR_I) begin
        accumulator_i[47:24] <= upper_result;
      end
      if (partial_valid && partial_target == TARGET_ACCUMULATOR_Q) begin
        accumulator_q[23:0] <= lower_result[23:0];
      end
      if (upper_valid && upper_target == TARGET_ACCUMULATOR_Q) begin
        accumulator_q[47:24] <= upper_result;
      end
    end
  end

  // New weight
  assign overflow_i = ~((&accumulator_i[47:15]) | ~(|accumulator_i[47:15]));
  assign overflow_q = ~((&accumulator_q[47:15]) | ~(|accumulator_q[47:15]));
  assign saturated_i = overflow_i ? {accumulator_i[47], {15{~accumulator_i[47]}}} : accumulator_i[15:0];
  assign saturated_q = overflow_q ? {accumulator_q[47], {15{~accumulator_q[47]}}} : accumulator_q[15:0];

endmodule
