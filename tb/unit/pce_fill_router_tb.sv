// Fill router unit testbench: one slot's beat buffer against a host that sends whenever allowed and a slice that stalls
module pce_fill_router_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 256;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic             pgd_valid;
  logic [127:0]     pgd_data;
  logic             pgd_last;
  logic [3:0]       pgd_ready;
  logic [3:0]       dispatch = '0;
  logic [3:0]       fetch_open;
  logic             stray_beat;
  logic             last_error;
  logic [3:0]       fill_permit;
  logic [3:0]       word_load;
  logic [3:0][63:0] word_next;
  logic             slice_ready = 1'b0;
  logic             fill_valid;
  logic [63:0]      fill_data;

  pce_fill_router dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .pgd_valid   (pgd_valid),
    .pgd_slot    (2'd0),
    .pgd_data    (pgd_data),
    .pgd_last    (pgd_last),
    .pgd_ready   (pgd_ready),
    .dispatch    (dispatch),
    .fetch_open  (fetch_open),
    .stray_beat  (stray_beat),
    .last_error  (last_error),
    .fill_permit (fill_permit),
    .word_load   (word_load),
    .word_next   (word_next)
  );

  // slot 0's port registers; the other slots stay idle
  logic         fill_permit_q;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_down_valid;
  logic [7:0]   ring_down_data;
  logic         frame_valid;
  logic [127:0] frame_data;
  logic         frame_last;
  logic [3:0]   frame_bytes;
  logic         frame_stored;
  logic         frame_restart;
  logic         frm_ready;

  pce_slice_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (clk),
    .ring_rst_n       (rst_n),
    .scan_en          (1'b0),
    .word_load        (word_load[0]),
    .word_next        (word_next[0]),
    .fill_permit      (fill_permit_q),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (slice_ready),
    .frm_valid        (1'b0),
    .frm_data         (128'd0),
    .frm_last         (1'b0),
    .frm_bytes        (4'd0),
    .frm_stored       (1'b0),
    .frm_restart      (1'b0),
    .frm_ready        (frm_ready),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_last       (frame_last),
    .frame_bytes      (frame_bytes),
    .frame_stored     (frame_stored),
    .frame_restart    (frame_restart),
    .frame_ready_next (1'b0),
    .ring_up_valid    (1'b0),
    .ring_up_data     (8'd0),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (1'b0),
    .ring_out_data    (8'd0),
    .ring_down_valid  (ring_down_valid),
    .ring_down_data   (ring_down_data)
  );

  assign fill_permit = {3'b000, fill_permit_q};

  // The slice's permission goes low for a stretch of cycles every so often.
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    slice_ready <= rst_n && ((cycle % 64) < 40);
  end

  // host: the next beat of the page whenever slot 0 is ready
  int sent = 0;

  always_ff @(posedge clk) begin
    if (pgd_valid && pgd_ready[0])
      sent <= sent + 1;
  end

  always_comb begin
    pgd_valid = rst_n && fetch_open[0] && (sent < BEATS);
    pgd_data = {32'(sent), 32'h600D_0000, ~32'(sent), 32'(sent) * 32'd7};
    pgd_last = (sent == BEATS - 1);
  end

  // words on the slice pins, checked in order
  int words = 0;
  int failures = 0;

  always_ff @(posedge clk) begin
    if (rst_n && (stray_beat || last_error)) begin
      $display("ERROR beat counted as stray or with a misplaced last");
      failures <= failures + 1;
    end
    if (rst_n && fill_valid) begin
      logic [127:0] beat;
      beat = {32'(words / 2), 32'h600D_0000, ~32'(words / 2), 32'(words / 2) * 32'd7};
      if (fill_data !== ((words % 2 == 0) ? beat[63:0] : beat[127:64])) begin
        $display("ERROR word %0d: %h", words, fill_data);
        failures <= failures + 1;
      end
      words <= words + 1;
    end
  end

  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    dispatch <= 4'b0001;
    @(posedge clk);
    dispatch <= '0;

    wait (words == 2 * BEATS);
    repeat (10) @(posedge clk);
    if (fetch_open[0]) begin
      $display("ERROR fetch still open after its last beat");
      failures++;
    end
    if (failures != 0)
      $display("BENCH FAIL %0d errors", failures);
    else
      $display("BENCH PASS %0d words", words);
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL watchdog, %0d words", words);
    $finish;
  end

endmodule
