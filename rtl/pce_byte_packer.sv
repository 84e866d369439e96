// Byte packer and output FIFO: token bytes are written straight into a ring of
// four 16-byte rows, which are the FIFO's entries, so there is no separate
// staging beat. A row is handed to the frame port once a byte beyond it has
// been written or once it holds the page's last byte; a full row therefore
// waits for the next byte, which is how a page that ends on a row boundary
// still gets its last flag. When the formatter flags that the page's tokens
// reach 4,096 bytes, the packer drops the page and empties the ring.
module pce_byte_packer
  import pce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               drop,
  output logic               advance,

  // token bytes from the formatter
  input  logic               in_valid,
  input  logic               in_end,
  input  logic               in_limit,
  input  logic [4:0]         in_count,
  input  logic [19:0][7:0]   in_byte,

  // page result
  output logic               limit,
  output logic               page_done,

  // head row to the frame port
  output logic               head_ready,
  output logic [127:0]       head_data,
  output logic               head_last,
  output logic [3:0]         head_bytes,
  input  logic               pop
);

  localparam int unsigned ROWS = 4;
  localparam int unsigned MAX_IN = 20;
  localparam int unsigned ROOM = ROWS * 16 - MAX_IN;

  logic [ROWS-1:0][15:0][7:0] row_q;
  logic [ROWS-1:0]            row_last_q;
  logic [ROWS-1:0][3:0]       row_bytes_q;
  logic [6:0]                 write_q;
  logic [2:0]                 read_q;
  logic                       advance_q;

  assign advance = advance_q;

  // page result
  logic take;
  logic write;

  always_comb begin
    take = advance_q & in_valid & ~drop;
    limit = take & in_limit;
    write = take & ~in_limit;
    page_done = write & in_end;
  end

  // bytes rotated onto their columns
  logic [3:0]         column;
  logic [1:0]         row;
  logic [15:0][7:0]   first_byte;
  logic [15:0][7:0]   second_byte;
  logic [15:0][7:0]   first_stage;
  logic [15:0][7:0]   second_stage;
  logic [15:0]        first_valid;
  logic [15:0]        second_valid;
  logic [15:0][1:0]   first_row;

  always_comb begin
    column = write_q[3:0];
    row = write_q[5:4];
    first_byte = in_byte[15:0];
    second_byte = {96'd0, in_byte[19:16]};
    for (int k = 0; k < 4; k++) begin
      first_stage = first_byte;
      second_stage = second_byte;
      for (int c = 0; c < 16; c++) begin
        if (column[k]) begin
          first_byte[c] = first_stage[(c - (1 << k)) & 15];
          second_byte[c] = second_stage[(c - (1 << k)) & 15];
        end
      end
    end
    for (int c = 0; c < 16; c++) begin
      first_valid[c] = {1'b0, 4'(4'(c) - column)} < in_count;
      second_valid[c] = {1'b1, 4'(4'(c) - column)} < in_count;
      first_row[c] = row + 2'(4'(c) < column);
    end
  end

  // end of page
  logic [6:0] end_position;
  logic [1:0] last_row;
  logic [6:0] next_write;

  always_comb begin
    end_position = write_q + 7'(in_count);
    last_row = 2'((end_position - 7'd1) >> 4);
    next_write = write_q;
    if (write) begin
      if (in_end && end_position[3:0] != '0)
        next_write = {end_position[6:4] + 3'd1, 4'd0};
      else
        next_write = end_position;
    end
  end

  // head row
  logic [6:0] used;
  logic [1:0] head;
  logic [2:0] next_read;
  logic [6:0] next_used;

  always_comb begin
    head = read_q[1:0];
    used = write_q - {read_q, 4'd0};
    head_ready = row_last_q[head] | (used > 7'd16);
    head_data = row_q[head];
    head_last = row_last_q[head];
    head_bytes = row_bytes_q[head];
    next_read = read_q + 3'(pop);
    next_used = next_write - {next_read, 4'd0};
  end

  // rows, each byte behind its own clock gate
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < 16; c++) begin : g_byte
      logic       first_here;
      logic       byte_write;
      logic       byte_clk;
      logic [7:0] byte_q;

      assign first_here = (first_row[c] == 2'(r));
      assign byte_write = write & ((first_valid[c] & first_here) |
                                   (second_valid[c] & (first_row[c] + 2'd1 == 2'(r))));

      pce_clock_gate u_gate (
        .clk          (clk),
        .enable       (byte_write),
        .test_enable  (scan_en),
        .gated_clk    (byte_clk)
      );

      always_ff @(posedge byte_clk)
        byte_q <= first_here ? first_byte[c] : second_byte[c];

      assign row_q[r][c] = byte_q;
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n || limit) begin
      row_last_q <= '0;
      write_q <= '0;
      read_q <= '0;
      advance_q <= rst_n;
    end else begin
      if (pop)
        row_last_q[head] <= 1'b0;
      if (page_done)
        row_last_q[last_row] <= 1'b1;
      write_q <= next_write;
      read_q <= next_read;
      advance_q <= (next_used <= 7'(ROOM));
    end
  end

  // byte count of a page's last row, read only beside its row_last_q bit
  always_ff @(posedge clk)
    if (page_done)
      row_bytes_q[last_row] <= end_position[3:0];

endmodule
