// Reset synchronizer: assertion and release both taken on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // No asynchronous clear: the domain uses rst_n as a synchronous reset, so
  // assertion must also be synchronized (an SRAM address must never see a
  // reset edge inside its setup window).
  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    sync <= meta;
  end

  // Shifting must never reset a chain, so scan mode follows the pin.
  assign rst_n = scan_mode ? rst_pin_n : sync;

endmodule
