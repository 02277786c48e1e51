Fixes status bit 4+a of a symbol abandoned by an RE above the legal rate in its last five cycles before fft_sym_start: each start's status is closed three cycles later, once the partitions' flags of the closing symbol have reached the readout.

--- a/rtl/ce_readout.v
+++ b/rtl/ce_readout.v
@@ -3,6 +3,8 @@
 // 3P, goes to the partitions, and any other gets an all-zero H word six
 // cycles later. hword_ready rises when all four partitions report the current
 // symbol done, and the status keeps the flags of the last symbol for the ring.
+// Each symbol start's status waits three cycles in a closing pipeline, until
+// the partitions' flags of the closing symbol have all reached the readout.
 module ce_readout (
   input          clk,
   input          rst_n,
@@ -59,6 +61,12 @@
   reg  [3:0]   last_error;
   reg          holds_settings;
   reg          changed_q;
+  reg  [3:1]   close_accept;
+  reg  [3:1]   close_skip;
+  reg  [3:1]   close_abandon;
+  reg  [3:1]   close_incomplete;
+  reg  [3:1]   close_dropped;
+  reg  [11:0]  close_error;
   wire         served;
   wire         index_clk;
   wire         word_clk;
@@ -79,6 +87,10 @@
   wire         dropped_next;
   wire [3:0]   error_next;
   wire         status_event;
+  wire         commit_accept;
+  wire         commit_skip;
+  wire         commit_abandon;
+  wire [3:0]   commit_error;
 
   // request registers
   assign served = hreq_valid && ready && hreq_index < pair_total;
@@ -212,10 +224,43 @@
   assign abandon = collecting && (sym_accept || sym_skip);
   assign run_error_next = sym_accept ? 4'd0 : run_error | dropped | ({4{observe}} & flagged);
 
-  assign skipped_next = sym_skip || (skipped && !sym_accept);
-  assign incomplete_next = abandon ? |missing : (ready || complete_now) ? 1'b0 : last_incomplete;
-  assign dropped_next = (abandon || ready || complete_now) ? |dropped : last_dropped;
-  assign error_next = abandon ? run_error | dropped | missing :
+  // closing pipeline
+  // A start reaches the readout as sym_accept in cycle 2 after fft_sym_start,
+  // but an event of the closing symbol reaches est_status up to cycle 4 and
+  // flags_q up to cycle 5, and the partitions blank bits 0 and 1 after that.
+  // The start's missing and dropped streams are taken in cycle 2, before the
+  // fan-out and the generator clear them, and its flags in cycle 5. Each
+  // start has its own stage, so a second start never closes the first one's
+  // symbol.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      close_accept <= 3'd0;
+      close_skip <= 3'd0;
+      close_abandon <= 3'd0;
+    end else begin
+      close_accept <= {close_accept[2:1], sym_accept};
+      close_skip <= {close_skip[2:1], sym_skip};
+      close_abandon <= {close_abandon[2:1], abandon};
+    end
+  end
+
+  always @(posedge clk) begin
+    close_incomplete <= {close_incomplete[2:1], |missing};
+    close_dropped <= {close_dropped[2:1], |dropped};
+    close_error <= {close_error[7:0], run_error | dropped | missing};
+  end
+
+  assign commit_accept = close_accept[3];
+  assign commit_skip = close_skip[3];
+  assign commit_abandon = close_abandon[3];
+  assign commit_error = commit_abandon ? close_error[11:8] : last_error;
+
+  // A start that closes a completed symbol keeps its status, with the flags
+  // of the symbol's last cycles added.
+  assign skipped_next = commit_skip || (skipped && !commit_accept);
+  assign incomplete_next = commit_abandon ? close_incomplete[3] : (ready || complete_now) ? 1'b0 : last_incomplete;
+  assign dropped_next = commit_abandon ? close_dropped[3] : (ready || complete_now) ? |dropped : last_dropped;
+  assign error_next = (commit_accept || commit_skip) ? commit_error | flagged :
                       (ready || complete_now) ? run_error_next : last_error;
 
   always @(posedge clk) begin
@@ -251,9 +296,9 @@
   end
 
   // Every symbol start and completion is sent, even when the status is unchanged.
-  // While hword_ready is high no start is pending, so the flags are compared
-  // without the start terms of error_next.
-  assign status_event = sym_accept || sym_skip || complete_now || settings_valid != holds_settings ||
+  // While hword_ready is high no start is in the closing pipeline, so the
+  // flags are compared without the start terms of error_next.
+  assign status_event = commit_accept || commit_skip || complete_now || settings_valid != holds_settings ||
                         (ready && ((run_error | dropped | flagged) != last_error || |dropped != last_dropped));
 
   always @(posedge clk) begin
