// Boundary registers of one slice: every slice input pin is driven by one of these registers
// and every slice output pin enters one before any of the top's logic. One copy a slice, so
// that the layout can place each copy beside its slice by instance name.
module pce_slice_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_port_rst_n,
  input  logic         scan_en,

  // fill port, top side
  input  logic         word_load,
  input  logic [63:0]  word_next,
  output logic         fill_permit,

  // fill port, slice side
  output logic         fill_valid,
  output logic [63:0]  fill_data,
  input  logic         fill_ready,

  // frame port, slice side
  input  logic         frm_valid,
  input  logic [127:0] frm_data,
  input  logic         frm_last,
  input  logic [3:0]   frm_bytes,
  input  logic         frm_stored,
  input  logic         frm_restart,
  output logic         frm_ready,

  // frame port, top side
  output logic         frame_valid,
  output logic [127:0] frame_data,
  output logic         frame_last,
  output logic [3:0]   frame_bytes,
  output logic         frame_stored,
  output logic         frame_restart,
  input  logic         frame_ready_next,

  // register ring, upstream and slice side
  input  logic         ring_up_valid,
  input  logic [7:0]   ring_up_data,
  output logic         ring_in_valid,
  output logic [7:0]   ring_in_data,
  input  logic         ring_out_valid,
  input  logic [7:0]   ring_out_data,
  output logic         ring_down_valid,
  output logic [7:0]   ring_down_data
);

  // fill port
  logic word_clock;

  pce_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock)
    fill_data <= word_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_permit <= 1'b0;
    end else begin
      fill_valid <= word_load;
      fill_permit <= fill_ready;
    end
  end

  // frame port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frm_ready <= 1'b0;
    end else begin
      frame_valid <= frm_valid;
      frm_ready <= frame_ready_next;
    end
  end

  // Only frame_valid qualifies these, so they take the pins in every cycle.
  always_ff @(posedge clk) begin
    frame_data <= frm_data;
    frame_last <= frm_last;
    frame_bytes <= frm_bytes;
    frame_stored <= frm_stored;
    frame_restart <= frm_restart;
  end

  // register ring
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_in_valid <= 1'b0;
    else
      ring_in_valid <= ring_up_valid;
  end

  // the valid toward the next node, and from u_port3 the engine's ring_out_valid, takes the
  // ring domain's port reset, one edge ahead of the ring's
  always_ff @(posedge ring_clk) begin
    if (!ring_port_rst_n)
      ring_down_valid <= 1'b0;
    else
      ring_down_valid <= ring_out_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data <= ring_up_data;
    ring_down_data <= ring_out_data;
  end

endmodule
