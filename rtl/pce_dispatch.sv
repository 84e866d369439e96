// Dispatcher. The slices are looked at round-robin from the one after the last served, and
// the head descriptor goes to the first that has a free page buffer, a free in-flight entry
// and no open fetch. The fetch request is presented from the next cycle, so we dispatch only
// while the request register is empty. A head whose page is still in flight waits, so that
// two generations of one page leave in order.
module pce_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [39:0] head_pfn,
  input  logic        head_in_flight,
  output logic        pop,
  input  logic [3:0]  fetch_open,
  input  logic [3:0]  table_full,
  input  logic [3:0]  frame_back,
  output logic [3:0]  dispatch,
  output logic        host_req_valid,
  input  logic        host_req_ready,
  output logic [39:0] host_req_pfn,
  output logic [1:0]  host_req_slot
);

  logic [1:0] last_served;
  logic [1:0] pages [4];
  logic [3:0] can_take;
  logic       found;
  logic [1:0] chosen;
  logic [1:0] candidate;
  logic       request_clock;
  logic       head_seen;
  logic       head_blocked;

  // slice choice
  for (genvar s = 0; s < 4; s++) begin : g_can_take
    assign can_take[s] = (pages[s] != 2'd2) && !table_full[s] && !fetch_open[s];
  end

  always_comb begin
    found = 1'b0;
    chosen = last_served;
    candidate = last_served;
    for (int step = 0; step < 4; step++) begin
      candidate = candidate + 2'd1;
      if (!found && can_take[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  // The page check is registered, so a new head waits one cycle for it. Entries are only
  // added by a pop, after which the next head is new again, so the registered check never
  // misses an entry; a freed entry is seen one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seen <= 1'b0;
      head_blocked <= 1'b1;
    end else begin
      head_seen <= head_valid && !pop;
      head_blocked <= head_in_flight;
    end
  end

  assign pop = head_valid && head_seen && !head_blocked && !host_req_valid && found;

  for (genvar s = 0; s < 4; s++) begin : g_dispatch
    assign dispatch[s] = pop && (chosen == 2'(s));
  end

  // pages in each slice: sent against frames whose last beat came back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'd3;
      for (int s = 0; s < 4; s++)
        pages[s] <= 2'd0;
    end else begin
      if (pop)
        last_served <= chosen;
      for (int s = 0; s < 4; s++)
        pages[s] <= pages[s] + {1'b0, dispatch[s]} - {1'b0, frame_back[s]};
    end
  end

  // the request's valid output takes the port reset, one edge ahead of the dispatcher's
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      host_req_valid <= 1'b0;
    else if (pop)
      host_req_valid <= 1'b1;
    else if (host_req_ready)
      host_req_valid <= 1'b0;
  end

  // request register
  pce_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    host_req_pfn <= head_pfn;
    host_req_slot <= chosen;
  end

endmodule
