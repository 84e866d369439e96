// Rysy-PCE four-state check of the slice alone: no control output unknown once reset has ended
module pce_xcheck_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 100;
  localparam int RESET_DELAY = 3;
  localparam int CHECKED_CYCLES = 20;

  // slice ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fill_ready;
  logic frm_valid;
  logic [127:0] frm_data;
  logic frm_last;
  logic [3:0] frm_bytes;
  logic frm_stored;
  logic frm_restart;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;

  // The neighbours are idle and ready, with known data on every bus.
  logic [63:0] page_word = 64'h0123_4567_89ab_cdef;

  pce_slice dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data(page_word),
    .frm_valid(frm_valid),
    .frm_ready(1'b1),
    .frm_data(frm_data),
    .frm_last(frm_last),
    .frm_bytes(frm_bytes),
    .frm_stored(frm_stored),
    .frm_restart(frm_restart),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  int failures = 0;

  function automatic void check(input string name, input logic [3:0] value, input int cycle);
    if ($isunknown(value)) begin
      $error("XCHECK FAIL %s is %b in cycle %0d after reset", name, value, cycle);
      failures++;
    end
  endfunction

  // clk domain: checked after each rising edge, from the edge on which the
  // domain leaves reset
  task automatic check_main();
    repeat (RESET_DELAY) @(posedge clk);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      check("fill_ready", 4'(fill_ready), cycle);
      check("frm_valid", 4'(frm_valid), cycle);
      check("frm_last", 4'(frm_last), cycle);
      check("frm_bytes", frm_bytes, cycle);
      check("frm_stored", 4'(frm_stored), cycle);
      check("frm_restart", 4'(frm_restart), cycle);
      @(posedge clk);
    end
  endtask

  task automatic check_ring();
    repeat (RESET_DELAY) @(posedge ring_clk);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge ring_clk);
      check("ring_out_valid", 4'(ring_out_valid), cycle);
      @(posedge ring_clk);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      check_main();
      check_ring();
    join
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $fatal(1, "XCHECK FAIL %0d unknown outputs", failures);
  end
endmodule
