// Descriptor queue. Descriptors wait in arrival order in the 256-entry SRAM, and a
// two-entry head buffer in flops feeds the dispatcher. A write always takes the single
// port, a read uses the cycles without one, and a descriptor that finds the SRAM empty
// goes straight to the head buffer. host_dsc_ready falls exactly when 256 descriptors
// have been taken and not yet popped.
module pce_dsc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        dsc_valid,
  output logic        dsc_ready,
  input  logic [63:0] dsc_data,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  logic        accept;
  logic [8:0]  occupancy;
  logic [8:0]  occupancy_up;
  logic [8:0]  occupancy_down;
  logic        in_valid;
  logic [63:0] in_data;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  ram_count;
  logic        ram_write;
  logic        ram_read;
  logic        read_pending;
  logic [63:0] ram_rdata;
  logic        bypass;

  logic        head_push;
  logic [63:0] head_push_data;
  logic [1:0]  head_count;
  logic        head_write_index;
  logic        head_read_index;
  logic [63:0] head_entry [2];
  logic [1:0]  head_clock;

  // input register and ready
  assign accept = dsc_valid && dsc_ready;
  assign occupancy_up = pop ? occupancy : occupancy + 9'd1;
  assign occupancy_down = pop ? occupancy - 9'd1 : occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      occupancy <= 9'd0;
    end else begin
      in_valid <= accept;
      occupancy <= accept ? occupancy_up : occupancy_down;
    end
  end

  // the ready output takes the port reset, one edge ahead of the queue's
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      dsc_ready <= 1'b0;
    else
      dsc_ready <= pop || !((occupancy == 9'd256) || ((occupancy == 9'd255) && accept));
  end

  always_ff @(posedge clk)
    in_data <= dsc_data;

  // SRAM port
  assign bypass = in_valid && (ram_count == 9'd0) && !read_pending && (head_count != 2'd2);
  assign ram_write = in_valid && !bypass;
  assign ram_read = !in_valid && (ram_count != 9'd0) &&
                    (({1'b0, head_count} + {2'd0, read_pending}) < 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      ram_count <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (ram_write)
        write_pointer <= write_pointer + 8'd1;
      if (ram_read)
        read_pointer <= read_pointer + 8'd1;
      ram_count <= ram_count + {8'd0, ram_write} - {8'd0, ram_read};
      read_pending <= ram_read;
    end
  end

  pce_sram_sp_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_write || ram_read),
    .we    (ram_write),
    .addr  (ram_write ? write_pointer : read_pointer),
    .wdata (in_data),
    .rdata (ram_rdata)
  );

  // head buffer
  // The SRAM word is valid only in the cycle after the read, so it is written here at once.
  assign head_push = read_pending || bypass;
  assign head_push_data = read_pending ? ram_rdata : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= 2'd0;
      head_write_index <= 1'b0;
      head_read_index <= 1'b0;
    end else begin
      head_count <= head_count + {1'b0, head_push} - {1'b0, pop};
      if (head_push)
        head_write_index <= !head_write_index;
      if (pop)
        head_read_index <= !head_read_index;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_head
    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_push && (head_write_index == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (head_clock[i])
    );

    logic [63:0] entry;

    always_ff @(posedge head_clock[i])
      entry <= head_push_data;

    assign head_entry[i] = entry;
  end

  assign head_valid = (head_count != 2'd0);
  assign head_data = head_entry[head_read_index];

endmodule
