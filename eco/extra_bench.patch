Tests the status that a symbol start leaves, with a last RE above the legal rate from six cycles before the start to one after (+test=arrival) and with a second start 1 to 20 cycles after one that abandons a symbol (+test=second_start), against the words of the status model.

--- a/tb/kootenay_ce_extra_tb.sv
+++ b/tb/kootenay_ce_extra_tb.sv
@@ -1,4 +1,4 @@
-// Extra testbench of Kootenay-CE: rows of 273-PRB symbols, abandoned symbols and cuts in mid-RE
+// Extra testbench of Kootenay-CE: rows of 273-PRB symbols, abandoned symbols, cuts in mid-RE and the status of starts close together
 module kootenay_ce_extra_tb;
 
   // bench constants
@@ -11,10 +11,14 @@
   localparam int RING_LATENCY = 2;
   localparam int MAX_SKEW = 24;
   localparam int TAIL_LIMIT = 1000;
-  localparam int SYM_MAX = 8;
-  localparam int RE_WORDS = SYM_MAX * 3276;
-  localparam int H_WORDS = SYM_MAX * 819;
+  localparam int SYM_MAX = 20;
+  localparam int RE_WORDS = 8 * 3276;
+  localparam int H_WORDS = 8 * 819;
   localparam int JOB_MAX = 32;
+  localparam int STATUS_WORDS = 64;
+  localparam int STATUS_LOG = 256;
+  localparam int ARRIVAL_LAG = 4;
+  localparam int FIRST_SEEN_GAP = 20;
   localparam int BIG = 32'h3fff_ffff;
 
   localparam logic [1:0] KIND_WRITE = 2'b01;
@@ -231,7 +235,7 @@
 
   // A job is one symbol of the loaded case. Jobs run in the order posted, and
   // a job posted before the one ahead has ended starts in the cycle after
-  // that one's last RE.
+  // that one's last RE, or in the cycle that the one ahead schedules.
   int job_symbol [0:JOB_MAX-1];
   int job_delay [0:JOB_MAX-1][0:3];
   int job_fast_at [0:JOB_MAX-1][0:3];
@@ -239,6 +243,7 @@
   bit job_completes [0:JOB_MAX-1];
   int job_lead [0:JOB_MAX-1];
   int job_last_re [0:JOB_MAX-1];
+  int job_next_at [0:JOB_MAX-1];
   int job_posted;
   int job_done;
 
@@ -251,6 +256,13 @@
   bit ready_may_rise;
   int started_job;
 
+  // REs that a scheduled start leaves to the streams of the job it ends
+  int carry_base [0:3];
+  int carry_count [0:3];
+  int carry_length [0:3];
+  int carry_fast_at [0:3];
+  int carry_wait [0:3];
+
   initial begin
     job_posted = 0;
     job_done = 0;
@@ -258,6 +270,8 @@
     job_now = 0;
     ready_may_rise = 1'b0;
     started_job = -1;
+    carry_count = '{default: 0};
+    carry_length = '{default: 0};
   end
 
   always @(posedge clk) begin : fft_driver
@@ -268,6 +282,7 @@
     bit fast;
     bit all_sent;
     bit any_sent;
+    bit begin_job;
     int lowest;
     int highest;
     int base;
@@ -275,22 +290,32 @@
     valid = 4'h0;
     data = {random32(), random32(), random32(), random32()};
     start = 1'b0;
+    begin_job = 1'b0;
 
-    if (!job_running && job_now < job_posted) begin
-      start = 1'b1;
-      job_running = 1'b1;
-      job_reference = next;
-      job_lead[job_now] = 0;
-      for (int a = 0; a < 4; a++) begin
-        job_count[a] = 0;
-        job_wait[a] = 0;
+    // REs of the job before a scheduled start
+    for (int a = 0; a < 4; a++) begin
+      if (carry_count[a] < carry_length[a]) begin
+        fast = carry_count[a] == carry_fast_at[a];
+        if (carry_wait[a] > 0 && !fast) begin
+          carry_wait[a] = carry_wait[a] - 1;
+        end else begin
+          valid[a] = 1'b1;
+          data[32 * a +: 32] = re_mem[carry_base[a] + carry_count[a]][32 * a +: 32];
+          carry_count[a] = carry_count[a] + 1;
+          carry_wait[a] = 1;
+        end
       end
