// Parser with its lane lengths limited to 8. In the slice they come from the compare's
// length register, which takes a count of 0 to 8 equal bytes at every advance and in every
// cycle of reset (its clock gate is open then), so no length above 8 follows a reset.
module parser_lanes
  import pce_pkg::*;
#(
  parameter int unsigned L = MATCH_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 flush,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [12:0]          in_base,
  input  logic [L-1:0]         in_exists,
  input  logic [L-1:0][3:0]    in_len,
  input  logic [L-1:0][11:0]   in_dist,
  input  logic [L-1:0][7:0]    in_byte,
  output logic                 ev_valid,
  output logic                 ev_end,
  output logic                 ev_match,
  output logic [11:0]          ev_dist,
  output logic [11:0]          ev_span,
  output logic [3:0]           ev_reach,
  output logic [L-1:0]         ev_lit,
  output logic [L-1:0][7:0]    ev_byte
);

  logic [L-1:0][3:0] length;

  always_comb
    for (int i = 0; i < L; i++)
      length[i] = in_len[i] > 4'd8 ? 4'd8 : in_len[i];

  pce_parser u_parser (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_base   (in_base),
    .in_exists (in_exists),
    .in_len    (length),
    .in_dist   (in_dist),
    .in_byte   (in_byte),
    .ev_valid  (ev_valid),
    .ev_end    (ev_end),
    .ev_match  (ev_match),
    .ev_dist   (ev_dist),
    .ev_span   (ev_span),
    .ev_reach  (ev_reach),
    .ev_lit    (ev_lit),
    .ev_byte   (ev_byte)
  );

endmodule
