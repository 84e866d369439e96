diff --git a/model/pce_model.py b/model/pce_model.py
index c75e375..231ff52 100644
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -71,14 +71,15 @@ def stream_word(group, lanes):
 # token formatter and packer
 
 class Formatter:
-    def __init__(self):
+    def __init__(self, stored_limit=STORED_LIMIT):
+        self.stored_limit = stored_limit
         self.tokens = bytearray()
         self.run = bytearray()
         self.limit_position = None
 
     def _write(self, token, position):
         self.tokens += token
-        if self.limit_position is None and len(self.tokens) >= STORED_LIMIT:
+        if self.limit_position is None and len(self.tokens) >= self.stored_limit:
             self.limit_position = position
 
     def _close_run(self, position):
@@ -121,7 +122,7 @@ class PageResult:
         return PAGE_BYTES if self.stored else len(self.tokens)
 
 
-def compress_detail(page, lanes=None):
+def compress_detail(page, lanes=None, stored_limit=STORED_LIMIT):
     page = bytes(page)
     if len(page) != PAGE_BYTES:
         raise ValueError(f"page is {len(page)} bytes, not {PAGE_BYTES}")
@@ -136,7 +137,7 @@ def compress_detail(page, lanes=None):
     # stream preload, words 0 to 7
     streamed = set(range(PRELOAD_WORDS))
 
-    formatter = Formatter()
+    formatter = Formatter(stored_limit)
     uncovered = 0
     open_match = None
     matches = 0
@@ -247,17 +248,17 @@ def compress_detail(page, lanes=None):
     assert uncovered == PAGE_BYTES
 
     tokens = formatter.finish()
-    stored = len(tokens) >= STORED_LIMIT
+    stored = len(tokens) >= stored_limit
     return PageResult(tokens, stored, lanes, groups, formatter.limit_position, matches, literals, lanes_denied)
 
 
-def compress_page(page, lanes=None):
-    result = compress_detail(page, lanes)
+def compress_page(page, lanes=None, stored_limit=STORED_LIMIT):
+    result = compress_detail(page, lanes, stored_limit)
     return result.tokens, result.stored
 
 
-def page_payload(page, lanes=None):
-    tokens, stored = compress_page(page, lanes)
+def page_payload(page, lanes=None, stored_limit=STORED_LIMIT):
+    tokens, stored = compress_page(page, lanes, stored_limit)
     return (bytes(page), True) if stored else (tokens, False)
 
 
@@ -299,8 +300,8 @@ def beat_value(beat):
     return int.from_bytes(beat, "little")
 
 
-def link_frame(descriptor, page, lanes=None):
-    payload, stored = page_payload(page, lanes)
+def link_frame(descriptor, page, lanes=None, stored_limit=STORED_LIMIT):
+    payload, stored = page_payload(page, lanes, stored_limit)
     header = (descriptor & (1 << 64) - 1) | len(payload) << 64 | int(stored) << 77
     beats = payload_beats(payload)
     crc = zlib.crc32(header.to_bytes(BEAT_BYTES, "little") + b"".join(beats))
@@ -316,18 +317,22 @@ def main(argv=None):
     parser = argparse.ArgumentParser(description="Compress raw 4 KB pages with the Rysy-PCE model.")
     parser.add_argument("--lanes", type=int, help="MATCH_LANES (default: rtl/pce_pkg.sv)")
     parser.add_argument("--hex", action="store_true", help="also print the token bytes")
+    parser.add_argument("--stored-limit", type=int, default=STORED_LIMIT,
+                        help="token bytes at which a page is sent stored, 0 to 4096 (default 4096)")
     parser.add_argument("files", nargs="+", type=pathlib.Path)
     args = parser.parse_args(argv)
     try:
         lanes = package_lanes() if args.lanes is None else check_lanes(args.lanes)
     except ValueError as error:
         parser.error(str(error))
+    if not 0 <= args.stored_limit <= PAGE_BYTES:
+        parser.error(f"stored limit {args.stored_limit} is outside 0 to {PAGE_BYTES}")
 
     for path in args.files:
         page = path.read_bytes()
         if len(page) != PAGE_BYTES:
             parser.error(f"{path} is {len(page)} bytes, not {PAGE_BYTES}")
-        result = compress_detail(page, lanes)
+        result = compress_detail(page, lanes, args.stored_limit)
         if decode(result.tokens) != page:
             print(f"{path}: decoded tokens differ from the page", file=sys.stderr)
             return 1
diff --git a/rtl/pce_byte_packer.sv b/rtl/pce_byte_packer.sv
index b4c8191..f490ec4 100644
--- a/rtl/pce_byte_packer.sv
+++ b/rtl/pce_byte_packer.sv
@@ -4,7 +4,7 @@
 // been written or once it holds the page's last byte; a full row therefore
 // waits for the next byte, which is how a page that ends on a row boundary
 // still gets its last flag. When the formatter flags that the page's tokens
