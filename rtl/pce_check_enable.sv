// Enable of the slice's assertions: on once rst_n has been low at four clk
// edges in a row, and on from then on (each assertion is also off while
// rst_n is low). A gate-level run starts from random register states, and
// the top's reset takes three edges to reach a slice; until a real reset has
// acted, the slice's state and inputs are not set, so nothing is checked.
// Only assertions read the output, so synthesis keeps none of it.
module pce_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic checks_on
);

  logic [2:0] low_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (low_edges != 3'd4)
      low_edges <= rst_n ? 3'd0 : low_edges + 3'd1;
  end

  assign checks_on = low_edges == 3'd4;

endmodule
