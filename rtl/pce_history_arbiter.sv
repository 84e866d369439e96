// History read arbitration of the match finder, stage C4.
// The current-byte stream takes the bank of its word first, or all four banks for
// the preload. The lanes follow from lane 0: a lane with a candidate needs one or
// two page words and is granted only if every word it needs is free in its bank or
// already read for someone else. Grants and candidate positions then travel to C6
// beside the data.
module pce_history_arbiter
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic                advanced,
  input  logic                abort,
  input  logic [1:0]          preload,
  input  logic                valid3,
  input  logic [12:0]         base3,
  input  logic [L-1:0]        candidate,
  input  logic [L-1:0][11:0]  candidate_position,
  input  logic                valid4,
  output logic [3:0]          bank_read,
  output logic [3:0][6:0]     bank_row,
  output logic [L-1:0]        grant6,
  output logic [L-1:0][11:0]  position6,
  output logic [7:0]          slot_write
);

  logic advance_clk;

  pce_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // stream word of the group in C3
  logic [9:0]  last_word3;
  logic [3:0]  end_offset3;
  logic [9:0]  stream_word3;
  logic        stream3;

  assign last_word3 = 10'((base3 + 13'(L - 1)) >> 3);
  assign end_offset3 = {1'b0, base3[2:0]} + 4'(L - 1);
  assign stream_word3 = last_word3 + 10'd8;
  assign stream3 = valid3 &&
                   (base3[2:0] == 3'd0 || end_offset3 >= 4'd8) &&
                   stream_word3 < 10'(PAGE_WORDS);

  // C4 registers
  logic                stream4;
  logic [1:0]          preload4;
  logic [8:0]          stream_word4;
  logic [L-1:0]        candidate4;
  logic [L-1:0][11:0]  position4;

  always_ff @(posedge clk)
    if (!rst_n || abort) begin
      stream4 <= 1'b0;
      preload4 <= '0;
    end else if (advance) begin
      stream4 <= stream3;
      preload4 <= preload;
    end

  always_ff @(posedge advance_clk)
    if (!rst_n)
      candidate4 <= '0;
    else
      candidate4 <= candidate;

  // read only beside stream4 and the candidate bits
  always_ff @(posedge advance_clk) begin
    stream_word4 <= stream_word3[8:0];
    position4 <= candidate_position;
  end

  // words needed by each lane
  logic [L-1:0][8:0] low_word;
  logic [L-1:0][8:0] high_word;
  logic [L-1:0]      two_words;

  for (genvar i = 0; i < L; i++) begin : g_words
    assign low_word[i] = position4[i][11:3];
    assign high_word[i] = low_word[i] + 9'd1;
    assign two_words[i] = position4[i][2:0] != 3'd0 && low_word[i] != 9'h1FF;
  end

  function automatic logic clash(input logic [8:0] word_a, input logic [8:0] word_b);
    return word_a[1:0] == word_b[1:0] && word_a[8:2] != word_b[8:2];
  endfunction

  // grants from lane 0 upwards
  logic [L-1:0] stream_clash;
  logic [L-1:0] grant;

  always_comb begin
    grant = '0;
    for (int i = 0; i < L; i++) begin
      stream_clash[i] = stream4 && valid4 &&
                        (clash(low_word[i], stream_word4) || two_words[i] && clash(high_word[i], stream_word4));
      grant[i] = valid4 && candidate4[i] && !stream_clash[i];
      // Two high words clash only where the low words already do, so we leave that pair out.
      for (int k = 0; k < i; k++)
        if (grant[k] && (clash(low_word[i], low_word[k]) ||
                         two_words[k] && clash(low_word[i], high_word[k]) ||
                         two_words[i] && clash(high_word[i], low_word[k])))
          grant[i] = 1'b0;
    end
  end

  // Every holder of a bank reads the same word there, so we OR their rows.
  logic [3:0] bank_used;

  always_comb begin
    bank_used = '0;
    bank_row = '0;
    for (int b = 0; b < 4; b++) begin
      if (preload4 != 2'b00) begin
        bank_used[b] = 1'b1;
        bank_row[b] = {6'd0, preload4[1]};
      end
      if (stream4 && valid4 && stream_word4[1:0] == 2'(b)) begin
        bank_used[b] = 1'b1;
        bank_row[b] = bank_row[b] | stream_word4[8:2];
      end
      for (int i = 0; i < L; i++) begin
        if (grant[i] && low_word[i][1:0] == 2'(b)) begin
          bank_used[b] = 1'b1;
          bank_row[b] = bank_row[b] | low_word[i][8:2];
        end
        if (grant[i] && two_words[i] && high_word[i][1:0] == 2'(b)) begin
          bank_used[b] = 1'b1;
          bank_row[b] = bank_row[b] | high_word[i][8:2];
        end
      end
    end
  end

  assign bank_read = bank_used & {4{advance & ~abort}};

  // ring slots the stream words land in
  logic [7:0] slot_mask4;
  logic [7:0] slot_mask5;
  logic [7:0] slot_mask6;

  always_comb begin
    slot_mask4 = '0;
    if (preload4[0])
      slot_mask4 = 8'h0F;
    if (preload4[1])
      slot_mask4 = 8'hF0;
    if (stream4 && valid4)
      slot_mask4[stream_word4[2:0]] = 1'b1;
  end

  always_ff @(posedge clk)
    if (!rst_n || abort) begin
      slot_mask5 <= '0;
      slot_mask6 <= '0;
    end else if (advance) begin
      slot_mask5 <= slot_mask4;
      slot_mask6 <= slot_mask5;
    end

  assign slot_write = slot_mask6 & {8{advanced}};

  // C5 and C6 registers
  logic [L-1:0]       grant5;
  logic [L-1:0][11:0] position5;

  always_ff @(posedge advance_clk)
    if (!rst_n) begin
      grant5 <= '0;
      grant6 <= '0;
    end else begin
      grant5 <= grant;
      grant6 <= grant5;
    end

  always_ff @(posedge advance_clk) begin
    position5 <= position4;
    position6 <= position5;
  end

endmodule