-      started_job <= job_now;
-      ready_may_rise <= 1'b0;
-    end else if (job_running) begin
+    end
+
+    if (!job_running) begin
+      begin_job = job_now < job_posted;
+    end else begin
       base = case_re_base[job_symbol[job_now]];
       for (int a = 0; a < 4; a++) begin
         if (job_count[a] < job_length[job_now] && next >= job_reference + job_delay[job_now][a]) begin
+          if (carry_count[a] < carry_length[a] || valid[a]) begin
+            fail($sformatf("symbol job %0d: stream %0d is due while the job before still sends on it", job_now, a));
+          end
           fast = job_count[a] == job_fast_at[job_now][a];
           if (job_wait[a] > 0 && !fast) begin
             job_wait[a] = job_wait[a] - 1;
@@ -320,15 +345,43 @@
       if (!any_sent && highest - lowest > job_lead[job_now]) begin
         job_lead[job_now] = highest - lowest;
       end
-      if (all_sent) begin
+      // A scheduled start ends the job in its own cycle, whatever the
+      // streams have sent, and the REs left go on after it at their pace.
+      if (job_next_at[job_now] >= 0 ? next >= job_reference + job_next_at[job_now] : all_sent) begin
+        for (int a = 0; a < 4; a++) begin
+          carry_base[a] = base;
+          carry_count[a] = job_count[a];
+          carry_length[a] = job_length[job_now];
+          carry_fast_at[a] = job_fast_at[job_now][a];
+          carry_wait[a] = job_wait[a];
+        end
         job_last_re[job_now] = next;
         ready_may_rise <= job_completes[job_now];
         job_running = 1'b0;
+        if (job_next_at[job_now] >= 0) begin
+          begin_job = 1'b1;
+          if (job_now + 1 >= job_posted) begin
+            fail($sformatf("symbol job %0d schedules a start, but no job follows it", job_now));
+          end
+        end
         job_now = job_now + 1;
         job_done <= job_now;
       end
     end
 
+    if (begin_job && job_now < job_posted) begin
+      start = 1'b1;
+      job_running = 1'b1;
+      job_reference = next;
+      job_lead[job_now] = 0;
+      for (int a = 0; a < 4; a++) begin
+        job_count[a] = 0;
+        job_wait[a] = 0;
+      end
+      started_job <= job_now;
+      ready_may_rise <= 1'b0;
+    end
+
     fft_valid <= valid;
     fft_data <= data;
     fft_sym_start <= start;
@@ -338,8 +391,10 @@
   // Posts symbol k of the case. The streams start at the given delays after
   // the symbol start and send their first length REs, one every second
   // cycle, except that RE fast_at[a] of stream a follows the one before in
-  // the next cycle.
-  task automatic post_job(input int k, input int delay [0:3], input int fast_at [0:3], input bit completes, input int length);
+  // the next cycle. With next_at set, the next job starts exactly next_at
+  // cycles after this one.
+  task automatic post_job(input int k, input int delay [0:3], input int fast_at [0:3], input bit completes, input int length,
+                          input int next_at = -1);
     if (job_posted >= JOB_MAX) begin
       fail("too many symbol jobs for the bench");
       finish_run();
@@ -351,6 +406,7 @@
     end
     job_completes[job_posted] = completes;
     job_length[job_posted] = length;
+    job_next_at[job_posted] = next_at;
     job_posted = job_posted + 1;
   endtask
 
@@ -535,9 +591,8 @@
     end
   endtask
 
-  // Waits for the estimates of the last job, then reads every index and a
-  // few beyond 3P, which must read zero.
-  task automatic read_symbol(input int prb);
+  // Waits for the estimates of the last job.
+  task automatic wait_ready(output bit risen);
     int waited;
     int rises;
     rises = ready_rise_count;
