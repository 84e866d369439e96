// Staging controller of one slice. Frame port beats go from the top's port registers into
// a five-entry skid buffer and are handled in order: compressed beats are written to a
// circular buffer of frames in the 256 x 128 SRAM, a restart marker rewinds the write pointer
// to the start of the page's frame, and stored beats wait until the link arbiter grants the
// stored frame and then go straight to the link. The single SRAM port gives a write first
// when the skid buffer holds two beats or more, otherwise the read.
module pce_staging #(
  parameter int unsigned SKID_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frm_valid,
  output logic         frm_ready_next,
  input  logic [127:0] frm_data,
  input  logic         frm_last,
  input  logic [3:0]   frm_bytes,
  input  logic         frm_stored,
  input  logic         frm_restart,
  output logic         frame_back,
  output logic         frame_available,
  output logic         frame_stored,
  output logic [12:0]  frame_length,
  input  logic         grant_send,
  input  logic         grant_drop,
  input  logic         beat_room,
  output logic         beat_pending,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic [3:0]   beat_bytes
);

  typedef struct packed {
    logic         restart;
    logic         stored;
    logic         last;
    logic [3:0]   bytes;
    logic [127:0] data;
  } frame_beat_t;

  frame_beat_t incoming;
  frame_beat_t skid [SKID_DEPTH];
  logic [2:0]  skid_count;
  logic [2:0]  skid_count_next;
  logic [2:0]  skid_write_index;
  logic [2:0]  skid_read_index;
  logic [SKID_DEPTH-1:0] skid_clock;

  frame_beat_t head;
  logic        head_valid;
  logic        head_restart;
  logic        head_stored;
  logic        head_compressed;
  logic        consume;
  logic        stored_take;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  frame_start;
  logic [8:0]  used;
  logic [7:0]  beats_before;
  logic [12:0] completed_length;
  logic        write_want;
  logic        read_want;
  logic        ram_write;
  logic        ram_read;
  logic [127:0] ram_rdata;

  logic [12:0] info_length [4];
  logic [2:0]  info_count;
  logic [1:0]  info_write_index;
  logic [1:0]  info_read_index;
  logic        info_push;
  logic        info_pop;
  logic [8:0]  frame_beats;

  logic        read_active;
  logic [8:0]  read_remaining;
  logic        read_pending;
  logic        pending_last;
  logic [3:0]  last_bytes;
  logic        skip_pending;
  logic [8:0]  skip_beats;

  logic        stored_available;
  logic        stored_hold;
  logic        stored_hold_next;
  logic        send_active;
  logic        drop_active;
  logic        grant;

  // skid buffer
  // The frame loop has four registers (frm_ready here and in the slice, frm_valid in the
  // slice and in the port), so three beats can follow the one that drops the permission.
  // The head beat stays in the buffer for the cycle in which it is used, so we keep the
  // permission high while at most one place is taken, which needs five places.
  assign incoming = {frm_restart, frm_stored, frm_last, frm_bytes, frm_data};
  assign head_valid = (skid_count != 3'd0);
  // Indices past the last place never occur, and read place 0 so that no x is left in the logic.
  always_comb begin
    head = skid[0];
    for (int i = 1; i < SKID_DEPTH; i++)
      if (skid_read_index == 3'(i))
        head = skid[i];
  end

  assign head_restart = head_valid && head.restart;
  assign head_stored = head_valid && !head.restart && head.stored;
  assign head_compressed = head_valid && !head.restart && !head.stored;
  assign skid_count_next = skid_count + {2'd0, frm_valid} - {2'd0, consume};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 3'd0;
      skid_write_index <= 3'd0;
      skid_read_index <= 3'd0;
      frame_back <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (frm_valid)
        skid_write_index <= (skid_write_index == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_write_index + 3'd1;
      if (consume)
        skid_read_index <= (skid_read_index == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_read_index + 3'd1;
      frame_back <= frm_valid && frm_last && !frm_restart;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    frame_beat_t entry;

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (frm_valid && (skid_write_index == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[i])
    );

    always_ff @(posedge skid_clock[i])
      entry <= incoming;

    assign skid[i] = entry;
  end

  // frame port permission
  // A restart marker holds the permission low until the stored frame is granted. The stored
  // beats already under way wait in the skid buffer.
  assign grant = grant_send || grant_drop;
  assign stored_hold_next = (stored_hold || (frm_valid && frm_restart)) && !(grant && frame_stored);

  assign frm_ready_next = (skid_count_next <= 3'd1) && !stored_hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stored_hold <= 1'b0;
    else
      stored_hold <= stored_hold_next;
  end

  // SRAM port
  assign used = write_pointer - read_pointer;
  assign write_want = head_compressed && (used != 9'd256);
  assign read_want = read_active && beat_room;
  assign ram_write = write_want && (!read_want || (skid_count >= 3'd2));
  assign ram_read = read_want && !ram_write;

  pce_sram_sp_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_write || ram_read),
    .we    (ram_write),
    .addr  (ram_write ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata (head.data),
    .rdata (ram_rdata)
  );

  // consumption of the head beat
  assign stored_take = head_stored && (drop_active || (send_active && beat_room));
  assign consume = head_restart || stored_take || ram_write;

  // write side of the circular buffer
  assign beats_before = write_pointer[7:0] - frame_start[7:0];
  assign completed_length = {1'b0, beats_before, 4'd0} +
                            ((head.bytes == 4'd0) ? 13'd16 : {9'd0, head.bytes});
  assign info_push = ram_write && head.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      frame_start <= 9'd0;
    end else begin
      if (head_restart)
        write_pointer <= frame_start;
      else if (ram_write)
        write_pointer <= write_pointer + 9'd1;
      if (info_push)
        frame_start <= write_pointer + 9'd1;
    end
  end

  // complete frames
  assign info_pop = grant && !frame_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_count <= 3'd0;
      info_write_index <= 2'd0;
      info_read_index <= 2'd0;
    end else begin
      info_count <= info_count + {2'd0, info_push} - {2'd0, info_pop};
      if (info_push)
        info_write_index <= info_write_index + 2'd1;
      if (info_pop)
        info_read_index <= info_read_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (info_push)
      info_length[info_write_index] <= completed_length;
  end

  // head frame toward the link arbiter
  assign frame_stored = (info_count == 3'd0);
  assign frame_available = (info_count != 3'd0) || stored_available;
  assign frame_length = frame_stored ? 13'd4096 : info_length[info_read_index];
  assign frame_beats = frame_length[12:4] + {8'd0, (frame_length[3:0] != 4'd0)};

  // read side
  // A granted staged frame is read beat by beat. A dirty one is skipped in the cycle after
  // the grant, which no read can use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      read_active <= 1'b0;
      read_remaining <= 9'd0;
      read_pending <= 1'b0;
      pending_last <= 1'b0;
      skip_pending <= 1'b0;
    end else begin
      if (skip_pending)
        read_pointer <= read_pointer + skip_beats;
      else if (ram_read)
        read_pointer <= read_pointer + 9'd1;
      skip_pending <= info_pop && grant_drop;

      if (info_pop && grant_send) begin
        read_active <= 1'b1;
        read_remaining <= frame_beats;
      end else if (ram_read) begin
        read_remaining <= read_remaining - 9'd1;
        if (read_remaining == 9'd1)
          read_active <= 1'b0;
      end

      read_pending <= ram_read;
      pending_last <= ram_read && (read_remaining == 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (info_pop) begin
      skip_beats <= frame_beats;
      last_bytes <= frame_length[3:0];
    end
  end

  // stored frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_available <= 1'b0;
      send_active <= 1'b0;
      drop_active <= 1'b0;
    end else begin
      if (head_restart)
        stored_available <= 1'b1;
      else if (grant && frame_stored)
        stored_available <= 1'b0;

      if (grant_send && frame_stored)
        send_active <= 1'b1;
      else if (stored_take && head.last)
        send_active <= 1'b0;

      if (grant_drop && frame_stored)
        drop_active <= 1'b1;
      else if (stored_take && head.last)
        drop_active <= 1'b0;
    end
  end

  // beats toward the link
  // The SRAM word is valid only in the cycle after the read, and the link takes it then.
  assign beat_pending = read_pending;
  assign beat_valid = read_pending || (stored_take && send_active);
  assign beat_data = read_pending ? ram_rdata : head.data;
  assign beat_last = read_pending ? pending_last : head.last;
  assign beat_bytes = (read_pending && pending_last) ? last_bytes : 4'd0;

  logic checks_on;

  pce_check_enable u_checks (.clk(clk), .rst_n(rst_n), .checks_on(checks_on));

  skid_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    skid_count_next <= 3'(SKID_DEPTH));

endmodule
