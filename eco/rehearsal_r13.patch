--- a/rtl/pce_fill_control.sv
+++ b/rtl/pce_fill_control.sv
@@ -40,6 +40,7 @@
   logic                   ready_q;
   logic                   buffer_q;
   logic [8:0]             word_q;
+  logic                   write_last;
 
   assign fill_ready = ready_q;
 
@@ -60,7 +61,7 @@
     skid_count_next = skid_count_q + 3'(push) - 3'(pull);
     claim = write_now & (word_q == '0);
     claim_buffer = buffer_q;
-    full = write_enable & (write_word == 9'(PAGE_WORDS - 1));
+    full = write_enable & write_last;
     full_buffer = write_buffer;
   end
 
@@ -112,6 +113,8 @@
   end
 
   // page buffer writes
+  // The page's last word is flagged as it is written, so that page control's
+  // buffer state takes the flag rather than a compare of the written address.
   logic write_clk;
 
   pce_clock_gate u_write_gate (
@@ -125,6 +128,7 @@
     write_buffer <= buffer_q;
     write_word <= word_q;
     write_data <= word_data;
+    write_last <= (word_q == 9'(PAGE_WORDS - 1));
   end
 
   always_ff @(posedge clk) begin
