--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -1,4 +1,4 @@
-"""Rysy-PCE reference model: slice compression, tokens and link frames."""
+"""Rysy-PCE reference model: slice compression, tokens, link frames and the top's slice choice."""
 
 import argparse
 import pathlib
@@ -313,6 +313,61 @@
     return frame
 
 
+# slice fencing and dispatch
+
+CONTROL_RESET = 0xF
+SLICE_PAGES = 2
+
+
+class SliceControl:
+    """Top register 0x06 slice_control with the dispatcher's page counts and round-robin.
+
+    Bits 3:0 enable the slices and bits 7:4 show which of them hold a page. The enables load
+    0xF only on a reset of both domains together, so a fence survives a reset of either alone.
+    """
+
+    def __init__(self):
+        self.enable = CONTROL_RESET
+        self.pages = [0] * SLOTS
+        self.last_served = SLOTS - 1
+
+    def reset(self, main=True, ring=True):
+        if main and ring:
+            self.enable = CONTROL_RESET
+        if main:
+            self.pages = [0] * SLOTS
+            self.last_served = SLOTS - 1
+
+    def write(self, data):
+        self.enable = data & 0xF
+        return data & 0xFFFFFFFF
+
+    def read(self):
+        busy = sum(1 << slot for slot in range(SLOTS) if self.pages[slot])
+        return busy << 4 | self.enable
+
+    def choose(self, free):
+        """The slot for the head descriptor, or None. free[s] says that slot s has an in-flight
+        entry and no open fetch; it must also be enabled and hold fewer than two pages."""
+        for step in range(1, SLOTS + 1):
+            slot = (self.last_served + step) % SLOTS
+            if free[slot] and self.enable >> slot & 1 and self.pages[slot] < SLICE_PAGES:
+                return slot
+        return None
+
+    def dispatch(self, free=(True,) * SLOTS):
+        slot = self.choose(free)
+        if slot is not None:
+            self.pages[slot] += 1
+            self.last_served = slot
+        return slot
+
+    def frame_back(self, slot):
+        if self.pages[slot] == 0:
+            raise ValueError(f"slot {slot} has no page whose frame could come back")
+        self.pages[slot] -= 1
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Compress raw 4 KB pages with the Rysy-PCE model.")
     parser.add_argument("--lanes", type=int, help="MATCH_LANES (default: rtl/pce_pkg.sv)")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -192,6 +192,42 @@
     check("zero page frame crc", known[-1][0] == expected_crc and len(known) == 4)
 
 
+# slice fencing
+
+def test_slice_control():
+    control = pce_model.SliceControl()
+    check("slice_control after reset", control.read() == 0x0F)
+    check("slice_control write echo", control.write(0xFFFFFF5A) == 0xFFFFFF5A and control.read() == 0x0A)
+    control.reset(main=True, ring=False)
+    check("enables kept through a main reset", control.read() == 0x0A)
+    control.reset(main=False, ring=True)
+    check("enables kept through a ring reset", control.read() == 0x0A)
+    control.reset()
+    check("enables back to 0xF on a full reset", control.read() == 0x0F)
+
+    control.write(0xB)
+    order = [control.dispatch() for _ in range(6)]
+    check("round-robin skips a fenced slice", order == [0, 1, 3, 0, 1, 3], order)
+    check("two pages a slice", control.dispatch() is None and control.read() == 0xBB, hex(control.read()))
+    control.frame_back(1)
+    check("busy follows pages", control.read() == 0xBB and control.dispatch() == 1)
+    for slot in (0, 1, 1, 3, 3, 0):
+        control.frame_back(slot)
+    check("busy clears with the last frame", control.read() == 0x0B, hex(control.read()))
+    order = [control.dispatch((True, False, True, True)) for _ in range(2)]
+    check("a slice that cannot take a page is passed", order == [3, 0], order)
+
+    control.reset()
+    control.write(0x0)
+    check("all fenced holds dispatch", control.dispatch() is None and control.read() == 0x00)
+    control.write(0x4)
+    order = [control.dispatch() for _ in range(3)]
+    check("one slice enabled again takes the queue in order", order == [2, 2, None], order)
+    control.write(0xF)
+    order = [control.dispatch() for _ in range(3)]
+    check("all enabled again", order == [3, 0, 1], order)
+
+
 # generated case files
 
 def read_hex(path):
@@ -234,7 +270,7 @@
 
 for test in (test_hash, test_stream_schedule, test_groups, test_formatter, test_decode, test_zero_page,
              test_round_trips, test_small_tokens_not_stored, test_incompressible, test_stored_limit, test_crc,
-             test_case_files):
+             test_slice_control, test_case_files):
     run(test)
 
 print(f"{passed} passed, {failed} failed")
--- a/rtl/pce_dispatch.sv
+++ b/rtl/pce_dispatch.sv
@@ -2,10 +2,11 @@
 // the head descriptor goes to the first that has a free page buffer, a free in-flight entry
 // and no open fetch. The fetch request is presented from the next cycle, so we dispatch only
 // while the request register is empty. A head whose page is still in flight waits, so that
