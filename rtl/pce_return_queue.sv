// Return queue of two descriptors for dirty pages, whose first entry drives host_ret
module pce_return_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_descriptor,
  output logic        room,
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [63:0] ret_data,
  output logic        returned
);

  logic        pop;
  logic        second_valid;
  logic [63:0] second;
  logic        first_load;
  logic        second_load;
  logic        first_clock;
  logic        second_clock;

  assign pop = ret_valid && ret_ready;
  assign room = !second_valid;
  assign first_load = pop ? (second_valid || push) : (push && !ret_valid);
  assign second_load = push && ret_valid && (second_valid == pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      returned <= 1'b0;
    end else begin
      returned <= pop;
      second_valid <= ret_valid && (second_valid ? (!pop || push) : (push && !pop));
    end
  end

  // the valid output takes the port reset, one edge ahead of the queue's
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= (ret_valid && !pop) || second_valid || push;
  end

  pce_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock)
    ret_data <= second_valid ? second : push_descriptor;

  pce_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock)
    second <= push_descriptor;

endmodule
