// Hash banks of the match finder, stages C0 to C3.
// C0 hashes the L positions of a group, and C1 lets the lowest lane on each of the
// four banks read its bucket. C3 forwards the inserts of the two groups ahead, whose
// writes the read may have missed, then selects the candidate and writes the insert
// back. It does this once, in the group's first cycle in C3, and keeps the lane
// results while the pipeline holds, because by then the capture register may hold
// the next group's bucket.
module pce_hash_banks
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES,
  localparam int unsigned LANE_BITS = L > 1 ? $clog2(L) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 advanced,
  input  logic                 abort,
  input  logic                 valid_clear,
  input  logic                 valid1,
  input  logic                 valid3,
  input  logic [12:0]          base1,
  input  logic [11:0]          base3,
  input  logic [L+2:0][7:0]    hash_bytes,
  output logic [L-1:0]         candidate,
  output logic [L-1:0][11:0]   candidate_position
);

  logic advance_clk;

  pce_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // C0 hashes
  logic [L-1:0][1:0] bank0;
  logic [L-1:0][6:0] index0;
  logic [L-1:0][3:0] tag0;

  for (genvar i = 0; i < L; i++) begin : g_hash
    pce_hash u_hash (
      .word  (hash_bytes[i+3:i]),
      .bank  (bank0[i]),
      .index (index0[i]),
      .tag   (tag0[i])
    );
  end

  logic [L-1:0][1:0] bank1;
  logic [L-1:0][6:0] index1;
  logic [L-1:0][3:0] tag1;

  always_ff @(posedge advance_clk) begin
    bank1 <= bank0;
    index1 <= index0;
    tag1 <= tag0;
  end

  // C1 bank winners
  logic [3:0]                win1;
  logic [3:0][LANE_BITS-1:0] lane1;
  logic [3:0][6:0]           read_index;
  logic [3:0][3:0]           win_tag1;
  logic [3:0]                read;

  always_comb begin
    win1 = '0;
    lane1 = '0;
    read_index = '0;
    win_tag1 = '0;
    for (int b = 0; b < 4; b++)
      for (int i = L - 1; i >= 0; i--)
        if (valid1 && base1 + 13'(i) < 13'(PAGE_BYTES) && bank1[i] == 2'(b)) begin
          win1[b] = 1'b1;
          lane1[b] = LANE_BITS'(i);
          read_index[b] = index1[i];
          win_tag1[b] = tag1[i];
        end
  end

  assign read = win1 & {4{advance & ~abort}};

  logic [3:0]                win2;
  logic [3:0][LANE_BITS-1:0] lane2;
  logic [3:0][6:0]           index2;
  logic [3:0][3:0]           tag2;

  always_ff @(posedge advance_clk)
    if (!rst_n)
      win2 <= '0;
    else
      win2 <= win1;

  // lanes, indexes and tags are read only where their winner is set
  always_ff @(posedge advance_clk) begin
    lane2 <= lane1;
    index2 <= read_index;
    tag2 <= win_tag1;
  end

  // C2 valid bits
  logic [3:0]                win3;
  logic [3:0][LANE_BITS-1:0] lane3;
  logic [3:0][6:0]           index3;
  logic [3:0][3:0]           tag3;
  logic [3:0]                stored_valid2;
  logic [3:0]                stored_valid3;
  logic [3:0]                write;
  logic [3:0][63:0]          insert_word;

  pce_bucket_valid u_valid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (valid_clear),
    .set        (write),
    .set_index  (index3),
    .read_index (index2),
    .read_valid (stored_valid2)
  );

  always_ff @(posedge advance_clk)
    if (!rst_n) begin
      win3 <= '0;
      stored_valid3 <= '0;
    end else begin
      win3 <= win2;
      stored_valid3 <= stored_valid2;
    end

  always_ff @(posedge advance_clk) begin
    lane3 <= lane2;
    index3 <= index2;
    tag3 <= tag2;
  end

  // bucket storage and capture
  logic [3:0]       read_done;
  logic [3:0][63:0] read_data;
  logic [3:0][63:0] capture;

  always_ff @(posedge clk)
    if (!rst_n)
      read_done <= '0;
    else
      read_done <= read;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        capture_clk;
    logic [63:0] captured;

    pce_sram_rf_128x64 u_bank (
      .clk   (clk),
      .ren   (read[b]),
      .raddr (read_index[b]),
      .rdata (read_data[b]),
      .wen   (write[b]),
      .waddr (index3[b]),
      .wdata (insert_word[b])
    );

    pce_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk)
      captured <= read_data[b];

    assign capture[b] = captured;
  end

  // inserts of the two groups ahead, taken at the end of their first C3 cycle
  logic             first_clk;
  logic [3:0]       last_insert;
  logic [3:0][6:0]  last_index;
  logic [3:0][63:0] last_word;
  logic [3:0]       second_insert;
  logic [3:0][6:0]  second_index;
  logic [3:0][63:0] second_word;

  pce_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (advanced | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk)
    if (!rst_n) begin
      last_insert <= '0;
      second_insert <= '0;
    end else begin
      last_insert <= {4{valid3}} & win3;
      second_insert <= last_insert;
    end

  always_ff @(posedge first_clk) begin
    last_index <= index3;
    last_word <= insert_word;
    second_index <= last_index;
    second_word <= last_word;
  end

  // C3 forwarding, candidate and insert
  logic [3:0]       found;
  logic [3:0][11:0] found_position;

  for (genvar b = 0; b < 4; b++) begin : g_select
    logic        hit_last;
    logic        hit_second;
    logic [63:0] bucket;
    logic        bucket_valid;
    logic [11:0] position;

    assign hit_last = last_insert[b] && last_index[b] == index3[b];
    assign hit_second = second_insert[b] && second_index[b] == index3[b];
    assign bucket = hit_last ? last_word[b] : hit_second ? second_word[b] : capture[b];
    assign bucket_valid = stored_valid3[b] | hit_last | hit_second;
    assign position = base3 + 12'(lane3[b]);

    // first slot with the lane's tag; its position is always below the lane's
    always_comb begin
      found[b] = 1'b0;
      found_position[b] = '0;
      for (int k = 3; k >= 0; k--)
        if (bucket_valid && bucket[16*k+12 +: 4] == tag3[b]) begin
          found[b] = 1'b1;
          found_position[b] = bucket[16*k +: 12];
        end
    end

    assign insert_word[b] = bucket_valid ? {bucket[47:0], tag3[b], position} : {4{tag3[b], position}};
  end

  assign write = {4{valid3 & advanced & ~abort}} & win3;

  // candidates by lane, kept after the first cycle
  logic [L-1:0]       fresh;
  logic [L-1:0][11:0] fresh_position;
  logic [L-1:0]       kept;
  logic [L-1:0][11:0] kept_position;

  always_comb begin
    fresh = '0;
    fresh_position = '0;
    for (int i = 0; i < L; i++)
      for (int b = 0; b < 4; b++)
        if (valid3 && win3[b] && found[b] && lane3[b] == LANE_BITS'(i)) begin
          fresh[i] = 1'b1;
          fresh_position[i] = fresh_position[i] | found_position[b];
        end
  end

  always_ff @(posedge first_clk)
    if (!rst_n)
      kept <= '0;
    else
      kept <= fresh;

  always_ff @(posedge first_clk)
    kept_position <= fresh_position;

  assign candidate = advanced ? fresh : kept;
  assign candidate_position = advanced ? fresh_position : kept_position;

endmodule
