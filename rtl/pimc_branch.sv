// One receive branch of the canceller
//
// The TX reference runs through the delay line, CORDIC, threshold bank, FIR
// bank and NCO, and each estimate waits in the canceller's queue for the RX
// word that the elastic buffer reads eight strobes later. Every unit takes
// the sync_* inputs and the static settings from one register stage here,
// and the memory port reaches the three SRAMs and the branch registers.
module pimc_branch #(
  parameter int K = pimc_config::THRESHOLDS
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk,
  input  logic        lane_rst_n,

  // JESD204B receive lane, lane_clk
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_charisk,
  input  logic        lane_valid,

  // TX reference, core_clk
  input  logic [31:0] txref_data,
  input  logic        txref_valid,

  // corrected RX, core_clk
  output logic [31:0] rxout_data,
  output logic        rxout_valid,

  // sample timing from lane_deskew
  input  logic        sync_strobe,
  input  logic        sync_frame0,
  input  logic        sync_align,
  input  logic        sync_release,

  // lane status, core_clk
  output logic        stat_aligned,
  output logic [4:0]  stat_occupancy,
  output logic        stat_released,
  output logic        stat_lane_late,
  output logic        stat_overflow,
  output logic        stat_underflow,
  output logic        stat_sync_lost,
  output logic        stat_capture_done,
  output logic        stat_switch_busy,

  // memory port, core_clk
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [1:0]  mem_select,
  input  logic [8:0]  mem_address,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  // static settings
  input  logic        ctl_link_enable,
  input  logic        ctl_tx_enable,
  input  logic        ctl_scramble_enable,
  input  logic [7:0]  ctl_tx_delay,
  input  logic [31:0] ctl_nco_step,

  // scan: chains 0 to 4 on core_clk, chain 5 on lane_clk
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // The coefficient bank of a sample is read until cycle 14 after its
  // reference_valid cycle (threshold_bank and fir_bank), and reference_valid
  // comes four cycles after the tag edge, so the last read is 18 cycles after
  // the tag edge.
  localparam int BANK_READ_CYCLES = 18;

  // Resets
  // Each domain gets its own reset, and each elastic buffer side also takes
  // the other domain's reset, synchronized to its own clock.
  logic core_reset_n;
  logic lane_reset_n;
  logic core_reset_lane_n;
  logic lane_reset_core_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_pin_n (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (lane_reset_n)
  );

  reset_sync u_core_reset_lane (
    .clk       (lane_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_lane_n)
  );

  reset_sync u_lane_reset_core (
    .clk       (core_clk),
    .rst_pin_n (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (lane_reset_core_n)
  );

  // Sample timing registers
  logic strobe;
  logic frame0;
  logic align;
  logic release_request;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      strobe          <= 1'b0;
      frame0          <= 1'b0;
      align           <= 1'b0;
      release_request <= 1'b0;
    end else begin
      strobe          <= sync_strobe;
      frame0          <= sync_frame0;
      align           <= sync_align;
      release_request <= sync_release;
    end
  end

  // Static setting registers
  // The scramble setting is registered too, so that its lane crossing starts
  // at a core register and its port budget ends here. The registers load
  // only when a setting differs from them, or in reset, so that they stand
  // behind a clock gate that opens once for each change.
  logic        link_enable;
  logic        scramble_enable;
  logic        tx_enable;
  logic [7:0]  tx_delay;
  logic [31:0] nco_step;
  logic        settings_changed;

  assign settings_changed = {ctl_link_enable, ctl_scramble_enable, ctl_tx_enable, ctl_tx_delay, ctl_nco_step} !=
                            {link_enable, scramble_enable, tx_enable, tx_delay, nco_step};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || settings_changed) begin
      if (!core_reset_n) begin
        link_enable <= 1'b0;
        scramble_enable <= 1'b0;
        tx_enable   <= 1'b0;
        tx_delay    <= 8'd2;
        nco_step    <= 32'd0;
      end else begin
        link_enable <= ctl_link_enable;
        scramble_enable <= ctl_scramble_enable;
        tx_enable   <= ctl_tx_enable;
        tx_delay    <= ctl_tx_delay;
        nco_step    <= ctl_nco_step;
      end
    end
  end

  // Lane receiver and elastic buffer
  logic        write_enable;
  logic [31:0] write_sample;
  logic        write_valid;
  logic        write_start;
  logic        data_state;
  logic        sync_lost;
  logic        setting_change;
  logic        setting_applied;
  logic        read_valid;
  logic [31:0] read_word;
  logic        read_word_valid;

  lane_receiver u_lane_receiver (
    .lane_clk            (lane_clk),
    .lane_rst_n          (lane_reset_n),
    .lane_data           (lane_data),
    .lane_charisk        (lane_charisk),
    .lane_valid          (lane_valid),
    .ctl_scramble_enable (scramble_enable),
    .write_enable        (write_enable),
    .write_sample        (write_sample),
    .write_valid         (write_valid),
    .write_start         (write_start),
    .data_state          (data_state),
    .sync_lost           (sync_lost),
    .setting_change      (setting_change),
    .setting_applied     (setting_applied)
  );

  elastic_buffer u_elastic_buffer (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_reset_n),
    .core_rst_lane_n (core_reset_lane_n),
    .scan_en         (scan_en),
    .write_enable    (write_enable),
    .write_sample    (write_sample),
    .write_valid     (write_valid),
    .write_start     (write_start),
    .data_state      (data_state),
    .sync_lost       (sync_lost),
    .setting_change  (setting_change),
    .setting_applied (setting_applied),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .lane_rst_core_n (lane_reset_core_n),
    .strobe          (strobe),
    .release_request (release_request),
    .ctl_link_enable (link_enable),
    .ctl_scramble_enable (scramble_enable),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_word_valid (read_word_valid),
    .stat_aligned    (stat_aligned),
    .stat_occupancy  (stat_occupancy),
    .stat_released   (stat_released),
    .stat_lane_late  (stat_lane_late),
    .stat_overflow   (stat_overflow),
    .stat_underflow  (stat_underflow),
    .stat_sync_lost  (stat_sync_lost)
  );

  // Memory port
  logic        port_write;
  logic [8:0]  port_address;
  logic [31:0] port_wdata;
  logic        tx_req;
  logic        tx_done;
  logic        tx_written;
  logic [31:0] tx_rdata;
  logic        coef_req;
  logic        coef_done;
  logic        coef_written;
  logic [31:0] coef_rdata;
  logic        capture_req;
  logic        capture_done;
  logic [31:0] capture_rdata;
  logic        switch_req;
  logic [2:0]  switch_set;
  logic [2:0]  active_set;
  logic        switch_busy;
  logic [2:0]  requested_set;
  logic        capture_arm;
  logic        capture_armed;
  logic        capture_running;
  logic        capture_complete;
  logic        capture_invalid;
  logic        capture_set_changed;
  logic [2:0]  capture_set;
  logic [31:0] capture_phase;
  logic [31:0] capture_previous;

  branch_memory_port u_branch_memory_port (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .mem_req             (mem_req),
    .mem_write           (mem_write),
    .mem_select          (mem_select),
    .mem_address         (mem_address),
    .mem_wdata           (mem_wdata),
    .mem_ack             (mem_ack),
    .mem_rdata           (mem_rdata),
    .port_write          (port_write),
    .port_address        (port_address),
    .port_wdata          (port_wdata),
    .tx_req              (tx_req),
    .tx_done             (tx_done),
    .tx_written          (tx_written),
    .tx_rdata            (tx_rdata),
    .coef_req            (coef_req),
    .coef_done           (coef_done),
    .coef_written        (coef_written),
    .coef_rdata          (coef_rdata),
    .capture_req         (capture_req),
    .capture_done        (capture_done),
    .capture_rdata       (capture_rdata),
    .switch_req          (switch_req),
    .switch_set          (switch_set),
    .active_set          (active_set),
    .switch_busy         (switch_busy),
    .requested_set       (requested_set),
    .capture_arm         (capture_arm),
    .capture_armed       (capture_armed),
    .capture_running     (capture_running),
    .capture_complete    (capture_complete),
    .capture_invalid     (capture_invalid),
    .capture_set_changed (capture_set_changed),
    .capture_set         (capture_set),
    .capture_phase       (capture_phase),
    .capture_previous    (capture_previous)
  );

  assign stat_capture_done = capture_complete;
  assign stat_switch_busy = switch_busy;

  // Coefficient sets
  logic                    strobe_bank;
  logic [2:0]              strobe_set;
  logic [1:0][K-1:0][15:0] bank_thresholds;
  logic [1:0][2*K:0][31:0] bank_weights;

  coef_store #(
    .K                (K),
    .BANK_READ_CYCLES (BANK_READ_CYCLES)
  ) u_coef_store (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .strobe          (strobe),
    .switch_req      (switch_req),
    .switch_set      (switch_set),
    .switch_busy     (switch_busy),
    .active_set      (active_set),
    .requested_set   (requested_set),
    .strobe_bank     (strobe_bank),
    .strobe_set      (strobe_set),
    .bank_thresholds (bank_thresholds),
    .bank_weights    (bank_weights),
    .port_req        (coef_req),
    .port_write      (port_write),
    .port_address    (port_address[7:0]),
    .port_wdata      (port_wdata),
    .port_done       (coef_done),
    .port_written    (coef_written),
    .port_rdata      (coef_rdata)
  );

  // TX delay line
  logic        reference_valid;
  logic [31:0] reference;
  logic        sample_bank;
  logic [2:0]  sample_set;
  logic        sample_enable;

  tx_delay_line u_tx_delay_line (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .txref_data      (txref_data),
    .txref_valid     (txref_valid),
    .strobe          (strobe),
    .frame0          (frame0),
    .align           (align),
    .tx_delay        (tx_delay),
    .tx_enable       (tx_enable),
    .strobe_bank     (strobe_bank),
    .strobe_set      (strobe_set),
    .reference_valid (reference_valid),
    .reference       (reference),
    .sample_bank     (sample_bank),
    .sample_set      (sample_set),
    .sample_enable   (sample_enable),
    .port_req        (tx_req),
    .port_write      (port_write),
    .port_address    (port_address[7:0]),
    .port_wdata      (port_wdata),
    .port_done       (tx_done),
    .port_written    (tx_written),
    .port_rdata      (tx_rdata)
  );

  // Envelope and phasor
  logic        cordic_valid;
  logic [15:0] envelope;
  logic [31:0] phasor;

  cordic u_cordic (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .in_valid     (reference_valid),
    .in_sample    (reference),
    .out_valid    (cordic_valid),
    .out_envelope (envelope),
    .out_phasor   (phasor)
  );

  // Basis terms
  logic [K-1:0][15:0] basis;

  threshold_bank #(
    .K (K)
  ) u_threshold_bank (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .sample_valid    (reference_valid),
    .sample_bank     (sample_bank),
    .bank_thresholds (bank_thresholds),
    .envelope_valid  (cordic_valid),
    .envelope        (envelope),
    .basis           (basis)
  );

  // FIR bank
  logic               sum_valid;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  fir_bank #(
    .K (K)
  ) u_fir_bank (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .sample_valid (reference_valid),
    .sample_bank  (sample_bank),
    .reference    (reference),
    .bank_weights (bank_weights),
    .basis        (basis),
    .phasor_valid (cordic_valid),
    .phasor       (phasor),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q)
  );

  // NCO
  logic [31:0]        phase;
  logic               estimate_valid;
  logic signed [21:0] estimate_i;
  logic signed [21:0] estimate_q;

  nco u_nco (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .strobe         (strobe),
    .align          (align),
    .step           (nco_step),
    .sample_valid   (reference_valid),
    .phase          (phase),
    .sum_valid      (sum_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .estimate_valid (estimate_valid),
    .estimate_i     (estimate_i),
    .estimate_q     (estimate_q)
  );

  // Canceller
  logic        output_strobe;
  logic        output_valid;
  logic [31:0] output_residual;
  logic [31:0] output_reference;
  logic [31:0] output_previous;
  logic [31:0] output_phase;
  logic [2:0]  output_set;

  canceller u_canceller (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .strobe           (strobe),
    .sample_valid     (reference_valid),
    .reference        (reference),
    .phase            (phase),
    .sample_set       (sample_set),
    .sample_enable    (sample_enable),
    .estimate_valid   (estimate_valid),
    .estimate_i       (estimate_i),
    .estimate_q       (estimate_q),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_word_valid  (read_word_valid),
    .rxout_data       (rxout_data),
    .rxout_valid      (rxout_valid),
    .output_strobe    (output_strobe),
    .output_valid     (output_valid),
    .output_residual  (output_residual),
    .output_reference (output_reference),
    .output_previous  (output_previous),
    .output_phase     (output_phase),
    .output_set       (output_set)
  );

  // Capture buffer
  capture_buffer u_capture_buffer (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .arm              (capture_arm),
    .output_strobe    (output_strobe),
    .output_valid     (output_valid),
    .output_residual  (output_residual),
    .output_reference (output_reference),
    .output_previous  (output_previous),
    .output_phase     (output_phase),
    .output_set       (output_set),
    .armed            (capture_armed),
    .running          (capture_running),
    .done             (capture_complete),
    .invalid          (capture_invalid),
    .set_changed      (capture_set_changed),
    .capture_set      (capture_set),
    .capture_phase    (capture_phase),
    .capture_previous (capture_previous),
    .port_req         (capture_req),
    .port_address     (port_address),
    .port_done        (capture_done),
    .port_rdata       (capture_rdata)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 6'd0;

endmodule