-// two generations of one page leave in order.
+// two generations of one page leave in order. A slice whose enable is clear is skipped.
 module pce_dispatch (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,
   input  logic        scan_en,
   input  logic        head_valid,
   input  logic [39:0] head_pfn,
@@ -14,6 +15,8 @@
   input  logic [3:0]  fetch_open,
   input  logic [3:0]  table_full,
   input  logic [3:0]  frame_back,
+  input  logic [3:0]  slice_enable,
+  output logic [3:0]  busy,
   output logic [3:0]  dispatch,
   output logic        host_req_valid,
   input  logic        host_req_ready,
@@ -33,7 +36,8 @@
 
   // slice choice
   for (genvar s = 0; s < 4; s++) begin : g_can_take
-    assign can_take[s] = (pages[s] != 2'd2) && !table_full[s] && !fetch_open[s];
+    assign can_take[s] = (pages[s] != 2'd2) && !table_full[s] && !fetch_open[s] && slice_enable[s];
+    assign busy[s] = pages[s] != 2'd0;
   end
 
   always_comb begin
@@ -71,22 +75,27 @@
   // pages in each slice: sent against frames whose last beat came back
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      host_req_valid <= 1'b0;
       last_served <= 2'd3;
       for (int s = 0; s < 4; s++)
         pages[s] <= 2'd0;
     end else begin
       if (pop)
-        host_req_valid <= 1'b1;
-      else if (host_req_ready)
-        host_req_valid <= 1'b0;
-      if (pop)
         last_served <= chosen;
       for (int s = 0; s < 4; s++)
         pages[s] <= pages[s] + {1'b0, dispatch[s]} - {1'b0, frame_back[s]};
     end
   end
 
+  // the request's valid output takes the port reset, one edge ahead of the dispatcher's
+  always_ff @(posedge clk) begin
+    if (!port_rst_n)
+      host_req_valid <= 1'b0;
+    else if (pop)
+      host_req_valid <= 1'b1;
+    else if (host_req_ready)
+      host_req_valid <= 1'b0;
+  end
+
   // request register
   pce_clock_gate u_request_gate (
     .clk         (clk),
--- a/rtl/pce_dsc_queue.sv
+++ b/rtl/pce_dsc_queue.sv
@@ -6,6 +6,7 @@
 module pce_dsc_queue (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,
   input  logic        scan_en,
   input  logic        dsc_valid,
   output logic        dsc_ready,
@@ -48,14 +49,20 @@
     if (!rst_n) begin
       in_valid <= 1'b0;
       occupancy <= 9'd0;
-      dsc_ready <= 1'b0;
     end else begin
       in_valid <= accept;
       occupancy <= accept ? occupancy_up : occupancy_down;
-      dsc_ready <= pop || !((occupancy == 9'd256) || ((occupancy == 9'd255) && accept));
     end
   end
 
+  // the ready output takes the port reset, one edge ahead of the queue's
+  always_ff @(posedge clk) begin
+    if (!port_rst_n)
+      dsc_ready <= 1'b0;
+    else
+      dsc_ready <= pop || !((occupancy == 9'd256) || ((occupancy == 9'd255) && accept));
+  end
+
   always_ff @(posedge clk)
     in_data <= dsc_data;
 
--- a/rtl/pce_fill_router.sv
+++ b/rtl/pce_fill_router.sv
@@ -5,6 +5,7 @@
 module pce_fill_router (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             port_rst_n,
   input  logic             scan_en,
   input  logic             pgd_valid,
   input  logic [1:0]       pgd_slot,
@@ -65,7 +66,6 @@
         write_index <= 1'b0;
         read_index <= 1'b0;
         upper_half <= 1'b0;
-        ready_out <= 1'b0;
       end else begin
         open <= open_next;
         if (dispatch[s])
@@ -79,10 +79,17 @@
         if (present)
           upper_half <= !upper_half;
         count <= remaining + {1'b0, accept[s]};
-        ready_out <= !open_next || (accept[s] ? (remaining == 2'd0) : (remaining != 2'd2));
       end
     end
 
+    // the ready output takes the port reset, one edge ahead of the slot's
+    always_ff @(posedge clk) begin
+      if (!port_rst_n)
+        ready_out <= 1'b0;
+      else
+        ready_out <= !open_next || (accept[s] ? (remaining == 2'd0) : (remaining != 2'd2));
+    end
+
     // beat buffer
     for (genvar i = 0; i < 2; i++) begin : g_entry
       pce_clock_gate u_gate (
--- a/rtl/pce_link_arbiter.sv
+++ b/rtl/pce_link_arbiter.sv
@@ -7,6 +7,7 @@
 module pce_link_arbiter (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                port_rst_n,
   input  logic                scan_en,
   input  logic [3:0]          frame_available,
   input  logic [3:0]          frame_stored,
@@ -219,17 +220,22 @@
   // link register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      link_valid <= 1'b0;
       beat_new <= 1'b0;
       frame_sent <= 1'b0;
     end else begin
-      if (line_free)
-        link_valid <= load;
       beat_new <= load && !select_crc;
       frame_sent <= link_valid && link_ready && link_last;
     end
   end
 
+  // the valid output takes the port reset, one edge ahead of the arbiter's
+  always_ff @(posedge clk) begin
+    if (!port_rst_n)
+      link_valid <= 1'b0;
+    else if (line_free)
+      link_valid <= load;
+  end
+
   pce_clock_gate u_line_gate (
     .clk         (clk),
     .enable      (load),
--- a/rtl/pce_reset_sync.sv
+++ b/rtl/pce_reset_sync.sv
@@ -1,8 +1,15 @@
 // Reset synchronizer: two flops and one distribution register
+//
+// rst_n, the distribution register, holds the domain's logic in reset from the third rising
+// edge after the pin falls until the third after it rises. port_rst_n is the second flop,
+// one edge ahead: it resets the domain's valid and ready output registers, so that these are
+// low from the third edge after the pin falls and take their working value at the third edge
+// after it rises, the edges at which the logic behind them enters and leaves reset.
 module pce_reset_sync (
   input  logic clk,
   input  logic rst_async_n,
-  output logic rst_n
+  output logic rst_n,
+  output logic port_rst_n
 );
 
   logic meta;
@@ -15,4 +22,6 @@
     rst_n <= settled;
   end
 
+  assign port_rst_n = settled;
+
 endmodule
--- a/rtl/pce_return_queue.sv
+++ b/rtl/pce_return_queue.sv
@@ -2,6 +2,7 @@
 module pce_return_queue (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,
   input  logic        scan_en,
   input  logic        push,
   input  logic [63:0] push_descriptor,
@@ -27,16 +28,22 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ret_valid <= 1'b0;
       second_valid <= 1'b0;
       returned <= 1'b0;
     end else begin
       returned <= pop;
-      ret_valid <= (ret_valid && !pop) || second_valid || push;
       second_valid <= ret_valid && (second_valid ? (!pop || push) : (push && !pop));
     end
   end
 
+  // the valid output takes the port reset, one edge ahead of the queue's
+  always_ff @(posedge clk) begin
+    if (!port_rst_n)
+      ret_valid <= 1'b0;
+    else
+      ret_valid <= (ret_valid && !pop) || second_valid || push;
+  end
+
   pce_clock_gate u_first_gate (
     .clk         (clk),
     .enable      (first_load),
--- a/rtl/pce_ring_node.sv
+++ b/rtl/pce_ring_node.sv
@@ -3,7 +3,17 @@
 // request crosses to the main domain with a four-phase req/ack handshake, and the response
 // leaves from this node's output. While the main domain is in reset the node answers with
 // status 1 and drops the request.
-module pce_ring_node (
+//
+// With HOLD_ACKNOWLEDGE set (the top's node) an access that the main side has done is
+// answered with status 0 even if the main domain enters reset before the ring side sees the
+// acknowledge: the main side keeps the acknowledge through its reset until the request falls,
+// and the ring side looks at the acknowledge before the main domain's reset. The top's
+// slice_control keeps its value through a main reset, so its write must not be answered with
+// status 1. In a slice the main reset clears every register that the node writes, and the
+// parameter is clear there.
+module pce_ring_node #(
+  parameter bit HOLD_ACKNOWLEDGE = 1'b0
+) (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
   input  logic        ring_in_valid,
@@ -40,6 +50,8 @@
   logic        request;
   logic        acknowledge_sync;
   logic        main_active;
+  logic        answered;
+  logic        refused;
 
   logic        request_sync;
   logic        capture;
@@ -57,6 +69,10 @@
       flit_index <= (flit_index == 3'd5) ? 3'd0 : flit_index + 3'd1;
   end
 
+  // the main side has done the access, or the main domain is in reset and has not
+  assign answered = request && acknowledge_sync;
+  assign refused = !main_active && !(HOLD_ACKNOWLEDGE && answered);
+
   assign take = ring_in_valid && (flit_index == 3'd0) && !ring_in_data[7] &&
                 (ring_in_data[6:0] == 7'd0) && (state == RING_IDLE);
   assign forward = ring_in_valid && !take && (state != RING_COLLECT);
@@ -93,10 +109,10 @@
 
         RING_WAIT: begin
           response_index <= 3'd0;
-          if (!main_active) begin
+          if (refused) begin
             request <= 1'b0;
             state <= RING_RESPOND;
-          end else if (request && acknowledge_sync) begin
+          end else if (answered) begin
             request <= 1'b0;
             state <= RING_RESPOND;
           end else if (!request && !acknowledge_sync) begin
@@ -131,9 +147,9 @@
     end
 
     if (state == RING_WAIT) begin
-      if (!main_active) begin
+      if (refused) begin
         status <= pce_pkg::RING_IN_RESET;
-      end else if (request && acknowledge_sync) begin
+      end else if (answered) begin
         status <= main_error ? pce_pkg::RING_NO_REGISTER : pce_pkg::RING_DONE;
         if (!command[7])
           data <= main_rdata;
@@ -160,9 +176,11 @@
 
   // main side
 
+  // with HOLD_ACKNOWLEDGE the request's synchronizer has no reset, so that the acknowledge
+  // falls only when the request does
   pce_sync2 u_request_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (HOLD_ACKNOWLEDGE || rst_n),
     .d     (request),
     .q     (request_sync)
   );
@@ -171,17 +189,23 @@
     if (!rst_n) begin
       reg_valid <= 1'b0;
       capture <= 1'b0;
-      acknowledge <= 1'b0;
     end else begin
       reg_valid <= request_sync && !acknowledge && !reg_valid && !capture;
       capture <= reg_valid;
-      if (capture)
-        acknowledge <= 1'b1;
-      else if (!request_sync)
-        acknowledge <= 1'b0;
     end
   end
 
+  // the acknowledge rises at the edge that completes the access, with the main domain out of
+  // reset, and falls once the request has fallen
+  always_ff @(posedge clk) begin
+    if (!rst_n && !HOLD_ACKNOWLEDGE)
+      acknowledge <= 1'b0;
+    else if (capture && rst_n)
+      acknowledge <= 1'b1;
+    else if (!request_sync)
+      acknowledge <= 1'b0;
+  end
+
   always_ff @(posedge clk) begin
     if (capture) begin
       main_rdata <= reg_rdata;
--- a/rtl/pce_slice_port.sv
+++ b/rtl/pce_slice_port.sv
@@ -6,6 +6,7 @@
   input  logic         rst_n,
   input  logic         ring_clk,
   input  logic         ring_rst_n,
+  input  logic         ring_port_rst_n,
   input  logic         scan_en,
 
   // fill port, top side
@@ -92,13 +93,19 @@
 
   // register ring
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n) begin
+    if (!ring_rst_n)
       ring_in_valid <= 1'b0;
-      ring_down_valid <= 1'b0;
-    end else begin
+    else
       ring_in_valid <= ring_up_valid;
+  end
+
+  // the valid toward the next node, and from u_port3 the engine's ring_out_valid, takes the
+  // ring domain's port reset, one edge ahead of the ring's
+  always_ff @(posedge ring_clk) begin
+    if (!ring_port_rst_n)
+      ring_down_valid <= 1'b0;
+    else
       ring_down_valid <= ring_out_valid;
-    end
   end
 
   always_ff @(posedge ring_clk) begin
--- a/rtl/pce_top.sv
+++ b/rtl/pce_top.sv
@@ -40,22 +40,35 @@
   output logic [8:0]   scan_out
 );
 
-  // resets
+  // resets; each domain's valid and ready output registers take its port reset
   logic main_rst_n;
+  logic main_port_rst_n;
   logic ring_domain_rst_n;
+  logic ring_port_rst_n;
 
   pce_reset_sync u_main_reset_sync (
     .clk         (clk),
     .rst_async_n (rst_n),
-    .rst_n       (main_rst_n)
+    .rst_n       (main_rst_n),
+    .port_rst_n  (main_port_rst_n)
   );
 
   pce_reset_sync u_ring_reset_sync (
     .clk         (ring_clk),
     .rst_async_n (ring_rst_n),
-    .rst_n       (ring_domain_rst_n)
+    .rst_n       (ring_domain_rst_n),
+    .port_rst_n  (ring_port_rst_n)
   );
 
+  // the ring domain's reset, seen in the main domain through two clk flops
+  logic ring_reset_meta;
+  logic ring_in_reset_n;
+
+  always_ff @(posedge clk) begin
+    ring_reset_meta <= ring_domain_rst_n;
+    ring_in_reset_n <= ring_reset_meta;
+  end
+
   // descriptor queue and dispatch
   logic              dsc_ready;
   logic              head_valid;
@@ -67,10 +80,13 @@
   logic [3:0]        frame_back;
   logic              request_valid;
   logic [3:0]        holds_head;
+  logic [3:0]        slice_enable;
+  logic [3:0]        slice_busy;
 
   pce_dsc_queue u_dsc_queue (
     .clk        (clk),
     .rst_n      (main_rst_n),
+    .port_rst_n (main_port_rst_n),
     .scan_en    (scan_en),
     .dsc_valid  (host_dsc_valid),
     .dsc_ready  (dsc_ready),
@@ -83,6 +99,7 @@
   pce_dispatch u_dispatch (
     .clk            (clk),
     .rst_n          (main_rst_n),
+    .port_rst_n     (main_port_rst_n),
     .scan_en        (scan_en),
     .head_valid     (head_valid),
     .head_pfn       (head_data[39:0]),
@@ -91,6 +108,8 @@
     .fetch_open     (fetch_open),
     .table_full     (table_full),
     .frame_back     (frame_back),
+    .slice_enable   (slice_enable),
+    .busy           (slice_busy),
     .dispatch       (dispatch),
     .host_req_valid (request_valid),
     .host_req_ready (host_req_ready),
@@ -149,6 +168,7 @@
   pce_fill_router u_fill_router (
     .clk        (clk),
     .rst_n      (main_rst_n),
+    .port_rst_n (main_port_rst_n),
     .scan_en    (scan_en),
     .pgd_valid  (host_pgd_valid),
     .pgd_slot   (host_pgd_slot),
@@ -221,6 +241,7 @@
   pce_link_arbiter u_link_arbiter (
     .clk               (clk),
     .rst_n             (main_rst_n),
+    .port_rst_n        (main_port_rst_n),
     .scan_en           (scan_en),
     .frame_available   (frame_available),
     .frame_stored      (frame_stored),
@@ -249,6 +270,7 @@
   pce_return_queue u_return_queue (
     .clk             (clk),
     .rst_n           (main_rst_n),
+    .port_rst_n      (main_port_rst_n),
     .scan_en         (scan_en),
     .push            (return_push),
     .push_descriptor (return_descriptor),
@@ -283,10 +305,13 @@
     .frame_sent   (frame_sent),
     .page_dropped (page_returned),
     .stray_beat   (stray_beat),
-    .last_error   (last_error)
+    .last_error   (last_error),
+    .ring_in_reset_n (ring_in_reset_n),
+    .slice_busy   (slice_busy),
+    .slice_enable (slice_enable)
   );
 
-  pce_ring_node u_ring_node (
+  pce_ring_node #(.HOLD_ACKNOWLEDGE(1'b1)) u_ring_node (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_domain_rst_n),
     .ring_in_valid  (ring_valid[1]),
@@ -332,6 +357,7 @@
     .rst_n            (main_rst_n),
     .ring_clk         (ring_clk),
     .ring_rst_n       (ring_domain_rst_n),
+    .ring_port_rst_n  (ring_port_rst_n),
     .scan_en          (scan_en),
     .word_load        (word_load[0]),
     .word_next        (word_next[0]),
@@ -368,6 +394,7 @@
     .rst_n            (main_rst_n),
     .ring_clk         (ring_clk),
     .ring_rst_n       (ring_domain_rst_n),
+    .ring_port_rst_n  (ring_port_rst_n),
     .scan_en          (scan_en),
     .word_load        (word_load[1]),
     .word_next        (word_next[1]),
@@ -404,6 +431,7 @@
     .rst_n            (main_rst_n),
     .ring_clk         (ring_clk),
     .ring_rst_n       (ring_domain_rst_n),
+    .ring_port_rst_n  (ring_port_rst_n),
     .scan_en          (scan_en),
     .word_load        (word_load[2]),
     .word_next        (word_next[2]),
@@ -440,6 +468,7 @@
     .rst_n            (main_rst_n),
     .ring_clk         (ring_clk),
     .ring_rst_n       (ring_domain_rst_n),
+    .ring_port_rst_n  (ring_port_rst_n),
     .scan_en          (scan_en),
     .word_load        (word_load[3]),
     .word_next        (word_next[3]),
--- a/rtl/pce_top_regs.sv
+++ b/rtl/pce_top_regs.sv
@@ -11,7 +11,10 @@
   input  logic        frame_sent,
   input  logic        page_dropped,
   input  logic        stray_beat,
-  input  logic        last_error
+  input  logic        last_error,
+  input  logic        ring_in_reset_n,
+  input  logic [3:0]  slice_busy,
+  output logic [3:0]  slice_enable
 );
 
   localparam logic [31:0] TOP_ID = {pce_pkg::ID_PREFIX, pce_pkg::ID_KIND_TOP,
@@ -48,12 +51,51 @@
       scratch <= 32'd0;
       reg_error <= 1'b0;
     end else if (reg_valid) begin
-      reg_error <= (reg_addr > 7'h05) || (reg_write && (reg_addr != 7'h04));
+      reg_error <= (reg_addr > 7'h06) || (reg_write && (reg_addr != 7'h04) && (reg_addr != 7'h06));
       if (reg_write && (reg_addr == 7'h04))
         scratch <= reg_wdata;
     end
   end
 
+  // slice_control: the enables load 0xF only when both domains have been in reset together
+  // for 32 clk cycles in a row, and keep their value through a reset of either alone;
+  // ring_in_reset_n is the ring domain's reset seen through two clk flops
+  //
+  // ring_in_reset_n stays low for up to three ring_clk and two clk cycles after the ring's pin
+  // rises, so a main reset that starts just after a ring reset is seen together with it for
+  // at most about 17 clk cycles, while both pins low for the minimum reset length are seen
+  // together for more than 60. both_in_reset shifts in a one for each such cycle and is
+  // cleared by any other; a shift register, unlike a counter, holds no unknown value once it
+  // has taken 32 ones.
+  logic [31:0] both_in_reset;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n && !ring_in_reset_n)
+      both_in_reset <= {both_in_reset[30:0], 1'b1};
+    else
+      both_in_reset <= 32'd0;
+  end
+
+  // A write is applied the cycle after the access, so that the ring's command and data reach
+  // the enables through few gates. The ring side holds the write data until the acknowledge,
+  // which comes later still.
+  logic slice_write;
+  logic access_done;
+
+  always_ff @(posedge clk) begin
+    access_done <= reg_valid;
+    if (reg_valid)
+      slice_write <= reg_write && (reg_addr == 7'h06);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      if (both_in_reset[31])
+        slice_enable <= 4'hF;
+    end else if (slice_write && access_done)
+      slice_enable <= reg_wdata[3:0];
+  end
+
   always_ff @(posedge clk) begin
     if (reg_valid) begin
       case (reg_addr)
@@ -63,6 +105,7 @@
         7'h03:   reg_rdata <= stray_beats;
         7'h04:   reg_rdata <= scratch;
         7'h05:   reg_rdata <= last_errors;
+        7'h06:   reg_rdata <= {24'd0, slice_busy, slice_enable};
         default: reg_rdata <= 32'd0;
       endcase
     end
--- a/tb/pce_tb.sv
+++ b/tb/pce_tb.sv
@@ -29,6 +29,9 @@
   localparam int FLOW_LIMIT = 1000;
   localparam int LIMIT_ENTRIES = 64;
 
+  // slice fencing
+  localparam int CONTROL_ADDRESS = 6;
+
   // engine ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -570,6 +573,7 @@
   longint desc_h_cycle [MAX_DESCRIPTORS];
   int desc_slot [MAX_DESCRIPTORS];
   int desc_last_fault [MAX_DESCRIPTORS];
+  longint desc_back_by [MAX_DESCRIPTORS];
   int desc_snoop_beat [MAX_DESCRIPTORS];
   logic [15:0] desc_snoop_gen [MAX_DESCRIPTORS];
   int desc_count = 0;
@@ -614,6 +618,7 @@
     desc_h_cycle[seq] = -1;
     desc_slot[seq] = -1;
     desc_last_fault[seq] = 0;
+    desc_back_by[seq] = -1;
     desc_snoop_beat[seq] = -1;
     desc_snoop_gen[seq] = '0;
     seq_of[desc_value[seq]] = seq;
@@ -695,6 +700,13 @@
   longint dirty_cycle [$];
   longint dsc_ready_low_run = 0;
 
+  // slice_control as last written, or 0xF after a reset of both domains, with the bits that a write under way may
+  // change; the slot of the last fetch request, from which the round-robin starts
+  logic [3:0] enable_bits = 4'hF;
+  logic [3:0] enable_moving = 4'h0;
+  int last_slot = SLOTS - 1;
+  int busy_known [2] = '{0, 0};
+
   // counts since the last main reset
   longint accepted_total = 0;
   longint presented_total = 0;
@@ -749,8 +761,11 @@
   end
 
   function automatic void reset_models();
-    for (int seq = 0; seq < desc_count; seq++)
+    for (int seq = 0; seq < desc_count; seq++) begin
       if (desc_accepted[seq] && !desc_finished[seq]) desc_lost[seq] = 1'b1;
+      if (desc_presented[seq] && (desc_back_by[seq] < 0 || desc_back_by[seq] > cycle + 8)) desc_back_by[seq] = cycle + 8;
+    end
+    last_slot = SLOTS - 1;
     req_order.delete();
     req_waiting = 1'b0;
     for (int s = 0; s < SLOTS; s++) begin
@@ -925,6 +940,7 @@
     end
     if (on_link) frames_total++;
     else dropped_total++;
+    if (!on_link) desc_back_by[seq] = cycle + RETURN_BACK_LIMIT;
     end_cycle_log.push_back(cycle);
     end_beats_log.push_back(beats_total);
     end_seq_log.push_back(seq);
@@ -1017,6 +1033,48 @@
     if (desc_snoop_gen[seq] != desc_gen(seq)) dirty_target[slot][entry] = seq;
   endfunction
 
+  // A page counts in its slice's busy bit and page count from its fetch request until its frame's last beat is back
+  // from the slice, which is after its own last beat and, at the latest, by its CRC beat on the link. A returned
+  // stored page may still be leaving the slice for a while after its descriptor is shown.
+  localparam int RETURN_BACK_LIMIT = 600;
+
+  function automatic bit page_surely_back(int seq, longint at);
+    return desc_back_by[seq] >= 0 && desc_back_by[seq] + 2 < at;
+  endfunction
+
+  // A slot that certainly can take a page at this cycle: enabled, with no fetch open or just closed, fewer than two
+  // pages and a free in-flight entry. An entry is freed by the grant, a few cycles before the header.
+  function automatic bit surely_free(int slot, longint at);
+    int pages;
+    int entries;
+    if (!enable_bits[slot] || enable_moving[slot]) return 1'b0;
+    if (open_seq[slot] != -1 || at - slot_closed[slot] < 4) return 1'b0;
+    if (req_waiting && int'(req_waiting_slot) == slot) return 1'b0;
+    pages = 0;
+    entries = 0;
+    for (int seq = 0; seq < desc_count; seq++) begin
+      if (desc_slot[seq] != slot || !desc_presented[seq]) continue;
+      if (!page_surely_back(seq, at)) pages++;
+      if (!(desc_lost[seq] && page_surely_back(seq, at)) && !(desc_ended[seq] && desc_h_cycle[seq] + 3 < at)) entries++;
+    end
+    return pages < 2 && entries < 4;
+  endfunction
+
+  // The dispatcher looks at the slots from the one after the last served; none before the chosen one may certainly
+  // take the page, and the chosen one must be enabled.
+  function automatic void check_choice(int slot);
+    for (int step = 1; step < SLOTS; step++) begin
+      int other;
+      other = (last_slot + step) % SLOTS;
+      if (other == slot) break;
+      if (surely_free(other, cycle - 1))
+        fail($sformatf("fetch request for slot %0d after slot %0d, but slot %0d comes first and can take the page", slot,
+                       last_slot, other));
+    end
+    if (!enable_bits[slot] && !enable_moving[slot])
+      fail($sformatf("fetch request for slot %0d, which slice_control %h has disabled", slot, enable_bits));
+  endfunction
+
   function automatic void observe_request();
     if (host_req_valid === 1'b1) begin
       if (req_waiting) begin
@@ -1029,6 +1087,8 @@
         slot = int'(host_req_slot);
         req_waiting_pfn = host_req_pfn;
         req_waiting_slot = host_req_slot;
+        check_choice(slot);
+        last_slot = slot;
         if (req_order.size() == 0) begin
           fail($sformatf("fetch request for %h with no descriptor queued", host_req_pfn));
           seq = -1;
@@ -1200,6 +1260,7 @@
         end
       end
       if (!desc_lost[frame_seq]) finish_descriptor(frame_seq);
+      if (desc_back_by[frame_seq] < 0) desc_back_by[frame_seq] = cycle;
     end
   endfunction
 
@@ -1610,6 +1671,53 @@
     limit_to[slot].push_back(cycle);
   endtask
 
+  // slice_control: the enables take the write's bits 3:0 at some cycle before its response
+  task automatic control_write(input logic [31:0] data);
+    enable_moving = enable_bits ^ data[3:0];
+    ring_write(TOP_NODE, CONTROL_ADDRESS, data);
+    enable_bits = data[3:0];
+    enable_moving = 4'h0;
+  endtask
+
+  // Each busy bit is checked where the bench's pages make it certain over the whole access, which samples it at
+  // some cycle in between.
+  task automatic control_read(output logic [3:0] busy);
+    logic [31:0] value;
+    longint begun;
+    begun = cycle;
+    ring_expect(TOP_NODE, 1'b0, CONTROL_ADDRESS, '0, 0, 1'b0, '0, value);
+    busy = value[7:4];
+    if (value[31:8] !== '0) fail($sformatf("slice_control reads %08h, bits 31:8 not 0", value));
+    if ((value[3:0] & ~enable_moving) !== (enable_bits & ~enable_moving))
+      fail($sformatf("slice_control reads enable %h, expected %h", value[3:0], enable_bits));
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      bit held;
+      bit empty;
+      held = 1'b0;
+      empty = 1'b1;
+      for (int seq = 0; seq < desc_count; seq++) begin
+        if (desc_slot[seq] != slot || !desc_presented[seq] || desc_p_cycle[seq] > cycle) continue;
+        if (desc_p_cycle[seq] <= begun && !desc_lost[seq] && (!desc_filled[seq] || desc_fill_cycle[seq] >= cycle)) held = 1'b1;
+        if (!page_surely_back(seq, begun)) empty = 1'b0;
+      end
+      if (held && value[4 + slot] !== 1'b1)
+        fail($sformatf("slice_control reads busy %b, but slot %0d holds a page throughout the read", value[7:4], slot));
+      if (empty && value[4 + slot] !== 1'b0)
+        fail($sformatf("slice_control reads busy %b, but slot %0d holds no page throughout the read", value[7:4], slot));
+      if (held) busy_known[1]++;
+      if (empty) busy_known[0]++;
+    end
+  endtask
+
+  task automatic control_expect(input logic [3:0] enable, input logic [3:0] busy_expected, input string what,
+                                input bit check_busy = 1'b1);
+    logic [3:0] busy;
+    control_read(busy);
+    if (enable_bits !== enable || (check_busy && busy !== busy_expected))
+      fail($sformatf("%s: slice_control gives enable %h busy %b, expected enable %h busy %b", what, enable_bits, busy,
+                     enable, busy_expected));
+  endtask
+
   // writes above a page's size, some of whose low 13 bits alone would pass
   logic [31:0] refused_limits [6] = '{32'd4097, 32'h0000_1FFF, 32'h0000_2000, 32'h0001_1000, 32'h8000_0000, 32'hFFFF_FFFF};
 
@@ -1682,6 +1790,10 @@
     #(length);
     if (main) rst_n = 1'b1;
     if (ring) ring_rst_n = 1'b1;
+    if (main && ring) begin
+      enable_bits = 4'hF;
+      enable_moving = 4'h0;
+    end
   endtask
 
   task automatic settle_after_reset();
@@ -1918,6 +2030,51 @@
     check_counters();
   endtask
 
+  // u_slice0 fenced through a main reset alone and a ring reset alone, each in mid-traffic with descriptors
+  // waiting, so that the dispatcher has a page to place from the first cycle after; a reset of both brings back 0xF.
+  task automatic run_fence_reset();
+    int first;
+    int dispatched;
+    longint beats;
+    longint begun;
+    random_rate();
+    data_latency_max = 4;
+    snoop_pct = 1;
+    control_write(32'h0000_000E);
+    for (int k = 0; k < 12; k++) void'(send(k % page_count, 0));
+    beats = beats_total;
+    while (beats_total < beats + 600) step();
+    main_reset_with_waiting_descriptors(8);
+    first = desc_count - 8;
+    if (desc_slot[first] != 1)
+      fail($sformatf("the first page after a main reset alone went to slot %0d, not 1, with u_slice0 fenced", desc_slot[first]));
+    control_expect(4'hE, 4'h0, "after a main reset alone", 1'b0);
+
+    for (int k = 0; k < 12; k++) void'(send(k % page_count, 0));
+    beats = beats_total;
+    while (beats_total < beats + 600) step();
+    begun = cycle;
+    pulse_reset(1'b0, 1'b1, min_reset_ns());
+    step(300);
+    dispatched = 0;
+    for (int seq = 0; seq < desc_count; seq++) if (desc_presented[seq] && desc_p_cycle[seq] > begun) dispatched++;
+    if (dispatched < 2) fail($sformatf("only %0d pages were dispatched during and just after the ring reset", dispatched));
+    control_expect(4'hE, 4'h0, "after a ring reset alone", 1'b0);
+    wait_drain(60000, "fence reset");
+    check_counters();
+
+    pulse_reset(1'b1, 1'b1, min_reset_ns());
+    scratch_reset();
+    settle_after_reset();
+    control_expect(4'hF, 4'h0, "after a reset of both domains");
+    first = send(0, 0);
+    for (int k = 1; k < SLOTS; k++) void'(send(k % page_count, 0));
+    wait_drain(20000, "fence reset");
+    if (desc_slot[first] != 0) fail($sformatf("the first page after a reset of both domains went to slot %0d, not 0", desc_slot[first]));
+    check_scratch_all();
+    check_counters();
+  endtask
+
   int ring_lost = 0;
 
   task automatic ring_traffic();
@@ -2592,6 +2749,169 @@
     end
   endtask
 
+  // One slice fenced while pages flow: no request reaches it after the write's response, its page counter stops
+  // once its pages are out, and every page still leaves once. The other three slices then give the fenced
+  // throughput over seven rounds of theirs, from the first round after the fenced slice is empty. Shorter windows
+  // of these pages vary by up to 1% with the kinds that fall in them.
+  localparam int FENCED_SLOT = 2;
+  localparam int FENCE_PAGES = 42;
+  localparam int FENCE_WINDOW = 21;
+
+  task automatic run_fence_flow();
+    logic [3:0] busy;
+    int first;
+    int ends;
+    int base;
+    longint fenced_pages;
+    longint written;
+    longint mbps;
+    full_rate();
+    wait_drain(20000, "fence flow");
+    first = desc_count;
+    ends = end_cycle_log.size();
+    for (int k = 0; k < FENCE_PAGES; k++) void'(send(k % page_count, 0));
+    while (end_cycle_log.size() < ends + SLOTS) step();
+    control_write(32'hF & ~(32'h1 << FENCED_SLOT));
+    written = cycle;
+    busy = 4'hF;
+    while (busy[FENCED_SLOT]) control_read(busy);
+    step(20);
+    fenced_pages = slice_pages[FENCED_SLOT];
+    ring_read(slot_node(FENCED_SLOT), 1, 32'(fenced_pages));
+    base = end_cycle_log.size();
+    wait_drain(60000, "fence flow");
+    mbps = rate_of(base + SLOTS - 1, base + SLOTS - 1 + FENCE_WINDOW);
+    $display("FIGURE fenced_mbps %0d", mbps);
+    ring_read(slot_node(FENCED_SLOT), 1, 32'(fenced_pages));
+    if (slice_pages[FENCED_SLOT] != fenced_pages)
+      fail($sformatf("slice %0d ended %0d pages after it was fenced and empty", FENCED_SLOT, slice_pages[FENCED_SLOT] - fenced_pages));
+    for (int seq = first; seq < desc_count; seq++)
+      if (desc_slot[seq] == FENCED_SLOT && desc_p_cycle[seq] > written)
+        fail($sformatf("page %016h went to fenced slot %0d after the write's response", desc_value[seq], FENCED_SLOT));
+    check_counters();
+    control_write(32'h0000_000F);
+  endtask
+
+  // A slice fenced while its page is in flight: the frame still leaves, and busy stays set until the frame's last
+  // beat is back, which for a stored page is after its header has gone out.
+  task automatic run_fence_in_flight();
+    logic [3:0] busy;
+    int seq;
+    int slot;
+    int reads_set;
+    longint ended;
+    full_rate();
+    wait_drain(20000, "fence in flight");
+    seq = send(0, cycle + 2);
+    while (!desc_presented[seq]) step();
+    slot = desc_slot[seq];
+    control_write(32'hF & ~(32'h1 << slot));
+    if (desc_ended[seq]) fail_now("the page in flight ended before the write that fences its slice");
+    for (int k = 1; k <= SLOTS; k++) void'(send(k % page_count, 0));
+    reads_set = 0;
+    busy = 4'hF;
+    while (busy[slot]) begin
+      control_read(busy);
+      if (busy[slot]) reads_set++;
+    end
+    ended = cycle;
+    if (reads_set == 0) fail($sformatf("busy of slot %0d never read set while its page was in flight", slot));
+    if (page_stored(desc_page[seq]) && (!desc_ended[seq] || desc_h_cycle[seq] >= ended))
+      fail($sformatf("busy of slot %0d cleared before its stored frame's header", slot));
+    wait_ended(seq, 5000, "fence in flight");
+    if (!desc_on_link[seq]) fail($sformatf("page %016h in flight in fenced slot %0d did not leave on the link", desc_value[seq], slot));
+    wait_drain(20000, "fence in flight");
+    control_write(32'h0000_000F);
+    check_counters();
+  endtask
+
+  // All four slices fenced while descriptors arrive: nothing is dispatched, the queue fills and host_dsc_ready
+  // falls. One slice is enabled again, so the first frames must leave in descriptor order, then all four, and a
+  // main reset in mid-traffic ends the case, as draining the queue would take too long.
+  localparam int REOPEN_SLOT = 2;
+
+  task automatic run_fence_all();
+    int first;
+    int waited;
+    int log_base;
+    longint queued;
+    bit everywhere;
+    full_rate();
+    wait_drain(20000, "fence all");
+    control_write(32'h0000_0000);
+    first = desc_count;
+    for (int k = 0; k < QUEUE_DEPTH + 8; k++) void'(send(k % page_count, 0));
+    waited = 0;
+    while (dsc_ready_low_run < 100) begin
+      if (waited > 20000) fail_now($sformatf("host_dsc_ready never fell with every slice fenced; %0d descriptors taken", accepted_total));
+      step();
+      waited++;
+    end
+    queued = accepted_total - presented_total;
+    $display("every slice fenced: queue full with %0d taken, %0d fetched", accepted_total, presented_total);
+    if (queued != QUEUE_DEPTH || desc_presented[first])
+      fail($sformatf("host_dsc_ready fell with %0d descriptors queued, the first fetched %0d", queued, desc_presented[first]));
+    control_expect(4'h0, 4'h0, "with every slice fenced");
+
+    log_base = end_seq_log.size();
+    control_write(32'h1 << REOPEN_SLOT);
+    for (int k = 0; k < SLOTS; k++) begin
+      wait_ended(first + k, 20000, "fence all");
+      if (end_seq_log.size() <= log_base + k || end_seq_log[log_base + k] != first + k)
+        fail($sformatf("frame %0d after slot %0d was enabled again is not that of descriptor %016h", k, REOPEN_SLOT,
+                       desc_value[first + k]));
+      if (desc_slot[first + k] != REOPEN_SLOT)
+        fail($sformatf("page %016h went to slot %0d with slot %0d alone enabled", desc_value[first + k], desc_slot[first + k], REOPEN_SLOT));
+    end
+    control_write(32'h0000_000F);
+    waited = 0;
+    everywhere = 1'b0;
+    while (!everywhere || dsc_queue.size() > 0 || dsc_showing) begin
+      if (waited > 40000) fail_now("the queue did not take the rest once every slice was enabled again");
+      everywhere = 1'b1;
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        bit found;
+        found = 1'b0;
+        for (int seq = first + SLOTS; seq < desc_count; seq++) if (desc_presented[seq] && desc_slot[seq] == slot) found = 1'b1;
+        if (!found) everywhere = 1'b0;
+      end
+      step();
+      waited++;
+    end
+    pulse_reset(1'b1, 1'b0, min_reset_ns());
+    scratch_reset();
+    settle_after_reset();
+    control_expect(4'hF, 4'h0, "after a main reset with the queue full");
+    for (int k = 0; k < SLOTS; k++) void'(send(k % page_count, 0));
+    wait_drain(20000, "fence all");
+    check_counters();
+  endtask
+
+  // A page re-dirtied in a fenced slice: its descriptor comes back on host_ret and the slice empties.
+  task automatic run_fence_dirty();
+    logic [3:0] busy;
+    int seq;
+    int slot;
+    full_rate();
+    wait_drain(20000, "fence dirty");
+    seq = send(0, cycle + 2);
+    desc_snoop_beat[seq] = 200;
+    desc_snoop_gen[seq] = desc_gen(seq) ^ 16'h0200;
+    while (!desc_presented[seq]) step();
+    slot = desc_slot[seq];
+    data_held[slot] = 1'b1;
+    control_write(32'hF & ~(32'h1 << slot));
+    data_held[slot] = 1'b0;
+    for (int k = 1; k < SLOTS; k++) void'(send(k % page_count, 0));
+    wait_ended(seq, 10000, "fence dirty");
+    if (desc_on_link[seq]) fail($sformatf("page %016h, dirty in fenced slot %0d, left on the link", desc_value[seq], slot));
+    busy = 4'hF;
+    while (busy[slot]) control_read(busy);
+    wait_drain(20000, "fence dirty");
+    control_write(32'h0000_000F);
+    check_counters();
+  endtask
+
   task automatic run_ring();
     logic [31:0] value;
     int slice_read_only [4];
@@ -2605,6 +2925,7 @@
     unknown = '{7, 127};
     check_ids();
     check_scratch_all();
+    run_control_readback();
     for (int node = 0; node < NODES; node++) begin
       scratch_value[node] = 32'hC0DE_0000 | 32'(node * 17) | 32'(draw(rng_ring) & 32'hFF00_0000);
       ring_write(node, 4, scratch_value[node]);
@@ -2617,7 +2938,7 @@
         ring_expect(node, 1'b0, unknown[k], '0, 2, 1'b0, '0, value);
         ring_expect(node, 1'b1, unknown[k], 32'h0F0F_0F0F, 2, 1'b0, '0, value);
       end
-      ring_expect(node, 1'b0, UNLISTED_ADDRESS, '0, 2, 1'b0, '0, value);
+      if (node != TOP_NODE) ring_expect(node, 1'b0, UNLISTED_ADDRESS, '0, 2, 1'b0, '0, value);
     end
     check_ids();
     check_scratch_all();
@@ -2675,6 +2996,28 @@
     check_ids();
     check_scratch_all();
     check_counters();
+    control_expect(4'hF, 4'h0, "after a main reset");
+  endtask
+
+  // slice_control after the reset of both domains that starts the run, a write with every bit set above the
+  // enables, and busy while pages flow
+  task automatic run_control_readback();
+    logic [3:0] busy;
+    logic [3:0] seen;
+    control_expect(4'hF, 4'h0, "after a full reset");
+    control_write(32'hFFFF_FF5A);
+    control_expect(4'hA, 4'h0, "after a write of FFFFFF5A");
+    control_write(32'h0000_000F);
+    full_rate();
+    for (int k = 0; k < 6; k++) void'(send(k % page_count, 0));
+    seen = 4'h0;
+    while (!engine_idle()) begin
+      control_read(busy);
+      seen |= busy;
+    end
+    control_expect(4'hF, 4'h0, "with the engine idle");
+    $display("slice_control: busy seen %b, %0d busy bits checked set and %0d clear", seen, busy_known[1], busy_known[0]);
+    if (seen != 4'hF || busy_known[1] == 0) fail($sformatf("busy seen %b while pages flowed", seen));
   endtask
 
   // Late-match pages are stored while matches close just after the limit, and each is followed in its slice by a
@@ -3404,14 +3747,27 @@
 
     case (test_name)
       "workload": run_workload();
-      "stored": run_stored();
-      "r1": run_r1();
-      "reset": run_reset();
+      "stored": begin
+        run_stored();
+        run_fence_in_flight();
+      end
+      "r1": begin
+        run_r1();
+        run_fence_flow();
+      end
+      "reset": begin
+        run_reset();
+        run_fence_reset();
+      end
       "min_reset": run_min_reset();
       "stalls": run_stalls();
-      "snoop": run_snoop();
+      "snoop": begin
+        run_snoop();
+        run_fence_dirty();
+      end
       "queue_full": begin
         run_queue_full();
+        run_fence_all();
         run_limit_zero();
         run_limit_behind();
       end
