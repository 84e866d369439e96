// The hash banks as written against the copy in which bank 2's bucket valid row 1 keeps
// its bits through a reset (formal/make_mutant.py), both driven by one finder control
// from free inputs, from a start of zeros. The register files are cut out: both copies
// are given the same read word, and their pins must match, so a real register file
// would return the same word to both.
module bucket_reset
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             start,
  input  logic             start_buffer,
  input  logic             abort,
  input  logic [L+2:0][7:0] hash_bytes
);

  // finder control
  logic        valid_clear;
  logic        advanced;
  logic        valid1;
  logic        valid3;
  logic [12:0] base1;
  logic [12:0] base3;

  pce_finder_control u_control (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance), .start (start),
    .start_buffer (start_buffer), .abort (abort), .idle (), .compress_buffer (),
    .valid_clear (valid_clear), .preload (), .advanced (advanced), .valid1 (valid1),
    .valid3 (valid3), .valid4 (), .base0 (), .base1 (base1), .base3 (base3), .base6 (),
    .base7 (), .out_valid (), .out_first (), .out_last (), .out_base (), .out_exists ()
  );

  // hash banks, as written and with the change
  logic [L-1:0]       gold_candidate;
  logic [L-1:0][11:0] gold_position;
  logic [L-1:0]       gate_candidate;
  logic [L-1:0][11:0] gate_position;

  pce_hash_banks u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance), .advanced (advanced),
    .abort (abort), .valid_clear (valid_clear), .valid1 (valid1), .valid3 (valid3),
    .base1 (base1), .base3 (base3[11:0]), .hash_bytes (hash_bytes),
    .candidate (gold_candidate), .candidate_position (gold_position)
  );

  pce_hash_banks_reset u_gate (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance), .advanced (advanced),
    .abort (abort), .valid_clear (valid_clear), .valid1 (valid1), .valid3 (valid3),
    .base1 (base1), .base3 (base3[11:0]), .hash_bytes (hash_bytes),
    .candidate (gate_candidate), .candidate_position (gate_position)
  );

  always_comb
    same_candidates: assert (gold_candidate == gate_candidate && gold_position == gate_position);

  // Lemmas for the induction. The valid bits differ only from a reset to the next page
  // start, while the finder is idle and empty, so a differing bit read in that time
  // reaches only registers that no valid group reads. State code 0 is the control's IDLE,
  // whose name the frontend does not resolve through the instance.
  always_comb begin
    rows_differ_idle: assert (u_gold.u_valid.valid == u_gate.u_valid.valid ||
                              (u_control.state == 2'd0 && u_control.stage_valid == '0));
    if (u_gold.stored_valid3 != u_gate.stored_valid3)
      stored_differ_unused: assert (u_control.stage_valid[3] == 1'b0);
    same_stages: assert (u_gold.bank1 == u_gate.bank1 && u_gold.index1 == u_gate.index1 &&
                         u_gold.tag1 == u_gate.tag1 && u_gold.win2 == u_gate.win2 &&
                         u_gold.lane2 == u_gate.lane2 && u_gold.index2 == u_gate.index2 &&
                         u_gold.tag2 == u_gate.tag2 && u_gold.win3 == u_gate.win3 &&
                         u_gold.lane3 == u_gate.lane3 && u_gold.index3 == u_gate.index3 &&
                         u_gold.tag3 == u_gate.tag3 && u_gold.read_done == u_gate.read_done &&
                         u_gold.capture == u_gate.capture && u_gold.last_insert == u_gate.last_insert &&
                         u_gold.last_index == u_gate.last_index &&
                         u_gold.second_insert == u_gate.second_insert &&
                         u_gold.second_index == u_gate.second_index && u_gold.kept == u_gate.kept &&
                         u_gold.kept_position == u_gate.kept_position);
  end

  for (genvar b = 0; b < 4; b++) begin : g_forward
    always_comb begin
      if (u_gold.last_insert[b])
        same_last_word: assert (u_gold.last_word[b] == u_gate.last_word[b]);
      if (u_gold.second_insert[b])
        same_second_word: assert (u_gold.second_word[b] == u_gate.second_word[b]);
    end
  end

  // register file pins and read words
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      same_read_word: assume (u_gold.g_bank[b].u_bank.rdata == u_gate.g_bank[b].u_bank.rdata);
      same_read: assert (u_gold.g_bank[b].u_bank.ren == u_gate.g_bank[b].u_bank.ren);
      if (u_gold.g_bank[b].u_bank.ren)
        same_read_address: assert (u_gold.g_bank[b].u_bank.raddr == u_gate.g_bank[b].u_bank.raddr);
      same_write: assert (u_gold.g_bank[b].u_bank.wen == u_gate.g_bank[b].u_bank.wen);
      if (u_gold.g_bank[b].u_bank.wen)
        same_write_word: assert (u_gold.g_bank[b].u_bank.waddr == u_gate.g_bank[b].u_bank.waddr &&
                                 u_gold.g_bank[b].u_bank.wdata == u_gate.g_bank[b].u_bank.wdata);
    end
  end

endmodule
