// Staging unit testbench: the frame loop through the port registers, with a stored page behind a full SRAM
module pce_staging_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int unsigned SKID_DEPTH = 5;

  localparam int FIRST_BEATS = 100;
  localparam int FILL_BEATS = 157;
  localparam int STORED_BEATS = 256;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // beats the slice sends: a staged frame, an incompressible page's tokens
  // that fill the SRAM, its restart marker and its stored frame
  typedef struct packed {
    logic         restart;
    logic         stored;
    logic         last;
    logic [3:0]   bytes;
    logic [127:0] data;
  } beat_t;

  beat_t sent [$];
  beat_t expected [$];

  function automatic logic [127:0] pattern(int frame, int index);
    return {32'(frame), 32'(index), 32'hA5C3_0000 | 32'(index), ~32'(index)};
  endfunction

  initial begin
    for (int i = 0; i < FIRST_BEATS; i++) begin
      automatic beat_t b = '{restart: 1'b0, stored: 1'b0, last: (i == FIRST_BEATS - 1),
                             bytes: (i == FIRST_BEATS - 1) ? 4'd5 : 4'd0, data: pattern(1, i)};
      sent.push_back(b);
      expected.push_back(b);
    end
    for (int i = 0; i < FILL_BEATS; i++)
      sent.push_back('{restart: 1'b0, stored: 1'b0, last: 1'b0, bytes: 4'd0, data: pattern(2, i)});
    sent.push_back('{restart: 1'b1, stored: 1'b0, last: 1'b0, bytes: 4'd0, data: '0});
    for (int i = 0; i < STORED_BEATS; i++) begin
      automatic beat_t b = '{restart: 1'b0, stored: 1'b1, last: (i == STORED_BEATS - 1), bytes: 4'd0,
                             data: pattern(3, i)};
      sent.push_back(b);
      expected.push_back(b);
    end
  end

  // slice side of the frame port, as in the slice's frame port: a beat is
  // loaded only while the registered frm_ready is high
  logic          slice_ready_q;
  logic          frm_valid;
  beat_t         frm_beat;
  logic          frm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready_q <= 1'b0;
      frm_valid <= 1'b0;
      frm_beat <= '0;
    end else begin
      slice_ready_q <= frm_ready;
      frm_valid <= 1'b0;
      if (slice_ready_q && sent.size() != 0) begin
        frm_valid <= 1'b1;
        frm_beat <= sent.pop_front();
      end
    end
  end

  // port registers and staging
  logic         frame_valid;
  logic [127:0] frame_data;
  logic         frame_last;
  logic [3:0]   frame_bytes;
  logic         frame_stored_beat;
  logic         frame_restart;
  logic         frame_ready_next;
  logic         fill_permit;
  logic         fill_valid;
  logic [63:0]  fill_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_down_valid;
  logic [7:0]   ring_down_data;

  pce_slice_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (clk),
    .ring_rst_n       (rst_n),
    .scan_en          (1'b0),
    .word_load        (1'b0),
    .word_next        (64'd0),
    .fill_permit      (fill_permit),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (1'b0),
    .frm_valid        (frm_valid),
    .frm_data         (frm_beat.data),
    .frm_last         (frm_beat.last),
    .frm_bytes        (frm_beat.bytes),
    .frm_stored       (frm_beat.stored),
    .frm_restart      (frm_beat.restart),
    .frm_ready        (frm_ready),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_last       (frame_last),
    .frame_bytes      (frame_bytes),
    .frame_stored     (frame_stored_beat),
    .frame_restart    (frame_restart),
    .frame_ready_next (frame_ready_next),
    .ring_up_valid    (1'b0),
    .ring_up_data     (8'd0),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (1'b0),
    .ring_out_data    (8'd0),
    .ring_down_valid  (ring_down_valid),
    .ring_down_data   (ring_down_data)
  );

  logic         frame_back;
  logic         frame_available;
  logic         frame_stored;
  logic [12:0]  frame_length;
  logic         grant_send = 1'b0;
  logic         beat_room = 1'b0;
  logic         beat_pending;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   beat_bytes;

  pce_staging #(.SKID_DEPTH(SKID_DEPTH)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .frm_valid       (frame_valid),
    .frm_ready_next  (frame_ready_next),
    .frm_data        (frame_data),
    .frm_last        (frame_last),
    .frm_bytes       (frame_bytes),
    .frm_stored      (frame_stored_beat),
    .frm_restart     (frame_restart),
    .frame_back      (frame_back),
    .frame_available (frame_available),
    .frame_stored    (frame_stored),
    .frame_length    (frame_length),
    .grant_send      (grant_send),
    .grant_drop      (1'b0),
    .beat_room       (beat_room),
    .beat_pending    (beat_pending),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_bytes      (beat_bytes)
  );

  // link side: beats checked in order against the staged and stored frames
  int received = 0;
  int failures = 0;
  int peak = 0;
  longint stored_first = 0;
  longint stored_last = 0;

  always_ff @(posedge clk) begin
    if (rst_n && dut.skid_count > peak)
      peak <= dut.skid_count;
    if (rst_n && beat_valid && beat_room) begin
      beat_t want;
      if (expected.size() == 0) begin
        $display("ERROR beat %0d after the last expected one", received);
        failures <= failures + 1;
      end else begin
        want = expected.pop_front();
        if (want.stored && stored_first == 0)
          stored_first <= $time;
        if (want.stored && want.last)
          stored_last <= $time;
        if (beat_data !== want.data || beat_last !== want.last ||
            (want.last && !want.stored && beat_bytes !== want.bytes)) begin
          $display("ERROR beat %0d: data %h last %b bytes %0d, expected %h last %b bytes %0d",
                   received, beat_data, beat_last, beat_bytes, want.data, want.last, want.bytes);
          failures <= failures + 1;
        end
      end
      received <= received + 1;
    end
  end

  // The link is held back until the SRAM is full and the stored beats wait
  // in the skid buffer, then each frame is granted once it is available.
  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;

    wait (sent.size() < STORED_BEATS);
    repeat (20) @(posedge clk);
    $display("held: skid peak %0d of %0d places, staging SRAM used %0d", peak, SKID_DEPTH, dut.used);
    beat_room <= 1'b1;

    for (int frame = 0; frame < 2; frame++) begin
      while (!frame_available) @(posedge clk);
      grant_send <= 1'b1;
      @(posedge clk);
      grant_send <= 1'b0;
      while (!(beat_valid && beat_last)) @(posedge clk);
      @(posedge clk);
    end

    repeat (10) @(posedge clk);
    if (received != FIRST_BEATS + STORED_BEATS) begin
      $display("ERROR %0d beats on the link, expected %0d", received, FIRST_BEATS + STORED_BEATS);
      failures++;
    end
    if (failures != 0)
      $display("BENCH FAIL %0d errors", failures);
    else
      $display("BENCH PASS %0d beats, skid peak %0d of %0d, stored frame in %0d cycles",
               received, peak, SKID_DEPTH, stored_last - stored_first + 1);
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL watchdog, %0d beats on the link", received);
    $finish;
  end

endmodule
