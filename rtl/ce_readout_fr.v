// Request fan-out, capture of the partitions' reads, H word, hword_ready and status.
// Every request that arrives while hword_ready is high goes to the partitions,
// and only one with an index below 3P keeps their words: any other gets an
// all-zero H word six cycles later. hword_ready rises when all four partitions report the current
// symbol done, and the status keeps the flags of the last symbol for the ring.
// Each symbol start's status waits three cycles in a closing pipeline, until
// the partitions' flags of the closing symbol have all reached the readout.
module ce_readout_fr (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          hreq_valid,
  input  [9:0]   hreq_index,
  output         hword_valid,
  output         hword_ready,
  output [527:0] hword_data,

  input          fft_sym_start,
  input          sym_start_in,
  input          sym_accept,
  input          sym_skip,
  input  [9:0]   pair_total,
  input  [3:0]   stream_complete,
  input  [3:0]   dropped,
  input          settings_valid,

  output [3:0]   part_hreq_valid,
  output [39:0]  part_hreq_index,
  input  [511:0] hpart_data,
  input  [63:0]  hpart_noise,
  input  [3:0]   est_done,
  // Saturation flags (bits 3 and 2 of each antenna) are not status errors.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  est_status,
  /* verilator lint_on UNUSEDSIGNAL */

  output [15:0]  status,
  output         status_changed
);

  reg  [5:1]   valid_pipe;
  reg  [5:1]   served_pipe;
  reg  [3:0]   request_valid;
  reg  [39:0]  request_index;
  reg  [63:0]  noise_q;
  reg  [33:0]  noise_pairs;
  reg  [15:0]  noise_mean;
  reg          word_valid;
  reg  [527:0] word;
  reg  [3:0]   done_q;
  reg  [7:0]   flags_q;
  reg  [2:0]   holdoff;
  reg          collecting;
  reg          ready;
  reg  [3:0]   run_error;
  reg  [7:0]   completed;
  reg          skipped;
  reg          last_incomplete;
  reg          last_dropped;
  reg  [3:0]   last_error;
  reg          holds_settings;
  reg          changed_q;
  reg  [3:1]   close_accept;
  reg  [3:1]   close_skip;
  reg  [3:1]   close_abandon;
  reg  [3:1]   close_incomplete;
  reg  [3:1]   close_dropped;
  reg  [11:0]  close_error;
  wire         served;
  wire         index_clk;
  wire         word_clk;
  wire         completed_clk;
  wire [511:0] capture;
  // The floor of the mean drops the two low bits of the sum.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0]  noise_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         observe;
  wire         complete_now;
  wire         abandon;
  wire [3:0]   flagged;
  wire [3:0]   missing;
  wire [3:0]   run_error_next;
  wire         skipped_next;
  wire         incomplete_next;
  wire         dropped_next;
  wire [3:0]   error_next;
  wire         status_event;
  wire         commit_accept;
  wire         commit_skip;
  wire         commit_abandon;
  wire [3:0]   commit_error;

  // request registers
  // The index compare stays off the paths from the north ports, which reach
  // the partitions and the middle of the spine in one cycle. It runs in the
  // next cycle on the index and 3P of the request's own cycle. A request at
  // 3P or above reads a stale word, which the capture replaces with zeros.
  reg  [9:0]   index_q;
  reg  [9:0]   total_q;

  assign served = served_pipe[1] && index_q < total_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 5'd0;
      served_pipe <= 5'd0;
      request_valid <= 4'd0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], hreq_valid};
      served_pipe <= {served_pipe[4:2], served, hreq_valid && ready};
      request_valid <= {4{hreq_valid && ready}};
    end
  end

  ce_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (hreq_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always @(posedge index_clk) begin
    request_index <= {4{hreq_index}};
    index_q <= hreq_index;
    total_q <= pair_total;
  end

  // capture registers, one beside each partition
  genvar a;
  generate
    for (a = 0; a < 4; a = a + 1) begin : gen_capture
      reg  [127:0] data_q;
      wire         capture_clk;

      ce_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (valid_pipe[4] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (capture_clk)
      );

      always @(posedge capture_clk) begin
        data_q <= served_pipe[4] ? hpart_data[128*a +: 128] : 128'd0;
      end

      assign capture[128*a +: 128] = data_q;
    end
  endgenerate

  // The noise only changes while hword_ready is low, so its mean runs through
  // its own three registers every cycle and is settled before any served
  // request reaches the H word register.
  always @(posedge clk) begin
    noise_q <= hpart_noise;
    noise_pairs <= {{1'b0, noise_q[63:48]} + {1'b0, noise_q[47:32]}, {1'b0, noise_q[31:16]} + {1'b0, noise_q[15:0]}};
    noise_mean <= noise_sum[17:2];
  end

  assign noise_sum = {1'b0, noise_pairs[33:17]} + {1'b0, noise_pairs[16:0]};

  // H word register
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= valid_pipe[5];
    end
  end

  ce_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (valid_pipe[5] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge word_clk) begin
    word <= {served_pipe[5] ? noise_mean : 16'd0, capture};
  end

  // partition done and flags
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 4'd0;
      flags_q <= 8'd0;
    end else begin
      done_q <= est_done;
      flags_q <= {est_status[13:12], est_status[9:8], est_status[5:4], est_status[1:0]};
    end
  end

  // The partitions lower est_done two register stages after re_sym_start, so
  // done and flags are not looked at in the 8 cycles after it is sent.
  always @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (sym_accept) begin
      holdoff <= 3'd7;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  assign observe = holdoff == 3'd0 && !sym_start_in && !sym_accept && !sym_skip;
  // A completion on the edge that samples fft_sym_start gives way to the
  // start, as hword_ready does: the start closes the symbol as one processed
  // in full, and it is neither counted nor reported as completed.
  assign complete_now = collecting && observe && &done_q && !fft_sym_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end else if (sym_accept || sym_skip) begin
      collecting <= sym_accept;
    end else if (complete_now) begin
      collecting <= 1'b0;
    end
  end

  // hword_ready falls straight from the pin, in the cycle after the start is sampled.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (fft_sym_start) begin
      ready <= 1'b0;
    end else if (complete_now) begin
      ready <= 1'b1;
    end
  end

  // status of the last symbol
  assign flagged = {|flags_q[7:6], |flags_q[5:4], |flags_q[3:2], |flags_q[1:0]};
  assign missing = ~stream_complete;
  assign abandon = collecting && (sym_accept || sym_skip);
  assign run_error_next = sym_accept ? 4'd0 : run_error | dropped | ({4{observe}} & flagged);

  // closing pipeline
  // A start reaches the readout as sym_accept in cycle 2 after fft_sym_start,
  // but an event of the closing symbol reaches est_status up to cycle 4 and
  // flags_q up to cycle 5, and the partitions blank bits 0 and 1 after that.
  // The start's missing and dropped streams are taken in cycle 2, before the
  // fan-out and the generator clear them, and its flags in cycle 5. Each
  // start has its own stage, so a second start never closes the first one's
  // symbol.
  always @(posedge clk) begin
    if (!rst_n) begin
      close_accept <= 3'd0;
      close_skip <= 3'd0;
      close_abandon <= 3'd0;
    end else begin
      close_accept <= {close_accept[2:1], sym_accept};
      close_skip <= {close_skip[2:1], sym_skip};
      close_abandon <= {close_abandon[2:1], abandon};
    end
  end

  always @(posedge clk) begin
    close_incomplete <= {close_incomplete[2:1], |missing};
    close_dropped <= {close_dropped[2:1], |dropped};
    close_error <= {close_error[7:0], run_error | dropped | missing};
  end

  assign commit_accept = close_accept[3];
  assign commit_skip = close_skip[3];
  assign commit_abandon = close_abandon[3];
  assign commit_error = commit_abandon ? close_error[11:8] : last_error;

  // A start that closes a completed symbol keeps its status, with the flags
  // of the symbol's last cycles added.
  assign skipped_next = commit_skip || (skipped && !commit_accept);
  assign incomplete_next = commit_abandon ? close_incomplete[3] : (ready || complete_now) ? 1'b0 : last_incomplete;
  assign dropped_next = commit_abandon ? close_dropped[3] : (ready || complete_now) ? |dropped : last_dropped;
  assign error_next = (commit_accept || commit_skip) ? commit_error | flagged :
                      (ready || complete_now) ? run_error_next : last_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_error <= 4'd0;
      skipped <= 1'b0;
      last_incomplete <= 1'b0;
      last_dropped <= 1'b0;
      last_error <= 4'd0;
    end else begin
      run_error <= run_error_next;
      skipped <= skipped_next;
      last_incomplete <= incomplete_next;
      last_dropped <= dropped_next;
      last_error <= error_next;
    end
  end

  // completed symbols
  ce_clock_gate u_completed_gate (
    .clk     (clk),
    .enable  (complete_now | ~rst_n),
    .scan_en (scan_en),
    .gclk    (completed_clk)
  );

  always @(posedge completed_clk) begin
    if (!rst_n) begin
      completed <= 8'd0;
    end else begin
      completed <= completed + 8'd1;
    end
  end

  // Every symbol start and completion is sent, even when the status is unchanged.
  // While hword_ready is high no start is in the closing pipeline, so the
  // flags are compared without the start terms of error_next.
  assign status_event = commit_accept || commit_skip || complete_now || settings_valid != holds_settings ||
                        (ready && ((run_error | dropped | flagged) != last_error || |dropped != last_dropped));

  always @(posedge clk) begin
    if (!rst_n) begin
      holds_settings <= 1'b0;
      changed_q <= 1'b0;
    end else begin
      holds_settings <= settings_valid;
      changed_q <= status_event;
    end
  end

  assign status = {completed, last_error, last_dropped, last_incomplete, skipped, holds_settings};

  assign hword_valid = word_valid;
  assign hword_ready = ready;
  assign hword_data = word;
  assign part_hreq_valid = request_valid;
  assign part_hreq_index = request_index;
  assign status_changed = changed_q;

endmodule
