// Frame port: presents compressed beats from the packer's rows, and for a
// stored page a restart marker and the page's 256 beats read back through the
// finder's replay port. A beat is loaded into the output register only when
// the registered frm_ready allows it, so it is presented in the next cycle.
// Replay reads return two cycles after they are issued, before we know
// whether the port may take them, so we issue a read only when a two-beat
// skid buffer has room for everything still in flight.
module pce_frame_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // slice port
  output logic          frm_valid,
  input  logic          frm_ready,
  output logic [127:0]  frm_data,
  output logic          frm_last,
  output logic [3:0]    frm_bytes,
  output logic          frm_stored,
  output logic          frm_restart,

  // compressed rows
  input  logic          head_ready,
  input  logic [127:0]  head_data,
  input  logic          head_last,
  input  logic [3:0]    head_bytes,
  output logic          pop,

  // stored frame
  input  logic          stored,
  input  logic          replay_go,
  output logic          replay_re,
  output logic [7:0]    replay_beat,
  input  logic [127:0]  replay_data,

  // frame end
  output logic          frame_done,
  output logic          frame_stored,
  output logic [11:0]   frame_bytes
);

  logic                ready_q;
  logic                marker_sent_q;
  logic [8:0]          issued_q;
  logic [7:0]          sent_q;
  logic [1:0]          flight_q;
  logic [127:0]        skid0_q;
  logic [127:0]        skid1_q;
  logic [1:0]          skid_count_q;
  logic [7:0]          beats_q;

  // what goes out next
  logic arrive;
  logic load_marker;
  logic load_replay;
  logic load_row;
  logic replay_last;

  always_comb begin
    arrive = flight_q[1];
    load_marker = ready_q & stored & ~marker_sent_q;
    load_replay = ready_q & stored & marker_sent_q & ((skid_count_q != '0) | arrive);
    load_row = ready_q & ~stored & head_ready;
    replay_last = (sent_q == 8'd255);
    pop = load_row;
  end

  // replay reads
  logic [2:0] held_after;

  always_comb begin
    held_after = 3'(skid_count_q) + 3'(arrive) - 3'(load_replay) + 3'(flight_q[0]);
    replay_re = stored & replay_go & ~issued_q[8] & (held_after <= 3'd1);
    replay_beat = issued_q[7:0];
  end

  // frame end
  always_comb begin
    frame_done = (load_replay & replay_last) | (load_row & head_last);
    frame_stored = load_replay;
    frame_bytes = {beats_q, 4'd0} + ((head_bytes == '0) ? 12'd16 : 12'(head_bytes));
  end

  // replay skid buffer
  logic [127:0] replay_beat_data;

  always_comb begin
    replay_beat_data = (skid_count_q != '0) ? skid0_q : replay_data;
  end

  // entry 0 takes the arriving beat or moves up from entry 1
  logic       shift;
  logic [1:0] skid_load;
  logic       arrive_kept;

  always_comb begin
    shift = load_replay & (skid_count_q != '0);
    arrive_kept = arrive & ~(load_replay & (skid_count_q == '0));
    skid_load[0] = shift | (arrive_kept & (skid_count_q == '0));
    skid_load[1] = arrive_kept & (skid_count_q == (shift ? 2'd2 : 2'd1));
  end

  logic [1:0] skid_clk;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    pce_clock_gate u_gate (
      .clk          (clk),
      .enable       (skid_load[e]),
      .test_enable  (scan_en),
      .gated_clk    (skid_clk[e])
    );
  end

  always_ff @(posedge skid_clk[0])
    skid0_q <= (shift && skid_count_q == 2'd2) ? skid1_q : replay_data;

  always_ff @(posedge skid_clk[1])
    skid1_q <= replay_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= '0;
      flight_q <= '0;
    end else begin
      flight_q <= {flight_q[0], replay_re};
      skid_count_q <= skid_count_q + 2'(arrive_kept) - 2'(shift);
    end
  end

  // stored frame progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_sent_q <= 1'b0;
      issued_q <= '0;
      sent_q <= '0;
    end else begin
      if (load_marker)
        marker_sent_q <= 1'b1;
      if (replay_re)
        issued_q <= issued_q + 9'd1;
      if (load_replay)
        sent_q <= sent_q + 8'd1;
      if (load_replay && replay_last) begin
        marker_sent_q <= 1'b0;
        issued_q <= '0;
      end
    end
  end

  // beats of the compressed frame so far
  always_ff @(posedge clk) begin
    if (!rst_n || load_marker || frame_done)
      beats_q <= '0;
    else if (load_row)
      beats_q <= beats_q + 8'd1;
  end

  // port registers
  logic load;
  logic data_clk;

  assign load = load_marker | load_replay | load_row;

  pce_clock_gate u_data_gate (
    .clk          (clk),
    .enable       (load),
    .test_enable  (scan_en),
    .gated_clk    (data_clk)
  );

  // a marker carries zeros
  always_ff @(posedge data_clk)
    frm_data <= ({128{load_replay}} & replay_beat_data) | ({128{load_row}} & head_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      frm_valid <= 1'b0;
      frm_last <= 1'b0;
      frm_bytes <= '0;
      frm_stored <= 1'b0;
      frm_restart <= 1'b0;
    end else begin
      ready_q <= frm_ready;
      frm_valid <= load;
      frm_last <= (load_replay & replay_last) | (load_row & head_last);
      frm_bytes <= (load_row & head_last) ? head_bytes : 4'd0;
      frm_stored <= load_replay;
      frm_restart <= load_marker;
    end
  end

endmodule
