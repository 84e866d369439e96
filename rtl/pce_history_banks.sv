// History banks of the two page buffers, with the finder, fill and replay ports.
// Bank m of buffer b holds page words 4r + m at row r. The compressing buffer serves
// the finder, and the other one the fill writes and replay reads, in every cycle.
// Each macro output goes straight into a register in the cycle after its read (C5).
module pce_history_banks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advanced,
  input  logic            compress_buffer,
  input  logic [3:0]      bank_read,
  input  logic [3:0][6:0] bank_row,
  input  logic            fill_we,
  input  logic            fill_buffer,
  input  logic [8:0]      fill_word,
  input  logic [63:0]     fill_data,
  input  logic            replay_re,
  input  logic            replay_buffer,
  input  logic [7:0]      replay_beat,
  output logic [3:0][63:0] bank_word,
  output logic [127:0]    replay_data
);

  logic [1:0][3:0][63:0] capture;
  logic [1:0][3:0]       read_done;
  logic                  checks_on;

  pce_check_enable u_checks (.clk(clk), .rst_n(rst_n), .checks_on(checks_on));

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 4; m++) begin : g_bank
      logic        finder;
      logic        fill;
      logic        replay;
      logic        enable;
      logic        write;
      logic [6:0]  row;
      logic [63:0] read_data;
      logic        capture_clk;
      logic [63:0] captured;

      assign finder = bank_read[m] && compress_buffer == 1'(b);
      assign fill = fill_we && fill_buffer == 1'(b) && fill_word[1:0] == 2'(m);
      assign replay = replay_re && replay_buffer == 1'(b) && replay_beat[0] == 1'(m / 2);
      assign enable = finder || fill || replay;
      assign write = fill && !finder;
      assign row = finder ? bank_row[m] : fill ? fill_word[8:2] : replay_beat[7:1];

      // the slice keeps fill writes and replay reads off the compressing buffer
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(finder && (fill || replay)) && !(fill && replay));

      pce_sram_sp_128x64 u_bank (
        .clk   (clk),
        .ce    (enable),
        .we    (write),
        .addr  (row),
        .wdata (fill_data),
        .rdata (read_data)
      );

      always_ff @(posedge clk)
        if (!rst_n)
          read_done[b][m] <= 1'b0;
        else
          read_done[b][m] <= enable && !write;

      pce_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done[b][m]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk)
        captured <= read_data;

      assign capture[b][m] = captured;
    end
  end

  // finder words at C6
  logic [3:0][63:0] hold;

  for (genvar m = 0; m < 4; m++) begin : g_word
    // The capture register takes the next group's word in the cycle after a stall
    // begins, so a stalled group keeps its own in the hold register.
    assign bank_word[m] = advanced ? capture[compress_buffer][m] : hold[m];

    always_ff @(posedge clk)
      hold[m] <= bank_word[m];
  end

  // replay beats, two cycles after the request
  logic [1:0] replay_select1;
  logic [1:0] replay_select2;

  always_ff @(posedge clk)
    if (!rst_n) begin
      replay_select1 <= '0;
      replay_select2 <= '0;
    end else begin
      replay_select1 <= {replay_buffer, replay_beat[0]};
      replay_select2 <= replay_select1;
    end

  assign replay_data = replay_select2[0] ? {capture[replay_select2[1]][3], capture[replay_select2[1]][2]}
                                         : {capture[replay_select2[1]][1], capture[replay_select2[1]][0]};

endmodule
