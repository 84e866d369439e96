// Current-byte window of the match finder.
// Stream words land in an eight-word ring, word w in slot w mod 8, so that slot s
// is always written from history bank s mod 4. Stage C0 takes the L + 3 bytes from
// its base position onwards out of the ring for the hashes, with bytes past the
// page end as 0. Each group's own L bytes then travel down the stages, and C7 finds
// its L + 7 current bytes in its own stage and the stages behind it.
module pce_byte_window
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES,
  localparam int unsigned HASH_BYTES = L + 3,
  localparam int unsigned CURRENT_BYTES = L + 7
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          advance,
  input  logic [12:0]                   base,
  input  logic [7:0]                    slot_write,
  input  logic [3:0][63:0]              bank_word,
  output logic [HASH_BYTES-1:0][7:0]    hash_bytes,
  output logic [CURRENT_BYTES-1:0][7:0] current_bytes,
  output logic [L-1:0][7:0]             out_byte
);

  logic [7:0][63:0]          ring;
  logic [HASH_BYTES-1:0][7:0] window;
  logic [7:1][L-1:0][7:0]    own;
  logic                      advance_clk;

  // stream word ring
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot;

    pce_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot <= bank_word[s % 4];

    assign ring[s] = slot;
  end

  // hash bytes at C0
  pce_byte_rotate #(
    .IN_BYTES  (64),
    .OUT_BYTES (HASH_BYTES)
  ) u_rotate (
    .bytes_in  (ring),
    .amount    (base[5:0]),
    .bytes_out (window)
  );

  for (genvar k = 0; k < HASH_BYTES; k++) begin : g_mask
    assign hash_bytes[k] = base + 13'(k) < 13'(PAGE_BYTES) ? window[k] : 8'd0;
  end

  pce_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // own bytes of the groups in C1 to C7
  always_ff @(posedge advance_clk) begin
    own <= {own[6:1], hash_bytes[L-1:0]};
    out_byte <= own[7];
  end

  // current bytes at C7
  for (genvar k = 0; k < CURRENT_BYTES; k++) begin : g_current
    assign current_bytes[k] = own[7 - k / L][k % L];
  end

endmodule