-// reach 4,096 bytes, the packer drops the page and empties the ring.
+// reach the page's stored limit, the packer drops the page and empties the ring.
 module pce_byte_packer
   import pce_pkg::*;
 (
diff --git a/rtl/pce_page_control.sv b/rtl/pce_page_control.sv
index a2b486f..a0571a5 100644
--- a/rtl/pce_page_control.sv
+++ b/rtl/pce_page_control.sv
@@ -5,8 +5,10 @@
 // keeps a single page in the compressor at a time. When the packer reaches the
 // stored limit the finder is aborted, the page's buffer is held for the
 // replay, and groups still coming from the finder are dropped until the next
-// page starts.
-module pce_page_control (
+// page starts. Each page takes its own copy of the stored limit when it starts.
+module pce_page_control
+  import pce_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
 
@@ -26,6 +28,10 @@ module pce_page_control (
   output logic        start_buffer,
   output logic        finder_abort,
 
+  // stored limit
+  input  logic [12:0] stored_limit,
+  output logic [12:0] page_limit,
+
   // back end
   input  logic        limit,
   input  logic        page_done,
@@ -58,6 +64,7 @@ module pce_page_control (
   logic                dropping_q;
   logic                stored_q;
   logic                replay_go_q;
+  logic [12:0]         page_limit_q;
 
   assign start = start_q;
   assign start_buffer = page_q;
@@ -66,6 +73,7 @@ module pce_page_control (
   assign stored = stored_q;
   assign replay_go = replay_go_q;
   assign replay_buffer = release_q;
+  assign page_limit = page_limit_q;
 
   always_comb begin
     for (int b = 0; b < 2; b++)
@@ -75,9 +83,18 @@ module pce_page_control (
   // page sequence
   logic launch;
   logic last_out;
+  logic low_limit;
+  logic previous_leaving;
 
+  // A page whose limit the packer and formatter can hold without sending a row
+  // could reach it while the previous page is still leaving: a stored page's
+  // last beat would then clear the new page's stored flag, and the packer's
+  // drop would discard a compressed page's unsent rows. Such a page waits
+  // until the previous page's frame is done.
   always_comb begin
-    launch = ~start_q & ~busy_q & finder_idle & (state_q[compress_q] == FULL);
+    low_limit = stored_limit <= 13'(HELD_TOKEN_BYTES);
+    previous_leaving = (state_q[~compress_q] == COMPRESSING) | (state_q[~compress_q] == HELD);
+    launch = ~start_q & ~busy_q & finder_idle & (state_q[compress_q] == FULL) & ~(low_limit & previous_leaving);
     last_out = advance & out_valid & out_last;
   end
 
@@ -93,8 +110,11 @@ module pce_page_control (
       dropping_q <= 1'b0;
       stored_q <= 1'b0;
       replay_go_q <= 1'b0;
+      page_limit_q <= 13'(PAGE_BYTES);
     end else begin
       start_q <= launch;
+      if (launch)
+        page_limit_q <= stored_limit;
       abort_q <= limit & in_finder_q & ~last_out;
       if (launch) begin
         compress_q <= ~compress_q;
diff --git a/rtl/pce_pkg.sv b/rtl/pce_pkg.sv
index 6c7f4c7..2eec19d 100644
--- a/rtl/pce_pkg.sv
+++ b/rtl/pce_pkg.sv
@@ -15,6 +15,12 @@ package pce_pkg;
   localparam int unsigned MAX_MATCH = 2051;
   localparam int unsigned MAX_LITERAL_RUN = 16;
 
+  // Token bytes that the packer's ring takes with no row sent (64 bytes less
+  // room for one more group) plus the formatter's output register and the
+  // group being taken: a page limit at or below this can be reached while the
+  // frame port holds every row back.
+  localparam int unsigned HELD_TOKEN_BYTES = 44 + 20 + 20;
+
   // groups of a page
   localparam int unsigned PAGE_GROUPS = (PAGE_BYTES + MATCH_LANES - 1) / MATCH_LANES;
 
diff --git a/rtl/pce_slice.sv b/rtl/pce_slice.sv
index f8320b1..4ae8ec0 100644
--- a/rtl/pce_slice.sv
+++ b/rtl/pce_slice.sv
@@ -2,8 +2,9 @@
 // finder, and a back end of parser, token formatter and byte packer that sends
 // each page as one frame on the frame port. The compressor advances on one
 // enable, taken from the packer's registered room for the next group's bytes.
-// A page whose tokens reach 4,096 bytes is sent stored, replayed raw from its
-// buffer, while the next page may already compress into the packer.
+// A page whose tokens reach its stored limit (4,096 bytes after reset) is sent
+// stored, replayed raw from its buffer, while the next page may already
+// compress into the packer.
 module pce_slice
   import pce_pkg::*;
 (
@@ -91,6 +92,9 @@ module pce_slice
   logic          out_first;
   logic          out_last;
 
+  logic [12:0]   stored_limit;
+  logic [12:0]   page_limit;
+
   pce_page_control u_page (
     .clk                (clk),
     .rst_n              (rst_n),
@@ -106,6 +110,8 @@ module pce_slice
     .start              (start),
     .start_buffer       (start_buffer),
     .finder_abort       (finder_abort),
+    .stored_limit       (stored_limit),
+    .page_limit         (page_limit),
     .limit              (limit),
     .page_done          (page_done),
     .dropping           (dropping),
@@ -199,6 +205,7 @@ module pce_slice
     .scan_en    (scan_en),
     .advance    (advance),
     .flush      (dropping),
+    .page_limit (page_limit),
     .ev_valid   (ev_valid),
     .ev_end     (ev_end),
     .ev_match   (ev_match),
@@ -302,6 +309,7 @@ module pce_slice
     .reg_wdata     (reg_wdata),
     .reg_rdata     (reg_rdata),
     .reg_error     (reg_error),
+    .stored_limit  (stored_limit),
     .frame_done    (frame_done),
     .frame_stored  (frame_stored),
     .frame_bytes   (frame_bytes)
diff --git a/rtl/pce_slice_registers.sv b/rtl/pce_slice_registers.sv
index cb9c10c..59c3ce7 100644
--- a/rtl/pce_slice_registers.sv
+++ b/rtl/pce_slice_registers.sv
@@ -13,6 +13,9 @@ module pce_slice_registers
   output logic [31:0]  reg_rdata,
   output logic         reg_error,
 
+  // stored limit for the next page
+  output logic [12:0]  stored_limit,
+
   // frames leaving the slice
   input  logic         frame_done,
   input  logic         frame_stored,
@@ -25,6 +28,9 @@ module pce_slice_registers
   logic [31:0] stored_pages_q;
   logic [31:0] token_bytes_q;
   logic [31:0] scratch_q;
+  logic [12:0] stored_limit_q;
+
+  assign stored_limit = stored_limit_q;
 
   // counters
   always_ff @(posedge clk) begin
@@ -45,6 +51,7 @@ module pce_slice_registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scratch_q <= '0;
+      stored_limit_q <= 13'(PAGE_BYTES);
       reg_rdata <= '0;
       reg_error <= 1'b0;
     end else if (reg_valid) begin
@@ -63,6 +70,16 @@ module pce_slice_registers
             reg_rdata <= scratch_q;
           end
         end
+        // A limit above a page's size is refused, so a frame never exceeds it.
+        7'h05: begin
+          if (reg_write && reg_wdata <= 32'(PAGE_BYTES)) begin
+            reg_error <= 1'b0;
+            stored_limit_q <= 13'(reg_wdata);
+            reg_rdata <= reg_wdata;
+          end else begin
+            reg_rdata <= 32'(stored_limit_q);
+          end
+        end
         default: begin
           reg_error <= 1'b1;
           reg_rdata <= '0;
diff --git a/rtl/pce_token_formatter.sv b/rtl/pce_token_formatter.sv
index 6ad6f44..b309a7b 100644
--- a/rtl/pce_token_formatter.sv
+++ b/rtl/pce_token_formatter.sv
@@ -4,7 +4,7 @@
 // behind its header, and the match token follows it at a variable offset. A
 // run is written when it reaches 16 bytes, before a match token and at the end
 // of the page. The page's token bytes are counted here, so the packer gets the
-// stored limit as a registered flag.
+// page's stored limit as a registered flag.
 module pce_token_formatter
   import pce_pkg::*;
 #(
@@ -15,6 +15,7 @@ module pce_token_formatter
   input  logic                 scan_en,
   input  logic                 advance,
   input  logic                 flush,
+  input  logic [12:0]          page_limit,
 
   // event from the parser
   input  logic                 ev_valid,
@@ -134,6 +135,17 @@ module pce_token_formatter
 
   assign page_sum = 13'(page_count_q) + 13'(count);
 
+  // The limit is reached when this group's bytes cover the room left below it.
+  // The room comes from registers alone, so the late count meets only a
+  // five-bit compare, as it met only the adder's top carry before.
+  logic [13:0] limit_room;
+  logic        limit_reached;
+
+  always_comb begin
+    limit_room = {1'b0, page_limit} - {2'b0, page_count_q};
+    limit_reached = limit_room[13] | ((limit_room[12:5] == '0) & (count >= limit_room[4:0]));
+  end
+
   // output register
   logic take;
   logic out_clk;
@@ -161,7 +173,7 @@ module pce_token_formatter
     end else if (advance) begin
       out_valid <= ev_valid;
       out_end <= ev_end;
-      out_limit <= ev_valid & page_sum[12];
+      out_limit <= ev_valid & limit_reached;
       if (ev_valid)
         page_count_q <= ev_end ? 12'd0 : page_sum[11:0];
     end
