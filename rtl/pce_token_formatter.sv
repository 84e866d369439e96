// Token formatter: collects literals into a run and writes a group's tokens as
// one byte string of up to 20 bytes into its output register. The run buffer
// holds the run's bytes from slot 0, so writing a run is a copy of the buffer
// behind its header, and the match token follows it at a variable offset. A
// run is written when it reaches 16 bytes, before a match token and at the end
// of the page. The page's token bytes are counted here, so the packer gets the
// stored limit as a registered flag.
module pce_token_formatter
  import pce_pkg::*;
#(
  parameter int unsigned L = MATCH_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 flush,

  // event from the parser
  input  logic                 ev_valid,
  input  logic                 ev_end,
  input  logic                 ev_match,
  input  logic [11:0]          ev_dist,
  input  logic [11:0]          ev_span,
  input  logic [3:0]           ev_reach,
  input  logic [L-1:0]         ev_lit,
  input  logic [L-1:0][7:0]    ev_byte,

  // token bytes to the packer
  output logic                 out_valid,
  output logic                 out_end,
  output logic                 out_limit,
  output logic [4:0]           out_count,
  output logic [19:0][7:0]     out_byte
);

  localparam int unsigned RUN = MAX_LITERAL_RUN;
  localparam int unsigned MERGED = RUN + L;

  logic [RUN-1:0][7:0] run_q;
  logic [3:0]          run_count_q;

  // literals packed from slot 0
  logic [L-1:0]        lit_first;
  logic [L-1:0][7:0]   lit_packed;
  logic [3:0]          lit_count;

  always_comb begin
    lit_first = ev_lit & ~(ev_lit - 1'b1);
    lit_count = '0;
    for (int i = 0; i < L; i++)
      lit_count = lit_count + 4'(ev_lit[i]);
    for (int j = 0; j < L; j++) begin
      lit_packed[j] = '0;
      for (int i = 0; i + j < L; i++)
        if (lit_first[i])
          lit_packed[j] = lit_packed[j] | ev_byte[i+j];
    end
  end

  // run with this group's literals appended
  logic [MERGED-1:0][7:0] merged;

  always_comb begin
    for (int p = 0; p < MERGED; p++) begin
      merged[p] = '0;
      if (p < RUN && 4'(p) < run_count_q)
        merged[p] = run_q[p];
      else
        for (int j = 0; j < L; j++)
          if (5'(p) == 5'(run_count_q) + 5'(j))
            merged[p] = lit_packed[j];
    end
  end

  // what is written
  logic [4:0] total;
  logic       split;
  logic       flush_before;
  logic       flush_end;
  logic [4:0] written;
  logic [7:0] header;

  always_comb begin
    total = 5'(run_count_q) + 5'(lit_count);
    split = ~ev_match & (total >= 5'(RUN));
    flush_before = ev_match & (run_count_q != '0);
    flush_end = ~ev_match & ~split & ev_end & (total != '0);
    written = '0;
    header = '0;
    if (flush_before) begin
      written = 5'(run_count_q) + 5'd1;
      header = 8'(run_count_q) - 8'd1;
    end else if (split) begin
      written = 5'(RUN + 1);
      header = 8'(RUN - 1);
    end else if (flush_end) begin
      written = total + 5'd1;
      header = 8'(total) - 8'd1;
    end
  end

  // match token
  logic [10:0]     match_len;
  logic [2:0][7:0] token;

  always_comb begin
    match_len = 11'(ev_span + 12'(ev_reach) - 12'(MIN_MATCH));
    token[0] = {1'b1, match_len[6:0]};
    token[1] = ev_dist[7:0];
    token[2] = {match_len[10:7], ev_dist[11:8]};
  end

  // byte string
  logic [4:0]       count;
  logic [19:0][7:0] string_byte;

  always_comb begin
    count = written + (ev_match ? 5'd3 : 5'd0);
    for (int p = 0; p < 20; p++) begin
      string_byte[p] = '0;
      if (5'(p) < written)
        string_byte[p] = (p == 0) ? header : merged[(p == 0) ? 0 : p-1];
      else if (ev_match)
        for (int t = 0; t < 3; t++)
          if (5'(p) == written + 5'(t))
            string_byte[p] = token[t];
    end
  end

  // page token bytes
  logic [11:0] page_count_q;
  logic [12:0] page_sum;

  assign page_sum = 13'(page_count_q) + 13'(count);

  // output register
  logic take;
  logic out_clk;

  assign take = advance & ev_valid;

  pce_clock_gate u_out_gate (
    .clk          (clk),
    .enable       (take),
    .test_enable  (scan_en),
    .gated_clk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_count <= count;
    out_byte <= string_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_limit <= 1'b0;
      page_count_q <= '0;
    end else if (advance) begin
      out_valid <= ev_valid;
      out_end <= ev_end;
      out_limit <= ev_valid & page_sum[12];
      if (ev_valid)
        page_count_q <= ev_end ? 12'd0 : page_sum[11:0];
    end
  end

  // run buffer
  logic              run_clk;
  logic [RUN-1:0][7:0] run_next;

  always_comb begin
    for (int p = 0; p < RUN; p++) begin
      if (ev_match && p < L)
        run_next[p] = lit_packed[p];
      else if (split && p < L)
        run_next[p] = merged[p+RUN];
      else
        run_next[p] = merged[p];
    end
  end

  pce_clock_gate u_run_gate (
    .clk          (clk),
    .enable       (take),
    .test_enable  (scan_en),
    .gated_clk    (run_clk)
  );

  always_ff @(posedge run_clk)
    run_q <= run_next;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      run_count_q <= '0;
    end else if (take) begin
      if (ev_match)
        run_count_q <= lit_count;
      else if (split)
        run_count_q <= 4'(total - 5'(RUN));
      else if (flush_end)
        run_count_q <= '0;
      else
        run_count_q <= 4'(total);
    end
  end

endmodule
