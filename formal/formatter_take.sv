// The parser's events into the token formatter as written and into the copy whose
// output and run registers take every advance (formal/make_mutant.py), each followed
// by its own byte packer, from a start of zeros. The parser's inputs are free, and it
// advances on the enable of the packer as written, as in the slice.
module formatter_take
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [12:0]          in_base,
  input  logic [L-1:0]         in_exists,
  input  logic [L-1:0][3:0]    in_len,
  input  logic [L-1:0][11:0]   in_dist,
  input  logic [L-1:0][7:0]    in_byte,
  input  logic                 pop
);

  // results of each packer
  typedef struct packed {
    logic         advance;
    logic         limit;
    logic         page_done;
    logic         head_ready;
    logic [127:0] head_data;
    logic         head_last;
    logic [3:0]   head_bytes;
  } packer_t;

  packer_t gold;
  packer_t gate;

  logic             gold_valid, gold_end, gold_limit;
  logic [4:0]       gold_count;
  logic [19:0][7:0] gold_byte;
  logic             gate_valid, gate_end, gate_limit;
  logic [4:0]       gate_count;
  logic [19:0][7:0] gate_byte;

  // parser
  logic              ev_valid;
  logic              ev_end;
  logic              ev_match;
  logic [11:0]       ev_dist;
  logic [11:0]       ev_span;
  logic [3:0]        ev_reach;
  logic [L-1:0]      ev_lit;
  logic [L-1:0][7:0] ev_byte;

  pce_parser u_parser (
    .clk (clk), .rst_n (rst_n), .advance (gold.advance), .flush (flush), .in_valid (in_valid),
    .in_first (in_first), .in_last (in_last), .in_base (in_base), .in_exists (in_exists),
    .in_len (in_len), .in_dist (in_dist), .in_byte (in_byte), .ev_valid (ev_valid),
    .ev_end (ev_end), .ev_match (ev_match), .ev_dist (ev_dist), .ev_span (ev_span),
    .ev_reach (ev_reach), .ev_lit (ev_lit), .ev_byte (ev_byte)
  );

  // formatter and packer, as written and with the change
  pce_token_formatter u_gold_formatter (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (gold.advance), .flush (flush),
    .ev_valid (ev_valid), .ev_end (ev_end), .ev_match (ev_match), .ev_dist (ev_dist),
    .ev_span (ev_span), .ev_reach (ev_reach), .ev_lit (ev_lit), .ev_byte (ev_byte),
    .out_valid (gold_valid), .out_end (gold_end), .out_limit (gold_limit),
    .out_count (gold_count), .out_byte (gold_byte)
  );

  pce_byte_packer u_gold_packer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .drop (flush), .advance (gold.advance),
    .in_valid (gold_valid), .in_end (gold_end), .in_limit (gold_limit), .in_count (gold_count),
    .in_byte (gold_byte), .limit (gold.limit), .page_done (gold.page_done),
    .head_ready (gold.head_ready), .head_data (gold.head_data), .head_last (gold.head_last),
    .head_bytes (gold.head_bytes), .pop (pop && gold.head_ready)
  );

  pce_token_formatter_take u_gate_formatter (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (gate.advance), .flush (flush),
    .ev_valid (ev_valid), .ev_end (ev_end), .ev_match (ev_match), .ev_dist (ev_dist),
    .ev_span (ev_span), .ev_reach (ev_reach), .ev_lit (ev_lit), .ev_byte (ev_byte),
    .out_valid (gate_valid), .out_end (gate_end), .out_limit (gate_limit),
    .out_count (gate_count), .out_byte (gate_byte)
  );

  pce_byte_packer u_gate_packer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .drop (flush), .advance (gate.advance),
    .in_valid (gate_valid), .in_end (gate_end), .in_limit (gate_limit), .in_count (gate_count),
    .in_byte (gate_byte), .limit (gate.limit), .page_done (gate.page_done),
    .head_ready (gate.head_ready), .head_data (gate.head_data), .head_last (gate.head_last),
    .head_bytes (gate.head_bytes), .pop (pop && gate.head_ready)
  );

  always_comb
    same_packer: assert (gold == gate);

  // Lemmas for the induction. An event without ev_valid carries no literal, match or
  // end, so the changed take writes an empty string and moves no run byte that is read.
  always_comb begin
    empty_event: assert (u_parser.ev_valid ||
                         (!u_parser.ev_end && !u_parser.ev_match && u_parser.ev_lit == '0));
    same_run_count: assert (u_gold_formatter.run_count_q == u_gate_formatter.run_count_q);
    same_flags: assert (gold_valid == gate_valid && gold_end == gate_end && gold_limit == gate_limit &&
                        u_gold_formatter.page_count_q == u_gate_formatter.page_count_q);
    if (gold_valid)
      same_string: assert (gold_count == gate_count && gold_byte == gate_byte);
    same_packer_state: assert (u_gold_packer.row_q == u_gate_packer.row_q &&
                               u_gold_packer.row_last_q == u_gate_packer.row_last_q &&
                               u_gold_packer.row_bytes_q == u_gate_packer.row_bytes_q &&
                               u_gold_packer.write_q == u_gate_packer.write_q &&
                               u_gold_packer.read_q == u_gate_packer.read_q &&
                               u_gold_packer.advance_q == u_gate_packer.advance_q);
  end

  for (genvar p = 0; p < MAX_LITERAL_RUN; p++) begin : g_run
    always_comb
      if (4'(p) < u_gold_formatter.run_count_q)
        same_run_byte: assert (u_gold_formatter.run_q[p] == u_gate_formatter.run_q[p]);
  end

endmodule
