// Byte rotation (C6) and compare (C7) of the match finder.
// The compressing buffer's four bank words form a circular 32-byte array in which
// a lane's two words sit side by side, so C6 takes its 8 candidate bytes from
// there at the candidate's position. C7 counts the leading bytes that equal the
// current bytes and lie inside the page.
module pce_rotate_compare
  import pce_pkg::*;
#(
  localparam int unsigned L = MATCH_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic [3:0][63:0]     bank_word,
  input  logic [L-1:0]         grant6,
  input  logic [L-1:0][11:0]   position6,
  input  logic [11:0]          base6,
  input  logic [12:0]          base7,
  input  logic [L+6:0][7:0]    current_bytes,
  output logic [L-1:0][3:0]    out_len,
  output logic [L-1:0][11:0]   out_dist
);

  logic advance_clk;

  pce_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // C6 rotation
  logic [L-1:0][7:0][7:0] history6;
  logic [L-1:0][11:0]     distance6;

  for (genvar i = 0; i < L; i++) begin : g_rotate
    pce_byte_rotate #(
      .IN_BYTES  (32),
      .OUT_BYTES (8)
    ) u_rotate (
      .bytes_in  (bank_word),
      .amount    (position6[i][4:0]),
      .bytes_out (history6[i])
    );

    assign distance6[i] = base6 + 12'(i) - position6[i];
  end

  logic [L-1:0][7:0][7:0] history7;
  logic [L-1:0]           grant7;
  logic [L-1:0][11:0]     distance7;

  always_ff @(posedge advance_clk)
    if (!rst_n)
      grant7 <= '0;
    else
      grant7 <= grant6;

  always_ff @(posedge advance_clk) begin
    history7 <= history6;
    distance7 <= distance6;
  end

  // C7 compare
  logic [L-1:0][3:0] length7;

  for (genvar i = 0; i < L; i++) begin : g_compare
    logic [7:0] equal;

    for (genvar j = 0; j < 8; j++) begin : g_byte
      assign equal[j] = history7[i][j] == current_bytes[i+j] && base7 + 13'(i + j) < 13'(PAGE_BYTES);
    end

    always_comb begin
      length7[i] = 4'd8;
      for (int j = 7; j >= 0; j--)
        if (!equal[j])
          length7[i] = 4'(j);
      if (!grant7[i])
        length7[i] = 4'd0;
    end
  end

  // read by the parser only beside the group's valid bit
  always_ff @(posedge advance_clk) begin
    out_len <= length7;
    out_dist <= distance7;
  end

endmodule
