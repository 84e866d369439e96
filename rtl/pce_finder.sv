// Match finder of a slice: page buffers, hash banks and the C0 to C7 pipeline.
// Each advance moves one group of L positions into C0 and every group one stage on;
// after C7 a group's per-lane length, distance and byte wait in the out registers
// for the parser. Fill writes and replay reads use the buffer that is not being
// compressed and run in every cycle, whatever advance is.
module pce_finder
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic                start,
  input  logic                start_buffer,
  input  logic                abort,
  output logic                idle,
  input  logic                fill_we,
  input  logic                fill_buffer,
  input  logic [8:0]          fill_word,
  input  logic [63:0]         fill_data,
  input  logic                replay_re,
  input  logic                replay_buffer,
  input  logic [7:0]          replay_beat,
  output logic [127:0]        replay_data,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_last,
  output logic [12:0]         out_base,
  output logic [L-1:0]        out_exists,
  output logic [L-1:0][3:0]   out_len,
  output logic [L-1:0][11:0]  out_dist,
  output logic [L-1:0][7:0]   out_byte
);

  logic                 compress_buffer;
  logic                 valid_clear;
  logic [1:0]           preload;
  logic                 advanced;
  logic                 valid1;
  logic                 valid3;
  logic                 valid4;
  logic [12:0]          base0;
  logic [12:0]          base1;
  logic [12:0]          base3;
  logic [11:0]          base6;
  logic [12:0]          base7;
  logic [L+2:0][7:0]    hash_bytes;
  logic [L+6:0][7:0]    current_bytes;
  logic [L-1:0]         candidate;
  logic [L-1:0][11:0]   candidate_position;
  logic [3:0]           bank_read;
  logic [3:0][6:0]      bank_row;
  logic [3:0][63:0]     bank_word;
  logic [L-1:0]         grant6;
  logic [L-1:0][11:0]   position6;
  logic [7:0]           slot_write;

  pce_finder_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .start           (start),
    .start_buffer    (start_buffer),
    .abort           (abort),
    .idle            (idle),
    .compress_buffer (compress_buffer),
    .valid_clear     (valid_clear),
    .preload         (preload),
    .advanced        (advanced),
    .valid1          (valid1),
    .valid3          (valid3),
    .valid4          (valid4),
    .base0           (base0),
    .base1           (base1),
    .base3           (base3),
    .base6           (base6),
    .base7           (base7),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_base        (out_base),
    .out_exists      (out_exists)
  );

  pce_byte_window u_window (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (advance),
    .base          (base0),
    .slot_write    (slot_write),
    .bank_word     (bank_word),
    .hash_bytes    (hash_bytes),
    .current_bytes (current_bytes),
    .out_byte      (out_byte)
  );

  pce_hash_banks u_hash_banks (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .advanced           (advanced),
    .abort              (abort),
    .valid_clear        (valid_clear),
    .valid1             (valid1),
    .valid3             (valid3),
    .base1              (base1),
    .base3              (base3[11:0]),
    .hash_bytes         (hash_bytes),
    .candidate          (candidate),
    .candidate_position (candidate_position)
  );

  pce_history_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .advanced           (advanced),
    .abort              (abort),
    .preload            (preload),
    .valid3             (valid3),
    .base3              (base3),
    .candidate          (candidate),
    .candidate_position (candidate_position),
    .valid4             (valid4),
    .bank_read          (bank_read),
    .bank_row           (bank_row),
    .grant6             (grant6),
    .position6          (position6),
    .slot_write         (slot_write)
  );

  pce_history_banks u_history_banks (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advanced        (advanced),
    .compress_buffer (compress_buffer),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .fill_we         (fill_we),
    .fill_buffer     (fill_buffer),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .replay_re       (replay_re),
    .replay_buffer   (replay_buffer),
    .replay_beat     (replay_beat),
    .bank_word       (bank_word),
    .replay_data     (replay_data)
  );

  pce_rotate_compare u_rotate_compare (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .bank_word     (bank_word),
    .grant6        (grant6),
    .position6     (position6),
    .base6         (base6),
    .base7         (base7),
    .current_bytes (current_bytes),
    .out_len       (out_len),
    .out_dist      (out_dist)
  );

endmodule
