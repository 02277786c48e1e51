// Extra testbench of Kootenay-CE: rows of 273-PRB symbols, abandoned symbols, cuts in mid-RE, the status that symbol starts leave,
// also on the edge of a completion, and resets that fall close to a clock edge
module kootenay_ce_extra_tb;

  // bench constants
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TRANSFER_RING_CYCLES = 48;
  localparam int START_GAP = 32;
  localparam int READ_LATENCY = 6;
  localparam int RING_LATENCY = 2;
  localparam int MAX_SKEW = 24;
  localparam int TAIL_LIMIT = 1000;
  localparam int SYM_MAX = 20;
  localparam int RE_WORDS = 8 * 3276;
  localparam int H_WORDS = 8 * 819;
  localparam int JOB_MAX = 48;
  localparam int STATUS_WORDS = 64;
  localparam int STATUS_LOG = 256;
  localparam int ARRIVAL_LAG = 4;
  localparam int FIRST_SEEN_GAP = 20;
  localparam int LATE_EXTRA_GAP = 1200;
  localparam int BIG = 32'h3fff_ffff;

  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam logic [7:0] ADDR_PRB = 8'h00;
  localparam logic [7:0] ADDR_MASK = 8'h01;
  localparam logic [7:0] ADDR_REG = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  // clocks
  real period_ns;
  logic clk;
  logic ring_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9042;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // design under test
  logic rst_n;
  logic [3:0] fft_valid;
  logic [127:0] fft_data;
  logic fft_sym_start;
  logic [30:0] fft_seed;
  logic hreq_valid;
  logic [9:0] hreq_index;
  wire hword_valid;
  wire hword_ready;
  wire [527:0] hword_data;
  logic llr_in_valid;
  logic [159:0] llr_in_data;
  wire llr_out_valid;
  wire [159:0] llr_out_data;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  kootenay_ce dut (
    .clk(clk),
    .rst_n(rst_n),
    .fft_valid(fft_valid),
    .fft_data(fft_data),
    .fft_sym_start(fft_sym_start),
    .fft_seed(fft_seed),
    .hreq_valid(hreq_valid),
    .hreq_index(hreq_index),
    .hword_valid(hword_valid),
    .hword_ready(hword_ready),
    .hword_data(hword_data),
    .llr_in_valid(llr_in_valid),
    .llr_in_data(llr_in_data),
    .llr_out_valid(llr_out_valid),
    .llr_out_data(llr_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  // errors
  int errors;
  int cycle;
  int ring_cycle;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
    forever begin
      #1000;
    end
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  // ------------------------------------------------------------------
  // Cases of the reference model
  // ------------------------------------------------------------------

  // Bits 7 to 4 of a symbol's mask line name the antennas whose symbol the
  // bench abandons, and bit 8 marks a symbol that a core reset cuts.
  string case_dir;
  logic [31:0] sym_mem [0:4*SYM_MAX];
  logic [127:0] re_mem [0:RE_WORDS-1];
  logic [527:0] h_mem [0:H_WORDS-1];

  int case_symbols;
  int case_prb [0:SYM_MAX-1];
  logic [3:0] case_mask [0:SYM_MAX-1];
  logic [3:0] case_abandoned [0:SYM_MAX-1];
  bit case_reset [0:SYM_MAX-1];
  logic [15:0] case_reg [0:SYM_MAX-1];
  logic [30:0] case_seed [0:SYM_MAX-1];
  int case_re_base [0:SYM_MAX-1];
  int case_h_base [0:SYM_MAX-1];

  localparam logic [127:0] RE_FILL = {4{32'hdead_beef}};
  localparam logic [527:0] H_FILL = {16'hdead, {16{32'hdead_beef}}};

  task automatic load_case(input string name);
    int re_total;
    int h_total;
    for (int i = 0; i <= 4 * SYM_MAX; i++) begin
      sym_mem[i] = 32'hffff_ffff;
    end
    $readmemh({case_dir, "/", name, ".sym.hex"}, sym_mem);
    if ($isunknown(sym_mem[0]) || sym_mem[0] == 0 || sym_mem[0] > SYM_MAX) begin
      fail($sformatf("case %s: symbol list missing, empty or longer than %0d symbols", name, SYM_MAX));
      finish_run();
    end
    case_symbols = int'(sym_mem[0]);
    re_total = 0;
    h_total = 0;
    for (int k = 0; k < case_symbols; k++) begin
      case_prb[k] = int'(sym_mem[1 + 4 * k]);
      case_mask[k] = sym_mem[2 + 4 * k][3:0];
      case_abandoned[k] = sym_mem[2 + 4 * k][7:4];
      case_reset[k] = sym_mem[2 + 4 * k][8];
      case_reg[k] = sym_mem[3 + 4 * k][15:0];
      case_seed[k] = sym_mem[4 + 4 * k][30:0];
      if (case_prb[k] < 1 || case_prb[k] > 273 || sym_mem[2 + 4 * k] > 511 || sym_mem[3 + 4 * k] > 16'hffff || sym_mem[4 + 4 * k][31]) begin
        fail($sformatf("case %s: symbol %0d has settings out of range", name, k));
        finish_run();
      end
      case_re_base[k] = re_total;
      case_h_base[k] = h_total;
      re_total = re_total + 12 * case_prb[k];
      h_total = h_total + 3 * case_prb[k];
    end
    if (re_total > RE_WORDS || h_total > H_WORDS) begin
      fail($sformatf("case %s: too large for the bench", name));
      finish_run();
    end

    // fill words at the last place and just past it show a short or long file
    re_mem[re_total - 1] = RE_FILL;
    h_mem[h_total - 1] = H_FILL;
    if (re_total < RE_WORDS) begin
      re_mem[re_total] = RE_FILL;
    end
    if (h_total < H_WORDS) begin
      h_mem[h_total] = H_FILL;
    end
    $readmemh({case_dir, "/", name, ".re.hex"}, re_mem);
    $readmemh({case_dir, "/", name, ".h.hex"}, h_mem);
    if (re_mem[re_total - 1] === RE_FILL || $isunknown(re_mem[re_total - 1]) || (re_total < RE_WORDS && re_mem[re_total] !== RE_FILL)) begin
      fail($sformatf("case %s: RE file does not hold %0d words", name, re_total));
      finish_run();
    end
    if (h_mem[h_total - 1] === H_FILL || $isunknown(h_mem[h_total - 1]) || (h_total < H_WORDS && h_mem[h_total] !== H_FILL)) begin
      fail($sformatf("case %s: H file does not hold %0d words", name, h_total));
      finish_run();
    end
    $display("case %s from %s: %0d symbols, %0d REs and %0d H words a stream", name, case_dir, case_symbols, re_total, h_total);
  endtask

  // ------------------------------------------------------------------
  // Symbol jobs and the FFT side
  // ------------------------------------------------------------------

  // A job is one symbol of the loaded case. Jobs run in the order posted, and
  // a job posted before the one ahead has ended starts in the cycle after
  // that one's last RE, or in the cycle that the one ahead schedules.
  int job_symbol [0:JOB_MAX-1];
  int job_delay [0:JOB_MAX-1][0:3];
  int job_fast_at [0:JOB_MAX-1][0:3];
  int job_length [0:JOB_MAX-1];
  bit job_completes [0:JOB_MAX-1];
  int job_lead [0:JOB_MAX-1];
  int job_last_re [0:JOB_MAX-1];
  int job_next_at [0:JOB_MAX-1];
  int job_extra_at [0:JOB_MAX-1][0:3];
  int job_posted;
  int extras_sent;
  int job_done;

  // driver state
  bit job_running;
  int job_now;
  int job_reference;
  int job_count [0:3];
  int job_wait [0:3];
  bit ready_may_rise;
  int started_job;

  // REs that a scheduled start leaves to the streams of the job it ends
  int carry_base [0:3];
  int carry_count [0:3];
  int carry_length [0:3];
  int carry_fast_at [0:3];
  int carry_wait [0:3];

  initial begin
    job_posted = 0;
    job_done = 0;
    job_running = 1'b0;
    job_now = 0;
    ready_may_rise = 1'b0;
    started_job = -1;
    extras_sent = 0;
    carry_count = '{default: 0};
    carry_length = '{default: 0};
  end

  always @(posedge clk) begin : fft_driver
    int next;
    logic [3:0] valid;
    logic [127:0] data;
    bit start;
    bit fast;
    bit all_sent;
    bit any_sent;
    bit begin_job;
    int lowest;
    int highest;
    int base;
    next = cycle + 1;
    valid = 4'h0;
    data = {random32(), random32(), random32(), random32()};
    start = 1'b0;
    begin_job = 1'b0;

    // hword_ready may still rise for the symbol before a start in the
    // start's own cycle, so ready_may_rise is cleared on the edge that
    // samples the start, not on the one that drives it.
    if (fft_sym_start) begin
      ready_may_rise <= 1'b0;
    end

    // REs of the job before a scheduled start
    for (int a = 0; a < 4; a++) begin
      if (carry_count[a] < carry_length[a]) begin
        fast = carry_count[a] == carry_fast_at[a];
        if (carry_wait[a] > 0 && !fast) begin
          carry_wait[a] = carry_wait[a] - 1;
        end else begin
          valid[a] = 1'b1;
          data[32 * a +: 32] = re_mem[carry_base[a] + carry_count[a]][32 * a +: 32];
          carry_count[a] = carry_count[a] + 1;
          carry_wait[a] = 1;
        end
      end
    end

    if (!job_running) begin
      begin_job = job_now < job_posted;
    end else begin
      base = case_re_base[job_symbol[job_now]];
      for (int a = 0; a < 4; a++) begin
        if (job_count[a] < job_length[job_now] && next >= job_reference + job_delay[job_now][a]) begin
          if (carry_count[a] < carry_length[a] || valid[a]) begin
            fail($sformatf("symbol job %0d: stream %0d is due while the job before still sends on it", job_now, a));
          end
          fast = job_count[a] == job_fast_at[job_now][a];
          if (job_wait[a] > 0 && !fast) begin
            job_wait[a] = job_wait[a] - 1;
          end else begin
            valid[a] = 1'b1;
            data[32 * a +: 32] = re_mem[base + job_count[a]][32 * a +: 32];
            job_count[a] = job_count[a] + 1;
            job_wait[a] = 1;
          end
        end else if (job_count[a] == job_length[job_now] && next == job_reference + job_extra_at[job_now][a]) begin
          valid[a] = 1'b1;
          extras_sent++;
        end
      end

      // lead between the streams while none has finished
      lowest = BIG;
      highest = 0;
      all_sent = 1'b1;
      any_sent = 1'b0;
      for (int a = 0; a < 4; a++) begin
        lowest = job_count[a] < lowest ? job_count[a] : lowest;
        highest = job_count[a] > highest ? job_count[a] : highest;
        if (job_count[a] < job_length[job_now]) begin
          all_sent = 1'b0;
        end else begin
          any_sent = 1'b1;
        end
      end
      if (!any_sent && highest - lowest > job_lead[job_now]) begin
        job_lead[job_now] = highest - lowest;
      end

      // A job that completes ahead of its scheduled start may raise
      // hword_ready from its last RE on.
      if (all_sent && job_completes[job_now] && !ready_may_rise) begin
        job_last_re[job_now] = next;
        ready_may_rise <= 1'b1;
      end
      // A scheduled start ends the job in its own cycle, whatever the
      // streams have sent, and the REs left go on after it at their pace.
      if (job_next_at[job_now] >= 0 ? next >= job_reference + job_next_at[job_now] : all_sent) begin
        for (int a = 0; a < 4; a++) begin
          carry_base[a] = base;
          carry_count[a] = job_count[a];
          carry_length[a] = job_length[job_now];
          carry_fast_at[a] = job_fast_at[job_now][a];
          carry_wait[a] = job_wait[a];
        end
        job_last_re[job_now] = next;
        ready_may_rise <= job_completes[job_now];
        job_running = 1'b0;
        if (job_next_at[job_now] >= 0) begin
          begin_job = 1'b1;
          if (job_now + 1 >= job_posted) begin
            fail($sformatf("symbol job %0d schedules a start, but no job follows it", job_now));
          end
        end
        job_now = job_now + 1;
        job_done <= job_now;
      end
    end

    if (begin_job && job_now < job_posted) begin
      start = 1'b1;
      job_running = 1'b1;
      job_reference = next;
      job_lead[job_now] = 0;
      for (int a = 0; a < 4; a++) begin
        job_count[a] = 0;
        job_wait[a] = 0;
      end
      started_job <= job_now;
    end

    fft_valid <= valid;
    fft_data <= data;
    fft_sym_start <= start;
    fft_seed <= start ? case_seed[job_symbol[job_now]] : 31'(random32());
  end

  // Posts symbol k of the case. The streams start at the given delays after
  // the symbol start and send their first length REs, one every second
  // cycle, except that RE fast_at[a] of stream a follows the one before in
  // the next cycle. With next_at set, the next job starts exactly next_at
  // cycles after this one, and post_extra can add an extra RE before it.
  task automatic post_job(input int k, input int delay [0:3], input int fast_at [0:3], input bit completes, input int length,
                          input int next_at = -1);
    if (job_posted >= JOB_MAX) begin
      fail("too many symbol jobs for the bench");
      finish_run();
    end
    job_symbol[job_posted] = k;
    for (int a = 0; a < 4; a++) begin
      job_delay[job_posted][a] = delay[a];
      job_fast_at[job_posted][a] = fast_at[a];
    end
    job_completes[job_posted] = completes;
    job_length[job_posted] = length;
    job_next_at[job_posted] = next_at;
    for (int a = 0; a < 4; a++) begin
      job_extra_at[job_posted][a] = -1;
    end
    job_posted = job_posted + 1;
  endtask

  // One extra RE on stream a of the last job posted, the given number of
  // cycles after its start, once the stream has sent its REs. Call it in the
  // time step of the post, before the driver can start the job.
  task automatic post_extra(input int a, input int at);
    job_extra_at[job_posted - 1][a] = at;
  endtask

  task automatic post_symbol(input int k, input int delay [0:3], input int fast_at [0:3], input bit completes);
    post_job(k, delay, fast_at, completes, 12 * case_prb[k]);
  endtask

  task automatic wait_jobs();
    wait (job_done == job_posted);
    @(posedge clk);
  endtask

  // Delays that put the streams 24 REs apart, the last one a different
  // antenna in each turn. The one that ends a symbol leads the next.
  function automatic void skew_limit_delays(input int turn, output int delay [0:3]);
    for (int a = 0; a < 4; a++) begin
      delay[a] = START_GAP + 2 * MAX_SKEW * ((turn + 3 - a) % 4) / 3;
    end
  endfunction

  // ------------------------------------------------------------------
  // Core domain monitor
  // ------------------------------------------------------------------

  // The estimates held are those of the last started job, and a request is
  // served only once they are ready, for an index below 3P.
  int held_job;
  bit core_low;
  bit reset_sampled;
  int core_live_from;
  logic ready_last;
  bit start_last;
  int ready_rise_cycle;
  int ready_rise_count;

  bit request_pending [0:7];
  int request_cycle [0:7];
  int request_index [0:7];
  logic [527:0] request_expect [0:7];
  int answer_count;
  int served_count;

  // outputs around a core reset of the reset tests
  bit late_fall;
  bit reset_undefined;
  int high_check_at;
  bit high_seen [0:2];
  int low_check_from;
  int low_check_until;
  int low_faults [0:2];
  int low_checked;

  // LLR beats of the reset tests, judged only there
  bit llr_checking;
  logic [1:0] llr_history;
  logic [159:0] llr_data_history [0:1];
  int llr_passed;

  initial begin
    late_fall = 1'b0;
    reset_undefined = 1'b0;
    high_check_at = -1;
    low_check_from = BIG;
    low_check_until = -1;
    low_faults = '{default: 0};
    low_checked = 0;
    llr_checking = 1'b0;
    llr_history = 2'b00;
    llr_passed = 0;
  end

  initial begin
    held_job = -1;
    core_low = 1'b1;
    reset_sampled = 1'b0;
    core_live_from = BIG;
    ready_last = 1'b0;
    start_last = 1'b0;
    ready_rise_cycle = -1;
    ready_rise_count = 0;
    answer_count = 0;
    served_count = 0;
    for (int i = 0; i < 8; i++) begin
      request_pending[i] = 1'b0;
    end
  end

  string core_output_name [0:2] = '{"hword_valid", "hword_ready", "llr_out_valid"};

  always @(posedge clk) begin : core_monitor
    int slot;
    bit live;
    int prb;
    cycle <= cycle + 1;
    live = !core_low && cycle >= core_live_from;

    // outputs from the first edge that samples the reset
    if (reset_sampled && !reset_undefined && (hword_valid !== 1'b0 || hword_ready !== 1'b0 || llr_out_valid !== 1'b0)) begin
      fail($sformatf("hword_valid %b, hword_ready %b and llr_out_valid %b in a core reset", hword_valid, hword_ready, llr_out_valid));
    end

    // answer of the request six cycles ago
    slot = cycle % 8;
    if (live && hword_valid !== 1'b0) begin
      if (hword_valid !== 1'b1 || !request_pending[slot] || request_cycle[slot] + READ_LATENCY != cycle) begin
        fail("hword_valid without a request six cycles before");
      end else begin
        answer_count <= answer_count + 1;
        if (hword_data !== request_expect[slot]) begin
          fail($sformatf("H word of index %0d (request in cycle %0d) differs\n  got      %h\n  expected %h", request_index[slot], request_cycle[slot], hword_data, request_expect[slot]));
        end
      end
    end else if (live && request_pending[slot]) begin
      fail($sformatf("request of index %0d in cycle %0d got no H word", request_index[slot], request_cycle[slot]));
    end
    request_pending[slot] = 1'b0;

    // hword_ready rises only after the last RE of a symbol that can complete
    if (live && hword_ready === 1'b1 && ready_last !== 1'b1) begin
      ready_rise_cycle <= cycle;
      ready_rise_count <= ready_rise_count + 1;
      if (!ready_may_rise) begin
        fail("hword_ready rose although no symbol can be complete");
      end
    end
    if (live && hword_ready !== 1'b1 && ready_last === 1'b1 && !start_last) begin
      fail("hword_ready fell without a symbol start in the cycle before");
    end
    if (live && start_last && hword_ready !== 1'b0) begin
      fail("hword_ready not low in the cycle after the symbol start");
    end

    // new request
    if (live && hreq_valid === 1'b1) begin
      slot = (cycle + READ_LATENCY) % 8;
      prb = held_job >= 0 ? case_prb[job_symbol[held_job]] : 0;
      request_pending[slot] = 1'b1;
      request_cycle[slot] = cycle;
      request_index[slot] = int'(hreq_index);
      request_expect[slot] = 528'd0;
      if (hword_ready === 1'b1 && held_job >= 0 && int'(hreq_index) < 3 * prb) begin
        request_expect[slot] = h_mem[case_h_base[job_symbol[held_job]] + int'(hreq_index)];
        served_count <= served_count + 1;
      end
    end

    start_last = 1'b0;
    if (live && fft_sym_start === 1'b1) begin
      start_last = 1'b1;
      held_job = started_job;
    end

    // A reset case names the one cycle in which all three outputs must be
    // high without the reset, or the cycles in which they must be low.
    if (cycle == high_check_at) begin
      high_seen = '{hword_valid === 1'b1, hword_ready === 1'b1, llr_out_valid === 1'b1};
    end
    if (cycle >= low_check_from && cycle <= low_check_until) begin
      logic outputs [0:2];
      outputs = '{hword_valid, hword_ready, llr_out_valid};
      low_checked++;
      for (int i = 0; i < 3; i++) begin
        if (outputs[i] !== 1'b0) begin
          low_faults[i]++;
          if (low_faults[i] == 1) begin
            fail($sformatf("%s %b after the core reset, which must hold it low from cycle %0d", core_output_name[i], outputs[i], low_check_from));
          end
        end
      end
    end

    // LLR beats two cycles through the spine
    if (llr_checking && live) begin
      if (llr_out_valid !== llr_history[1]) begin
        fail($sformatf("llr_out_valid %b, a beat two cycles before: %b", llr_out_valid, llr_history[1]));
      end else if (llr_history[1] && llr_out_data !== llr_data_history[1]) begin
        fail($sformatf("LLR beat differs\n  got      %h\n  expected %h", llr_out_data, llr_data_history[1]));
      end else if (llr_history[1]) begin
        llr_passed++;
      end
    end
    llr_history = {llr_history[0], live && llr_in_valid === 1'b1};
    llr_data_history[1] = llr_data_history[0];
    llr_data_history[0] = llr_in_data;

    // The first edge after a fall that is too close to it may take the reset
    // or not, so the outputs of the cycle after it are not judged.
    reset_undefined = late_fall && rst_n !== 1'b1 && !reset_sampled;
    reset_sampled = rst_n !== 1'b1;
    if (rst_n !== 1'b1) begin
      core_low = 1'b1;
      held_job = -1;
      core_live_from <= BIG;
      for (int i = 0; i < 8; i++) begin
        request_pending[i] = 1'b0;
      end
    end else if (core_low) begin
      core_low = 1'b0;
      core_live_from <= cycle + 2;
    end
    ready_last = hword_ready;
  end

  // ------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------

  int burst_first;
  int burst_length;
  int burst_left;
  int burst_serial;
  int burst_taken;

  initial begin
    burst_left = 0;
    burst_serial = 0;
    burst_taken = 0;
  end

  always @(posedge clk) begin : request_driver
    bit valid;
    int index;
    valid = 1'b0;
    index = random_below(1024);
    if (burst_left == 0 && burst_serial != burst_taken) begin
      burst_taken = burst_serial;
      burst_left = burst_length;
    end
    if (burst_left > 0) begin
      valid = 1'b1;
      index = burst_first;
      burst_first = burst_first + 1;
      burst_left = burst_left - 1;
    end
    hreq_valid <= valid;
    hreq_index <= 10'(index);
  end

  // LLR beats, one a cycle while llr_left lasts. The data is a count of its
  // own, so that the runs without beats draw the same random numbers as before.
  int llr_left;
  int llr_serial;

  initial begin
    llr_left = 0;
    llr_serial = 0;
  end

  always @(posedge clk) begin : llr_driver
    if (llr_left > 0) begin
      llr_in_valid <= 1'b1;
      llr_in_data <= {32'(llr_serial) ^ 32'h1b87_3593, 32'(llr_serial) * 32'h9e37_79b9, ~32'(llr_serial), 32'h0f0f_0f0f ^ 32'(3 * llr_serial), 32'(llr_serial)};
      llr_serial = llr_serial + 1;
      llr_left = llr_left - 1;
    end else begin
      llr_in_valid <= 1'b0;
    end
  end

  // requests first .. first+count-1 back to back, every answer judged by the monitor
  task automatic requests(input int first, input int count);
    int answers;
    answers = answer_count;
    burst_first = first;
    burst_length = count;
    burst_serial = burst_serial + 1;
    repeat (count + READ_LATENCY + 4) @(posedge clk);
    if (answer_count != answers + count) begin
      fail($sformatf("%0d of %0d requests answered", answer_count - answers, count));
    end
  endtask

  // Waits for the estimates of the last job.
  task automatic wait_ready(output bit risen);
    int waited;
    int rises;
    rises = ready_rise_count;
    waited = 0;
    while (ready_rise_count == rises && waited < TAIL_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    risen = ready_rise_count != rises;
    if (!risen) begin
      fail($sformatf("hword_ready did not rise within %0d cycles of the last RE", TAIL_LIMIT));
      return;
    end
    @(posedge clk);
    $display("symbol %0d: hword_ready %0d cycles after the last RE", job_symbol[job_posted - 1], ready_rise_cycle - job_last_re[job_posted - 1]);
  endtask

  // Waits for the estimates of the last job, then reads every index and a
  // few beyond 3P, which must read zero.
  task automatic read_symbol(input int prb);
    bit risen;
    wait_ready(risen);
    if (!risen) begin
      return;
    end
    requests(0, 3 * prb);
    requests(3 * prb, 2);
    requests(1022, 2);
  endtask

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  bit frame_pending [0:3];
  logic [31:0] frame_expect [0:3];
  logic [15:0] status_last;
  logic [15:0] status_log [0:STATUS_LOG-1];
  int status_count;
  bit status_polling;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    status_count = 0;
    status_polling = 1'b0;
    for (int i = 0; i < 4; i++) begin
      frame_pending[i] = 1'b0;
    end
  end

  // A response comes exactly two ring cycles after its frame. The status
  // value is taken as it comes, every other field is judged.
  int ring_high_at;
  bit ring_high_seen;
  int ring_low_from;
  int ring_low_until;
  int ring_low_faults;
  int ring_low_checked;

  initial begin
    ring_high_at = -1;
    ring_high_seen = 1'b0;
    ring_low_from = BIG;
    ring_low_until = -1;
    ring_low_faults = 0;
    ring_low_checked = 0;
  end

  always @(posedge ring_clk) begin : ring_monitor
    int slot;
    ring_cycle <= ring_cycle + 1;

    // ring_out_valid around a ring reset of the reset tests
    if (ring_cycle == ring_high_at) begin
      ring_high_seen = ring_out_valid === 1'b1;
    end
    if (ring_cycle >= ring_low_from && ring_cycle <= ring_low_until) begin
      ring_low_checked++;
      if (ring_out_valid !== 1'b0) begin
        ring_low_faults++;
        if (ring_low_faults == 1) begin
          fail($sformatf("ring cycle %0d: ring_out_valid %b after the ring reset, which must hold it low from ring cycle %0d", ring_cycle, ring_out_valid, ring_low_from));
        end
      end
    end

    slot = ring_cycle % 4;
    if (frame_pending[slot]) begin
      if (ring_out_valid !== 1'b1) begin
        fail("ring frame got no answer two ring cycles later");
      end else if (frame_expect[slot][23:16] == ADDR_STATUS) begin
        if (ring_out_data[31:16] !== frame_expect[slot][31:16] || $isunknown(ring_out_data)) begin
          fail($sformatf("status response %h", ring_out_data));
        end
        status_last <= ring_out_data[15:0];
        status_log[status_count % STATUS_LOG] <= ring_out_data[15:0];
        status_count <= status_count + 1;
      end else if (ring_out_data !== frame_expect[slot]) begin
        fail($sformatf("ring response %h, expected %h", ring_out_data, frame_expect[slot]));
      end
    end else if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1) begin
      fail("ring_out_valid without a frame two ring cycles before");
    end
    frame_pending[slot] = 1'b0;
    // A ring reset drops the frames in flight, whose answers the reset cases judge.
    if (ring_rst_n !== 1'b1) begin
      for (int i = 0; i < 4; i++) begin
        frame_pending[i] = 1'b0;
      end
    end
    if (ring_in_valid === 1'b1 && ring_rst_n === 1'b1) begin
      slot = (ring_cycle + RING_LATENCY) % 4;
      frame_pending[slot] = 1'b1;
      frame_expect[slot] = {KIND_RESPONSE, 6'd0, ring_in_data[23:0]};
      if (ring_in_data[31:30] == KIND_READ || ring_in_data[23:16] == ADDR_STATUS) begin
        frame_expect[slot][15:0] = 16'd0;
      end
    end
  end

  // frames from frame_buffer, one in each ring cycle, and while polling a
  // status read in each ring cycle without one
  logic [31:0] frame_buffer [0:3];
  int frames_length;
  int frames_posted;
  int frames_taken;
  int frames_left;
  int frames_next;
  int frames_done;

  initial begin
    frames_posted = 0;
    frames_taken = 0;
    frames_left = 0;
    frames_done = 0;
  end

  always @(posedge ring_clk) begin : ring_driver
    if (frames_left == 0 && frames_posted != frames_taken) begin
      frames_taken = frames_posted;
      frames_left = frames_length;
      frames_next = 0;
    end
    if (frames_left > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame_buffer[frames_next];
      frames_next = frames_next + 1;
      frames_left = frames_left - 1;
      if (frames_left == 0) begin
        frames_done <= frames_taken;
      end
    end else if (status_polling) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= {KIND_READ, 6'd0, ADDR_STATUS, 16'd0};
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random32();
    end
  end

  task automatic send_frames(input int count);
    frames_length = count;
    frames_posted = frames_posted + 1;
    wait (frames_done == frames_posted);
    repeat (RING_LATENCY + 1) @(posedge ring_clk);
  endtask

  task automatic read_status(output logic [15:0] value);
    int seen;
    seen = status_count;
    frame_buffer[0] = {KIND_READ, 6'd0, ADDR_STATUS, 16'd0};
    send_frames(1);
    repeat (2) @(posedge ring_clk);
    if (status_count != seen + 1) begin
      fail("no answer to a read of the status");
    end
    value = status_last;
  endtask

  task automatic check_status(input logic [7:0] flags, input int count, input string what);
    logic [15:0] value;
    read_status(value);
    if (value[7:0] !== flags || value[15:8] !== 8'(count)) begin
      fail($sformatf("%s: status %h, expected flags %h and count %0d", what, value, flags, count));
    end
  endtask

  // The settings are written back to back and then given time to reach the core.
  task automatic program_settings(input int prb, input logic [3:0] mask, input logic [15:0] regularization);
    frame_buffer[0] = {KIND_WRITE, 6'd0, ADDR_PRB, 16'(prb)};
    frame_buffer[1] = {KIND_WRITE, 6'd0, ADDR_MASK, 12'd0, mask};
    frame_buffer[2] = {KIND_WRITE, 6'd0, ADDR_REG, regularization};
    send_frames(3);
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
  endtask

  task automatic symbol_settings(input int k);
    program_settings(case_prb[k], case_mask[k], case_reg[k]);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(period_ns * (0.15 + 0.7 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    #(real'(RESET_CYCLES) * period_ns);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Pair FIFOs of the window units
  // ------------------------------------------------------------------

  // Unit 2a+g is group g of antenna a. The monitor names units inside the
  // design, so sign-off builds leave it out, and a netlist without them does
  // not build. A fill that reaches the FIFO depth fails, and so does a window
  // that reaches the solver out of order or a symbol that closes short.
`ifdef CE_WINDOW_MONITOR
  localparam int WINDOW_UNITS = 8;

  int window_fill [0:WINDOW_UNITS-1];
  int window_fill_job [0:WINDOW_UNITS-1];
  bit window_full [0:WINDOW_UNITS-1];
  int window_depth [0:WINDOW_UNITS-1];
  int window_next [0:WINDOW_UNITS-1];
  int window_taken [0:WINDOW_UNITS-1];
  int window_closed [0:WINDOW_UNITS-1];
  int window_cut [0:WINDOW_UNITS-1];

  initial begin
    for (int unit = 0; unit < WINDOW_UNITS; unit++) begin
      window_fill[unit] = 0;
      window_fill_job[unit] = -1;
      window_full[unit] = 1'b0;
      window_next[unit] = 0;
      window_taken[unit] = 0;
      window_closed[unit] = 0;
      window_cut[unit] = 0;
    end
  end

  task automatic window_unit(input int unit, input int depth, input logic [3:0] count, input logic valid, input logic accept,
                             input logic [9:0] pair, input logic last, input logic terminator, input logic [8:0] prb);
    window_depth[unit] = depth;
    if (int'(count) > window_fill[unit]) begin
      window_fill[unit] = int'(count);
      window_fill_job[unit] = started_job;
    end
    if (($isunknown(count) || int'(count) >= depth) && !window_full[unit]) begin
      window_full[unit] = 1'b1;
      fail($sformatf("window unit %0d (antenna %0d, group %0d): FIFO fill %0d reaches its depth of %0d", unit, unit / 2, unit % 2, count, depth));
    end
    if (valid === 1'b1 && accept === 1'b1) begin
      if (terminator === 1'b1) begin
        window_cut[unit] = window_cut[unit] + 1;
        window_next[unit] = 0;
      end else begin
        if (int'(pair) != window_next[unit]) begin
          fail($sformatf("window unit %0d: the solver took pair %0d where pair %0d was due, so a pair was lost", unit, pair, window_next[unit]));
        end
        window_taken[unit] = window_taken[unit] + 1;
        window_next[unit] = int'(pair) + 1;
        if (last === 1'b1) begin
          if (int'(pair) + 1 != 3 * int'(prb)) begin
            fail($sformatf("window unit %0d: symbol closed at pair %0d of %0d", unit, pair, 3 * prb));
          end
          window_closed[unit] = window_closed[unit] + 1;
          window_next[unit] = 0;
        end
      end
    end
  endtask

`define CE_WINDOW_UNIT(number, path) window_unit(number, path.DEPTH, path.fifo_count, path.window_valid, path.window_accept, path.window_pair, path.window_last, path.window_terminator, path.symbol_prb)

  // A core reset clears the units, so their next pair is pair 0 again.
  always @(posedge clk) begin : window_monitor
    if (rst_n !== 1'b1) begin
      for (int unit = 0; unit < WINDOW_UNITS; unit++) begin
        window_next[unit] = 0;
      end
    end else if (!core_low && cycle >= core_live_from) begin
      `CE_WINDOW_UNIT(0, dut.u_ant0.u_window_g0);
      `CE_WINDOW_UNIT(1, dut.u_ant0.u_window_g1);
      `CE_WINDOW_UNIT(2, dut.u_ant1.u_window_g0);
      `CE_WINDOW_UNIT(3, dut.u_ant1.u_window_g1);
      `CE_WINDOW_UNIT(4, dut.u_ant2.u_window_g0);
      `CE_WINDOW_UNIT(5, dut.u_ant2.u_window_g1);
      `CE_WINDOW_UNIT(6, dut.u_ant3.u_window_g0);
      `CE_WINDOW_UNIT(7, dut.u_ant3.u_window_g1);
    end
  end

`undef CE_WINDOW_UNIT

  // Every unit must have closed the symbols of the run in full and cut the
  // abandoned ones, and the run's highest fills are printed per unit.
  task automatic window_monitor_end(input int closed [0:7], input int cut [0:7]);
    int highest;
    highest = 0;
    for (int unit = 0; unit < WINDOW_UNITS; unit++) begin
      $display("window FIFO of antenna %0d group %0d: highest fill %0d of %0d (symbol job %0d), %0d windows, %0d symbols closed, %0d cut", unit / 2, unit % 2, window_fill[unit], window_depth[unit], window_fill_job[unit], window_taken[unit], window_closed[unit], window_cut[unit]);
      if (window_closed[unit] != closed[unit] || window_cut[unit] != cut[unit]) begin
        fail($sformatf("window unit %0d closed %0d and cut %0d symbols, expected %0d and %0d", unit, window_closed[unit], window_cut[unit], closed[unit], cut[unit]));
      end
      highest = window_fill[unit] > highest ? window_fill[unit] : highest;
    end
    $display("FIGURE window_fifo_fill %0d", highest);
  endtask
`else
  task automatic window_monitor_end(input int closed [0:7], input int cut [0:7]);
    $display("window FIFO monitor not built (+define+CE_WINDOW_MONITOR builds it)");
  endtask
`endif

  // ------------------------------------------------------------------
  // Events in mid-RE
  // ------------------------------------------------------------------

  // An RE that the rate rule takes stays in the descrambler's first stage
  // for two cycles. The mid_re tests put a core reset, a symbol start or an
  // RE above the legal rate into the second of them, and the counters below
  // show where each one landed. At the top's pins a start or an RE is there
  // when it comes in the cycle after the taken RE. A reset is there when the
  // second edge after the RE is the first to sample rst_n low, because the
  // reset synchronizer asserts at once and so skips the FFT input register.
  localparam int EVENT_RESET = 0;
  localparam int EVENT_START = 1;
  localparam int EVENT_FAST = 2;

  int events_expected [0:2][0:3];
  int events_top [0:2][0:3];
  bit [1:0] top_taken [0:3];
  bit top_low;

  initial begin
    events_expected = '{default: '{default: 0}};
    events_top = '{default: '{default: 0}};
    top_taken = '{default: 2'b00};
    top_low = 1'b0;
  end

  always @(posedge clk) begin : top_events
    bit low;
    bit start;
    bit valid;
    low = rst_n !== 1'b1;
    start = !low && fft_sym_start === 1'b1;
    for (int a = 0; a < 4; a++) begin
      valid = !low && !start && fft_valid[a] === 1'b1;
      if (low && !top_low && top_taken[a][1]) begin
        events_top[EVENT_RESET][a]++;
      end
      if (start && top_taken[a][0]) begin
        events_top[EVENT_START][a]++;
      end
      if (valid && top_taken[a][0]) begin
        events_top[EVENT_FAST][a]++;
      end
      top_taken[a] = {top_taken[a][0], valid && !top_taken[a][0]};
    end
    top_low = low;
  end

  // The partitions' own pins, where the reset and the REs each have one
  // register left before the descrambler, so an event in the cycle after a
  // taken RE reaches the descrambler in that RE's second cycle. The monitor
  // names the partition instances, so sign-off builds leave it out.
`ifdef CE_PARTITION_MONITOR
  int events_pins [0:2][0:3];
  bit pin_taken [0:3];
  bit pin_low [0:3];

  initial begin
    events_pins = '{default: '{default: 0}};
    pin_taken = '{default: 1'b0};
    pin_low = '{default: 1'b0};
  end

  task automatic pin_events(input int a, input logic reset_n, input logic re_valid, input logic re_sym_start);
    bit low;
    bit start;
    bit valid;
    low = reset_n !== 1'b1;
    start = !low && re_sym_start === 1'b1;
    valid = !low && !start && re_valid === 1'b1;
    if (low && !pin_low[a] && pin_taken[a]) begin
      events_pins[EVENT_RESET][a]++;
    end
    if (start && pin_taken[a]) begin
      events_pins[EVENT_START][a]++;
    end
    if (valid && pin_taken[a]) begin
      events_pins[EVENT_FAST][a]++;
    end
    pin_taken[a] = valid && !pin_taken[a];
    pin_low[a] = low;
  endtask

  always @(posedge clk) begin : pin_monitor
    pin_events(0, dut.u_ant0.rst_n, dut.u_ant0.re_valid, dut.u_ant0.re_sym_start);
    pin_events(1, dut.u_ant1.rst_n, dut.u_ant1.re_valid, dut.u_ant1.re_sym_start);
    pin_events(2, dut.u_ant2.rst_n, dut.u_ant2.re_valid, dut.u_ant2.re_sym_start);
    pin_events(3, dut.u_ant3.rst_n, dut.u_ant3.re_valid, dut.u_ant3.re_sym_start);
  end
`endif

  function automatic void expect_events(input int kind, input logic [3:0] antennas);
    for (int a = 0; a < 4; a++) begin
      if (antennas[a]) begin
        events_expected[kind][a]++;
      end
    end
  endfunction

  // Every event of the run must have landed in mid-RE, at both places.
  task automatic check_events();
    string names [0:2] = '{"core resets", "symbol starts", "REs above the legal rate"};
    for (int kind = 0; kind < 3; kind++) begin
      for (int a = 0; a < 4; a++) begin
        if (events_top[kind][a] != events_expected[kind][a]) begin
          fail($sformatf("antenna %0d: %0d %s in the second cycle of an RE at the top's pins, expected %0d", a, events_top[kind][a], names[kind], events_expected[kind][a]));
        end
`ifdef CE_PARTITION_MONITOR
        if (events_pins[kind][a] != events_expected[kind][a]) begin
          fail($sformatf("antenna %0d: %0d %s in the second cycle of an RE at the partition's pins, expected %0d", a, events_pins[kind][a], names[kind], events_expected[kind][a]));
        end
`endif
      end
      $display("%s in the second cycle of an RE, antennas 0 to 3: %0d %0d %0d %0d", names[kind], events_top[kind][0], events_top[kind][1], events_top[kind][2], events_top[kind][3]);
    end
`ifndef CE_PARTITION_MONITOR
    $display("partition pin monitor not built (+define+CE_PARTITION_MONITOR builds it)");
`endif
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  int no_fast [0:3] = '{-1, -1, -1, -1};
  int closed_symbols [0:7];
  int cut_symbols [0:7];

  // A stream one RE short leaves group 1 without its last pair, so only that
  // group's symbol is cut.
  function automatic void count_job(input int fast_at [0:3]);
    for (int unit = 0; unit < 8; unit++) begin
      if (fast_at[unit / 2] >= 0 && unit % 2 == 1) begin
        cut_symbols[unit] = cut_symbols[unit] + 1;
      end else begin
        closed_symbols[unit] = closed_symbols[unit] + 1;
      end
    end
  endfunction

  // A symbol that a start cuts short leaves both groups of every antenna
  // open. One that a reset cuts is neither closed nor cut.
  function automatic void count_cut_job();
    for (int unit = 0; unit < 8; unit++) begin
      cut_symbols[unit] = cut_symbols[unit] + 1;
    end
  endfunction

  // every symbol of a row at the skew limit, and the settings of the row in the core
  task automatic start_row(output int count);
    logic [15:0] value;
    for (int k = 1; k < case_symbols; k++) begin
      if (case_prb[k] != case_prb[0] || case_mask[k] != case_mask[0] || case_reg[k] != case_reg[0] || case_abandoned[k] != 0) begin
        fail($sformatf("symbol %0d has other settings than the row", k));
        finish_run();
      end
    end
    symbol_settings(0);
    read_status(value);
    if (value[7:0] !== 8'h01) begin
      fail($sformatf("status %h before the row", value));
    end
    count = int'(value[15:8]);
  endtask

  task automatic check_leads(input int first, input int last);
    for (int j = first; j <= last; j++) begin
      if (job_lead[j] != MAX_SKEW) begin
        fail($sformatf("the streams of symbol job %0d were %0d REs apart, not %0d", j, job_lead[j], MAX_SKEW));
      end
    end
  endtask

  // R5-2: every symbol of the case in one row, each started in the cycle
  // after the last RE of the one before, with the streams 24 REs apart. Only
  // the last one completes, and its words take the noise of the one before.
  task automatic test_row();
    int count;
    int delay [0:3];
    load_case("row");
    start_row(count);
    for (int k = 0; k < case_symbols; k++) begin
      skew_limit_delays(k, delay);
      post_symbol(k, delay, no_fast, k == case_symbols - 1);
      count_job(no_fast);
    end
    wait_jobs();
    read_symbol(case_prb[case_symbols - 1]);
    check_leads(0, job_posted - 1);
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
    check_status(8'h01, (count + 1) % 256, "after the row");
  endtask

  // R5-2: every symbol of the row read. Symbol k is sent right after symbol
  // k-1, whose noise it takes, so each one starts as in the row and then
  // completes.
  task automatic test_row_read();
    int count;
    int delay [0:3];
    load_case("row");
    start_row(count);
    for (int k = 0; k < case_symbols; k++) begin
      if (k > 0) begin
        skew_limit_delays(k + 3, delay);
        post_symbol(k - 1, delay, no_fast, 1'b0);
        count_job(no_fast);
      end
      skew_limit_delays(k, delay);
      post_symbol(k, delay, no_fast, 1'b1);
      count_job(no_fast);
      wait_jobs();
      read_symbol(case_prb[k]);
    end
    check_leads(0, job_posted - 1);
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
    check_status(8'h01, (count + case_symbols) % 256, "after every symbol of the row was read");
  endtask

  // The symbols of the case one at a time with random skew. Those with
  // antennas in their abandoned mask get an RE above the legal rate late in
  // those streams and never complete. The next symbol, under a regularization
  // other than 0, must give the model's words, which take the noise that the
  // antenna held before the abandoned symbol and its own start powers.
  task automatic test_abandon();
    logic [15:0] value;
    int count;
    int delay [0:3];
    int fast_at [0:3];
    logic [7:0] flags;
    load_case("abandon");
    symbol_settings(0);
    read_status(value);
    count = int'(value[15:8]);
    flags = 8'h01;
    for (int k = 0; k < case_symbols; k++) begin
      if (k > 0) begin
        symbol_settings(k);
      end
      for (int a = 0; a < 4; a++) begin
        delay[a] = START_GAP + 2 * random_below(MAX_SKEW + 1);
        fast_at[a] = case_abandoned[k][a] ? 12 * case_prb[k] - 1 - random_below(6 * case_prb[k]) : -1;
        if (fast_at[a] >= 0) begin
          $display("symbol %0d: RE %0d of antenna %0d above the legal rate", k, fast_at[a], a);
        end
      end
      post_symbol(k, delay, fast_at, case_abandoned[k] == 0);
      count_job(fast_at);

      // the status after the start shows the antennas of an abandoned symbol
      wait (started_job == job_posted - 1);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      check_status(flags, count % 256, $sformatf("after the start of symbol %0d", k));
      wait_jobs();
      if (case_abandoned[k] != 0) begin
        repeat (300) @(posedge clk);
        flags = {case_abandoned[k], 4'h1};
      end else begin
        read_symbol(case_prb[k]);
        count = count + 1;
        flags = 8'h01;
        repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
        check_status(flags, count % 256, $sformatf("after symbol %0d", k));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Cuts in mid-RE
  // ------------------------------------------------------------------

  // streams that start together, or apart by random even numbers of cycles
  function automatic void aligned_delays(output int delay [0:3]);
    int common;
    common = START_GAP + 2 * random_below(MAX_SKEW + 1);
    for (int a = 0; a < 4; a++) begin
      delay[a] = common;
    end
  endfunction

  function automatic void random_delays(output int delay [0:3]);
    for (int a = 0; a < 4; a++) begin
      delay[a] = START_GAP + 2 * random_below(MAX_SKEW + 1);
    end
  endfunction

  // Sends symbol k alone, reads it and checks the status that follows.
  task automatic single_symbol(input int k, inout int count);
    int delay [0:3];
    random_delays(delay);
    post_symbol(k, delay, no_fast, 1'b1);
    count_job(no_fast);
    wait_jobs();
    read_symbol(case_prb[k]);
    count = count + 1;
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
    check_status(8'h01, count % 256, $sformatf("after symbol %0d", k));
  endtask

  // The next symbol's settings are written once its predecessor has started,
  // and must be in the core before its own start.
  task automatic settings_during(input int k);
    wait (started_job == job_posted - 2);
    symbol_settings(k);
    if (started_job == job_posted - 1) begin
      fail($sformatf("the settings of symbol %0d came after its start", k));
    end
  endtask

  // Case mid_re_reset: each symbol that the case marks is cut by a core
  // reset in the second cycle of one of its REs, on all four antennas, at a
  // random RE the first time and at the last RE after that. The symbols
  // after a reset must give the model's words from a fresh tracker, and the
  // status must start again from 0x0001.
  task automatic test_mid_re_reset();
    logic [15:0] value;
    int count;
    int cuts;
    int cut_at;
    int delay [0:3];
    load_case("mid_re_reset");
    symbol_settings(0);
    read_status(value);
    count = int'(value[15:8]);
    cuts = 0;
    for (int k = 0; k < case_symbols; k++) begin
      if (case_abandoned[k] != 0) begin
        fail($sformatf("symbol %0d of mid_re_reset is marked abandoned", k));
        finish_run();
      end
      if (k > 0) begin
        symbol_settings(k);
      end
      if (!case_reset[k]) begin
        single_symbol(k, count);
        continue;
      end

      cut_at = cuts == 0 ? random_below(12 * case_prb[k] - 1) : 12 * case_prb[k] - 1;
      cuts = cuts + 1;
      $display("symbol %0d: core reset in the second cycle of RE %0d", k, cut_at);
      aligned_delays(delay);
      post_job(k, delay, no_fast, 1'b0, cut_at + 1);
      expect_events(EVENT_RESET, 4'hf);

      // The wait ends at the edge that sends the last RE, and the reset falls
      // two cycles later, while that RE is at the partitions' pins.
      wait (job_done == job_posted);
      repeat (2) @(posedge clk);
      #(period_ns * (0.15 + 0.7 * real'(random_below(1000)) / 1000.0));
      rst_n = 1'b0;
      #(real'(RESET_CYCLES) * period_ns);
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      count = 0;
      check_status(8'h01, count, $sformatf("after the reset in symbol %0d", k));
    end
    if (cuts == 0) begin
      fail("case mid_re_reset marks no symbol for a reset");
    end
    check_events();
  endtask

  // Case mid_re_start: symbol 1 completes and symbol 2 starts in the second
  // cycle of its last RE. Symbol 3 starts in the second cycle of a random RE
  // in the middle half of symbol 2, which is abandoned on every antenna, so
  // symbol 3 takes the noise of symbol 1.
  task automatic test_mid_re_start();
    logic [15:0] value;
    int count;
    int cut_at;
    int delay [0:3];
    load_case("mid_re_start");
    if (case_symbols != 4 || case_abandoned[0] != 0 || case_abandoned[1] != 0 || case_abandoned[2] != 4'hf
        || case_abandoned[3] != 0 || case_prb[2] != case_prb[1] || case_prb[3] != case_prb[1]
        || case_reg[2] != case_reg[1] || case_reg[3] != case_reg[1]) begin
      fail("case mid_re_start does not have the symbols of the test");
      finish_run();
    end
    symbol_settings(0);
    read_status(value);
    count = int'(value[15:8]);
    single_symbol(0, count);

    // symbols 1 to 3 in one row
    symbol_settings(1);
    aligned_delays(delay);
    post_symbol(1, delay, no_fast, 1'b0);
    count_job(no_fast);
    expect_events(EVENT_START, 4'hf);
    cut_at = 3 * case_prb[2] + random_below(6 * case_prb[2]);
    $display("symbol 3 starts in the second cycle of RE %0d of symbol 2", cut_at);
    aligned_delays(delay);
    post_job(2, delay, no_fast, 1'b0, cut_at + 1);
    count_cut_job();
    expect_events(EVENT_START, 4'hf);
    random_delays(delay);
    post_symbol(3, delay, no_fast, 1'b1);
    count_job(no_fast);

    // The start of symbol 3 abandons symbol 2 as missing REs on every antenna.
    wait (started_job == job_posted - 1);
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
    check_status(8'hf5, count % 256, "after the start of symbol 3");
    wait_jobs();
    read_symbol(case_prb[3]);
    count = count + 1;
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
    check_status(8'h01, count % 256, "after symbol 3");
    check_events();
  endtask

  // Case abandon again, with each abandoned symbol followed at once by the
  // next one. The streams start together, those of the abandoned antennas one
  // cycle later, so that every stream sends its last RE in the same cycle
  // and the next start comes in the second cycle of that RE. The first
  // abandoned symbol gets its RE above the legal rate at a random place, the
  // second one fast_from_end REs before the last RE of the stream.
  // The readout of release 1.2 left the status bit clear for an RE above the
  // legal rate that comes five cycles or less before the next start. Release
  // 1.3 closes each start's status after the flags of those cycles, so
  // +fast_from_end=0 to 2, which put that RE one, three and five cycles
  // before the start, must pass as well as the default of three REs from the
  // end, seven cycles before.
  task automatic test_mid_re_abandon();
    logic [15:0] value;
    int count;
    int abandons;
    int k;
    int from_end;
    int delay [0:3];
    int fast_at [0:3];
    logic [3:0] taken_last;
    if (!$value$plusargs("fast_from_end=%d", from_end)) begin
      from_end = 3;
    end
    load_case("abandon");
    symbol_settings(0);
    read_status(value);
    count = int'(value[15:8]);
    abandons = 0;
    k = 0;
    while (k < case_symbols) begin
      if (k > 0) begin
        symbol_settings(k);
      end
      if (case_abandoned[k] == 0 || k + 1 == case_symbols || case_abandoned[k + 1] != 0) begin
        single_symbol(k, count);
        k = k + 1;
        continue;
      end

      aligned_delays(delay);
      for (int a = 0; a < 4; a++) begin
        fast_at[a] = -1;
        if (case_abandoned[k][a]) begin
          delay[a] = delay[a] + 1;
          fast_at[a] = abandons == 0 ? 1 + random_below(12 * case_prb[k] - 4) : 12 * case_prb[k] - 1 - from_end;
          $display("symbol %0d: RE %0d of antenna %0d above the legal rate", k, fast_at[a], a);
        end
        taken_last[a] = fast_at[a] != 12 * case_prb[k] - 1;
      end
      abandons = abandons + 1;
      post_symbol(k, delay, fast_at, 1'b0);
      count_job(fast_at);
      expect_events(EVENT_FAST, case_abandoned[k]);
      expect_events(EVENT_START, taken_last);
      random_delays(delay);
      post_symbol(k + 1, delay, no_fast, 1'b1);
      count_job(no_fast);
      settings_during(k + 1);

      // the status after the start flags the abandoned antennas alone
      wait (started_job == job_posted - 1);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      check_status({case_abandoned[k], 4'h1}, count % 256, $sformatf("after the start of symbol %0d", k + 1));
      wait_jobs();
      read_symbol(case_prb[k + 1]);
      count = count + 1;
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      check_status(8'h01, count % 256, $sformatf("after symbol %0d", k + 1));
      k = k + 2;
    end
    if (abandons != 2) begin
      fail($sformatf("case abandon gave %0d abandoned symbols followed by a clean one, not 2", abandons));
    end
    check_events();
  endtask

  // ------------------------------------------------------------------
  // Status of starts close together
  // ------------------------------------------------------------------

  // The status cases come with the status words that the status model
  // expects: the number of steps, the status before and after the lead-in
  // symbol, then a fixed number of words for each step.
  localparam logic [31:0] STATUS_FILL = 32'hdead_beef;

  logic [31:0] status_mem [0:STATUS_WORDS-1];
  int status_steps;
  int gap_delays [0:3] = '{START_GAP, START_GAP, START_GAP, START_GAP};

  task automatic load_statuses(input string name, input int step_words);
    int total;
    for (int i = 0; i < STATUS_WORDS; i++) begin
      status_mem[i] = STATUS_FILL;
    end
    $readmemh({case_dir, "/", name, ".status.hex"}, status_mem);
    if ($isunknown(status_mem[0]) || status_mem[0] == 0 || 3 + step_words * status_mem[0] > STATUS_WORDS) begin
      fail($sformatf("case %s: status list missing, empty or longer than %0d words", name, STATUS_WORDS));
      finish_run();
    end
    status_steps = int'(status_mem[0]);
    total = 3 + step_words * status_steps;
    if (status_mem[total - 1] === STATUS_FILL || $isunknown(status_mem[total - 1])
        || (total < STATUS_WORDS && status_mem[total] !== STATUS_FILL)) begin
      fail($sformatf("case %s: status file does not hold %0d words", name, total));
      finish_run();
    end
    if (case_symbols != 1 + 2 * status_steps) begin
      fail($sformatf("case %s: %0d symbols for %0d steps", name, case_symbols, status_steps));
      finish_run();
    end
  endtask

  function automatic bit same_settings(input int k, input int j);
    return case_prb[k] == case_prb[j] && case_mask[k] == case_mask[j] && case_reg[k] == case_reg[j];
  endfunction

  task automatic check_word(input logic [15:0] value, input logic [31:0] expected, input string what, output bit same);
    same = value === expected[15:0];
    if (!same) begin
      fail($sformatf("%s: status %h, the model gives %h", what, value, expected[15:0]));
    end
  endtask

  // Group 0 of a stream closes its symbol with RE 12P-2 and group 1 with RE
  // 12P-1. A group of a stream that falls short is cut, and a stream without
  // REs leaves both groups as they were.
  function automatic void count_taken(input int taken [0:3], input int total);
    for (int unit = 0; unit < 8; unit++) begin
      if (taken[unit / 2] >= total - 1 + unit % 2) begin
        closed_symbols[unit] = closed_symbols[unit] + 1;
      end else if (taken[unit / 2] > 0) begin
        cut_symbols[unit] = cut_symbols[unit] + 1;
      end
    end
  endfunction

  // The lead-in symbol gives the noise that an antenna keeps across the
  // first abandoned symbol.
  task automatic status_lead_in();
    logic [15:0] value;
    bit same;
    symbol_settings(0);
    read_status(value);
    check_word(value, status_mem[1], "before the lead-in symbol", same);
    post_symbol(0, gap_delays, no_fast, 1'b1);
    count_job(no_fast);
    wait_jobs();
    read_symbol(case_prb[0]);
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
    read_status(value);
    check_word(value, status_mem[2], "after the lead-in symbol", same);
  endtask

  // Case arrival: each strong symbol is abandoned on one antenna by its last
  // RE, which follows the one before it in the next cycle and reaches the
  // top's pins in cycle t of the next symbol's start, for t = -6 to +1 in
  // turn. That antenna's stream starts ARRIVAL_LAG cycles after the others,
  // so theirs end before the start at every t. At t = 0 the last RE comes
  // with the start and counts for neither symbol. At t = +1 the RE before it
  // comes with the start instead, and the last RE is the next symbol's first,
  // which has no sequence value yet. That symbol then carries 12P+1 REs on
  // the antenna, so its H words are not defined there, and only its status
  // is checked.
  task automatic test_arrival();
    logic [15:0] value;
    logic [15:0] start_value;
    int total;
    int offset;
    int antenna;
    int next_at;
    int delay [0:3];
    int fast_at [0:3];
    int taken [0:3];
    int full [0:3];
    logic [3:0] mask;
    bit risen;
    bit start_same;
    bit after_same;
    string note;
    load_case("arrival");
    load_statuses("arrival", 4);
    status_lead_in();
    for (int step = 0; step < status_steps; step++) begin
      int k;
      k = 1 + 2 * step;
      mask = status_mem[3 + 4 * step][3:0];
      offset = int'(status_mem[4 + 4 * step]);
      antenna = mask[0] ? 0 : mask[1] ? 1 : mask[2] ? 2 : 3;
      if (mask != case_abandoned[k] || $countones(mask) != 1 || case_abandoned[k + 1] != 0 || !same_settings(k, k + 1)) begin
        fail($sformatf("step %0d of case arrival does not match symbols %0d and %0d", step, k, k + 1));
        finish_run();
      end
      symbol_settings(k);

      // the abandoned symbol, which schedules the next start
      total = 12 * case_prb[k];
      for (int a = 0; a < 4; a++) begin
        delay[a] = START_GAP + (a == antenna ? ARRIVAL_LAG : 0);
        fast_at[a] = a == antenna ? total - 1 : -1;
        taken[a] = a != antenna ? total : offset <= 0 ? total - 1 : total - 2;
        full[a] = total;
      end
      next_at = delay[antenna] + 2 * (total - 1) - 1 - offset;
      post_job(k, delay, fast_at, 1'b0, total, next_at);
      count_taken(taken, total);
      if (offset < 0) begin
        expect_events(EVENT_FAST, mask);
      end else if (offset == 0) begin
        expect_events(EVENT_START, mask);
      end
      post_symbol(k + 1, gap_delays, no_fast, 1'b1);
      count_taken(full, total);

      // status after the start and after the next symbol
      wait (started_job == job_posted - 1);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      read_status(start_value);
      check_word(start_value, status_mem[5 + 4 * step], $sformatf("t = %0d, after the start of symbol %0d", offset, k + 1), start_same);
      wait_jobs();
      if (offset <= 0) begin
        read_symbol(case_prb[k + 1]);
        note = "";
      end else begin
        wait_ready(risen);
        note = " (H words not read)";
      end
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      read_status(value);
      check_word(value, status_mem[6 + 4 * step], $sformatf("t = %0d, after symbol %0d", offset, k + 1), after_same);
      $display("t = %0d on antenna %0d: status %h after the start and %h after the next symbol%s, the model gives %h and %h: %s",
               offset, antenna, start_value, value, note, status_mem[5 + 4 * step][15:0], status_mem[6 + 4 * step][15:0],
               start_same && after_same ? "pass" : "FAIL");
    end
    check_events();
  endtask

  // The status reads from the first start on. The status of the symbol
  // before may be read until the first new one arrives, and every read after
  // that must give the first start's status or the second one's, in that
  // order, ending with the second one's.
  task automatic judge_reads(input int first_read, input logic [31:0] previous, input logic [31:0] first_status,
                             input logic [31:0] second_status, input bit first_needed, input string what);
    int reads;
    int kept;
    int firsts;
    int seconds;
    logic [15:0] value;
    reads = status_count - first_read;
    kept = 0;
    firsts = 0;
    seconds = 0;
    if (reads < TRANSFER_RING_CYCLES / 2 || reads > STATUS_LOG) begin
      fail($sformatf("%s: %0d status reads", what, reads));
      return;
    end
    for (int i = first_read; i < status_count; i++) begin
      value = status_log[i % STATUS_LOG];
      if (firsts + seconds == 0 && value === previous[15:0]) begin
        kept = kept + 1;
      end else if (seconds == 0 && value === first_status[15:0]) begin
        firsts = firsts + 1;
      end else if (value === second_status[15:0]) begin
        seconds = seconds + 1;
      end else begin
        fail($sformatf("%s: read %0d after the first start gave status %h, not the first start's %h or the second's %h",
                       what, i - first_read, value, first_status[15:0], second_status[15:0]));
        return;
      end
    end
    if (status_log[(status_count - 1) % STATUS_LOG] !== second_status[15:0]) begin
      fail($sformatf("%s: the last status read is not the second start's", what));
    end
    if (first_needed && firsts == 0) begin
      fail($sformatf("%s: the first start's status %h was never read", what, first_status[15:0]));
    end
    $display("%s: %0d reads, %0d of the status before, %0d of the first start's %h, %0d of the second start's %h",
             what, reads, kept, firsts, first_status[15:0], seconds, second_status[15:0]);
  endtask

  // Case second_start: each strong symbol is abandoned by its last RE, which
  // is above the legal rate on the antennas of its mask, as in mid_re_abandon
  // with fast_from_end=0. The first start comes in the cycle after that RE
  // and opens a symbol without REs, and the second start follows it after
  // 1, 2, 3, 4 or 20 cycles, so every antenna misses its REs. The ring reads
  // the status in every ring cycle from the first start until the second
  // start's status has settled. The ring may skip the first start's status
  // when the second one comes a few cycles later, but at 20 cycles it has
  // the first status whole before the second exists.
  task automatic test_second_start();
    logic [15:0] value;
    logic [31:0] previous;
    int total;
    int gap;
    int first_read;
    int delay [0:3];
    int fast_at [0:3];
    int taken [0:3];
    int full [0:3];
    logic [3:0] mask;
    bit same;
    load_case("second_start");
    load_statuses("second_start", 5);
    status_lead_in();
    previous = status_mem[2];
    for (int step = 0; step < status_steps; step++) begin
      int k;
      k = 1 + 2 * step;
      mask = status_mem[3 + 5 * step][3:0];
      gap = int'(status_mem[4 + 5 * step]);
      if (mask != case_abandoned[k] || case_abandoned[k + 1] != 0 || !same_settings(k, k + 1) || gap < 1) begin
        fail($sformatf("step %0d of case second_start does not match symbols %0d and %0d", step, k, k + 1));
        finish_run();
      end
      symbol_settings(k);

      // the abandoned symbol, the one without REs and the next one
      total = 12 * case_prb[k];
      for (int a = 0; a < 4; a++) begin
        delay[a] = START_GAP + mask[a];
        fast_at[a] = mask[a] ? total - 1 : -1;
        taken[a] = mask[a] ? total - 1 : total;
        full[a] = total;
      end
      post_job(k, delay, fast_at, 1'b0, total);
      count_taken(taken, total);
      expect_events(EVENT_FAST, mask);
      expect_events(EVENT_START, ~mask);
      post_job(k + 1, gap_delays, no_fast, 1'b0, 0, gap);
      post_symbol(k + 1, gap_delays, no_fast, 1'b1);
      count_taken(full, total);

      // status reads from the first start
      wait (started_job == job_posted - 2);
      first_read = status_count;
      status_polling = 1'b1;
      wait (started_job == job_posted - 1);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      status_polling = 1'b0;
      repeat (RING_LATENCY + 2) @(posedge ring_clk);
      judge_reads(first_read, previous, status_mem[5 + 5 * step], status_mem[6 + 5 * step], gap >= FIRST_SEEN_GAP,
                  $sformatf("second start at +%0d", gap));

      // the next symbol
      wait_jobs();
      read_symbol(case_prb[k + 1]);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      read_status(value);
      check_word(value, status_mem[7 + 5 * step], $sformatf("after symbol %0d", k + 1), same);
      previous = status_mem[7 + 5 * step];
    end
    check_events();
  endtask

  // Case late_extra: the first symbol of each pair completes and is read,
  // and then one antenna sends an extra RE that reaches the top's pins in
  // cycle t of the next start, for t = -6 to -1. By the closing rule the
  // start's status flags that antenna, as for the last REs of an abandoned
  // symbol, and the next symbol's status is clean again.
  task automatic test_late_extra();
    logic [15:0] value;
    logic [15:0] before_value;
    logic [15:0] start_value;
    int total;
    int offset;
    int antenna;
    int extras;
    logic [3:0] mask;
    bit before_same;
    bit start_same;
    bit after_same;
    string what;
    load_case("late_extra");
    load_statuses("late_extra", 5);
    status_lead_in();
    for (int step = 0; step < status_steps; step++) begin
      int k;
      k = 1 + 2 * step;
      mask = status_mem[3 + 5 * step][3:0];
      offset = int'(status_mem[4 + 5 * step]);
      antenna = mask[0] ? 0 : mask[1] ? 1 : mask[2] ? 2 : 3;
      if ($countones(mask) != 1 || offset < -6 || offset > -1 || case_abandoned[k] != 0 || case_abandoned[k + 1] != 0
          || !same_settings(k, k + 1)) begin
        fail($sformatf("step %0d of case late_extra does not match symbols %0d and %0d", step, k, k + 1));
        finish_run();
      end
      what = $sformatf("t = %0d on antenna %0d", offset, antenna);
      symbol_settings(k);

      // the completed symbol, read before its extra RE
      total = 12 * case_prb[k];
      extras = extras_sent;
      post_job(k, gap_delays, no_fast, 1'b1, total, LATE_EXTRA_GAP);
      post_extra(antenna, LATE_EXTRA_GAP + offset);
      count_job(no_fast);
      // The event monitors count any RE, so an extra RE in the cycle before
      // the start shows there as a start in mid-RE, although the partition
      // takes none.
      if (offset == -1) begin
        expect_events(EVENT_START, mask);
      end
      wait (started_job == job_posted - 1);
      read_symbol(case_prb[k]);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      read_status(before_value);
      check_word(before_value, status_mem[5 + 5 * step], $sformatf("%s, after symbol %0d", what, k), before_same);
      if (extras_sent != extras || started_job != job_posted - 1) begin
        fail($sformatf("%s: symbol %0d was not read before its extra RE", what, k));
      end

      // the start after the extra RE, and the next symbol
      post_symbol(k + 1, gap_delays, no_fast, 1'b1);
      count_job(no_fast);
      wait (started_job == job_posted - 1);
      if (extras_sent != extras + 1) begin
        fail($sformatf("%s: %0d extra REs before the start of symbol %0d", what, extras_sent - extras, k + 1));
      end
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      read_status(start_value);
      check_word(start_value, status_mem[6 + 5 * step], $sformatf("%s, after the start of symbol %0d", what, k + 1), start_same);
      wait_jobs();
      read_symbol(case_prb[k + 1]);
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      read_status(value);
      check_word(value, status_mem[7 + 5 * step], $sformatf("%s, after symbol %0d", what, k + 1), after_same);
      $display("%s: status %h before the extra RE, %h after the start and %h after the next symbol, the model gives %h, %h and %h: %s",
               what, before_value, start_value, value, status_mem[5 + 5 * step][15:0], status_mem[6 + 5 * step][15:0],
               status_mem[7 + 5 * step][15:0], before_same && start_same && after_same ? "pass" : "FAIL");
    end
    check_events();
  endtask

  // ------------------------------------------------------------------
  // Completion on the edge of the next start
  // ------------------------------------------------------------------

  localparam int TIE_FIRST = -4;
  localparam int TIE_LAST = 1;
  localparam int TIE_NEXT_GAP = 400;

  int tie_next_delays [0:3] = '{TIE_NEXT_GAP, TIE_NEXT_GAP, TIE_NEXT_GAP, TIE_NEXT_GAP};

  // Waits for the falling edge after which a job posted at once starts in a
  // cycle of the given phase modulo 4, and gives that cycle. The driver
  // must be idle, so that it starts the job at the next rising edge.
  task automatic phase_start(input int phase, output int start);
    @(negedge clk);
    while ((cycle + 1) % 4 != phase) begin
      @(negedge clk);
    end
    start = cycle + 1;
  endtask

  // The status count must have risen by the given number of hword_ready
  // rises, with no flag set. The count read is the base of the next check,
  // so that each step is judged on its own.
  task automatic check_tie_status(inout int count, input int rises, input string what);
    check_status(8'h01, (count + rises) % 256, what);
    count = int'(status_last[15:8]);
  endtask

  function automatic string tie_words(input int offset);
    if (offset == 0) begin
      return "R";
    end
    return $sformatf("R%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // Symbols of 1, 2 and 3 PRBs on all four antennas, made of the first 12P
  // REs of symbol 0 of case late_extra, at one RE every second cycle from
  // START_GAP on. A reference symbol gives R, the first cycle after its
  // start in which hword_ready reads high. R depends on the start cycle
  // modulo 4, so all symbols of a sweep start in one phase, drawn for each
  // P. The next start then comes in cycle R-4 to R+1 of the symbol. At R-1
  // it is sampled on the edge that would raise hword_ready, and the start
  // wins: hword_ready stays low and the symbol is not counted. The REs of
  // the next symbol start TIE_NEXT_GAP cycles after it, so that the status
  // of the start is read before that symbol completes. The status count
  // must rise by the rises of hword_ready at every step. The model has no
  // H words for these symbols, so none are read.
  task automatic test_completion_tie();
    logic [15:0] value;
    int count;
    int rises;
    int phase;
    int start;
    int ready_at;
    int last_re;
    int tie_rises;
    int tie_rise_cycle;
    int errors_before;
    logic [15:0] start_value;
    bit risen;
    string what;
    load_case("late_extra");
    if (case_prb[0] < 3 || case_mask[0] != 4'hf || case_reg[0] != 16'h0100) begin
      fail("symbol 0 of case late_extra does not have the settings of the test");
      finish_run();
    end
    for (int prb = 1; prb <= 3; prb++) begin
      phase = random_below(4);
      program_settings(prb, 4'hf, 16'h0100);
      read_status(value);
      count = int'(value[15:8]);

      // reference symbol
      rises = ready_rise_count;
      phase_start(phase, start);
      post_job(0, gap_delays, no_fast, 1'b1, 12 * prb);
      count_job(no_fast);
      wait_jobs();
      wait_ready(risen);
      if (!risen) begin
        finish_run();
      end
      ready_at = ready_rise_cycle - start;
      last_re = job_last_re[job_posted - 1] - start;
      $display("P = %0d, start phase %0d: hword_ready high from cycle R = %0d, %0d cycles after the last RE", prb, phase, ready_at, ready_at - last_re);
      if (ready_at + TIE_FIRST <= last_re) begin
        fail($sformatf("P = %0d: R = %0d leaves no room for a start at %s after the last RE in cycle %0d", prb, ready_at, tie_words(TIE_FIRST), last_re));
        finish_run();
      end
      repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
      check_tie_status(count, ready_rise_count - rises, $sformatf("P = %0d, after the reference symbol", prb));

      for (int offset = TIE_FIRST; offset <= TIE_LAST; offset++) begin
        what = $sformatf("P = %0d, next start in cycle %s", prb, tie_words(offset));
        errors_before = errors;
        rises = ready_rise_count;
        phase_start(phase, start);
        post_job(0, gap_delays, no_fast, offset >= 0, 12 * prb, ready_at + offset);
        count_job(no_fast);
        post_job(0, tie_next_delays, no_fast, 1'b1, 12 * prb);
        count_job(no_fast);

        // status of the start, before the next symbol can complete
        wait (started_job == job_posted - 1);
        repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
        tie_rises = ready_rise_count - rises;
        tie_rise_cycle = ready_rise_cycle - start;
        if (tie_rises != (offset >= 0 ? 1 : 0)) begin
          fail($sformatf("%s: hword_ready rose %0d times for the symbol, expected %0d", what, tie_rises, offset >= 0 ? 1 : 0));
        end else if (tie_rises == 1 && tie_rise_cycle != ready_at) begin
          fail($sformatf("%s: hword_ready rose in cycle %0d, not in R = %0d", what, tie_rise_cycle, ready_at));
        end
        check_tie_status(count, tie_rises, $sformatf("%s, after the start", what));
        start_value = status_last;
        if (ready_rise_count != rises + tie_rises) begin
          fail($sformatf("%s: the next symbol completed before the status of its start was read", what));
        end

        // the next symbol
        rises = ready_rise_count;
        wait_jobs();
        wait_ready(risen);
        repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
        check_tie_status(count, ready_rise_count - rises, $sformatf("%s, after the next symbol", what));
        $display("%s: hword_ready rose %0d times, status %h after the start and %h after the next symbol: %s",
                 what, tie_rises, start_value, status_last, errors == errors_before ? "pass" : "FAIL");
      end
    end
    check_events();
  endtask

  // ------------------------------------------------------------------
  // Resets close to an edge
  // ------------------------------------------------------------------

  // A core reset whose rst_n falls at least a quarter clk period before an
  // edge at the pins is taken at that edge, so hword_valid, hword_ready and
  // llr_out_valid are low from there on. A later fall is taken at that edge
  // or the next, by each output on its own, so the bench then judges them
  // from the next edge on. The ring reset has the same rule with a quarter
  // ring_clk period. Each case first runs without the reset, to see all
  // outputs high in the cycle after the edge, and then again with it.
  localparam int TRAFFIC_LEAD = 12;
  localparam int RING_TRAFFIC_LEAD = 6;

  function automatic string lead_words(input real lead_ns);
    return $sformatf("%0.0f ps %s", 1000.0 * (lead_ns < 0.0 ? -lead_ns : lead_ns), lead_ns < 0.0 ? "after" : "before");
  endfunction

  // Requests and LLR beats, one a cycle, that leave an H word and a beat due
  // at the edge TRAFFIC_LEAD cycles after the next one. The requests read
  // indices of the held symbol, and the monitor judges their words.
  task automatic core_traffic(input int prb, output int target);
    @(negedge clk);
    target = cycle + TRAFFIC_LEAD;
    burst_first = random_below(3 * prb - TRAFFIC_LEAD);
    burst_length = TRAFFIC_LEAD;
    burst_serial = burst_serial + 1;
    llr_left = TRAFFIC_LEAD;
  endtask

  // Case "early" lets rst_n fall lead_ns before the edge and demands that
  // edge, case "late" demands the next one.
  task automatic core_reset_case(input string name, input real lead_ns, input bit late, input int prb);
    int target;
    real fall_at;
    real edge_at;
    bit high;

    // without the reset
    core_traffic(prb, target);
    high_check_at = target + 1;
    wait (cycle == target + 2);
    high = high_seen[0] && high_seen[1] && high_seen[2];
    if (!high) begin
      fail($sformatf("case %s: hword_valid %b, hword_ready %b and llr_out_valid %b after edge %0d without a reset, not all high",
                     name, high_seen[0], high_seen[1], high_seen[2], target));
    end
    repeat (TRAFFIC_LEAD + READ_LATENCY) @(posedge clk);

    // with the reset
    core_traffic(prb, target);
    low_faults = '{default: 0};
    low_checked = 0;
    low_check_from = target + 1 + late;
    low_check_until = target + RESET_CYCLES - 1;
    late_fall = late;
    wait (cycle == target);
    @(negedge clk);
    fork
      begin
        #(period_ns / 2.0 - lead_ns);
        rst_n = 1'b0;
        fall_at = $realtime;
      end
      begin
        @(posedge clk);
        edge_at = $realtime;
      end
    join
    #(real'(RESET_CYCLES) * period_ns - ($realtime - fall_at));
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    late_fall = 1'b0;
    low_check_from = BIG;
    low_check_until = -1;
    $display("core reset case %s: rst_n falls %s edge %0d, all three outputs high after that edge without the reset: %s",
             name, lead_words(edge_at - fall_at), target, high ? "yes" : "NO");
    $display("core reset case %s: low from edge %0d on, checked in cycles %0d to %0d: hword_valid %s, hword_ready %s, llr_out_valid %s",
             name, target + late, target + 1 + late, target + RESET_CYCLES - 1, low_faults[0] == 0 ? "pass" : "FAIL",
             low_faults[1] == 0 ? "pass" : "FAIL", low_faults[2] == 0 ? "pass" : "FAIL");
    if (low_checked != RESET_CYCLES - 1 - late) begin
      fail($sformatf("case %s: %0d cycles checked low, not %0d", name, low_checked, RESET_CYCLES - 1 - late));
    end
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
  endtask

  // Case mid_re_reset without its cut symbols: symbol 0 is read, a core
  // reset falls a quarter period before an edge with an H word, a beat and
  // hword_ready due there, and symbols 2 and 3 are read from a fresh tracker.
  // Then a reset falls an eighth of a period before the edge, and symbol 5
  // is read. The status count starts again from 0 after each reset.
  task automatic test_core_reset();
    logic [15:0] value;
    int count;
    int lead_ps;
    real early_ns;
    real late_ns;
    int target;
    load_case("mid_re_reset");
    if (case_symbols != 6 || !case_reset[1] || !case_reset[4] || case_reset[0] || case_reset[2] || case_reset[3] || case_reset[5]) begin
      fail("case mid_re_reset does not have the symbols of the test");
      finish_run();
    end
    early_ns = period_ns / 4.0;
    late_ns = period_ns / 8.0;
    if ($value$plusargs("reset_lead_ps=%d", lead_ps)) begin
      early_ns = real'(lead_ps) / 1000.0;
    end
    if ($value$plusargs("late_lead_ps=%d", lead_ps)) begin
      late_ns = real'(lead_ps) / 1000.0;
    end
    llr_checking = 1'b1;
    symbol_settings(0);
    read_status(value);
    count = int'(value[15:8]);
    single_symbol(0, count);
    core_reset_case("early", early_ns, 1'b0, case_prb[0]);
    count = 0;
    check_status(8'h01, count, "after the early reset");
    for (int k = 2; k <= 3; k++) begin
      symbol_settings(k);
      single_symbol(k, count);
    end
    core_reset_case("late", late_ns, 1'b1, case_prb[3]);
    count = 0;
    check_status(8'h01, count, "after the late reset");
    symbol_settings(5);
    single_symbol(5, count);
    core_traffic(case_prb[5], target);
    repeat (2 * TRAFFIC_LEAD) @(posedge clk);
    $display("%0d LLR beats judged", llr_passed);
  endtask

  // Status reads, one a ring cycle, that leave an answer due at the ring
  // edge RING_TRAFFIC_LEAD cycles after the next one.
  task automatic ring_traffic(output int target);
    @(negedge ring_clk);
    target = ring_cycle + RING_TRAFFIC_LEAD;
    status_polling = 1'b1;
  endtask

  task automatic ring_reset_case(input string name, input real lead_ns, input bit late);
    int target;
    real fall_at;
    real edge_at;
    bit high;

    // without the reset
    ring_traffic(target);
    ring_high_at = target + 1;
    wait (ring_cycle == target + 2);
    status_polling = 1'b0;
    high = ring_high_seen;
    if (!high) begin
      fail($sformatf("case %s: ring_out_valid %b after ring edge %0d without a reset, not high", name, ring_high_seen, target));
    end
    repeat (RING_LATENCY + 2) @(posedge ring_clk);

    // with the reset
    ring_traffic(target);
    ring_low_faults = 0;
    ring_low_checked = 0;
    ring_low_from = target + 1 + late;
    ring_low_until = target + RING_RESET_CYCLES - 1;
    wait (ring_cycle == target);
    @(negedge ring_clk);
    fork
      begin
        #(RING_PERIOD_NS / 2.0 - lead_ns);
        ring_rst_n = 1'b0;
        fall_at = $realtime;
      end
      begin
        @(posedge ring_clk);
        edge_at = $realtime;
        @(posedge ring_clk);
      end
    join
    status_polling = 1'b0;
    #(real'(RING_RESET_CYCLES) * RING_PERIOD_NS - ($realtime - fall_at));
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_low_from = BIG;
    ring_low_until = -1;
    $display("ring reset case %s: ring_rst_n falls %s ring edge %0d, ring_out_valid high after that edge without the reset: %s",
             name, lead_words(edge_at - fall_at), target, high ? "yes" : "NO");
    $display("ring reset case %s: ring_out_valid low from ring edge %0d on, checked in ring cycles %0d to %0d: %s",
             name, target + late, target + 1 + late, target + RING_RESET_CYCLES - 1, ring_low_faults == 0 ? "pass" : "FAIL");
    if (ring_low_checked != RING_RESET_CYCLES - 1 - late) begin
      fail($sformatf("case %s: %0d ring cycles checked low, not %0d", name, ring_low_checked, RING_RESET_CYCLES - 1 - late));
    end
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);
  endtask

  // Case mid_re_start without its abandoned symbol: symbol 0 is read, a ring
  // reset falls a quarter ring period before a ring edge with a status
  // answer due there, and symbol 1 is read. Then a reset falls an eighth of
  // a ring period before the edge, and symbol 3 is read, which takes the
  // noise of symbol 1 as in the case. The settings are written again after
  // each reset, and the core keeps its status count through them.
  task automatic test_ring_reset();
    logic [15:0] value;
    int count;
    int lead_ps;
    real early_ns;
    real late_ns;
    load_case("mid_re_start");
    if (case_symbols != 4 || case_abandoned[0] != 0 || case_abandoned[1] != 0 || case_abandoned[3] != 0
        || case_prb[3] != case_prb[1] || case_reg[3] != case_reg[1]) begin
      fail("case mid_re_start does not have the symbols of the test");
      finish_run();
    end
    early_ns = RING_PERIOD_NS / 4.0;
    late_ns = RING_PERIOD_NS / 8.0;
    if ($value$plusargs("reset_lead_ps=%d", lead_ps)) begin
      early_ns = real'(lead_ps) / 1000.0;
    end
    if ($value$plusargs("late_lead_ps=%d", lead_ps)) begin
      late_ns = real'(lead_ps) / 1000.0;
    end
    symbol_settings(0);
    read_status(value);
    count = int'(value[15:8]);
    single_symbol(0, count);
    ring_reset_case("early", early_ns, 1'b0);
    symbol_settings(1);
    single_symbol(1, count);
    ring_reset_case("late", late_ns, 1'b1);
    symbol_settings(3);
    single_symbol(3, count);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  string test;
  int seed;

  initial begin : main
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    closed_symbols = '{default: 0};
    cut_symbols = '{default: 0};
    if (!$value$plusargs("test=%s", test)) begin
      test = "row";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/extra";
    end
    random_state = 64'h6a09_e667_f3bc_c908 ^ 64'(seed);
    void'(random32());

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fft_valid = 4'h0;
    fft_data = 128'd0;
    fft_sym_start = 1'b0;
    fft_seed = 31'd0;
    hreq_valid = 1'b0;
    hreq_index = 10'd0;
    llr_in_valid = 1'b0;
    llr_in_data = 160'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 36'd0;

    // Both resets fall after time zero, so that the synchronizers see an edge
    // whatever state the simulator starts them in.
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(real'(RESET_CYCLES) * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(real'(RING_RESET_CYCLES) * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
    join
    repeat (TRANSFER_RING_CYCLES) @(posedge ring_clk);

    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);
    case (test)
      "row": test_row();
      "row_read": test_row_read();
      "abandon": test_abandon();
      "mid_re_reset": test_mid_re_reset();
      "mid_re_start": test_mid_re_start();
      "mid_re_abandon": test_mid_re_abandon();
      "arrival": test_arrival();
      "second_start": test_second_start();
      "late_extra": test_late_extra();
      "completion_tie": test_completion_tie();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (16) @(posedge clk);
    window_monitor_end(closed_symbols, cut_symbols);
    $display("%0d cycles, %0d symbols, %0d H words served, %0d answers", cycle, job_posted, served_count, answer_count);
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 400;
    end
    #(real'(limit_us) * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

endmodule
