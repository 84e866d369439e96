// The finder's page control as written against the copy with out_base[1] held low
// (formal/make_mutant.py), on the same inputs, from a start of zeros
module finder_base
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic start,
  input  logic start_buffer,
  input  logic abort
);

  typedef struct packed {
    logic                idle;
    logic                compress_buffer;
    logic                valid_clear;
    logic [1:0]          preload;
    logic                advanced;
    logic                valid1;
    logic                valid3;
    logic                valid4;
    logic [12:0]         base0;
    logic [12:0]         base1;
    logic [12:0]         base3;
    logic [11:0]         base6;
    logic [12:0]         base7;
    logic                out_valid;
    logic                out_first;
    logic                out_last;
    logic [12:0]         out_base;
    logic [L-1:0]        out_exists;
  } control_t;

  control_t gold;
  control_t gate;

  pce_finder_control u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance), .start (start),
    .start_buffer (start_buffer), .abort (abort), .idle (gold.idle),
    .compress_buffer (gold.compress_buffer), .valid_clear (gold.valid_clear),
    .preload (gold.preload), .advanced (gold.advanced), .valid1 (gold.valid1),
    .valid3 (gold.valid3), .valid4 (gold.valid4), .base0 (gold.base0), .base1 (gold.base1),
    .base3 (gold.base3), .base6 (gold.base6), .base7 (gold.base7), .out_valid (gold.out_valid),
    .out_first (gold.out_first), .out_last (gold.out_last), .out_base (gold.out_base),
    .out_exists (gold.out_exists)
  );

  pce_finder_control_base u_gate (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (advance), .start (start),
    .start_buffer (start_buffer), .abort (abort), .idle (gate.idle),
    .compress_buffer (gate.compress_buffer), .valid_clear (gate.valid_clear),
    .preload (gate.preload), .advanced (gate.advanced), .valid1 (gate.valid1),
    .valid3 (gate.valid3), .valid4 (gate.valid4), .base0 (gate.base0), .base1 (gate.base1),
    .base3 (gate.base3), .base6 (gate.base6), .base7 (gate.base7), .out_valid (gate.out_valid),
    .out_first (gate.out_first), .out_last (gate.out_last), .out_base (gate.out_base),
    .out_exists (gate.out_exists)
  );

  always_comb
    same_outputs: assert (gold == gate);

endmodule
