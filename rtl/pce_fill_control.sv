// Fill control: takes page words from the fill port and writes them into the
// page buffers through the finder's fill port, 512 words a page, alternating
// buffers from buffer 0. A word goes straight on when its buffer is open and
// otherwise waits in the four-entry skid buffer. fill_ready is high only while
// the skid buffer will be empty, which covers the three words that can still
// arrive after the permission falls plus the one that made it fall.
module pce_fill_control
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // slice port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [63:0]  fill_data,

  // page control
  input  logic [1:0]   buffer_open,
  output logic         claim,
  output logic         claim_buffer,
  output logic         full,
  output logic         full_buffer,

  // writes into the page buffers
  output logic         write_enable,
  output logic         write_buffer,
  output logic [8:0]   write_word,
  output logic [63:0]  write_data
);

  localparam int unsigned SKID = 4;

  logic                   in_valid_q;
  logic [63:0]            in_data_q;
  logic [SKID-1:0][63:0]  skid_q;
  logic [1:0]             skid_head_q;
  logic [2:0]             skid_count_q;
  logic                   ready_q;
  logic                   buffer_q;
  logic [8:0]             word_q;

  assign fill_ready = ready_q;

  // next word and its destination
  logic        waiting;
  logic [63:0] word_data;
  logic        write_now;
  logic        push;
  logic        pull;
  logic [2:0]  skid_count_next;

  always_comb begin
    waiting = (skid_count_q != '0);
    word_data = waiting ? skid_q[skid_head_q] : in_data_q;
    write_now = (waiting | in_valid_q) & buffer_open[buffer_q];
    pull = write_now & waiting;
    push = in_valid_q & ~(write_now & ~waiting);
    skid_count_next = skid_count_q + 3'(push) - 3'(pull);
    claim = write_now & (word_q == '0);
    claim_buffer = buffer_q;
    full = write_enable & (write_word == 9'(PAGE_WORDS - 1));
    full_buffer = write_buffer;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid_q <= fill_valid;
      ready_q <= (skid_count_next == '0);
    end
  end

  always_ff @(posedge clk)
    in_data_q <= fill_data;

  // skid buffer, one clock gate an entry
  logic [1:0] skid_tail;

  assign skid_tail = skid_head_q + 2'(skid_count_q);

  for (genvar e = 0; e < SKID; e++) begin : g_skid
    logic        entry_clk;
    logic [63:0] entry_q;

    pce_clock_gate u_gate (
      .clk          (clk),
      .enable       (push & (skid_tail == 2'(e))),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= in_data_q;

    assign skid_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (pull)
        skid_head_q <= skid_head_q + 2'd1;
      skid_count_q <= skid_count_next;
    end
  end

  // page buffer writes
  logic write_clk;

  pce_clock_gate u_write_gate (
    .clk          (clk),
    .enable       (write_now),
    .test_enable  (scan_en),
    .gated_clk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer <= buffer_q;
    write_word <= word_q;
    write_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_q <= 1'b0;
      word_q <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_now;
      if (write_now) begin
        word_q <= word_q + 9'd1;
        if (word_q == 9'(PAGE_WORDS - 1))
          buffer_q <= ~buffer_q;
      end
    end
  end

  logic checks_on;
  pce_check_enable u_checks (.clk(clk), .rst_n(rst_n), .checks_on(checks_on));

  skid_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    !(push && !pull && skid_count_q == 3'(SKID)));

endmodule
