--- a/rtl/acq_core_bridge.sv
+++ b/rtl/acq_core_bridge.sv
@@ -166,9 +166,12 @@
   );
 
   // ACCUMULATOR READ WINDOW
-  // A request is taken once while win_req is high. A taken read runs to its
-  // word even if an AXI reset withdraws it, and the word goes back with the
-  // request's tag so that the slave can tell it from a later read's word.
+  // A request is taken once while win_req is high. A read that an AXI reset
+  // withdraws while it waits for the chain is dropped there, and one that
+  // the bank has taken runs to its word, which goes back with the request's
+  // tag. The bank answers 6 core cycles after the read leaves WIN_WAIT, and
+  // the slave raises no new request for 12 core cycles after an AXI reset
+  // withdraws one, so a withdrawn read's word never meets a later read.
   typedef enum logic [1:0] {
     WIN_IDLE,
     WIN_WAIT,
@@ -187,7 +190,7 @@
 
   assign take   = (state_q == WIN_IDLE) && win_req && !taken_q;
   assign refuse = take && (armed || running);
-  assign issue  = (state_q == WIN_WAIT) && !chain_busy;
+  assign issue  = (state_q == WIN_WAIT) && win_req && !chain_busy;
   assign answer = (state_q == WIN_BANK) && bank_win_valid;
 
   always_ff @(posedge clk) begin
@@ -201,7 +204,9 @@
           end
         end
         WIN_WAIT: begin
-          if (issue) begin
+          if (!win_req) begin
+            state_q <= WIN_IDLE;
+          end else if (issue) begin
             state_q <= WIN_BANK;
           end
         end