@@ -546,12 +601,23 @@
       @(posedge clk);
       waited = waited + 1;
     end
-    if (ready_rise_count == rises) begin
+    risen = ready_rise_count != rises;
+    if (!risen) begin
       fail($sformatf("hword_ready did not rise within %0d cycles of the last RE", TAIL_LIMIT));
       return;
     end
     @(posedge clk);
     $display("symbol %0d: hword_ready %0d cycles after the last RE", job_symbol[job_posted - 1], ready_rise_cycle - job_last_re[job_posted - 1]);
+  endtask
+
+  // Waits for the estimates of the last job, then reads every index and a
+  // few beyond 3P, which must read zero.
+  task automatic read_symbol(input int prb);
+    bit risen;
+    wait_ready(risen);
+    if (!risen) begin
+      return;
+    end
     requests(0, 3 * prb);
     requests(3 * prb, 2);
     requests(1022, 2);
@@ -564,12 +630,15 @@
   bit frame_pending [0:3];
   logic [31:0] frame_expect [0:3];
   logic [15:0] status_last;
+  logic [15:0] status_log [0:STATUS_LOG-1];
   int status_count;
+  bit status_polling;
 
   initial begin
     ring_in_valid = 1'b0;
     ring_in_data = 32'd0;
     status_count = 0;
+    status_polling = 1'b0;
     for (int i = 0; i < 4; i++) begin
       frame_pending[i] = 1'b0;
     end
@@ -589,6 +658,7 @@
           fail($sformatf("status response %h", ring_out_data));
         end
         status_last <= ring_out_data[15:0];
+        status_log[status_count % STATUS_LOG] <= ring_out_data[15:0];
         status_count <= status_count + 1;
       end else if (ring_out_data !== frame_expect[slot]) begin
         fail($sformatf("ring response %h, expected %h", ring_out_data, frame_expect[slot]));
@@ -607,7 +677,8 @@
     end
   end
 
-  // frames from frame_buffer, one in each ring cycle
+  // frames from frame_buffer, one in each ring cycle, and while polling a
+  // status read in each ring cycle without one
   logic [31:0] frame_buffer [0:3];
   int frames_length;
   int frames_posted;
@@ -637,6 +708,9 @@
       if (frames_left == 0) begin
         frames_done <= frames_taken;
       end
+    end else if (status_polling) begin
+      ring_in_valid <= 1'b1;
+      ring_in_data <= {KIND_READ, 6'd0, ADDR_STATUS, 16'd0};
     end else begin
       ring_in_valid <= 1'b0;
       ring_in_data <= random32();
@@ -1218,10 +1292,12 @@
   // and the next start comes in the second cycle of that RE. The first
   // abandoned symbol gets its RE above the legal rate at a random place, the
   // second one fast_from_end REs before the last RE of the stream.
-  // Release 1.1 leaves the status bit clear for an RE above the legal rate
-  // that comes five cycles or less before the next start, so the sign-off
-  // runs keep the default of three REs from the end, and +fast_from_end=0
-  // to 2 show the fault.
+  // The readout of release 1.2 left the status bit clear for an RE above the
+  // legal rate that comes five cycles or less before the next start. Release
+  // 1.3 closes each start's status after the flags of those cycles, so
+  // +fast_from_end=0 to 2, which put that RE one, three and five cycles
+  // before the start, must pass as well as the default of three REs from the
+  // end, seven cycles before.
   task automatic test_mid_re_abandon();
     logic [15:0] value;
     int count;
