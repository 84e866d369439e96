// Behavioural model of the 128 x 64 single-port SRAM macro
module fakeram7_128x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [6:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  logic [63:0] memory [128];

  always_ff @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

  // The macro does not keep its read word past the read cycle, so the model
  // scrambles it at every edge without a read, and logic that reads the word
  // later fails in simulation.
  always_ff @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= {rd_out[62:0], rd_out[63]} ^ 64'h9E37_79B9_7F4A_7C15;

endmodule
