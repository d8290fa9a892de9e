// Branch memory port
//
// The top holds one request on the mem_* pins until it sees mem_ack. We
// register the request at the pins and the answer again before it leaves, so
// that the top's paths end at the branch edge. SRAM requests go on to their
// unit, which serves them in a free cycle and raises its done flag with the
// read data, and we answer register accesses and the ignored capture writes
// here one cycle after the request.
module branch_memory_port (
  input  logic        clk,
  input  logic        reset_n,

  // request from the top
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_select,
  input  logic [8:0]  mem_address,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  // registered request fields for the units
  output logic        port_write,
  output logic [8:0]  port_address,
  output logic [31:0] port_wdata,

  // TX delay line SRAM
  output logic        tx_req,
  input  logic        tx_done,
  input  logic        tx_written,
  input  logic [31:0] tx_rdata,

  // coefficient SRAM
  output logic        coef_req,
  input  logic        coef_done,
  input  logic        coef_written,
  input  logic [31:0] coef_rdata,

  // capture SRAM
  output logic        capture_req,
  input  logic        capture_done,
  input  logic [31:0] capture_rdata,

  // coefficient set switch
  output logic        switch_req,
  output logic [2:0]  switch_set,
  input  logic [2:0]  active_set,
  input  logic        switch_busy,
  input  logic [2:0]  requested_set,

  // capture control and status
  output logic        capture_arm,
  input  logic        capture_armed,
  input  logic        capture_running,
  input  logic        capture_complete,
  input  logic        capture_invalid,
  input  logic        capture_set_changed,
  input  logic [2:0]  capture_set,
  input  logic [31:0] capture_phase,
  input  logic [31:0] capture_previous
);

  // Request registers
  logic       request_pending;
  logic [1:0] port_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pending <= 1'b0;
      port_write      <= 1'b0;
      port_select     <= 2'd0;
    end else begin
      request_pending <= mem_req;
      port_write      <= mem_write;
      port_select     <= mem_select;
    end
  end

  // Address and data load only while a request is raised, and in reset,
  // so that their flip-flops can stand behind a clock gate.
  always_ff @(posedge clk) begin
    if (!reset_n || mem_req) begin
      if (!reset_n) begin
        port_address <= 9'd0;
        port_wdata   <= 32'd0;
      end else begin
        port_address <= mem_address;
        port_wdata   <= mem_wdata;
      end
    end
  end

  // Served request
  // The registered request stays high for two cycles after the done cycle,
  // until the top's drop after mem_ack reaches us, so from the cycle after
  // done we hold it off until it has fallen.
  logic any_done;
  logic served;
  logic port_req;
  logic local_request;
  logic local_start;
  logic local_done;

  assign any_done = tx_done || coef_done || capture_done || local_done;
  assign port_req = request_pending && !served;

  always_ff @(posedge clk) begin
    if (!reset_n)
      served <= 1'b0;
    else
      served <= request_pending && (served || any_done);
  end

  // Request decode
  assign tx_req = port_req && (port_select == 2'd0);
  assign coef_req = port_req && (port_select == 2'd1);
  assign capture_req = port_req && (port_select == 2'd2) && !port_write;
  assign local_request = (port_select == 2'd3) || ((port_select == 2'd2) && port_write);
  assign local_start = port_req && local_request && !local_done;

  // Branch registers
  logic       register_read;
  logic [1:0] register_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_done     <= 1'b0;
      register_read  <= 1'b0;
      register_index <= 2'd0;
      switch_req     <= 1'b0;
      switch_set     <= 3'd0;
      capture_arm    <= 1'b0;
    end else begin
      local_done     <= local_start;
      register_read  <= local_start && !port_write && (port_select == 2'd3) &&
                        (port_address[8:2] == 7'd0);
      register_index <= port_address[1:0];
      switch_req     <= local_start && port_write && (port_select == 2'd3) &&
                        (port_address == 9'd0);
      switch_set     <= port_wdata[2:0];
      capture_arm    <= local_start && port_write && (port_select == 2'd3) &&
                        (port_address == 9'd1) && port_wdata[0];
    end
  end

  // Register read data
  logic [31:0] register_value;

  always_comb begin
    case (register_index)
      2'd0: register_value = {25'd0, requested_set, switch_busy, active_set};
      2'd1: register_value = {21'd0, capture_set, 3'd0, capture_set_changed,
                              capture_invalid, capture_complete, capture_running,
                              capture_armed};
      2'd2: register_value = capture_phase;
      default: register_value = capture_previous;
    endcase
  end

  // Answer registers
  // mem_ack comes straight from its registers, without a reset gate, since
  // the top decides with it in the same cycle. In the first cycle of a reset
  // it may still carry the answer to a request from before the reset.
  logic        answer_ack;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      answer_ack <= 1'b0;
    else
      answer_ack <= any_done;
  end

  // Write acknowledge through reset
  // An SRAM write registered just before the reset still lands, so its
  // acknowledge runs on without reset and leaves in step with answer_ack.
  // The top takes it in its own reset to answer the write with OKAY.
  logic written_done;
  logic written_ack;

  always_ff @(posedge clk) begin
    written_done <= tx_written || coef_written;
    written_ack <= written_done;
  end

  always_ff @(posedge clk) begin
    answer_data <= ({32{tx_done}} & tx_rdata) |
                   ({32{coef_done}} & coef_rdata) |
                   ({32{capture_done}} & capture_rdata) |
                   ({32{register_read}} & register_value);
  end

  assign mem_ack = answer_ack || written_ack;
  assign mem_rdata = answer_data;

endmodule
