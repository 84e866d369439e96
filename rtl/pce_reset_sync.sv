// Reset synchronizer: two flops and one distribution register
//
// rst_n, the distribution register, holds the domain's logic in reset from the third rising
// edge after the pin falls until the third after it rises. port_rst_n is the second flop,
// one edge ahead: it resets the domain's valid and ready output registers, so that these are
// low from the third edge after the pin falls and take their working value at the third edge
// after it rises, the edges at which the logic behind them enters and leaves reset.
module pce_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n,
  output logic port_rst_n
);

  logic meta;
  logic settled;

  // no reset of their own, the input is the asynchronous pin
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    settled <= meta;
    rst_n <= settled;
  end

  assign port_rst_n = settled;

endmodule
