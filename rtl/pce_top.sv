// Rysy-PCE engine. Descriptors queue in SRAM and are dispatched round-robin to four slices,
// whose pages are fetched from the host and filled in through per-slot buffers. Each slice's
// frames are staged in its own SRAM, or for stored pages taken straight from the slice, and
// the link arbiter sends them with a header and a CRC-32, or returns the descriptor of a page
// that a write snoop has made dirty. The register ring runs on ring_clk through all five nodes.
module pce_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         host_dsc_valid,
  output logic         host_dsc_ready,
  input  logic [63:0]  host_dsc_data,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [39:0]  host_req_pfn,
  output logic [1:0]   host_req_slot,
  input  logic         host_pgd_valid,
  output logic [3:0]   host_pgd_ready,
  input  logic [1:0]   host_pgd_slot,
  input  logic [127:0] host_pgd_data,
  input  logic         host_pgd_last,
  input  logic         host_snp_valid,
  input  logic [39:0]  host_snp_pfn,
  input  logic [15:0]  host_snp_gen,
  output logic         host_ret_valid,
  input  logic         host_ret_ready,
  output logic [63:0]  host_ret_data,
  output logic         link_valid,
  input  logic         link_ready,
  output logic [127:0] link_data,
  output logic         link_last,
  output logic [3:0]   link_bytes,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets; each domain's valid and ready output registers take its port reset
  logic main_rst_n;
  logic main_port_rst_n;
  logic ring_domain_rst_n;
  logic ring_port_rst_n;

  pce_reset_sync u_main_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_n       (main_rst_n),
    .port_rst_n  (main_port_rst_n)
  );

  pce_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_n       (ring_domain_rst_n),
    .port_rst_n  (ring_port_rst_n)
  );

  // descriptor queue and dispatch
  logic              dsc_ready;
  logic              head_valid;
  logic [63:0]       head_data;
  logic              head_pop;
  logic [3:0]        dispatch;
  logic [3:0]        fetch_open;
  logic [3:0]        table_full;
  logic [3:0]        frame_back;
  logic              request_valid;
  logic [3:0]        holds_head;

  pce_dsc_queue u_dsc_queue (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .port_rst_n (main_port_rst_n),
    .scan_en    (scan_en),
    .dsc_valid  (host_dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_data   (host_dsc_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (head_pop)
  );

  pce_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .port_rst_n     (main_port_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_pfn       (head_data[39:0]),
    .head_in_flight (|holds_head),
    .pop            (head_pop),
    .fetch_open     (fetch_open),
    .table_full     (table_full),
    .frame_back     (frame_back),
    .dispatch       (dispatch),
    .host_req_valid (request_valid),
    .host_req_ready (host_req_ready),
    .host_req_pfn   (host_req_pfn),
    .host_req_slot  (host_req_slot)
  );

  // snoop register and in-flight tables
  logic              snoop_valid;
  logic [39:0]       snoop_pfn;
  logic [15:0]       snoop_generation;
  logic [3:0][63:0]  head_descriptor;
  logic [3:0]        head_dirty;
  logic [3:0]        grant_send;
  logic [3:0]        grant_drop;

  always_ff @(posedge clk) begin
    if (!main_rst_n)
      snoop_valid <= 1'b0;
    else
      snoop_valid <= host_snp_valid;
  end

  always_ff @(posedge clk) begin
    snoop_pfn <= host_snp_pfn;
    snoop_generation <= host_snp_gen;
  end

  for (genvar s = 0; s < 4; s++) begin : g_table
    pce_inflight_table u_table (
      .clk              (clk),
      .rst_n            (main_rst_n),
      .scan_en          (scan_en),
      .write            (dispatch[s]),
      .write_descriptor (head_data),
      .release_head     (grant_send[s] || grant_drop[s]),
      .snoop_valid      (snoop_valid),
      .snoop_pfn        (snoop_pfn),
      .snoop_generation (snoop_generation),
      .query_pfn        (head_data[39:0]),
      .holds_query      (holds_head[s]),
      .full             (table_full[s]),
      .head_descriptor  (head_descriptor[s]),
      .head_dirty       (head_dirty[s])
    );
  end

  // page data and fill
  logic [3:0]        pgd_ready;
  logic              stray_beat;
  logic              last_error;
  logic [3:0]        word_load;
  logic [3:0][63:0]  word_next;
  logic [3:0]        fill_permit;

  pce_fill_router u_fill_router (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .port_rst_n (main_port_rst_n),
    .scan_en    (scan_en),
    .pgd_valid  (host_pgd_valid),
    .pgd_slot   (host_pgd_slot),
    .pgd_data   (host_pgd_data),
    .pgd_last   (host_pgd_last),
    .pgd_ready  (pgd_ready),
    .dispatch   (dispatch),
    .fetch_open (fetch_open),
    .stray_beat (stray_beat),
    .last_error (last_error),
    .fill_permit (fill_permit),
    .word_load   (word_load),
    .word_next   (word_next)
  );

  // staging
  logic [3:0]         frame_valid;
  logic [3:0]         frame_ready_next;
  logic [3:0][127:0]  frame_data;
  logic [3:0]         frame_last;
  logic [3:0][3:0]    frame_bytes;
  logic [3:0]         frame_stored_beat;
  logic [3:0]         frame_restart;
  logic [3:0]         frame_available;
  logic [3:0]         frame_stored;
  logic [3:0][12:0]   frame_length;
  logic               beat_room;
  logic [3:0]         beat_pending;
  logic [3:0]         beat_valid;
  logic [3:0][127:0]  beat_data;
  logic [3:0]         beat_last;
  logic [3:0][3:0]    beat_bytes;

  for (genvar s = 0; s < 4; s++) begin : g_staging
    pce_staging u_staging (
      .clk             (clk),
      .rst_n           (main_rst_n),
      .scan_en         (scan_en),
      .frm_valid       (frame_valid[s]),
      .frm_ready_next  (frame_ready_next[s]),
      .frm_data        (frame_data[s]),
      .frm_last        (frame_last[s]),
      .frm_bytes       (frame_bytes[s]),
      .frm_stored      (frame_stored_beat[s]),
      .frm_restart     (frame_restart[s]),
      .frame_back      (frame_back[s]),
      .frame_available (frame_available[s]),
      .frame_stored    (frame_stored[s]),
      .frame_length    (frame_length[s]),
      .grant_send      (grant_send[s]),
      .grant_drop      (grant_drop[s]),
      .beat_room       (beat_room),
      .beat_pending    (beat_pending[s]),
      .beat_valid      (beat_valid[s]),
      .beat_data       (beat_data[s]),
      .beat_last       (beat_last[s]),
      .beat_bytes      (beat_bytes[s])
    );
  end

  // link and return queue
  logic         return_room;
  logic         return_push;
  logic [63:0]  return_descriptor;
  logic         line_valid;
  logic         ret_valid;
  logic         frame_sent;
  logic         page_returned;

  pce_link_arbiter u_link_arbiter (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .port_rst_n        (main_port_rst_n),
    .scan_en           (scan_en),
    .frame_available   (frame_available),
    .frame_stored      (frame_stored),
    .frame_length      (frame_length),
    .head_descriptor   (head_descriptor),
    .head_dirty        (head_dirty),
    .return_room       (return_room),
    .grant_send        (grant_send),
    .grant_drop        (grant_drop),
    .return_push       (return_push),
    .return_descriptor (return_descriptor),
    .beat_room         (beat_room),
    .beat_pending      (beat_pending),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_bytes        (beat_bytes),
    .link_valid        (line_valid),
    .link_ready        (link_ready),
    .link_data         (link_data),
    .link_last         (link_last),
    .link_bytes        (link_bytes),
    .frame_sent        (frame_sent)
  );

  pce_return_queue u_return_queue (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .port_rst_n      (main_port_rst_n),
    .scan_en         (scan_en),
    .push            (return_push),
    .push_descriptor (return_descriptor),
    .room            (return_room),
    .ret_valid       (ret_valid),
    .ret_ready       (host_ret_ready),
    .ret_data        (host_ret_data),
    .returned        (page_returned)
  );

  // registers and ring node
  logic         reg_valid;
  logic         reg_write;
  logic [6:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic [3:0]   ring_valid;
  logic [3:0][7:0] ring_data;
  logic         top_ring_valid;
  logic [7:0]   top_ring_data;

  pce_top_regs u_regs (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .frame_sent   (frame_sent),
    .page_dropped (page_returned),
    .stray_beat   (stray_beat),
    .last_error   (last_error)
  );

  pce_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (top_ring_valid),
    .ring_out_data  (top_ring_data),
    .clk            (clk),
    .rst_n          (main_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // slice boundary
  // Every slice pin meets a register of its own port. The layout places u_port0 and u_port1
  // at the west side of the top region and u_port2 and u_port3 at the east side. The ring
  // runs through the ports in node order, with the top's node between u_port1 and u_port2.
  logic [3:0]        slice_fill_valid;
  logic [3:0][63:0]  slice_fill_data;
  logic [3:0]        slice_fill_ready;
  logic [3:0]        slice_frm_valid;
  logic [3:0]        slice_frm_ready;
  logic [3:0][127:0] slice_frm_data;
  logic [3:0]        slice_frm_last;
  logic [3:0][3:0]   slice_frm_bytes;
  logic [3:0]        slice_frm_stored;
  logic [3:0]        slice_frm_restart;
  logic [3:0]        slice_ring_in_valid;
  logic [3:0][7:0]   slice_ring_in_data;
  logic [3:0]        slice_ring_out_valid;
  logic [3:0][7:0]   slice_ring_out_data;
  logic [3:0]        ring_up_valid;
  logic [3:0][7:0]   ring_up_data;

  assign ring_up_valid = {ring_valid[2], top_ring_valid, ring_valid[0], ring_in_valid};
  assign ring_up_data = {ring_data[2], top_ring_data, ring_data[0], ring_in_data};

  pce_slice_port u_port0 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_port_rst_n  (ring_port_rst_n),
    .scan_en          (scan_en),
    .word_load        (word_load[0]),
    .word_next        (word_next[0]),
    .fill_permit      (fill_permit[0]),
    .fill_valid       (slice_fill_valid[0]),
    .fill_data        (slice_fill_data[0]),
    .fill_ready       (slice_fill_ready[0]),
    .frm_valid        (slice_frm_valid[0]),
    .frm_data         (slice_frm_data[0]),
    .frm_last         (slice_frm_last[0]),
    .frm_bytes        (slice_frm_bytes[0]),
    .frm_stored       (slice_frm_stored[0]),
    .frm_restart      (slice_frm_restart[0]),
    .frm_ready        (slice_frm_ready[0]),
    .frame_valid      (frame_valid[0]),
    .frame_data       (frame_data[0]),
    .frame_last       (frame_last[0]),
    .frame_bytes      (frame_bytes[0]),
    .frame_stored     (frame_stored_beat[0]),
    .frame_restart    (frame_restart[0]),
    .frame_ready_next (frame_ready_next[0]),
    .ring_up_valid    (ring_up_valid[0]),
    .ring_up_data     (ring_up_data[0]),
    .ring_in_valid    (slice_ring_in_valid[0]),
    .ring_in_data     (slice_ring_in_data[0]),
    .ring_out_valid   (slice_ring_out_valid[0]),
    .ring_out_data    (slice_ring_out_data[0]),
    .ring_down_valid  (ring_valid[0]),
    .ring_down_data   (ring_data[0])
  );

  pce_slice_port u_port1 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_port_rst_n  (ring_port_rst_n),
    .scan_en          (scan_en),
    .word_load        (word_load[1]),
    .word_next        (word_next[1]),
    .fill_permit      (fill_permit[1]),
    .fill_valid       (slice_fill_valid[1]),
    .fill_data        (slice_fill_data[1]),
    .fill_ready       (slice_fill_ready[1]),
    .frm_valid        (slice_frm_valid[1]),
    .frm_data         (slice_frm_data[1]),
    .frm_last         (slice_frm_last[1]),
    .frm_bytes        (slice_frm_bytes[1]),
    .frm_stored       (slice_frm_stored[1]),
    .frm_restart      (slice_frm_restart[1]),
    .frm_ready        (slice_frm_ready[1]),
    .frame_valid      (frame_valid[1]),
    .frame_data       (frame_data[1]),
    .frame_last       (frame_last[1]),
    .frame_bytes      (frame_bytes[1]),
    .frame_stored     (frame_stored_beat[1]),
    .frame_restart    (frame_restart[1]),
    .frame_ready_next (frame_ready_next[1]),
    .ring_up_valid    (ring_up_valid[1]),
    .ring_up_data     (ring_up_data[1]),
    .ring_in_valid    (slice_ring_in_valid[1]),
    .ring_in_data     (slice_ring_in_data[1]),
    .ring_out_valid   (slice_ring_out_valid[1]),
    .ring_out_data    (slice_ring_out_data[1]),
    .ring_down_valid  (ring_valid[1]),
    .ring_down_data   (ring_data[1])
  );

  pce_slice_port u_port2 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_port_rst_n  (ring_port_rst_n),
    .scan_en          (scan_en),
    .word_load        (word_load[2]),
    .word_next        (word_next[2]),
    .fill_permit      (fill_permit[2]),
    .fill_valid       (slice_fill_valid[2]),
    .fill_data        (slice_fill_data[2]),
    .fill_ready       (slice_fill_ready[2]),
    .frm_valid        (slice_frm_valid[2]),
    .frm_data         (slice_frm_data[2]),
    .frm_last         (slice_frm_last[2]),
    .frm_bytes        (slice_frm_bytes[2]),
    .frm_stored       (slice_frm_stored[2]),
    .frm_restart      (slice_frm_restart[2]),
    .frm_ready        (slice_frm_ready[2]),
    .frame_valid      (frame_valid[2]),
    .frame_data       (frame_data[2]),
    .frame_last       (frame_last[2]),
    .frame_bytes      (frame_bytes[2]),
    .frame_stored     (frame_stored_beat[2]),
    .frame_restart    (frame_restart[2]),
    .frame_ready_next (frame_ready_next[2]),
    .ring_up_valid    (ring_up_valid[2]),
    .ring_up_data     (ring_up_data[2]),
    .ring_in_valid    (slice_ring_in_valid[2]),
    .ring_in_data     (slice_ring_in_data[2]),
    .ring_out_valid   (slice_ring_out_valid[2]),
    .ring_out_data    (slice_ring_out_data[2]),
    .ring_down_valid  (ring_valid[2]),
    .ring_down_data   (ring_data[2])
  );

  pce_slice_port u_port3 (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_port_rst_n  (ring_port_rst_n),
    .scan_en          (scan_en),
    .word_load        (word_load[3]),
    .word_next        (word_next[3]),
    .fill_permit      (fill_permit[3]),
    .fill_valid       (slice_fill_valid[3]),
    .fill_data        (slice_fill_data[3]),
    .fill_ready       (slice_fill_ready[3]),
    .frm_valid        (slice_frm_valid[3]),
    .frm_data         (slice_frm_data[3]),
    .frm_last         (slice_frm_last[3]),
    .frm_bytes        (slice_frm_bytes[3]),
    .frm_stored       (slice_frm_stored[3]),
    .frm_restart      (slice_frm_restart[3]),
    .frm_ready        (slice_frm_ready[3]),
    .frame_valid      (frame_valid[3]),
    .frame_data       (frame_data[3]),
    .frame_last       (frame_last[3]),
    .frame_bytes      (frame_bytes[3]),
    .frame_stored     (frame_stored_beat[3]),
    .frame_restart    (frame_restart[3]),
    .frame_ready_next (frame_ready_next[3]),
    .ring_up_valid    (ring_up_valid[3]),
    .ring_up_data     (ring_up_data[3]),
    .ring_in_valid    (slice_ring_in_valid[3]),
    .ring_in_data     (slice_ring_in_data[3]),
    .ring_out_valid   (slice_ring_out_valid[3]),
    .ring_out_data    (slice_ring_out_data[3]),
    .ring_down_valid  (ring_valid[3]),
    .ring_down_data   (ring_data[3])
  );

  // slices
  logic [2:0][8:0] scan_chain;

  pce_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (main_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .fill_valid     (slice_fill_valid[0]),
    .fill_ready     (slice_fill_ready[0]),
    .fill_data      (slice_fill_data[0]),
    .frm_valid      (slice_frm_valid[0]),
    .frm_ready      (slice_frm_ready[0]),
    .frm_data       (slice_frm_data[0]),
    .frm_last       (slice_frm_last[0]),
    .frm_bytes      (slice_frm_bytes[0]),
    .frm_stored     (slice_frm_stored[0]),
    .frm_restart    (slice_frm_restart[0]),
    .ring_in_valid  (slice_ring_in_valid[0]),
    .ring_in_data   (slice_ring_in_data[0]),
    .ring_out_valid (slice_ring_out_valid[0]),
    .ring_out_data  (slice_ring_out_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_chain[0])
  );

  pce_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (main_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .fill_valid     (slice_fill_valid[1]),
    .fill_ready     (slice_fill_ready[1]),
    .fill_data      (slice_fill_data[1]),
    .frm_valid      (slice_frm_valid[1]),
    .frm_ready      (slice_frm_ready[1]),
    .frm_data       (slice_frm_data[1]),
    .frm_last       (slice_frm_last[1]),
    .frm_bytes      (slice_frm_bytes[1]),
    .frm_stored     (slice_frm_stored[1]),
    .frm_restart    (slice_frm_restart[1]),
    .ring_in_valid  (slice_ring_in_valid[1]),
    .ring_in_data   (slice_ring_in_data[1]),
    .ring_out_valid (slice_ring_out_valid[1]),
    .ring_out_data  (slice_ring_out_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  pce_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (main_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .fill_valid     (slice_fill_valid[2]),
    .fill_ready     (slice_fill_ready[2]),
    .fill_data      (slice_fill_data[2]),
    .frm_valid      (slice_frm_valid[2]),
    .frm_ready      (slice_frm_ready[2]),
    .frm_data       (slice_frm_data[2]),
    .frm_last       (slice_frm_last[2]),
    .frm_bytes      (slice_frm_bytes[2]),
    .frm_stored     (slice_frm_stored[2]),
    .frm_restart    (slice_frm_restart[2]),
    .ring_in_valid  (slice_ring_in_valid[2]),
    .ring_in_data   (slice_ring_in_data[2]),
    .ring_out_valid (slice_ring_out_valid[2]),
    .ring_out_data  (slice_ring_out_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  pce_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (main_rst_n),
    .ring_rst_n     (ring_domain_rst_n),
    .fill_valid     (slice_fill_valid[3]),
    .fill_ready     (slice_fill_ready[3]),
    .fill_data      (slice_fill_data[3]),
    .frm_valid      (slice_frm_valid[3]),
    .frm_ready      (slice_frm_ready[3]),
    .frm_data       (slice_frm_data[3]),
    .frm_last       (slice_frm_last[3]),
    .frm_bytes      (slice_frm_bytes[3]),
    .frm_stored     (slice_frm_stored[3]),
    .frm_restart    (slice_frm_restart[3]),
    .ring_in_valid  (slice_ring_in_valid[3]),
    .ring_in_data   (slice_ring_in_data[3]),
    .ring_out_valid (slice_ring_out_valid[3]),
    .ring_out_data  (slice_ring_out_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_out)
  );

  // engine outputs
  assign host_dsc_ready = dsc_ready;
  assign host_req_valid = request_valid;
  assign host_pgd_ready = pgd_ready;
  assign host_ret_valid = ret_valid;
  assign link_valid = line_valid;
  assign ring_out_valid = ring_valid[3];
  assign ring_out_data = ring_data[3];

endmodule
