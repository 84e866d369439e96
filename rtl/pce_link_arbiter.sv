// Link arbiter. Among the slices whose head frame is complete it grants round-robin from the
// slice after the last granted, and it reads the head entry's dirty bit in the grant cycle. A
// clean frame leaves as a header beat, its payload beats and a CRC beat, and a dirty frame is
// discarded while its descriptor goes to the return queue. The grant waits for an empty link
// register, so that the header is presented in the next cycle, and payload beats enter that
// register directly or through a two-beat queue while the link stalls.
module pce_link_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic [3:0]          frame_available,
  input  logic [3:0]          frame_stored,
  input  logic [3:0][12:0]    frame_length,
  input  logic [3:0][63:0]    head_descriptor,
  input  logic [3:0]          head_dirty,
  input  logic                return_room,
  output logic [3:0]          grant_send,
  output logic [3:0]          grant_drop,
  output logic                return_push,
  output logic [63:0]         return_descriptor,
  output logic                beat_room,
  input  logic [3:0]          beat_pending,
  input  logic [3:0]          beat_valid,
  input  logic [3:0][127:0]   beat_data,
  input  logic [3:0]          beat_last,
  input  logic [3:0][3:0]     beat_bytes,
  output logic                link_valid,
  input  logic                link_ready,
  output logic [127:0]        link_data,
  output logic                link_last,
  output logic [3:0]          link_bytes,
  output logic                frame_sent
);

  typedef struct packed {
    logic [3:0]   bytes;
    logic [127:0] data;
  } link_beat_t;

  // CRC-32 of IEEE 802.3, reflected, one bit at a time
  function automatic logic [31:0] crc_serial(input logic [31:0] crc_in, input logic [127:0] data);
    logic [31:0] value;
    logic        feedback;
    value = crc_in;
    for (int i = 0; i < 128; i++) begin
      feedback = value[0] ^ data[i];
      value = (value >> 1) ^ ({32{feedback}} & 32'hEDB88320);
    end
    return value;
  endfunction

  // The 16-byte step is linear, so we tabulate which inputs feed each CRC bit and build
  // every bit as one XOR tree instead of a 128-deep chain.
  function automatic logic [31:0][159:0] crc_matrix();
    logic [31:0][159:0] matrix;
    logic [159:0]       unit;
    logic [31:0]        column;
    for (int b = 0; b < 160; b++) begin
      unit = 160'd1 << b;
      column = crc_serial(unit[159:128], unit[127:0]);
      for (int j = 0; j < 32; j++)
        matrix[j][b] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [31:0][159:0] CRC_MATRIX = crc_matrix();

  logic [1:0]   last_granted;
  logic [3:0]   eligible;
  logic         found;
  logic [1:0]   chosen;
  logic [1:0]   candidate;
  logic         grant;
  logic         chosen_dirty;
  logic [127:0] header;

  logic         busy;
  logic         payload_done;
  logic [1:0]   active_slice;

  link_beat_t   queue [2];
  link_beat_t   arriving;
  logic         arriving_last;
  logic [15:0]  keep_byte;
  logic         incoming;
  logic         push;
  logic         pop;
  logic [1:0]   queue_count;
  logic         queue_write_index;
  logic         queue_read_index;
  logic [1:0]   queue_clock;
  logic [2:0]   held;

  logic         line_free;
  logic         select_header;
  logic         select_queue;
  logic         select_incoming;
  logic         select_crc;
  logic         load;
  logic         beat_new;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [31:0]  crc_effective;
  logic         line_clock;

  // grant
  assign eligible = frame_available & (~head_dirty | {4{return_room}});

  always_comb begin
    found = 1'b0;
    chosen = last_granted;
    candidate = last_granted;
    for (int step = 0; step < 4; step++) begin
      candidate = candidate + 2'd1;
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign grant = found && !busy && !link_valid;
  assign chosen_dirty = head_dirty[chosen];

  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign grant_send[s] = grant && !chosen_dirty && (chosen == 2'(s));
    assign grant_drop[s] = grant && chosen_dirty && (chosen == 2'(s));
  end

  assign return_push = grant && chosen_dirty;
  assign return_descriptor = head_descriptor[chosen];
  assign header = {50'd0, frame_stored[chosen], frame_length[chosen], head_descriptor[chosen]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_granted <= 2'd3;
      busy <= 1'b0;
      payload_done <= 1'b0;
      active_slice <= 2'd0;
    end else begin
      if (grant)
        last_granted <= chosen;
      if (select_header) begin
        busy <= 1'b1;
        active_slice <= chosen;
      end else if (line_free && select_crc) begin
        busy <= 1'b0;
      end
      if (incoming && arriving_last)
        payload_done <= 1'b1;
      else if (line_free && select_crc)
        payload_done <= 1'b0;
    end
  end

  // payload beat of the active slice
  // Unused bytes of the last payload beat are cleared here, since the CRC counts them as 0.
  assign keep_byte = (!beat_last[active_slice] || (beat_bytes[active_slice] == 4'd0)) ?
                     16'hFFFF : ~(16'hFFFF << beat_bytes[active_slice]);
  assign incoming = busy && beat_valid[active_slice];

  assign arriving_last = beat_last[active_slice];

  always_comb begin
    arriving.bytes = beat_bytes[active_slice];
    for (int k = 0; k < 16; k++)
      arriving.data[8*k +: 8] = beat_data[active_slice][8*k +: 8] & {8{keep_byte[k]}};
  end

  // A beat read at the slice's SRAM arrives a cycle later, so the room counts it: the link
  // register and the queue hold three beats.
  assign held = {2'd0, link_valid} + {1'b0, queue_count} + {2'd0, beat_pending[active_slice]};
  assign beat_room = (held <= 3'd2);

  // link register selection
  // The selection uses registers alone, and the late link_ready only enables the load.
  assign line_free = !link_valid || link_ready;
  assign select_header = grant && !chosen_dirty;
  assign select_queue = (queue_count != 2'd0);
  assign select_incoming = (queue_count == 2'd0) && incoming;
  assign select_crc = busy && payload_done && (queue_count == 2'd0) && !incoming;
  assign load = line_free && (select_header || select_queue || select_incoming || select_crc);

  // queue behind the link register
  assign pop = line_free && select_queue;
  assign push = incoming && !(line_free && select_incoming);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write_index <= 1'b0;
      queue_read_index <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (push)
        queue_write_index <= !queue_write_index;
      if (pop)
        queue_read_index <= !queue_read_index;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    link_beat_t entry;

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (queue_write_index == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[i])
    );

    always_ff @(posedge queue_clock[i])
      entry <= arriving;

    assign queue[i] = entry;
  end

  // link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_new <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      beat_new <= load && !select_crc;
      frame_sent <= link_valid && link_ready && link_last;
    end
  end

  // the valid output takes the port reset, one edge ahead of the arbiter's
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      link_valid <= 1'b0;
    else if (line_free)
      link_valid <= load;
  end

  pce_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (select_header) begin
      link_data <= header;
      link_last <= 1'b0;
      link_bytes <= 4'd0;
    end else if (select_queue) begin
      link_data <= queue[queue_read_index].data;
      link_last <= 1'b0;
      link_bytes <= queue[queue_read_index].bytes;
    end else if (select_incoming) begin
      link_data <= arriving.data;
      link_last <= 1'b0;
      link_bytes <= arriving.bytes;
    end else begin
      link_data <= {96'd0, ~crc_effective};
      link_last <= 1'b1;
      link_bytes <= 4'd4;
    end
  end

  // CRC over the header and payload beats, each taken in the cycle after it enters the register
  always_comb begin
    for (int j = 0; j < 32; j++)
      crc_next[j] = ^({crc, link_data} & CRC_MATRIX[j]);
  end

  assign crc_effective = beat_new ? crc_next : crc;

  always_ff @(posedge clk) begin
    if (select_header)
      crc <= 32'hFFFFFFFF;
    else
      crc <= crc_effective;
  end

endmodule