@@ -1288,6 +1364,283 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Status of starts close together
+  // ------------------------------------------------------------------
+
+  // The status cases come with the status words that the status model
+  // expects: the number of steps, the status before and after the lead-in
+  // symbol, then a fixed number of words for each step.
+  localparam logic [31:0] STATUS_FILL = 32'hdead_beef;
+
+  logic [31:0] status_mem [0:STATUS_WORDS-1];
+  int status_steps;
+  int gap_delays [0:3] = '{START_GAP, START_GAP, START_GAP, START_GAP};
+
+  task automatic load_statuses(input string name, input int step_words);
+    int total;
+    for (int i = 0; i < STATUS_WORDS; i++) begin
+      status_mem[i] = STATUS_FILL;
+    end
+    $readmemh({case_dir, "/", name, ".status.hex"}, status_mem);
+    if ($isunknown(status_mem[0]) || status_mem[0] == 0 || 3 + step_words * status_mem[0] > STATUS_WORDS) begin
+      fail($sformatf("case %s: status list missing, empty or longer than %0d words", name, STATUS_WORDS));
+      finish_run();
+    end
+    status_steps = int'(status_mem[0]);
+    total = 3 + step_words * status_steps;
+    if (status_mem[total - 1] === STATUS_FILL || $isunknown(status_mem[total - 1])
+        || (total < STATUS_WORDS && status_mem[total] !== STATUS_FILL)) begin
+      fail($sformatf("case %s: status file does not hold %0d words", name, total));
+      finish_run();
+    end
+    if (case_symbols != 1 + 2 * status_steps) begin
+      fail($sformatf("case %s: %0d symbols for %0d steps", name, case_symbols, status_steps));
+      finish_run();
+    end
+  endtask
+
+  function automatic bit same_settings(input int k, input int j);
+    return case_prb[k] == case_prb[j] && case_mask[k] == case_mask[j] && case_reg[k] == case_reg[j];
+  endfunction
+
+  task automatic check_word(input logic [15:0] value, input logic [31:0] expected, input string what, output bit same);
+    same = value === expected[15:0];
+    if (!same) begin
+      fail($sformatf("%s: status %h, the model gives %h", what, value, expected[15:0]));
+    end
+  endtask
+
+  // Group 0 of a stream closes its symbol with RE 12P-2 and group 1 with RE
+  // 12P-1. A group of a stream that falls short is cut, and a stream without
+  // REs leaves both groups as they were.
+  function automatic void count_taken(input int taken [0:3], input int total);
+    for (int unit = 0; unit < 8; unit++) begin
+      if (taken[unit / 2] >= total - 1 + unit % 2) begin
+        closed_symbols[unit] = closed_symbols[unit] + 1;
+      end else if (taken[unit / 2] > 0) begin
+        cut_symbols[unit] = cut_symbols[unit] + 1;
+      end
+    end
+  endfunction
+
+  // The lead-in symbol gives the noise that an antenna keeps across the
+  // first abandoned symbol.
+  task automatic status_lead_in();
+    logic [15:0] value;
+    bit same;
+    symbol_settings(0);
+    read_status(value);
+    check_word(value, status_mem[1], "before the lead-in symbol", same);
+    post_symbol(0, gap_delays, no_fast, 1'b1);
+    count_job(no_fast);
+    wait_jobs();
+    read_symbol(case_prb[0]);
+    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
+    read_status(value);
+    check_word(value, status_mem[2], "after the lead-in symbol", same);
+  endtask
+
+  // Case arrival: each strong symbol is abandoned on one antenna by its last
+  // RE, which follows the one before it in the next cycle and reaches the
+  // top's pins in cycle t of the next symbol's start, for t = -6 to +1 in
+  // turn. That antenna's stream starts ARRIVAL_LAG cycles after the others,
+  // so theirs end before the start at every t. At t = 0 the last RE comes
+  // with the start and counts for neither symbol. At t = +1 the RE before it
+  // comes with the start instead, and the last RE is the next symbol's first,
+  // which has no sequence value yet. That symbol then carries 12P+1 REs on
+  // the antenna, so its H words are not defined there, and only its status
+  // is checked.
+  task automatic test_arrival();
+    logic [15:0] value;
+    logic [15:0] start_value;
+    int total;
+    int offset;
+    int antenna;
+    int next_at;
+    int delay [0:3];
+    int fast_at [0:3];
+    int taken [0:3];
+    int full [0:3];
+    logic [3:0] mask;
+    bit risen;
+    bit start_same;
+    bit after_same;
+    string note;
+    load_case("arrival");
+    load_statuses("arrival", 4);
+    status_lead_in();
+    for (int step = 0; step < status_steps; step++) begin
+      int k;
+      k = 1 + 2 * step;
+      mask = status_mem[3 + 4 * step][3:0];
+      offset = int'(status_mem[4 + 4 * step]);
+      antenna = mask[0] ? 0 : mask[1] ? 1 : mask[2] ? 2 : 3;
+      if (mask != case_abandoned[k] || $countones(mask) != 1 || case_abandoned[k + 1] != 0 || !same_settings(k, k + 1)) begin
+        fail($sformatf("step %0d of case arrival does not match symbols %0d and %0d", step, k, k + 1));
+        finish_run();
+      end
+      symbol_settings(k);
+
+      // the abandoned symbol, which schedules the next start
+      total = 12 * case_prb[k];
+      for (int a = 0; a < 4; a++) begin
+        delay[a] = START_GAP + (a == antenna ? ARRIVAL_LAG : 0);
+        fast_at[a] = a == antenna ? total - 1 : -1;
+        taken[a] = a != antenna ? total : offset <= 0 ? total - 1 : total - 2;
+        full[a] = total;
+      end
+      next_at = delay[antenna] + 2 * (total - 1) - 1 - offset;
+      post_job(k, delay, fast_at, 1'b0, total, next_at);
+      count_taken(taken, total);
+      if (offset < 0) begin
+        expect_events(EVENT_FAST, mask);
+      end else if (offset == 0) begin
+        expect_events(EVENT_START, mask);
+      end
+      post_symbol(k + 1, gap_delays, no_fast, 1'b1);
+      count_taken(full, total);
+
+      // status after the start and after the next symbol
+      wait (started_job == job_posted - 1);
+      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
+      read_status(start_value);
+      check_word(start_value, status_mem[5 + 4 * step], $sformatf("t = %0d, after the start of symbol %0d", offset, k + 1), start_same);
+      wait_jobs();
+      if (offset <= 0) begin
+        read_symbol(case_prb[k + 1]);
+        note = "";
+      end else begin
+        wait_ready(risen);
+        note = " (H words not read)";
+      end
+      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
+      read_status(value);
+      check_word(value, status_mem[6 + 4 * step], $sformatf("t = %0d, after symbol %0d", offset, k + 1), after_same);
+      $display("t = %0d on antenna %0d: status %h after the start and %h after the next symbol%s, the model gives %h and %h: %s",
+               offset, antenna, start_value, value, note, status_mem[5 + 4 * step][15:0], status_mem[6 + 4 * step][15:0],
+               start_same && after_same ? "pass" : "FAIL");
+    end
+    check_events();
+  endtask
+
+  // The status reads from the first start on. The status of the symbol
+  // before may be read until the first new one arrives, and every read after
+  // that must give the first start's status or the second one's, in that
+  // order, ending with the second one's.
+  task automatic judge_reads(input int first_read, input logic [31:0] previous, input logic [31:0] first_status,
+                             input logic [31:0] second_status, input bit first_needed, input string what);
+    int reads;
+    int kept;
+    int firsts;
+    int seconds;
+    logic [15:0] value;
+    reads = status_count - first_read;
+    kept = 0;
+    firsts = 0;
+    seconds = 0;
+    if (reads < TRANSFER_RING_CYCLES / 2 || reads > STATUS_LOG) begin
+      fail($sformatf("%s: %0d status reads", what, reads));
+      return;
+    end
+    for (int i = first_read; i < status_count; i++) begin
+      value = status_log[i % STATUS_LOG];
+      if (firsts + seconds == 0 && value === previous[15:0]) begin
+        kept = kept + 1;
+      end else if (seconds == 0 && value === first_status[15:0]) begin
+        firsts = firsts + 1;
+      end else if (value === second_status[15:0]) begin
+        seconds = seconds + 1;
+      end else begin
+        fail($sformatf("%s: read %0d after the first start gave status %h, not the first start's %h or the second's %h",
+                       what, i - first_read, value, first_status[15:0], second_status[15:0]));
+        return;
+      end
+    end
+    if (status_log[(status_count - 1) % STATUS_LOG] !== second_status[15:0]) begin
+      fail($sformatf("%s: the last status read is not the second start's", what));
+    end
+    if (first_needed && firsts == 0) begin
+      fail($sformatf("%s: the first start's status %h was never read", what, first_status[15:0]));
+    end
+    $display("%s: %0d reads, %0d of the status before, %0d of the first start's %h, %0d of the second start's %h",
+             what, reads, kept, firsts, first_status[15:0], seconds, second_status[15:0]);
+  endtask
+
+  // Case second_start: each strong symbol is abandoned by its last RE, which
+  // is above the legal rate on the antennas of its mask, as in mid_re_abandon
+  // with fast_from_end=0. The first start comes in the cycle after that RE
+  // and opens a symbol without REs, and the second start follows it after
+  // 1, 2, 3, 4 or 20 cycles, so every antenna misses its REs. The ring reads
+  // the status in every ring cycle from the first start until the second
+  // start's status has settled. The ring may skip the first start's status
+  // when the second one comes a few cycles later, but at 20 cycles it has
+  // the first status whole before the second exists.
+  task automatic test_second_start();
+    logic [15:0] value;
+    logic [31:0] previous;
+    int total;
+    int gap;
+    int first_read;
+    int delay [0:3];
+    int fast_at [0:3];
+    int taken [0:3];
+    int full [0:3];
+    logic [3:0] mask;
+    bit same;
+    load_case("second_start");
+    load_statuses("second_start", 5);
+    status_lead_in();
+    previous = status_mem[2];
+    for (int step = 0; step < status_steps; step++) begin
+      int k;
+      k = 1 + 2 * step;
+      mask = status_mem[3 + 5 * step][3:0];
+      gap = int'(status_mem[4 + 5 * step]);
+      if (mask != case_abandoned[k] || case_abandoned[k + 1] != 0 || !same_settings(k, k + 1) || gap < 1) begin
+        fail($sformatf("step %0d of case second_start does not match symbols %0d and %0d", step, k, k + 1));
+        finish_run();
+      end
+      symbol_settings(k);
+
+      // the abandoned symbol, the one without REs and the next one
+      total = 12 * case_prb[k];
+      for (int a = 0; a < 4; a++) begin
+        delay[a] = START_GAP + mask[a];
+        fast_at[a] = mask[a] ? total - 1 : -1;
+        taken[a] = mask[a] ? total - 1 : total;
+        full[a] = total;
+      end
+      post_job(k, delay, fast_at, 1'b0, total);
+      count_taken(taken, total);
+      expect_events(EVENT_FAST, mask);
+      expect_events(EVENT_START, ~mask);
+      post_job(k + 1, gap_delays, no_fast, 1'b0, 0, gap);
+      post_symbol(k + 1, gap_delays, no_fast, 1'b1);
+      count_taken(full, total);
+
+      // status reads from the first start
+      wait (started_job == job_posted - 2);
+      first_read = status_count;
+      status_polling = 1'b1;
+      wait (started_job == job_posted - 1);
+      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
+      status_polling = 1'b0;
+      repeat (RING_LATENCY + 2) @(posedge ring_clk);
+      judge_reads(first_read, previous, status_mem[5 + 5 * step], status_mem[6 + 5 * step], gap >= FIRST_SEEN_GAP,
+                  $sformatf("second start at +%0d", gap));
+
+      // the next symbol
+      wait_jobs();
+      read_symbol(case_prb[k + 1]);
+      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
+      read_status(value);
+      check_word(value, status_mem[7 + 5 * step], $sformatf("after symbol %0d", k + 1), same);
+      previous = status_mem[7 + 5 * step];
+    end
+    check_events();
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
@@ -1351,6 +1704,8 @@
       "mid_re_reset": test_mid_re_reset();
       "mid_re_start": test_mid_re_start();
       "mid_re_abandon": test_mid_re_abandon();
+      "arrival": test_arrival();
+      "second_start": test_second_start();
       default: fail($sformatf("unknown test %s", test));
     endcase
     repeat (16) @(posedge clk);
