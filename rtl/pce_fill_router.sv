// Page data router and fill paths. Each slot keeps its open fetch, counts its 256 beats and
// buffers two beats, which leave toward the slice as two fill words, low half first. A fill
// word is loaded into the slice's port register only while fill_permit, the registered
// fill_ready, is high. A beat for a slot with no open fetch is taken and dropped.
module pce_fill_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             pgd_valid,
  input  logic [1:0]       pgd_slot,
  input  logic [127:0]     pgd_data,
  input  logic             pgd_last,
  output logic [3:0]       pgd_ready,
  input  logic [3:0]       dispatch,
  output logic [3:0]       fetch_open,
  output logic             stray_beat,
  output logic             last_error,
  input  logic [3:0]       fill_permit,
  output logic [3:0]       word_load,
  output logic [3:0][63:0] word_next
);

  logic [3:0] take;
  logic [3:0] accept;
  logic [3:0] mismatch;
  logic       checks_on;

  pce_check_enable u_checks (.clk(clk), .rst_n(rst_n), .checks_on(checks_on));

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [7:0]   beat_count;
    logic         final_beat;
    logic         close;
    logic [1:0]   count;
    logic [1:0]   remaining;
    logic         write_index;
    logic         read_index;
    logic         upper_half;
    logic         present;
    logic         pop;
    logic         open_next;
    logic [127:0] entry [2];
    logic [1:0]   entry_clock;
    logic         open;
    logic         ready_out;

    // beats from the host
    assign take[s] = pgd_valid && (pgd_slot == 2'(s)) && pgd_ready[s];
    assign accept[s] = take[s] && fetch_open[s];
    assign final_beat = (beat_count == 8'd255);
    assign close = accept[s] && final_beat;
    assign mismatch[s] = accept[s] && (pgd_last != final_beat);
    assign open_next = dispatch[s] || (open && !close);

    // fill words toward the slice
    assign present = (count != 2'd0) && fill_permit[s];
    assign pop = present && upper_half;
    assign remaining = count - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open <= 1'b0;
        beat_count <= 8'd0;
        count <= 2'd0;
        write_index <= 1'b0;
        read_index <= 1'b0;
        upper_half <= 1'b0;
      end else begin
        open <= open_next;
        if (dispatch[s])
          beat_count <= 8'd0;
        else if (accept[s])
          beat_count <= beat_count + 8'd1;
        if (accept[s])
          write_index <= !write_index;
        if (pop)
          read_index <= !read_index;
        if (present)
          upper_half <= !upper_half;
        count <= remaining + {1'b0, accept[s]};
      end
    end

    // the ready output takes the port reset, one edge ahead of the slot's
    always_ff @(posedge clk) begin
      if (!port_rst_n)
        ready_out <= 1'b0;
      else
        ready_out <= !open_next || (accept[s] ? (remaining == 2'd0) : (remaining != 2'd2));
    end

    // beat buffer
    for (genvar i = 0; i < 2; i++) begin : g_entry
      pce_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept[s] && (write_index == 1'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[i])
      );

      logic [127:0] beat;

      always_ff @(posedge entry_clock[i])
        beat <= pgd_data;

      assign entry[i] = beat;
    end

    assign fetch_open[s] = open;
    assign pgd_ready[s] = ready_out;
    assign word_load[s] = present;
    assign word_next[s] = upper_half ? entry[read_index][127:64] : entry[read_index][63:0];

    beat_buffer_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      {1'b0, remaining} + {2'd0, accept[s]} <= 3'd2);
  end

  // events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_beat <= 1'b0;
      last_error <= 1'b0;
    end else begin
      stray_beat <= |(take & ~fetch_open);
      last_error <= |mismatch;
    end
  end

endmodule
