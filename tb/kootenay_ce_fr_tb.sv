// Self-checking top-level testbench of the full-rate Kootenay-CE, selected by +test=NAME
module kootenay_ce_fr_tb;

  // bench constants
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TRANSFER_RING_CYCLES = 48;
  localparam int START_GAP = 32;
  localparam int READ_LATENCY = 6;
  localparam int LLR_LATENCY = 2;
  localparam int RING_LATENCY = 2;
  localparam int SYMBOL_GOAL = 3400;
  localparam int READOUT_GOAL = 826;
  localparam int TAIL_LIMIT = 1000;
  localparam int MAX_SKEW = 24;
  localparam int SYM_MAX = 12;
  localparam int RE_CASE = SYM_MAX * 3276;
  localparam int RE_BENCH = 1024;
  localparam int H_MAX = SYM_MAX * 819;
  localparam int REF_MAX = 512;
  localparam int BIG = 32'h3fff_ffff;

  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam logic [7:0] ADDR_PRB = 8'h00;
  localparam logic [7:0] ADDR_MASK = 8'h01;
  localparam logic [7:0] ADDR_REG = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [15:0] RESET_PRB = 16'd273;
  localparam logic [15:0] RESET_MASK = 16'h000f;
  localparam logic [15:0] RESET_REG = 16'h0100;

  // how served H words are judged
  localparam int HELD_NONE = 0;
  localparam int HELD_FULL = 1;
  localparam int HELD_ANTENNAS = 2;
  localparam int HELD_OPEN = 3;
  localparam int CHECK_ZERO = 4;

  // start cycle codes of a symbol job
  localparam int AT_ONCE = -1;
  localparam int AT_FIRST_LIVE = -2;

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

  kootenay_ce_fr dut (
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

  // random numbers, one stream for the whole bench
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

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // error reporting
  int errors;
  int cycle;
  int ring_cycle;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0d at %0t ps (cycle %0d, ring cycle %0d): %s", errors, $time, cycle, ring_cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;

    // The caller stops here, so nothing prints after the verdict.
    forever begin
      #1000;
    end
  endtask

  // test inputs of the reference model
  logic [31:0] sym_mem [0:4*SYM_MAX];
  logic [127:0] re_mem [0:RE_CASE+RE_BENCH-1];
  logic [527:0] h_mem [0:H_MAX-1];
  logic [527:0] ref_mem [0:REF_MAX-1];
  logic [527:0] capture_mem [0:1023];
  logic [31:0] antenna_mem [0:4*SYM_MAX];

  int case_symbols;
  int case_prb [0:SYM_MAX-1];
  logic [3:0] case_mask [0:SYM_MAX-1];
  logic [15:0] case_reg [0:SYM_MAX-1];
  logic [30:0] case_seed [0:SYM_MAX-1];
  int case_re_base [0:SYM_MAX-1];
  int case_h_base [0:SYM_MAX-1];
  bit case_quick [0:SYM_MAX-1];

  localparam logic [127:0] RE_FILL = {4{32'hdead_beef}};
  localparam logic [527:0] H_FILL = {16'hdead, {16{32'hdead_beef}}};
  localparam logic [31:0] ANTENNA_FILL = 32'hffff_ffff;

  task automatic load_case(input string name);
    int re_total;
    int h_total;
    for (int i = 0; i <= 4 * SYM_MAX; i++) begin
      sym_mem[i] = 32'hffff_ffff;
    end
    $readmemh({"tests/cases/", name, ".sym.hex"}, sym_mem);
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
      case_reg[k] = sym_mem[3 + 4 * k][15:0];
      case_seed[k] = sym_mem[4 + 4 * k][30:0];
      if (case_prb[k] < 1 || case_prb[k] > 273 || sym_mem[2 + 4 * k] > 15 || sym_mem[3 + 4 * k] > 16'hffff || sym_mem[4 + 4 * k][31]) begin
        fail($sformatf("case %s: symbol %0d has settings out of range", name, k));
        finish_run();
      end
      case_re_base[k] = re_total;
      case_h_base[k] = h_total;
      case_quick[k] = 1'b0;
      re_total = re_total + 12 * case_prb[k];
      h_total = h_total + 3 * case_prb[k];
    end
    if (re_total > RE_CASE || h_total > H_MAX) begin
      fail($sformatf("case %s: too large for the bench", name));
      finish_run();
    end

    // fill words just past the end, so that a short or long file shows
    re_mem[re_total - 1] = RE_FILL;
    h_mem[h_total - 1] = H_FILL;
    if (re_total < RE_CASE) begin
      re_mem[re_total] = RE_FILL;
    end
    if (h_total < H_MAX) begin
      h_mem[h_total] = H_FILL;
    end
    for (int i = 0; i <= 4 * SYM_MAX; i++) begin
      antenna_mem[i] = ANTENNA_FILL;
    end
    $readmemh({"tests/cases/", name, ".re.hex"}, re_mem);
    $readmemh({"tests/cases/", name, ".h.hex"}, h_mem);
    $readmemh({"tests/cases/", name, ".ant.hex"}, antenna_mem);
    if (re_mem[re_total - 1] === RE_FILL || $isunknown(re_mem[re_total - 1]) || (re_total < RE_CASE && re_mem[re_total] !== RE_FILL)) begin
      fail($sformatf("case %s: RE file does not hold %0d words", name, re_total));
      finish_run();
    end
    if (h_mem[h_total - 1] === H_FILL || $isunknown(h_mem[h_total - 1]) || (h_total < H_MAX && h_mem[h_total] !== H_FILL)) begin
      fail($sformatf("case %s: H file does not hold %0d words", name, h_total));
      finish_run();
    end
    if (antenna_mem[4 * case_symbols - 1] === ANTENNA_FILL || $isunknown(antenna_mem[4 * case_symbols - 1]) || antenna_mem[4 * case_symbols] !== ANTENNA_FILL) begin
      fail($sformatf("case %s: antenna file does not hold %0d words", name, 4 * case_symbols));
      finish_run();
    end
    $display("case %s: %0d symbols, %0d REs and %0d H words a stream", name, case_symbols, re_total, h_total);
  endtask

  // random REs of the bench's own symbols, kept so that a symbol can be replayed
  function automatic void make_random_res(int base, int count, int amplitude);
    for (int k = 0; k < count; k++) begin
      for (int a = 0; a < 4; a++) begin
        re_mem[RE_CASE + base + k][32 * a +: 16] = 16'(random_below(2 * amplitude + 1) - amplitude);
        re_mem[RE_CASE + base + k][32 * a + 16 +: 16] = 16'(random_below(2 * amplitude + 1) - amplitude);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Core domain monitor
  // ------------------------------------------------------------------

  // estimates that the core holds, as the bench expects them
  int held_kind;
  bit held_from_ref;
  int held_base;
  int held_prb;
  logic [3:0] held_mask;
  logic [3:0] held_antennas;
  int next_held_kind;
  bit next_held_from_ref;
  int next_held_base;
  int next_held_prb;
  logic [3:0] next_held_mask;
  logic [3:0] next_held_antennas;
  bit ready_may_rise;

  // core reset as seen at the pin, judged from its first fall on
  bit core_started;
  bit core_low;
  int core_live_from;
  int core_reset_count;

  // requests by the cycle of their answer
  bit request_pending [0:7];
  bit request_must [0:7];
  int request_cycle [0:7];
  int request_index [0:7];
  int request_check [0:7];
  logic [527:0] request_expect [0:7];
  logic [3:0] request_mask [0:7];
  logic [3:0] request_antennas [0:7];

  // LLR beats by the cycle of their output
  bit llr_pending [0:3];
  bit llr_must [0:3];
  logic [159:0] llr_expect [0:3];

  logic ready_last;
  bit start_last;
  bit ready_level;
  int last_answer_cycle;
  int ready_rise_cycle;
  int answer_count;
  int served_count;
  int unserved_count;
  int llr_count;
  int llr_lost_count;

  function automatic logic [527:0] held_word(int index);
    if (held_from_ref) begin
      return ref_mem[held_base + index];
    end
    return h_mem[held_base + index];
  endfunction

  function automatic bit masked_ports_zero(logic [527:0] word, logic [3:0] mask);
    for (int a = 0; a < 4; a++) begin
      for (int p = 0; p < 4; p++) begin
        if (!mask[p] && word[32 * (4 * a + p) +: 32] !== 32'd0) begin
          return 1'b0;
        end
      end
    end
    return !$isunknown(word);
  endfunction

  function automatic bit word_matches(logic [527:0] word, logic [527:0] expect_word, int check, logic [3:0] mask, logic [3:0] antennas);
    case (check)
      CHECK_ZERO: return word === 528'd0;
      HELD_FULL: return word === expect_word;
      HELD_ANTENNAS: begin
        for (int a = 0; a < 4; a++) begin
          if (antennas[a] && word[128 * a +: 128] !== expect_word[128 * a +: 128]) begin
            return 1'b0;
          end
        end
        return masked_ports_zero(word, mask);
      end
      default: return masked_ports_zero(word, mask);
    endcase
  endfunction

  initial begin
    held_kind = HELD_NONE;
    held_from_ref = 1'b0;
    held_base = 0;
    held_prb = 0;
    held_mask = 4'h0;
    held_antennas = 4'h0;
    core_started = 1'b0;
    core_low = 1'b0;
    core_live_from = BIG;
    core_reset_count = 0;
    answer_count = 0;
    last_answer_cycle = 0;
    served_count = 0;
    unserved_count = 0;
    llr_count = 0;
    llr_lost_count = 0;
    ready_last = 1'b0;
    start_last = 1'b0;
    ready_rise_cycle = -1;
    for (int i = 0; i < 8; i++) begin
      request_pending[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      llr_pending[i] = 1'b0;
    end
  end

  always @(posedge clk) begin : core_monitor
    int slot;
    bit served;
    bit accepted;
    cycle <= cycle + 1;

    // outputs while the core is held in reset
    if (!core_started) begin
      // state from before the first reset
    end else if (core_low) begin
      if (hword_valid !== 1'b0 || hword_ready !== 1'b0 || llr_out_valid !== 1'b0) begin
        fail($sformatf("core in reset but hword_valid %b hword_ready %b llr_out_valid %b", hword_valid, hword_ready, llr_out_valid));
      end
    end else if (cycle >= core_live_from) begin
      if ($isunknown(hword_valid) || $isunknown(hword_ready) || $isunknown(llr_out_valid)) begin
        fail("unknown control output after reset");
      end
    end

    // H word of the request six cycles ago
    slot = cycle % 8;
    if (hword_valid === 1'b1 && core_started) begin
      answer_count <= answer_count + 1;
      last_answer_cycle <= cycle;
      if (!request_pending[slot] || request_cycle[slot] + READ_LATENCY != cycle) begin
        fail("hword_valid without a request six cycles before");
      end else begin
        capture_mem[request_index[slot]] = hword_data;
        if (!word_matches(hword_data, request_expect[slot], request_check[slot], request_mask[slot], request_antennas[slot])) begin
          fail($sformatf("H word of index %0d (request in cycle %0d, check %0d) differs\n  got      %h\n  expected %h", request_index[slot], request_cycle[slot], request_check[slot], hword_data, request_expect[slot]));
        end
      end
    end else if (request_pending[slot] && request_must[slot]) begin
      fail($sformatf("request of index %0d in cycle %0d got no H word in cycle %0d", request_index[slot], request_cycle[slot], cycle));
    end
    request_pending[slot] = 1'b0;

    // LLR beat of two cycles ago
    slot = cycle % 4;
    if (llr_out_valid === 1'b1 && core_started) begin
      if (!llr_pending[slot]) begin
        fail("llr_out_valid without an LLR beat two cycles before");
      end else if (llr_out_data !== llr_expect[slot]) begin
        fail($sformatf("LLR beat differs: got %h expected %h", llr_out_data, llr_expect[slot]));
      end else begin
        llr_count <= llr_count + 1;
      end
    end else if (llr_pending[slot]) begin
      if (llr_must[slot]) begin
        fail("LLR beat lost");
      end else begin
        llr_lost_count <= llr_lost_count + 1;
      end
    end
    llr_pending[slot] = 1'b0;

    // hword_ready
    if (hword_ready === 1'b1 && ready_last === 1'b0 && core_started) begin
      ready_rise_cycle <= cycle;
      if (!ready_may_rise || held_kind == HELD_NONE) begin
        fail("hword_ready rose although no symbol can be complete");
      end
    end
    if (hword_ready === 1'b0 && ready_last === 1'b1) begin
      if (!start_last && !core_low) begin
        fail("hword_ready fell without a symbol start in the cycle before");
      end
    end
    if (start_last && hword_ready !== 1'b0) begin
      fail("hword_ready not low in the cycle after the symbol start");
    end

    // new request, judged by hword_ready in its own cycle
    accepted = rst_n === 1'b1 && cycle >= core_live_from;
    if (hreq_valid === 1'b1) begin
      slot = (cycle + READ_LATENCY) % 8;
      served = hword_ready === 1'b1 && held_kind != HELD_NONE && int'(hreq_index) < 3 * held_prb;
      request_pending[slot] = 1'b1;
      request_must[slot] = accepted;
      request_cycle[slot] = cycle;
      request_index[slot] = int'(hreq_index);
      request_mask[slot] = held_mask;
      request_antennas[slot] = held_antennas;
      if (served) begin
        request_check[slot] = held_kind;
        request_expect[slot] = held_kind == HELD_OPEN ? 528'd0 : held_word(int'(hreq_index));
        served_count <= served_count + 1;
      end else begin
        request_check[slot] = CHECK_ZERO;
        request_expect[slot] = 528'd0;
        unserved_count <= unserved_count + 1;
      end
    end

    // new LLR beat
    if (llr_in_valid === 1'b1) begin
      slot = (cycle + LLR_LATENCY) % 4;
      llr_pending[slot] = 1'b1;
      llr_must[slot] = accepted;
      llr_expect[slot] = llr_in_data;
    end

    // symbol start switches the held estimates for later requests
    start_last = 1'b0;
    if (fft_sym_start === 1'b1 && accepted) begin
      start_last = 1'b1;
      held_kind = next_held_kind;
      held_from_ref = next_held_from_ref;
      held_base = next_held_base;
      held_prb = next_held_prb;
      held_mask = next_held_mask;
      held_antennas = next_held_antennas;
    end

    // reset pin: a fall cancels everything in flight, a rise starts the synchronizer
    if (rst_n !== 1'b1) begin
      if (!core_low) begin
        core_reset_count <= core_reset_count + 1;
        for (int i = 0; i < 8; i++) begin
          request_must[i] = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
          llr_must[i] = 1'b0;
        end
      end
      core_low = 1'b1;
      core_started = 1'b1;
      start_last = 1'b0;
      held_kind = HELD_NONE;
      core_live_from <= BIG;
    end else if (core_low) begin
      core_low = 1'b0;
      core_live_from <= cycle + 2;
    end
    ready_last = hword_ready;
    ready_level <= hword_ready === 1'b1;
  end

  // ------------------------------------------------------------------
  // Ring domain monitor with a model of the node's registers
  // ------------------------------------------------------------------

  logic [15:0] shadow_prb;
  logic [15:0] shadow_mask;
  logic [15:0] shadow_reg;
  bit ring_started;
  bit ring_low;
  int ring_live_from;
  int ring_reset_count;

  bit frame_pending [0:3];
  bit frame_must [0:3];
  bit frame_status [0:3];
  logic [31:0] frame_expect [0:3];

  // status responses in order of arrival
  logic [15:0] status_log [0:1023];
  int status_log_count;
  logic [15:0] status_last;
  int frame_count;

  function automatic logic [15:0] register_value(logic [7:0] address);
    case (address)
      ADDR_PRB: return shadow_prb;
      ADDR_MASK: return shadow_mask;
      ADDR_REG: return shadow_reg;
      default: return 16'd0;
    endcase
  endfunction

  initial begin
    shadow_prb = RESET_PRB;
    shadow_mask = RESET_MASK;
    shadow_reg = RESET_REG;
    ring_started = 1'b0;
    ring_low = 1'b0;
    ring_live_from = BIG;
    ring_reset_count = 0;
    status_log_count = 0;
    status_last = 16'd0;
    frame_count = 0;
    for (int i = 0; i < 4; i++) begin
      frame_pending[i] = 1'b0;
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    int slot;
    bit accepted;
    logic [1:0] kind;
    logic [5:0] hops;
    logic [7:0] address;
    logic [15:0] data;
    ring_cycle <= ring_cycle + 1;

    if (!ring_started) begin
      // state from before the first reset
    end else if (ring_low) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring in reset but ring_out_valid is not low");
      end
    end else if (ring_cycle >= ring_live_from && $isunknown(ring_out_valid)) begin
      fail("unknown ring_out_valid after reset");
    end

    // answer to the frame of two cycles ago
    slot = ring_cycle % 4;
    if (ring_out_valid === 1'b1 && ring_started) begin
      if (!frame_pending[slot]) begin
        fail("ring_out_valid without a frame two ring cycles before");
      end else if (frame_status[slot]) begin
        if (ring_out_data[31:16] !== frame_expect[slot][31:16] || $isunknown(ring_out_data)) begin
          fail($sformatf("status response %h, expected %h with the status", ring_out_data, frame_expect[slot]));
        end
        status_last <= ring_out_data[15:0];
        status_log[status_log_count % 1024] <= ring_out_data[15:0];
        status_log_count <= status_log_count + 1;
      end else if (ring_out_data !== frame_expect[slot]) begin
        fail($sformatf("ring response %h, expected %h", ring_out_data, frame_expect[slot]));
      end
      frame_count <= frame_count + 1;
    end else if (frame_pending[slot] && frame_must[slot]) begin
      fail("ring frame got no answer two ring cycles later");
    end
    frame_pending[slot] = 1'b0;

    // new frame
    accepted = ring_rst_n === 1'b1 && ring_cycle >= ring_live_from;
    if (ring_in_valid === 1'b1) begin
      kind = ring_in_data[31:30];
      hops = ring_in_data[29:24];
      address = ring_in_data[23:16];
      data = ring_in_data[15:0];
      slot = (ring_cycle + RING_LATENCY) % 4;
      frame_pending[slot] = 1'b1;
      frame_must[slot] = accepted;
      frame_status[slot] = 1'b0;
      if ((kind == KIND_WRITE || kind == KIND_READ) && hops != 0) begin
        frame_expect[slot] = {kind, hops - 6'd1, address, data};
      end else if (kind == KIND_WRITE || kind == KIND_READ) begin
        if (kind == KIND_WRITE && accepted) begin
          case (address)
            ADDR_PRB: shadow_prb = data == 0 ? 16'd1 : (data > 273 ? 16'd273 : data);
            ADDR_MASK: shadow_mask = {12'd0, data[3:0]};
            ADDR_REG: shadow_reg = data;
            default: ;
          endcase
        end else if (kind == KIND_WRITE && ring_rst_n === 1'b1) begin
          fail("bench wrote a ring register while the node leaves reset");
        end
        frame_expect[slot] = {KIND_RESPONSE, 6'd0, address, register_value(address)};
        frame_status[slot] = address == ADDR_STATUS;
      end else begin
        frame_expect[slot] = ring_in_data;
      end
    end

    if (ring_rst_n !== 1'b1) begin
      if (!ring_low) begin
        ring_reset_count <= ring_reset_count + 1;
        for (int i = 0; i < 4; i++) begin
          frame_must[i] = 1'b0;
        end
      end
      ring_low = 1'b1;
      ring_started = 1'b1;
      shadow_prb = RESET_PRB;
      shadow_mask = RESET_MASK;
      shadow_reg = RESET_REG;
      ring_live_from <= BIG;
    end else if (ring_low) begin
      ring_low = 1'b0;
      ring_live_from <= ring_cycle + 2;
    end
  end

  // ------------------------------------------------------------------
  // LLR traffic
  // ------------------------------------------------------------------

  int llr_rate;

  always @(posedge clk) begin : llr_driver
    bit valid;
    valid = chance(llr_rate) || cycle + 1 == core_live_from;
    llr_in_valid <= valid;
    llr_in_data <= {random32(), random32(), random32(), random32(), random32()};
  end

  // ------------------------------------------------------------------
  // Requests of the detector
  // ------------------------------------------------------------------

  // random requests: rate in percent, 3P of the symbol, and the last pairs favoured
  int request_rate;
  int request_range;
  bit request_tail;

  // a burst of indices in order, and single requests at given cycles
  int burst_serial;
  int burst_first;
  int burst_length;
  int burst_start_cycle;
  int shot_cycle [0:1];
  int shot_index [0:1];
  int burst_taken;
  int burst_next;
  int burst_left;

  initial begin
    request_rate = 0;
    request_tail = 1'b0;
    request_range = 3;
    burst_serial = 0;
    burst_taken = 0;
    burst_left = 0;
    shot_cycle = '{-1, -1};
    shot_index = '{0, 0};
  end

  function automatic int random_index();
    if (request_tail && chance(50)) begin
      return request_range - 1 - random_below(4);
    end
    case (random_below(4))
      0: return random_below(1024);
      1: return request_range - 2 + random_below(4);
      2: return 1023 - random_below(2);
      default: return random_below(request_range);
    endcase
  endfunction

  always @(posedge clk) begin : request_driver
    int next;
    bit valid;
    int index;
    next = cycle + 1;
    valid = 1'b0;
    index = random_below(1024);
    if (burst_left == 0 && burst_serial != burst_taken) begin
      burst_taken = burst_serial;
      burst_next = burst_first;
      burst_left = burst_length;
      burst_start_cycle <= next;
    end
    if (next == shot_cycle[0]) begin
      valid = 1'b1;
      index = shot_index[0];
    end else if (next == shot_cycle[1]) begin
      valid = 1'b1;
      index = shot_index[1];
    end else if (next == core_live_from) begin
      valid = 1'b1;
    end else if (burst_left > 0) begin
      valid = 1'b1;
      index = burst_next;
      burst_next = burst_next + 1;
      burst_left = burst_left - 1;
    end else if (chance(request_rate)) begin
      valid = 1'b1;
      index = random_index();
    end
    hreq_valid <= valid;
    hreq_index <= 10'(index & 1023);
  end

  // ------------------------------------------------------------------
  // FFT side: symbol starts and RE streams
  // ------------------------------------------------------------------

  // a symbol job as the test posts it
  int job_serial;
  bit job_start;
  int job_at;
  logic [30:0] job_seed;
  int job_base;
  int job_length;
  int job_total [0:3];
  int job_delay [0:3];
  int job_skew;
  bit job_gaps;
  int job_hold;
  int job_ready_after;
  bit job_expect_ready;

  // Each stream sends its REs job_spacing cycles apart, 1 being an RE in
  // every cycle, and gaps only add to that.
  int job_spacing;

  // The driver works on its own copy of a job, so the test can post the next
  // job while one runs. That job is taken in the cycle after the last RE, and
  // with AT_ONCE its start goes out in that cycle.
  bit run_start;
  int run_at;
  logic [30:0] run_seed;
  int run_base;
  int run_length;
  int run_total [0:3];
  int run_delay [0:3];
  int run_skew;
  bit run_gaps;
  int run_hold;
  int run_ready_after;
  bit run_expect_ready;
  int run_spacing;

  // driver state and results
  int job_taken;
  bit job_active;
  bit job_started;
  bit job_first_seen;
  int job_reference;
  int job_count [0:3];
  int job_wait [0:3];
  int job_lead;
  int job_done;
  int job_phase;
  int job_phase_serial;
  int job_start_cycle;
  int job_first_re_cycle;
  int job_max_lead;
  bit job_full_rate;
  bit first_live_re;

  initial begin
    job_serial = 0;
    job_taken = 0;
    job_done = 0;
    job_active = 1'b0;
    job_start_cycle = -1;
    job_phase = 0;
    job_phase_serial = 0;
    job_full_rate = 1'b0;
    first_live_re = 1'b1;
    ready_may_rise = 1'b0;
  end

  always @(posedge clk) begin : fft_driver
    int next;
    logic [3:0] valid;
    logic [127:0] data;
    bit start;
    int lowest;
    int highest;
    bit all_sent;
    bit enough;
    bit running;
    next = cycle + 1;
    valid = 4'h0;
    data = {random32(), random32(), random32(), random32()};
    start = 1'b0;

    if (!job_active && job_serial != job_taken) begin
      job_taken = job_serial;
      run_start = job_start;
      run_at = job_at;
      run_seed = job_seed;
      run_base = job_base;
      run_length = job_length;
      run_total = job_total;
      run_delay = job_delay;
      run_skew = job_skew;
      run_gaps = job_gaps;
      run_hold = job_hold;
      run_ready_after = job_ready_after;
      run_expect_ready = job_expect_ready;
      run_spacing = job_spacing;
      job_active = 1'b1;
      job_started = !run_start;
      job_first_seen = 1'b0;
      job_reference = next;
      job_lead = 0;
      job_phase <= run_start ? 1 : 2;
      job_phase_serial <= job_taken;
      job_start_cycle <= -1;
      job_first_re_cycle <= -1;
      for (int a = 0; a < 4; a++) begin
        job_count[a] = 0;
        job_wait[a] = 0;
      end
    end

    if (job_active && !job_started) begin
      if (run_at == AT_ONCE || (run_at == AT_FIRST_LIVE && next == core_live_from) || next == run_at) begin
        start = 1'b1;
        job_started = 1'b1;
        job_reference = next;
        job_start_cycle <= next;
        job_phase <= 2;
        ready_may_rise <= 1'b0;
      end
    end else if (job_active) begin
      lowest = BIG;
      for (int a = 0; a < 4; a++) begin
        if (a != run_hold && job_count[a] < run_total[a] && job_count[a] < lowest) begin
          lowest = job_count[a];
        end
      end
      for (int a = 0; a < 4; a++) begin
        if (job_count[a] < run_total[a] && next >= job_reference + run_delay[a]) begin
          if (job_wait[a] > 0) begin
            // spacing of the stream and pauses
            job_wait[a] = job_wait[a] - 1;
          end else if (a == run_hold && lowest != BIG) begin
            // the held stream waits until every other stream is done
          end else if (run_skew > 0 && a != run_hold && job_count[a] + 1 - lowest > run_skew) begin
            // it would lead the slowest stream by more than the skew
          end else if (run_gaps && chance(3)) begin
            job_wait[a] = 1 + random_below(30);
          end else if (run_gaps && chance(10)) begin
            // single-cycle gap
          end else begin
            valid[a] = 1'b1;
            if (job_count[a] < run_length) begin
              data[32 * a +: 32] = re_mem[run_base + job_count[a]][32 * a +: 32];
            end
            job_count[a] = job_count[a] + 1;
            job_wait[a] = run_spacing - 1;
          end
        end
      end
      if (valid != 4'h0) begin
        if (!job_first_seen) begin
          job_first_re_cycle <= next;
          job_phase <= 3;
          job_first_seen = 1'b1;
        end
      end
      lowest = BIG;
      highest = 0;
      all_sent = 1'b1;
      enough = 1'b1;
      running = 1'b1;
      for (int a = 0; a < 4; a++) begin
        if (job_count[a] < lowest) begin
          lowest = job_count[a];
        end
        if (job_count[a] > highest) begin
          highest = job_count[a];
        end
        if (job_count[a] < run_total[a]) begin
          all_sent = 1'b0;
        end else begin
          running = 1'b0;
        end
        if (job_count[a] < run_ready_after) begin
          enough = 1'b0;
        end
      end
      if (running && run_hold < 0 && highest - lowest > job_lead) begin
        job_lead = highest - lowest;
      end
      if (enough && run_expect_ready) begin
        ready_may_rise <= 1'b1;
      end
      if (all_sent) begin
        job_active = 1'b0;
        job_max_lead <= job_lead;
        job_full_rate <= run_spacing == 1 && !run_gaps && run_hold < 0;
        job_phase <= 4;
        job_done <= job_taken;
      end
    end else if (next == core_live_from && first_live_re) begin
      valid = 4'hf;
    end

    fft_valid <= valid;
    fft_data <= data;
    fft_sym_start <= start;
    fft_seed <= start ? run_seed : 31'(random32());
  end

  // REs of a stream in consecutive cycles, and starts in the cycle after an RE
  int consecutive_res [0:3];
  int start_after_re;
  logic [3:0] valid_last;

  initial begin
    consecutive_res = '{0, 0, 0, 0};
    start_after_re = 0;
    valid_last = 4'h0;
  end

  always @(posedge clk) begin : stream_monitor
    if (rst_n === 1'b1 && cycle >= core_live_from) begin
      for (int a = 0; a < 4; a++) begin
        if (fft_valid[a] === 1'b1 && valid_last[a] === 1'b1) begin
          consecutive_res[a] <= consecutive_res[a] + 1;
        end
      end
      if (fft_sym_start === 1'b1 && valid_last != 4'h0) begin
        start_after_re <= start_after_re + 1;
      end
    end
    valid_last = fft_valid;
  end

  // every stream must have sent REs back to back, and with starts set, a
  // start must have followed an RE in the next cycle
  task automatic require_full_rate(input string what, input bit starts);
    $display("%s: REs in consecutive cycles %0d, %0d, %0d and %0d by stream, %0d starts in the cycle after an RE",
             what, consecutive_res[0], consecutive_res[1], consecutive_res[2], consecutive_res[3], start_after_re);
    for (int a = 0; a < 4; a++) begin
      if (consecutive_res[a] == 0) begin
        fail($sformatf("%s: stream %0d never sent REs in consecutive cycles", what, a));
      end
    end
    if (starts && start_after_re == 0) begin
      fail($sformatf("%s: no symbol start came in the cycle after an RE", what));
    end
  endtask

  // ------------------------------------------------------------------
  // Ring frames: posted lists, status polling and the first frame after a reset
  // ------------------------------------------------------------------

  logic [31:0] frame_buffer [0:63];
  int frames_posted;
  int frames_length;
  int frames_taken;
  int frames_done;
  int frames_left;
  int frames_next;
  bit poll_on;

  initial begin
    frames_posted = 0;
    frames_taken = 0;
    frames_done = 0;
    frames_left = 0;
    poll_on = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
  end

  always @(posedge ring_clk) begin : ring_driver
    int next;
    next = ring_cycle + 1;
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
    end else if (poll_on || next == ring_live_from) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= {KIND_READ, 6'd0, poll_on ? ADDR_STATUS : 8'(random_below(4)), 16'(random32())};
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random32();
    end
  end

  // ------------------------------------------------------------------
  // Waiting and resets
  // ------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_transfer();
    wait_ring_cycles(TRANSFER_RING_CYCLES);
  endtask

  function automatic real random_phase(real period);
    return period * (0.15 + 0.7 * real'(random_below(1000)) / 1000.0);
  endfunction

  // Asserts rst_n at a random point of the next cycle. Returns at the edge
  // before the first cycle that accepts transfers again.
  task automatic core_reset(input int length);
    @(posedge clk);
    #(random_phase(period_ns));
    rst_n = 1'b0;
    #(real'(length) * period_ns);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    #(random_phase(RING_PERIOD_NS));
    ring_rst_n = 1'b0;
    ring_reset_values();
    #(real'(length) * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // both resets at their minimum lengths, the ring one starting offset_ns after the core one
  task automatic both_resets(input real offset_ns);
    fork
      begin
        if (offset_ns < 0.0) begin
          #(-offset_ns);
        end
        core_reset(RESET_CYCLES);
      end
      begin
        if (offset_ns > 0.0) begin
          #(offset_ns);
        end
        ring_reset(RING_RESET_CYCLES);
      end
    join
  endtask

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  logic [15:0] ring_prb;
  logic [15:0] ring_mask;
  logic [15:0] ring_reg;

  function automatic logic [31:0] frame(logic [1:0] kind, int hops, logic [7:0] address, logic [15:0] data);
    return {kind, 6'(hops), address, data};
  endfunction

  task automatic ring_reset_values();
    ring_prb = RESET_PRB;
    ring_mask = RESET_MASK;
    ring_reg = RESET_REG;
  endtask

  // frames from frame_buffer, one in each ring cycle, answers checked by the monitor
  task automatic send_frames(input int count);
    frames_length = count;
    frames_posted = frames_posted + 1;
    wait (frames_done == frames_posted);
    wait_ring_cycles(RING_LATENCY + 1);
  endtask

  // a read of the status, whose value the monitor records
  task automatic read_status(output logic [15:0] value);
    int seen;
    seen = status_log_count;
    frame_buffer[0] = frame(KIND_READ, 0, ADDR_STATUS, 16'(random32()));
    send_frames(1);
    wait_ring_cycles(2);
    if (status_log_count != seen + 1) begin
      fail("no answer to a read of the status");
    end
    value = status_last;
  endtask

  // the three settings back to back, without waiting
  task automatic write_settings(input int prb, input logic [3:0] mask, input logic [15:0] regularization);
    frame_buffer[0] = frame(KIND_WRITE, 0, ADDR_PRB, 16'(prb));
    frame_buffer[1] = frame(KIND_WRITE, 0, ADDR_MASK, {12'd0, mask});
    frame_buffer[2] = frame(KIND_WRITE, 0, ADDR_REG, regularization);
    send_frames(3);
    ring_prb = 16'(prb);
    ring_mask = {12'd0, mask};
    ring_reg = regularization;
  endtask

  // writes the settings, then waits until they must have reached the core
  task automatic program_settings(input int prb, input logic [3:0] mask, input logic [15:0] regularization);
    write_settings(prb, mask, regularization);
    wait_transfer();
  endtask

  function automatic bit settings_differ(int prb, logic [3:0] mask, logic [15:0] regularization);
    return 16'(prb) != ring_prb || {12'd0, mask} != ring_mask || regularization != ring_reg;
  endfunction

  // status with the flags of the last symbol and, unless negative, the count of completed symbols
  task automatic check_status(input logic [7:0] flags, input int count, input string what);
    logic [15:0] value;
    read_status(value);
    if (value[7:0] !== flags || (count >= 0 && value[15:8] !== 8'(count))) begin
      fail($sformatf("%s: status %h, expected flags %h and count %0d", what, value, flags, count));
    end
  endtask

  // ------------------------------------------------------------------
  // Symbols
  // ------------------------------------------------------------------

  task automatic set_held(input int kind, input bit from_ref, input int base, input int prb, input logic [3:0] mask, input logic [3:0] antennas);
    next_held_kind = kind;
    next_held_from_ref = from_ref;
    next_held_base = base;
    next_held_prb = prb;
    next_held_mask = mask;
    next_held_antennas = antennas;
  endtask

  // a symbol job with equal streams at one RE a cycle, sent by post_job
  task automatic prepare_symbol(input int base, input int prb, input logic [30:0] seed);
    job_start = 1'b1;
    job_at = AT_ONCE;
    job_seed = seed;
    job_base = base;
    job_length = 12 * prb;
    for (int a = 0; a < 4; a++) begin
      job_total[a] = 12 * prb;
      job_delay[a] = START_GAP;
    end
    job_skew = 0;
    job_gaps = 1'b0;
    job_spacing = 1;
    job_hold = -1;
    job_ready_after = 12 * prb;
    job_expect_ready = 1'b1;
    request_range = 3 * prb;
  endtask

  // The driver holds one job besides the one that it runs.
  task automatic post_job();
    if (job_serial != job_taken) begin
      fail("a job posted while the one before was still waiting");
    end
    job_serial = job_serial + 1;
  endtask

  // posts the next symbol while the running one still has REs to send, so
  // that its start comes in the cycle after the last RE
  task automatic post_next_job();
    if (!job_active) begin
      fail("the next symbol was posted after the last RE of the one before");
    end
    job_at = AT_ONCE;
    post_job();
  endtask

  task automatic wait_job_serial(input int serial);
    wait (job_done >= serial);
    @(posedge clk);
  endtask

  task automatic wait_job();
    wait_job_serial(job_serial);
  endtask

  // The tasks below read the design only through the monitors and drivers,
  // because a simulator may resume a task before or after the edge's updates.

  // waits until the posted job has reached a phase: 2 started, 3 first RE, 4 done
  task automatic wait_job_phase(input int phase);
    wait (job_phase_serial == job_serial && job_phase >= phase);
  endtask

  // waits for the symbol to complete, returns the cycles from its first RE
  task automatic wait_ready(input int limit, output int cycles);
    int waited;
    waited = 0;
    while (!ready_level && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    @(posedge clk);
    if (!ready_level) begin
      fail($sformatf("hword_ready did not rise within %0d cycles of the last RE", limit));
      cycles = -1;
    end else begin
      cycles = ready_rise_cycle - job_first_re_cycle;
      if (job_full_rate && cycles > SYMBOL_GOAL) begin
        fail($sformatf("hword_ready rose %0d cycles after the first RE of a symbol at one RE a cycle, limit %0d", cycles, SYMBOL_GOAL));
      end
    end
  endtask

  // the monitor fails a rise of hword_ready while no symbol can be complete
  task automatic expect_not_ready(input int count);
    wait_cycles(count);
  endtask

  // requests first .. first+count-1 back to back, returns the cycles to the last H word
  task automatic readout(input int first, input int count, output int cycles);
    int answers;
    int waited;
    answers = answer_count;
    waited = 0;
    burst_first = first;
    burst_length = count;
    burst_serial = burst_serial + 1;
    while (answer_count < answers + count && waited < count + 2 * READ_LATENCY + 8) begin
      @(posedge clk);
      waited = waited + 1;
    end
    @(posedge clk);
    if (answer_count != answers + count) begin
      fail($sformatf("readout got %0d of %0d H words", answer_count - answers, count));
      cycles = -1;
    end else begin
      cycles = last_answer_cycle - burst_start_cycle + 1;
    end
    wait_cycles(READ_LATENCY + 2);
  endtask

  // Requests in every cycle until the symbol completes and a few after, half
  // of them for the pairs written last, so the first cycles of hword_ready
  // are read too.
  task automatic tail_requests(output int cycles);
    request_tail = 1'b1;
    request_rate = 100;
    wait_ready(TAIL_LIMIT, cycles);
    wait_cycles(4);
    request_rate = 0;
    request_tail = 1'b0;
    wait_cycles(READ_LATENCY + 2);
  endtask

  // random requests for a while, in range and out of it
  task automatic random_requests(input int range, input int count);
    request_range = range;
    request_rate = 60;
    wait_cycles(count);
    request_rate = 0;
    wait_cycles(READ_LATENCY + 2);
  endtask

  // requests in the start cycle of the posted job and in the one after it
  task automatic post_with_requests(input int range);
    job_at = cycle + 4;
    shot_cycle[0] = job_at;
    shot_index[0] = random_below(1024);
    shot_cycle[1] = job_at + 1;
    shot_index[1] = random_below(range);
    post_job();
  endtask

  int max_lead_seen;
  int case_spacing;
  bit quick_back_to_back;

  function automatic bit case_settings_equal(int k, int j);
    return case_prb[k] == case_prb[j] && case_mask[k] == case_mask[j] && case_reg[k] == case_reg[j];
  endfunction

  // The job of symbol k of the loaded case. A quick symbol is followed by
  // the next one in the cycle after its last RE, so it never completes. When
  // the next symbol's settings differ, they are written during a long gap
  // before the quick symbol's first RE.
  task automatic prepare_case_job(input int k, input int skew, input bit gaps);
    set_held(HELD_FULL, 1'b0, case_h_base[k], case_prb[k], case_mask[k], 4'hf);
    prepare_symbol(case_re_base[k], case_prb[k], case_seed[k]);
    job_skew = gaps && skew == 0 ? MAX_SKEW : skew;
    job_gaps = gaps;
    job_spacing = case_spacing;
    if (case_quick[k]) begin
      job_expect_ready = 1'b0;
      if (!case_settings_equal(k, k + 1)) begin
        job_delay = '{400, 400, 400, 400};
      end
    end
  endtask

  // One symbol of the loaded case: start, REs, completion, readout. A
  // chained symbol was posted by the quick one before it. A quick symbol
  // writes the next settings only if they differ, because the write would
  // hold back the test past the next symbol's first RE.
  task automatic case_symbol(input int k, input int skew, input bit gaps, input bit early_settings, input bit chained);
    int cycles;
    int serial;
    int prb;
    prb = case_prb[k];
    if (!chained) begin
      prepare_case_job(k, skew, gaps);
      post_with_requests(3 * prb);
    end
    serial = job_serial;
    request_rate = 15;
    fork
      begin
        if (k + 1 < case_symbols && (case_quick[k] ? !case_settings_equal(k, k + 1) : early_settings)) begin
          wait_cycles(40);
          program_settings(case_prb[k + 1], case_mask[k + 1], case_reg[k + 1]);
        end
      end
      begin
        if (case_quick[k]) begin
          wait_job_phase(3);
          prepare_case_job(k + 1, skew, gaps);
          post_next_job();
        end
        wait_job_serial(serial);
        if (job_max_lead > max_lead_seen) begin
          max_lead_seen = job_max_lead;
        end
        if (case_quick[k]) begin
          request_rate = 0;
        end else begin
          tail_requests(cycles);
          readout(0, 3 * prb, cycles);
          random_requests(3 * prb, 24);
        end
      end
    join
  endtask

  // Every symbol of a case, from a core reset unless told otherwise, then the
  // status. With quick_back_to_back set, only a symbol whose successor has
  // the same settings may be quick.
  task automatic run_case(input string name, input int skew, input bit gaps, input bit early_settings, input bit status_each, input bit reset_first, input int quick_percent);
    logic [15:0] value;
    int count;
    bit chained;
    load_case(name);
    for (int k = 0; k < case_symbols; k++) begin
      case_quick[k] = k + 1 < case_symbols && chance(quick_percent);
      if (quick_back_to_back && case_quick[k]) begin
        case_quick[k] = case_settings_equal(k, k + 1);
      end
    end
    if (reset_first) begin
      core_reset(RESET_CYCLES);
    end
    program_settings(case_prb[0], case_mask[0], case_reg[0]);
    read_status(value);
    count = int'(value[15:8]);
    if (value[7:0] !== 8'h01) begin
      fail($sformatf("case %s: status %h before the first symbol", name, value));
    end
    for (int k = 0; k < case_symbols; k++) begin
      chained = k > 0 && case_quick[k - 1];
      if (!chained && settings_differ(case_prb[k], case_mask[k], case_reg[k])) begin
        program_settings(case_prb[k], case_mask[k], case_reg[k]);
      end
      case_symbol(k, skew, gaps, early_settings, chained);

      // a symbol whose estimates never became ready does not count as completed
      if (!case_quick[k]) begin
        count = count + 1;
      end
      if (status_each && !case_quick[k]) begin
        wait_transfer();
        check_status(8'h01, count % 256, $sformatf("case %s symbol %0d", name, k));
      end
    end
    if (!status_each) begin
      wait_transfer();
      check_status(8'h01, count % 256, $sformatf("case %s", name));
    end
  endtask

  // a symbol of the bench's own REs, with every stream equal
  task automatic bench_symbol(input int base, input int prb, input logic [30:0] seed, input int held, input int ref_base, input logic [3:0] mask, input logic [3:0] antennas);
    int cycles;
    set_held(held, 1'b1, ref_base, prb, mask, antennas);
    prepare_symbol(RE_CASE + base, prb, seed);
    post_with_requests(3 * prb);
    wait_job();
    tail_requests(cycles);
    readout(0, 3 * prb, cycles);
  endtask

  task automatic keep_reference(input int ref_base, input int count);
    for (int i = 0; i < count; i++) begin
      ref_mem[ref_base + i] = capture_mem[i];
    end
  endtask

  // ------------------------------------------------------------------
  // The partition at its own pins
  // ------------------------------------------------------------------

  // The bench may not look inside the design, so the partition's own pins
  // are judged on a copy of ce_antenna_fr that the bench drives itself, as the
  // spine drives its partitions: symbol starts, one RE stream, sequence
  // values against credits, settings and requests.
  logic part_rst_n;
  logic part_re_valid;
  logic [31:0] part_re_data;
  logic part_re_sym_start;
  logic part_seq_valid;
  logic [1:0] part_seq_bits;
  logic [8:0] part_prb;
  logic [3:0] part_mask;
  logic [15:0] part_reg;
  logic part_hreq_valid;
  logic [9:0] part_hreq_index;
  wire part_seq_credit;
  wire [127:0] part_data;
  wire [15:0] part_noise;
  wire part_done;
  wire [3:0] part_status;
  wire [7:0] part_scan_out;

  ce_antenna_fr partition (
    .clk(clk),
    .rst_n(part_rst_n),
    .re_valid(part_re_valid),
    .re_data(part_re_data),
    .re_sym_start(part_re_sym_start),
    .seq_valid(part_seq_valid),
    .seq_bits(part_seq_bits),
    .seq_credit(part_seq_credit),
    .cfg_prb_count(part_prb),
    .cfg_port_mask(part_mask),
    .cfg_regularization(part_reg),
    .hreq_valid(part_hreq_valid),
    .hreq_index(part_hreq_index),
    .hpart_data(part_data),
    .hpart_noise(part_noise),
    .est_done(part_done),
    .est_status(part_status),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(part_scan_out)
  );

  localparam int PART_LATENCY = 3;
  localparam int SEQ_DEPTH = 24;
  localparam int CREDIT_HOLDOFF = 8;

  // Gold sequence of TS 38.211 section 5.2.1, value m as {c(2m+1), c(2m)}
  logic [1:0] part_values [0:1637];

  function automatic void make_sequence(logic [30:0] seed, int count);
    logic [30:0] x1;
    logic [30:0] x2;
    logic [1:0] value;
    x1 = 31'd1;
    x2 = seed;
    for (int n = 0; n < 1600 + 2 * count; n++) begin
      if (n >= 1600) begin
        value[n % 2] = x1[0] ^ x2[0];
        part_values[(n - 1600) / 2] = value;
      end
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
  endfunction

  // a symbol as the test posts it
  int part_serial;
  int part_antenna;
  int part_symbol;
  int part_gap_percent;
  int part_extra;
  int part_seq_hold;
  bit part_seq_pace;
  logic [3:0] part_expect_status;
  logic [15:0] part_expect_noise;

  // the symbol that the partition is on, taken at its start
  int part_now_symbol;
  logic [3:0] part_now_status;
  logic [15:0] part_now_noise;

  // driver state
  int part_reset_left;
  int part_taken;
  int part_sent;
  bit part_active;
  int part_start_cycle;
  int part_first_re_cycle;
  int part_re_count;
  int part_re_wait;
  int part_seq_count;
  int part_values_sent;
  int part_credits;
  int part_credit_count;
  bit part_may_finish;
  bit part_re_last;
  int part_consecutive;

  // requests: a burst of every index with random pauses, or random ones
  int part_burst_left;
  int part_burst_next;
  int part_request_rate;

  // monitor state
  bit part_live;
  bit part_request_pending [0:3];
  bit part_request_check [0:3];
  int part_request_index [0:3];
  logic [127:0] part_request_expect [0:3];
  logic [127:0] part_data_last;
  logic part_done_last;

  initial begin
    part_serial = 0;
    part_taken = 0;
    part_sent = 0;
    part_active = 1'b0;
    part_reset_left = RESET_CYCLES;
    part_start_cycle = -1;
    part_first_re_cycle = -1;
    part_now_symbol = 0;
    part_now_status = 4'd0;
    part_now_noise = 16'd0;
    part_values_sent = 0;
    part_credit_count = 0;
    part_may_finish = 1'b0;
    part_re_last = 1'b0;
    part_consecutive = 0;
    part_burst_left = 0;
    part_request_rate = 0;
    part_live = 1'b0;
    part_done_last = 1'b0;
    part_rst_n = 1'b0;
    part_re_valid = 1'b0;
    part_re_data = 32'd0;
    part_re_sym_start = 1'b0;
    part_seq_valid = 1'b0;
    part_seq_bits = 2'd0;
    part_prb = 9'd1;
    part_mask = 4'hf;
    part_reg = 16'h0100;
    part_hreq_valid = 1'b0;
    part_hreq_index = 10'd0;
    for (int i = 0; i < 4; i++) begin
      part_request_pending[i] = 1'b0;
    end
  end

  always @(posedge clk) begin : part_driver
    int next;
    int prb;
    bit start;
    bit re_valid;
    bit seq_valid;
    next = cycle + 1;
    start = 1'b0;
    re_valid = 1'b0;
    seq_valid = 1'b0;
    if (part_live) begin
      part_re_data <= random32();
      part_seq_bits <= 2'(random_below(4));
    end
    prb = case_prb[part_symbol];

    // credits of the last cycle, except those of the symbol before, which
    // arrive within a few cycles of the start
    if (part_seq_credit === 1'b1 && cycle > part_start_cycle + CREDIT_HOLDOFF) begin
      part_credits = part_credits + 1;
      part_credit_count <= part_credit_count + 1;
    end

    if (!part_active && part_serial != part_taken) begin
      part_taken = part_serial;
      part_active = 1'b1;
      start = 1'b1;
      part_start_cycle <= next;
      part_now_symbol <= part_symbol;
      part_now_status <= part_expect_status;
      part_now_noise <= part_expect_noise;
      part_may_finish <= 1'b0;
      part_re_count = 0;
      part_re_wait = START_GAP;
      part_seq_count = 0;
      part_credits = SEQ_DEPTH;
      part_credit_count <= 0;
      make_sequence(case_seed[part_symbol], 6 * prb);
      part_prb <= 9'(prb);
      part_mask <= case_mask[part_symbol];
      part_reg <= case_reg[part_symbol];
    end else if (part_active) begin
      // one RE a cycle with random gaps, and the extra REs right after the last
      if (part_re_count < 12 * prb + part_extra && part_re_wait == 0) begin
        if (part_re_count >= 12 * prb || !chance(part_gap_percent)) begin
          re_valid = 1'b1;
          if (part_re_count < 12 * prb) begin
            part_re_data <= re_mem[case_re_base[part_symbol] + part_re_count][32 * part_antenna +: 32];
          end
          if (part_re_count == 0) begin
            part_first_re_cycle <= next;
          end
          part_re_count = part_re_count + 1;
        end
      end else if (part_re_wait > 0) begin
        part_re_wait = part_re_wait - 1;
      end

      // One sequence value a cycle while the partition has a credit, and
      // none in the start cycle, which would flush it. Paced, value m + 1
      // comes with RE 2m + 1, which pops value m, so the FIFO holds exactly
      // one value as it is written and read in the same cycle.
      if (part_credits > 0 && part_seq_count < 6 * prb && part_re_count >= part_seq_hold
          && (!part_seq_pace || part_seq_count == 0 || (re_valid && part_re_count == 2 * part_seq_count))) begin
        seq_valid = 1'b1;
        part_seq_bits <= part_values[part_seq_count];
        part_seq_count = part_seq_count + 1;
        part_credits = part_credits - 1;
      end
      if (part_re_count >= 12 * prb) begin
        part_may_finish <= 1'b1;
      end
      if (part_re_count == 12 * prb + part_extra && part_seq_count == 6 * prb) begin
        part_active = 1'b0;
        part_sent <= part_taken;
      end
    end

    if (re_valid && part_re_last) begin
      part_consecutive <= part_consecutive + 1;
    end
    part_re_last = re_valid;
    part_values_sent <= part_seq_count;
    part_re_sym_start <= start;
    part_re_valid <= re_valid;
    part_seq_valid <= seq_valid;
    if (part_reset_left > 0) begin
      part_reset_left = part_reset_left - 1;
    end
    part_rst_n <= part_reset_left == 0;
  end

  always @(posedge clk) begin : part_request_driver
    bit valid;
    int index;
    valid = 1'b0;
    index = part_live ? random_below(1024) : 0;
    if (part_burst_left > 0 && chance(80)) begin
      valid = 1'b1;
      index = part_burst_next;
      part_burst_next = part_burst_next + 1;
      part_burst_left = part_burst_left - 1;
    end else if (part_burst_left == 0 && part_request_rate > 0 && chance(part_request_rate)) begin
      valid = 1'b1;
    end
    part_hreq_valid <= valid;
    part_hreq_index <= 10'(index);
  end

  // The partition's pins, judged in every cycle once its reset has acted.
  always @(posedge clk) begin : part_monitor
    int slot;
    int prb;
    prb = case_prb[part_now_symbol];
    if (part_live) begin
      // hpart_data three cycles after each request, held in every other cycle
      slot = cycle % 4;
      if (part_request_pending[slot]) begin
        if (part_request_check[slot] && part_data !== part_request_expect[slot]) begin
          fail($sformatf("partition: hpart_data of index %0d differs\n  got      %h\n  expected %h", part_request_index[slot], part_data, part_request_expect[slot]));
        end
      end else if (part_data !== part_data_last) begin
        fail("partition: hpart_data changed without a request three cycles before");
      end
      part_request_pending[slot] = 1'b0;
      if (part_hreq_valid === 1'b1) begin
        slot = (cycle + PART_LATENCY) % 4;
        part_request_pending[slot] = 1'b1;
        part_request_index[slot] = int'(part_hreq_index);
        part_request_check[slot] = part_done === 1'b1 && int'(part_hreq_index) < 3 * prb;
        part_request_expect[slot] = h_mem[case_h_base[part_now_symbol] + int'(part_hreq_index)][128 * part_antenna +: 128];
      end

      // est_done falls two cycles after the start and rises only once the
      // symbol's REs are all in
      if (part_done === 1'b1 && part_done_last !== 1'b1) begin
        if (!part_may_finish) begin
          fail("partition: est_done rose for a symbol that cannot be complete");
        end
        if (part_credit_count != 6 * prb) begin
          fail($sformatf("partition: %0d credits for the %0d sequence values of the symbol", part_credit_count, 6 * prb));
        end
        if (part_gap_percent == 0 && cycle - part_first_re_cycle > SYMBOL_GOAL) begin
          fail($sformatf("partition: est_done rose %0d cycles after the first RE of a symbol at one RE a cycle, limit %0d", cycle - part_first_re_cycle, SYMBOL_GOAL));
        end
      end
      if (part_done !== 1'b1 && part_done_last === 1'b1 && cycle != part_start_cycle + 2) begin
        fail("partition: est_done fell other than two cycles after a start");
      end
      if (cycle >= part_start_cycle + 2 && part_done === 1'b1) begin
        if (part_status !== part_now_status) begin
          fail($sformatf("partition: est_status %b, expected %b", part_status, part_now_status));
        end
        if (part_noise !== part_now_noise) begin
          fail($sformatf("partition: hpart_noise %0d, expected %0d", part_noise, part_now_noise));
        end
      end

      // a credit only for a value that has arrived
      if (part_credit_count > part_values_sent) begin
        fail($sformatf("partition: %0d credits for %0d sequence values sent", part_credit_count, part_values_sent));
      end
    end
    part_data_last = part_data;
    part_done_last = part_done;
  end

  // resets the partition, then lets the monitor judge it
  task automatic part_reset();
    part_live = 1'b0;
    part_reset_left = RESET_CYCLES;
    wait_cycles(RESET_CYCLES + PART_LATENCY + 2);
    part_live = 1'b1;
  endtask

  // One symbol of the loaded case on one antenna's REs. extra REs follow the
  // last one in the next cycles, and seq_hold holds the sequence back until
  // that many REs are sent. A negative gap_percent draws one.
  task automatic part_symbol_run(input int k, input int antenna, input int extra, input int seq_hold, input bit seq_pace, input int gap_percent);
    int waited;
    int prb;
    prb = case_prb[k];
    part_symbol = k;
    part_antenna = antenna;
    part_gap_percent = gap_percent < 0 ? random_below(40) : gap_percent;
    part_extra = extra;
    part_seq_hold = seq_hold;
    part_seq_pace = seq_pace;
    part_expect_status = {antenna_mem[4 * k + antenna][17:16], extra > 0, seq_hold > 0};
    part_expect_noise = antenna_mem[4 * k + antenna][15:0];
    part_serial = part_serial + 1;
    wait (part_sent == part_serial);
    waited = 0;
    while (part_done !== 1'b1 && waited < TAIL_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (part_done !== 1'b1) begin
      fail($sformatf("partition: est_done did not rise within %0d cycles of the last RE", TAIL_LIMIT));
      return;
    end

    // every index in order with random pauses, then random requests, some at 3P and above
    part_burst_next = 0;
    part_burst_left = 3 * prb;
    wait (part_burst_left == 0);
    part_request_rate = 30;
    wait_cycles(40);
    part_request_rate = 0;
    wait_cycles(PART_LATENCY + 2);
  endtask

  task automatic part_case(input string name, input int extra_symbol, input int late_symbol, input bit seq_pace, input int gap_percent);
    int antenna;
    load_case(name);
    antenna = random_below(4);
    part_reset();
    for (int k = 0; k < case_symbols; k++) begin
      part_symbol_run(k, antenna, k == extra_symbol ? 1 + random_below(4) : 0, k == late_symbol ? 20 + random_below(5) : 0, seq_pace, gap_percent);
    end
    $display("partition: case %s on the REs of antenna %0d", name, antenna);
  endtask

  // The sequence of small_prb comes just in time, that of seq_late 20 to 24
  // REs late, so that more than eight values are owed. rate_error runs with
  // an RE in every cycle and no gap, and its first symbol has one to four
  // extra REs right after the last one. Only that symbol may raise est_status
  // bit 1, and each one must complete.
  task automatic test_partition();
    part_consecutive = 0;
    part_case("small_prb", -1, -1, 1'b1, -1);
    part_case("saturation", -1, -1, 1'b0, -1);
    part_case("noise_kept", -1, -1, 1'b0, -1);
    part_case("seq_late", -1, 0, 1'b0, -1);
    part_case("rate_error", 0, -1, 1'b0, 0);
    $display("partition: %0d REs in the cycle after another", part_consecutive);
    if (part_consecutive == 0) begin
      fail("partition: no RE came in the cycle after another");
    end
  endtask

  // ------------------------------------------------------------------
  // Pair FIFOs of the window units
  // ------------------------------------------------------------------

  // The monitor names the eight window units inside the design, which a
  // bench that sign-off builds must not do, so it is built only with
  // +define+CE_WINDOW_MONITOR. A netlist without the units then fails to
  // build, and a run whose units never take a pair fails.
`ifdef CE_WINDOW_MONITOR
  localparam int WINDOW_UNITS = 8;
  localparam int WINDOW_DEPTH = 6;

  int window_fill;
  int window_fill_unit;
  int window_fill_cycle;
  int window_fill_run;
  int window_pairs;
  bit window_held [0:WINDOW_UNITS-1];
  logic [9:0] window_held_pair [0:WINDOW_UNITS-1];
  logic [20:0] window_held_sum [0:WINDOW_UNITS-1];

  initial begin
    window_fill = 0;
    window_fill_unit = -1;
    window_fill_cycle = -1;
    window_fill_run = 0;
    window_pairs = 0;
    for (int unit = 0; unit < WINDOW_UNITS; unit++) begin
      window_held[unit] = 1'b0;
    end
  end

  // unit 2a+g is group g of antenna a
  task automatic window_unit(input int unit, input int depth, input logic push, input logic pop, input logic [3:0] count,
                             input logic valid, input logic accept, input logic [9:0] pair, input logic [20:0] sum);
    if (depth != WINDOW_DEPTH) begin
      fail($sformatf("window unit %0d has a FIFO of %0d pairs, the monitor expects %0d", unit, depth, WINDOW_DEPTH));
    end
    if (push === 1'b1) begin
      window_pairs = window_pairs + 1;
      if (int'(count) >= WINDOW_DEPTH) begin
        fail($sformatf("window unit %0d (antenna %0d, group %0d): a pair pushed while its FIFO holds %0d", unit, unit / 2, unit % 2, count));
      end
    end
    if (int'(count) > window_fill) begin
      window_fill = int'(count);
      window_fill_unit = unit;
      window_fill_cycle = cycle;
    end
    if (int'(count) > window_fill_run) begin
      window_fill_run = int'(count);
    end

    // a window offered and not taken stays as it is
    if (window_held[unit] && (valid !== 1'b1 || pair !== window_held_pair[unit] || sum !== window_held_sum[unit])) begin
      fail($sformatf("window unit %0d: window of pair %0d changed before the solver took it", unit, window_held_pair[unit]));
    end
    window_held[unit] = valid === 1'b1 && accept !== 1'b1;
    window_held_pair[unit] = pair;
    window_held_sum[unit] = sum;
  endtask

`define CE_WINDOW_UNIT(number, path) window_unit(number, path.DEPTH, path.pair_valid, path.fifo_pop, path.fifo_count, path.window_valid, path.window_accept, path.window_pair, path.window_sum0_re)

  always @(posedge clk) begin : window_monitor
    if (rst_n === 1'b1 && cycle >= core_live_from) begin
      `CE_WINDOW_UNIT(0, dut.u_ant0.u_window_g0);
      `CE_WINDOW_UNIT(1, dut.u_ant0.u_window_g1);
      `CE_WINDOW_UNIT(2, dut.u_ant1.u_window_g0);
      `CE_WINDOW_UNIT(3, dut.u_ant1.u_window_g1);
      `CE_WINDOW_UNIT(4, dut.u_ant2.u_window_g0);
      `CE_WINDOW_UNIT(5, dut.u_ant2.u_window_g1);
      `CE_WINDOW_UNIT(6, dut.u_ant3.u_window_g0);
      `CE_WINDOW_UNIT(7, dut.u_ant3.u_window_g1);
    end else begin
      for (int unit = 0; unit < WINDOW_UNITS; unit++) begin
        window_held[unit] = 1'b0;
      end
    end
  end

`undef CE_WINDOW_UNIT

  task automatic window_fill_clear();
    window_fill = 0;
    window_fill_unit = -1;
    window_fill_cycle = -1;
  endtask

  task automatic window_fill_report(input string what);
    $display("window FIFO fill %0d of %0d in %s (unit %0d, cycle %0d)", window_fill, WINDOW_DEPTH, what, window_fill_unit, window_fill_cycle);
  endtask

  task automatic window_monitor_end();
    if (window_pairs == 0 && job_serial > 0) begin
      fail("window FIFO monitor saw no pair in a run with symbols");
    end
    $display("window FIFO monitor: %0d pairs", window_pairs);
    $display("FIGURE window_fifo_fill %0d", window_fill_run);
  endtask
`else
  task automatic window_fill_clear();
  endtask

  task automatic window_fill_report(input string what);
  endtask

  task automatic window_monitor_end();
    $display("window FIFO monitor not built (+define+CE_WINDOW_MONITOR builds it)");
  endtask
`endif

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Three 273-PRB symbols with every stream at one RE a cycle and the
  // streams 24 REs apart, the last one a different antenna in each symbol
  task automatic test_workload();
    int symbol_cycles;
    int readout_cycles;
    int cycles;
    logic [15:0] value;
    int count;
    symbol_cycles = 0;
    readout_cycles = 0;
    max_lead_seen = 0;
    llr_rate = 75;
    load_case("workload");
    program_settings(case_prb[0], case_mask[0], case_reg[0]);
    read_status(value);
    count = int'(value[15:8]);
    for (int k = 0; k < case_symbols; k++) begin
      if (settings_differ(case_prb[k], case_mask[k], case_reg[k])) begin
        program_settings(case_prb[k], case_mask[k], case_reg[k]);
      end
      set_held(HELD_FULL, 1'b0, case_h_base[k], case_prb[k], case_mask[k], 4'hf);
      prepare_symbol(case_re_base[k], case_prb[k], case_seed[k]);
      for (int a = 0; a < 4; a++) begin
        job_delay[a] = START_GAP + MAX_SKEW * ((k + 3 - a) % 4) / 3;
      end
      job_skew = MAX_SKEW;
      post_job();
      wait_job();
      if (job_max_lead > max_lead_seen) begin
        max_lead_seen = job_max_lead;
      end
      wait_ready(SYMBOL_GOAL + 1000, cycles);
      $display("symbol %0d: %0d cycles from the first RE to hword_ready", k, cycles);
      if (cycles > symbol_cycles) begin
        symbol_cycles = cycles;
      end
      readout(0, 3 * case_prb[k], cycles);
      $display("symbol %0d: %0d H words read in %0d cycles", k, 3 * case_prb[k], cycles);
      if (case_prb[k] == 273 && (cycles < 0 || cycles > READOUT_GOAL)) begin
        fail($sformatf("readout took %0d cycles, goal %0d", cycles, READOUT_GOAL));
      end
      if (case_prb[k] == 273 && cycles > readout_cycles) begin
        readout_cycles = cycles;
      end
    end
    wait_transfer();
    check_status(8'h01, (count + case_symbols) % 256, "workload");
    $display("largest lead between streams: %0d REs", max_lead_seen);
    if (max_lead_seen != MAX_SKEW) begin
      fail($sformatf("the streams of the workload were not %0d REs apart", MAX_SKEW));
    end
    require_full_rate("workload", 1'b0);
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE readout_cycles %0d", readout_cycles);
  endtask

  // The model's cases at one RE a cycle, with gaps, early settings and
  // symbols back to back as the seed draws them, the masks with the status
  // read after every symbol, and then the cases at the pins of the bench's
  // own partition.
  task automatic test_cases();
    run_case("dr1_flat", 0, chance(50), chance(50), 1'b0, 1'b1, 50);
    run_case("dr3_spread", 0, chance(50), chance(50), 1'b0, 1'b1, 50);
    run_case("small_prb", 0, chance(50), chance(50), 1'b0, 1'b1, 50);
    run_case("snr", 0, chance(50), chance(50), 1'b0, 1'b1, 50);
    run_case("noise_recovery", 0, chance(50), chance(50), 1'b0, 1'b1, 50);
    run_case("saturation", 0, chance(50), chance(50), 1'b1, 1'b1, 50);
    run_case("noise_kept", 0, chance(50), chance(50), 1'b1, 1'b1, 50);
    run_case("dr5_mask", 0, 1'b0, 1'b1, 1'b1, 1'b1, 0);
    run_case("dr6_remask", 0, 1'b1, 1'b0, 1'b1, 1'b1, 0);
    run_case("mask_b", 0, chance(50), 1'b0, 1'b1, 1'b1, 0);
    require_full_rate("cases", 1'b0);
    test_partition();
  endtask

  // The same symbols at one RE a cycle, with random gaps and skew, and at one
  // RE every second cycle, each time from a core reset, must all give the
  // model's H words. The long symbol reads the regularization terms of pair
  // n-20 for 799 of its pairs. Then the narrowest symbols, and two cases of
  // symbols back to back, each one starting in the cycle after the last RE of
  // the one before.
  task automatic test_full_rate();
    string timing [0:2] = '{"at one RE a cycle", "with random gaps and skew", "at one RE every second cycle"};
    for (int turn = 0; turn < 3; turn++) begin
      case_spacing = turn == 2 ? 2 : 1;
      window_fill_clear();
      run_case("rate_gaps", 0, turn == 1, 1'b0, 1'b1, 1'b1, 0);
      window_fill_report({"rate_gaps ", timing[turn]});
    end
    case_spacing = 1;
    window_fill_clear();
    run_case("small_prb", 0, 1'b0, 1'b0, 1'b1, 1'b1, 0);
    window_fill_report("small_prb at one RE a cycle");
    quick_back_to_back = 1'b1;
    window_fill_clear();
    run_case("back_to_back", 0, 1'b0, 1'b0, 1'b0, 1'b1, 100);
    window_fill_report("back_to_back, three symbols in a row of each size");
    window_fill_clear();
    run_case("workload", 0, 1'b0, 1'b0, 1'b0, 1'b1, 100);
    window_fill_report("workload, three 273-PRB symbols in a row");
    quick_back_to_back = 1'b0;
    require_full_rate("full rate", 1'b1);
  endtask

  // DR-8: skewed streams with gaps, and no antenna may flag an error
  task automatic test_skew();
    max_lead_seen = 0;
    run_case("small_prb", MAX_SKEW, 1'b1, 1'b0, 1'b1, 1'b1, 0);
    run_case("dr1_flat", MAX_SKEW, 1'b1, 1'b1, 1'b1, 1'b1, 0);
    run_case("dr3_spread", MAX_SKEW, 1'b1, 1'b0, 1'b1, 1'b1, 0);
    $display("largest lead between streams: %0d REs", max_lead_seen);
    if (max_lead_seen != MAX_SKEW) begin
      fail($sformatf("the streams never reached the full skew of %0d REs", MAX_SKEW));
    end
    require_full_rate("skew", 1'b0);
  endtask

  // missing, extra and early REs, a second symbol start and a dropped stream
  task automatic test_re_errors();
    localparam int PRB = 4;
    localparam int X = 0;
    localparam int Y = 12 * PRB;
    localparam int Z = 24 * PRB;
    localparam int REF_X = 0;
    localparam int REF_Y = 3 * PRB;
    localparam int REF_Z = 6 * PRB;
    logic [30:0] seed_x;
    logic [30:0] seed_y;
    logic [15:0] value;
    int count;
    seed_x = 31'(random32());
    seed_y = 31'(random32());
    make_random_res(X, 12 * PRB, 3000);
    make_random_res(Y, 12 * PRB, 3000);
    make_random_res(Z, 12 * PRB, 3000);
    for (int k = 0; k < 32; k++) begin
      re_mem[RE_CASE + Z + k] = 128'd0;
    end
    request_range = 3 * PRB;

    // references: X then Y from a core reset
    core_reset(RESET_CYCLES);
    program_settings(PRB, 4'hf, 16'h0180);
    bench_symbol(X, PRB, seed_x, HELD_OPEN, REF_X, 4'hf, 4'h0);
    keep_reference(REF_X, 3 * PRB);
    bench_symbol(Y, PRB, seed_y, HELD_OPEN, REF_Y, 4'hf, 4'h0);
    keep_reference(REF_Y, 3 * PRB);

    // REs with no symbol start are ignored
    core_reset(RESET_CYCLES);
    prepare_symbol(RE_CASE + Y, PRB, seed_y);
    job_start = 1'b0;
    job_delay = '{0, 3, 5, 7};
    job_expect_ready = 1'b0;
    set_held(HELD_NONE, 1'b1, 0, PRB, 4'hf, 4'h0);
    post_job();
    wait_job();
    expect_not_ready(100);
    wait_transfer();
    bench_symbol(X, PRB, seed_x, HELD_FULL, REF_X, 4'hf, 4'hf);
    bench_symbol(Y, PRB, seed_y, HELD_FULL, REF_Y, 4'hf, 4'hf);
    wait_transfer();
    check_status(8'h01, -1, "after REs without a symbol start");

    // extra REs on antenna 1 are ignored and flagged
    core_reset(RESET_CYCLES);
    wait_transfer();
    set_held(HELD_FULL, 1'b1, REF_X, PRB, 4'hf, 4'hf);
    prepare_symbol(RE_CASE + X, PRB, seed_x);
    job_total[1] = 12 * PRB + 5;
    post_with_requests(3 * PRB);
    wait_job();
    wait_ready(TAIL_LIMIT, count);
    readout(0, 3 * PRB, count);
    wait_transfer();
    check_status(8'h21, -1, "extra REs on antenna 1");
    bench_symbol(Y, PRB, seed_y, HELD_FULL, REF_Y, 4'hf, 4'hf);
    wait_transfer();
    check_status(8'h01, -1, "symbol after extra REs");

    // extra REs on antenna 2 after hword_ready has risen
    prepare_symbol(RE_CASE + X, PRB, seed_x);
    job_start = 1'b0;
    job_total = '{0, 0, 3, 0};
    job_delay = '{0, 0, 0, 0};
    post_job();
    wait_job();
    random_requests(3 * PRB, 24);
    wait_transfer();
    check_status(8'h41, -1, "extra REs after the symbol completed");

    // three REs missing on antenna 2: abandoned at the next start
    core_reset(RESET_CYCLES);
    wait_transfer();
    read_status(value);
    count = int'(value[15:8]);
    set_held(HELD_NONE, 1'b1, REF_X, PRB, 4'hf, 4'h0);
    prepare_symbol(RE_CASE + X, PRB, seed_x);
    job_total[2] = 12 * PRB - 3;
    job_expect_ready = 1'b0;
    post_job();
    wait_job();
    expect_not_ready(300);
    set_held(HELD_ANTENNAS, 1'b1, REF_Y, PRB, 4'hf, 4'b1011);
    prepare_symbol(RE_CASE + Y, PRB, seed_y);
    job_delay = '{300, 300, 300, 300};
    post_job();
    wait_job_phase(2);
    wait_transfer();
    check_status(8'h45, count, "after a start with REs missing on antenna 2");
    wait_job();
    wait_ready(TAIL_LIMIT, value);
    readout(0, 3 * PRB, value);
    wait_transfer();
    check_status(8'h01, (count + 1) % 256, "symbol after the abandoned one");

    // The streams start 1 to 4 cycles after the symbol start, each antenna
    // with every delay in turn. The first 32 REs are zero, so it does not
    // matter whether a sequence value had arrived, but every later RE must
    // find its own.
    core_reset(RESET_CYCLES);
    wait_transfer();
    bench_symbol(Z, PRB, seed_x, HELD_OPEN, REF_Z, 4'hf, 4'h0);
    keep_reference(REF_Z, 3 * PRB);
    for (int turn = 0; turn < 4; turn++) begin
      core_reset(RESET_CYCLES);
      wait_transfer();
      set_held(HELD_FULL, 1'b1, REF_Z, PRB, 4'hf, 4'hf);
      prepare_symbol(RE_CASE + Z, PRB, seed_x);
      for (int a = 0; a < 4; a++) begin
        job_delay[a] = 1 + (a + turn) % 4;
      end
      post_with_requests(3 * PRB);
      wait_job();
      tail_requests(count);
      readout(0, 3 * PRB, count);
      wait_transfer();
      read_status(value);
      if (value[3:0] !== 4'h1) begin
        fail($sformatf("early REs: status %h", value));
      end
      $display("early REs, antenna 0 after %0d cycles: status %h", 1 + turn, value);
    end

    // second start while every stream still has REs to send
    core_reset(RESET_CYCLES);
    wait_transfer();
    set_held(HELD_NONE, 1'b1, REF_X, PRB, 4'hf, 4'h0);
    prepare_symbol(RE_CASE + X, PRB, seed_x);
    job_total = '{20, 21, 22, 23};
    job_expect_ready = 1'b0;
    post_job();
    wait_job();
    read_status(value);
    count = int'(value[15:8]);
    set_held(HELD_OPEN, 1'b1, REF_Y, PRB, 4'hf, 4'h0);
    prepare_symbol(RE_CASE + Y, PRB, seed_y);
    job_delay = '{300, 300, 300, 300};
    post_job();
    wait_job_phase(2);
    wait_transfer();
    check_status(8'hf5, count, "second start with REs expected");
    wait_job();
    wait_ready(TAIL_LIMIT, value);
    readout(0, 3 * PRB, value);
    wait_transfer();
    check_status(8'h01, (count + 1) % 256, "symbol after the second start");

    // antenna 3 far behind the others: dropped, the others unaffected
    core_reset(RESET_CYCLES);
    wait_transfer();
    set_held(HELD_ANTENNAS, 1'b1, REF_X, PRB, 4'hf, 4'b0111);
    prepare_symbol(RE_CASE + X, PRB, seed_x);
    job_hold = 3;
    post_with_requests(3 * PRB);
    wait_job();
    wait_ready(TAIL_LIMIT, count);
    readout(0, 3 * PRB, count);
    wait_transfer();
    check_status(8'h89, -1, "antenna 3 beyond the skew");
    bench_symbol(Y, PRB, seed_y, HELD_ANTENNAS, REF_Y, 4'hf, 4'b0111);
    wait_transfer();
    check_status(8'h01, -1, "symbol after a dropped antenna");

    full_rate_case(1, 0);
    full_rate_case(3, 1 + random_below(4));
    require_full_rate("RE errors", 1'b0);
  endtask

  // The rate_error case with every RE in the cycle after the one before, on
  // every stream and without a gap, so all of them must be taken. The given
  // antenna's stream carries extra REs right after the last one of symbol 0,
  // which flag that antenna in that symbol alone. Every symbol must give the
  // model's H words within 3,400 cycles of its first RE.
  task automatic full_rate_case(input int antenna, input int extra);
    logic [15:0] value;
    logic [7:0] flags;
    int count;
    int cycles;
    load_case("rate_error");
    core_reset(RESET_CYCLES);
    program_settings(case_prb[0], case_mask[0], case_reg[0]);
    read_status(value);
    count = int'(value[15:8]);
    for (int k = 0; k < case_symbols; k++) begin
      if (settings_differ(case_prb[k], case_mask[k], case_reg[k])) begin
        program_settings(case_prb[k], case_mask[k], case_reg[k]);
      end
      set_held(HELD_FULL, 1'b0, case_h_base[k], case_prb[k], case_mask[k], 4'hf);
      prepare_symbol(case_re_base[k], case_prb[k], case_seed[k]);
      if (k == 0) begin
        job_total[antenna] = 12 * case_prb[k] + extra;
      end
      post_with_requests(3 * case_prb[k]);
      wait_job();
      tail_requests(cycles);
      $display("rate_error symbol %0d, %0d extra REs on antenna %0d: hword_ready %0d cycles after the first RE", k, k == 0 ? extra : 0, antenna, cycles);
      readout(0, 3 * case_prb[k], cycles);
      wait_transfer();
      flags = k == 0 && extra > 0 ? 8'h01 | (8'h10 << antenna) : 8'h01;
      check_status(flags, (count + k + 1) % 256, $sformatf("rate_error symbol %0d at one RE a cycle, %0d extra REs on antenna %0d", k, k == 0 ? extra : 0, antenna));
    end
  endtask

  // node behaviour: registers, limits, hop counts and passing frames
  task automatic test_ring_protocol();
    int n;
    n = 0;
    for (int address = 0; address < 6; address++) begin
      frame_buffer[n] = frame(KIND_READ, 0, 8'(address), 16'(random32()));
      n = n + 1;
    end
    frame_buffer[n] = frame(KIND_READ, 0, 8'hff, 16'h1234);
    frame_buffer[n + 1] = frame(KIND_WRITE, 0, 8'h05, 16'h5a5a);
    frame_buffer[n + 2] = frame(KIND_WRITE, 0, ADDR_STATUS, 16'hffff);
    frame_buffer[n + 3] = frame(KIND_WRITE, 0, ADDR_PRB, 16'd0);
    frame_buffer[n + 4] = frame(KIND_READ, 0, ADDR_PRB, 16'd0);
    frame_buffer[n + 5] = frame(KIND_WRITE, 0, ADDR_PRB, 16'd274);
    frame_buffer[n + 6] = frame(KIND_WRITE, 0, ADDR_PRB, 16'd511);
    frame_buffer[n + 7] = frame(KIND_WRITE, 0, ADDR_PRB, 16'd100);
    frame_buffer[n + 8] = frame(KIND_WRITE, 0, ADDR_MASK, 16'hfff5);
    frame_buffer[n + 9] = frame(KIND_WRITE, 0, ADDR_REG, 16'habcd);
    frame_buffer[n + 10] = frame(KIND_WRITE, 1, ADDR_PRB, 16'd7);
    frame_buffer[n + 11] = frame(KIND_READ, 63, ADDR_MASK, 16'd7);
    frame_buffer[n + 12] = frame(KIND_IDLE, 17, 8'h33, 16'hbeef);
    frame_buffer[n + 13] = frame(KIND_RESPONSE, 0, ADDR_PRB, 16'hcafe);
    frame_buffer[n + 14] = frame(KIND_READ, 0, ADDR_PRB, 16'd0);
    n = n + 15;
    send_frames(n);

    // random frames back to back, no write of prb_count above 511
    for (int i = 0; i < 48; i++) begin
      frame_buffer[i] = {2'(random_below(4)), 6'(random_below(3) == 0 ? random_below(64) : 0), 8'(random_below(7) == 6 ? 255 : random_below(6)), 16'(random32())};
      if (frame_buffer[i][23:16] == ADDR_PRB) begin
        frame_buffer[i][15:9] = 7'd0;
      end
    end
    send_frames(48);
    wait_transfer();
  endtask

  // each reset alone in mid-traffic, and both together
  task automatic test_resets();
    logic [15:0] value;
    int cycles;
    llr_rate = 50;
    test_ring_protocol();
    load_case("small_prb");

    // core reset alone at a random point of a symbol's REs or its tail; the ring keeps answering
    program_settings(case_prb[2], case_mask[2], case_reg[2]);
    set_held(HELD_OPEN, 1'b0, 0, case_prb[2], case_mask[2], 4'h0);
    prepare_symbol(case_re_base[2], case_prb[2], case_seed[2]);
    job_expect_ready = 1'b0;
    post_job();
    request_rate = 30;
    wait_job_phase(3);
    wait_cycles(6 + random_below(12 * case_prb[2] + 40));
    poll_on = 1'b1;
    core_reset(RESET_CYCLES);
    poll_on = 1'b0;
    request_rate = 0;
    wait_job();
    expect_not_ready(150);
    wait_transfer();
    check_status(8'h01, 0, "after a core reset");

    // a symbol start in the first cycle after a core reset is skipped
    first_live_re = 1'b0;
    set_held(HELD_NONE, 1'b0, 0, case_prb[0], case_mask[0], 4'h0);
    prepare_symbol(case_re_base[0], case_prb[0], case_seed[0]);
    job_at = AT_FIRST_LIVE;
    job_expect_ready = 1'b0;
    fork
      core_reset(RESET_CYCLES);
      begin
        wait_cycles(4);
        post_job();
      end
    join
    first_live_re = 1'b1;
    wait_job();
    if (job_start_cycle != core_live_from) begin
      fail("symbol start missed the first cycle after the reset");
    end
    expect_not_ready(150);
    wait_transfer();
    check_status(8'h03, 0, "symbol start before the settings");

    // the case runs from here, and a ring reset during symbol 1 leaves the core alone
    for (int k = 0; k < case_symbols; k++) begin
      if (settings_differ(case_prb[k], case_mask[k], case_reg[k])) begin
        program_settings(case_prb[k], case_mask[k], case_reg[k]);
      end
      if (k != 1) begin
        case_symbol(k, 0, 1'b1, 1'b0, 1'b0);
      end else begin
        set_held(HELD_FULL, 1'b0, case_h_base[k], case_prb[k], case_mask[k], 4'hf);
        prepare_symbol(case_re_base[k], case_prb[k], case_seed[k]);
        job_gaps = 1'b1;
        job_skew = MAX_SKEW;
        post_job();
        wait_job_phase(3);
        poll_on = 1'b1;
        wait_ring_cycles(3);
        ring_reset(RING_RESET_CYCLES);
        wait_ring_cycles(4);
        poll_on = 1'b0;
        wait_job();
        wait_ready(TAIL_LIMIT, cycles);
        readout(0, 3 * case_prb[k], cycles);
        wait_transfer();
        check_status(8'h01, 2, "after a ring reset");
      end
    end

    // A ring reset alone sends the reset values to the core, so a symbol of
    // three PRBs must not complete: 273 are expected.
    ring_reset(RING_RESET_CYCLES);
    wait_transfer();
    set_held(HELD_NONE, 1'b0, 0, case_prb[2], case_mask[2], 4'h0);
    prepare_symbol(case_re_base[2], case_prb[2], case_seed[2]);
    job_expect_ready = 1'b0;
    post_job();
    wait_job();
    expect_not_ready(300);

    // both resets together at their minimum lengths, in mid-symbol
    set_held(HELD_OPEN, 1'b0, 0, case_prb[2], case_mask[2], 4'h0);
    prepare_symbol(case_re_base[2], case_prb[2], case_seed[2]);
    job_expect_ready = 1'b0;
    post_job();
    wait_job_phase(3);
    both_resets(0.0);
    wait_job();
    wait_transfer();
    check_status(8'h01, 0, "after both resets");
    run_case("small_prb", 0, 1'b0, 1'b0, 1'b0, 1'b0, 0);

    // overlapping resets, the ring one released last and first
    both_resets(20.0);
    wait_transfer();
    run_case("small_prb", 0, 1'b0, 1'b1, 1'b0, 1'b0, 0);
    both_resets(-10.0);
    wait_transfer();
    check_status(8'h01, 0, "after overlapping resets");
  endtask

  // ------------------------------------------------------------------
  // Resets swept over the transfers between the clocks
  // ------------------------------------------------------------------

  // settings before and after the writes of a settings sweep, in the order of the writes
  int variant_prb [0:3] = '{1, 2, 2, 2};
  logic [3:0] variant_mask [0:3] = '{4'hf, 4'hf, 4'h5, 4'h5};
  logic [15:0] variant_reg [0:3] = '{16'h0100, 16'h0100, 16'h0100, 16'h0c00};
  logic [7:0] variant_flags [0:3];
  int sweep_first;
  int sweep_last;

  function automatic bit capture_equals(int ref_base, int count);
    for (int i = 0; i < count; i++) begin
      if (capture_mem[i] !== ref_mem[ref_base + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit references_equal(int first_base, int second_base, int count);
    for (int i = 0; i < count; i++) begin
      if (ref_mem[first_base + i] !== ref_mem[second_base + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // symbol B of a settings sweep: 24 REs, so that one PRB gives extra REs and two do not
  task automatic sweep_symbol_b(input logic [30:0] seed);
    set_held(HELD_OPEN, 1'b1, 0, 2, 4'hf, 4'h0);
    prepare_symbol(RE_CASE + 12, 2, seed);
    job_ready_after = 12;
    post_job();
  endtask

  // A ring reset in each ring cycle of a settings transfer. Symbol B starts
  // while the ring is still in reset, so it runs on whatever the cut transfer
  // left in the core, which must be one of the settings that the writes passed
  // through. Symbol A first sets the tracked noise, through which the
  // regularization acts.
  task automatic sweep_ring_settings();
    localparam int REF = 64;
    logic [30:0] seed_a;
    logic [30:0] seed_b;
    logic [7:0] flags;
    logic [15:0] value;
    int outcome;
    int outcomes [0:3];
    int cycles;
    seed_a = 31'(random32());
    seed_b = 31'(random32());
    make_random_res(0, 12, 3000);
    make_random_res(12, 24, 3000);
    outcomes = '{0, 0, 0, 0};

    for (int v = 0; v < 4; v++) begin
      core_reset(RESET_CYCLES);
      program_settings(variant_prb[0], variant_mask[0], variant_reg[0]);
      bench_symbol(0, 1, seed_a, HELD_OPEN, 0, 4'hf, 4'h0);
      program_settings(variant_prb[v], variant_mask[v], variant_reg[v]);
      sweep_symbol_b(seed_b);
      wait_job();
      wait_ready(TAIL_LIMIT, cycles);
      readout(0, 6, cycles);
      keep_reference(REF + 8 * v, 6);
      wait_transfer();
      read_status(value);
      variant_flags[v] = value[7:0];
      for (int u = 0; u < v; u++) begin
        if (references_equal(REF + 8 * u, REF + 8 * v, 6)) begin
          fail($sformatf("settings %0d and %0d give the same estimates, so the sweep cannot tell them apart", u, v));
        end
      end
    end

    for (int k = sweep_first; k <= sweep_last; k++) begin
      core_reset(RESET_CYCLES);
      program_settings(variant_prb[0], variant_mask[0], variant_reg[0]);
      bench_symbol(0, 1, seed_a, HELD_OPEN, 0, 4'hf, 4'h0);
      frame_buffer[0] = frame(KIND_WRITE, 0, ADDR_PRB, 16'(variant_prb[3]));
      frame_buffer[1] = frame(KIND_WRITE, 0, ADDR_MASK, {12'd0, variant_mask[3]});
      frame_buffer[2] = frame(KIND_WRITE, 0, ADDR_REG, variant_reg[3]);
      fork
        send_frames(3);
        begin
          wait_ring_cycles(k);
          ring_reset(RING_RESET_CYCLES);
        end
        begin
          wait (ring_rst_n === 1'b0);
          wait_cycles(16);
          sweep_symbol_b(seed_b);
        end
      join
      wait_job();
      wait_ready(TAIL_LIMIT, cycles);
      readout(0, 6, cycles);
      outcome = -1;
      for (int v = 3; v >= 0; v--) begin
        if (capture_equals(REF + 8 * v, 6)) begin
          outcome = v;
        end
      end
      wait_transfer();
      read_status(value);
      if (outcome < 0) begin
        fail($sformatf("ring reset %0d ring cycles into the writes: estimates match no settings that the writes passed through", k));
      end else begin
        outcomes[outcome] = outcomes[outcome] + 1;
        if (value[7:0] !== variant_flags[outcome]) begin
          fail($sformatf("ring reset %0d ring cycles into the writes: status %h, expected flags %h", k, value, variant_flags[outcome]));
        end
      end
    end
    $display("ring reset over a settings transfer, offsets %0d to %0d: settings reached %0d, %0d, %0d and %0d times", sweep_first, sweep_last, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    if (outcomes[0] == 0 || outcomes[3] == 0) begin
      fail("the sweep did not span the transfer from the old to the new settings");
    end
  endtask

  // A core reset in each clk cycle of a settings transfer. The ring side must
  // then send its settings again, and the two symbols after the reset must
  // match those of a clean start with the new settings.
  task automatic sweep_core_settings();
    localparam int REF = 128;
    logic [30:0] seed_a;
    logic [30:0] seed_b;
    int cycles;
    int target;
    seed_a = 31'(random32());
    seed_b = 31'(random32());
    make_random_res(0, 24, 3000);
    make_random_res(24, 24, 3000);

    for (int v = 0; v < 4; v += 3) begin
      core_reset(RESET_CYCLES);
      program_settings(variant_prb[v], variant_mask[v], variant_reg[v]);
      bench_symbol(0, variant_prb[v], seed_a, HELD_OPEN, 0, 4'hf, 4'h0);
      keep_reference(REF + 16 * v, 6);
      bench_symbol(24, variant_prb[v], seed_b, HELD_OPEN, 0, 4'hf, 4'h0);
      keep_reference(REF + 16 * v + 8, 6);
    end

    for (int k = sweep_first; k <= sweep_last; k++) begin
      target = (k - sweep_first) % 2 == 0 ? 0 : 3;
      frame_buffer[0] = frame(KIND_WRITE, 0, ADDR_PRB, 16'(variant_prb[target]));
      frame_buffer[1] = frame(KIND_WRITE, 0, ADDR_MASK, {12'd0, variant_mask[target]});
      frame_buffer[2] = frame(KIND_WRITE, 0, ADDR_REG, variant_reg[target]);
      fork
        send_frames(3);
        begin
          wait (ring_in_valid === 1'b1);
          wait_cycles(k);
          core_reset(RESET_CYCLES);
        end
      join
      ring_prb = 16'(variant_prb[target]);
      ring_mask = {12'd0, variant_mask[target]};
      ring_reg = variant_reg[target];
      wait_transfer();
      bench_symbol(0, variant_prb[target], seed_a, HELD_FULL, REF + 16 * target, variant_mask[target], 4'hf);
      bench_symbol(24, variant_prb[target], seed_b, HELD_FULL, REF + 16 * target + 8, variant_mask[target], 4'hf);
      wait_transfer();
      check_status(8'h01, 2, $sformatf("core reset %0d cycles into the writes", k));
    end
    $display("core reset over a settings transfer, offsets %0d to %0d", sweep_first, sweep_last);
  endtask

  // a symbol of one PRB whose completion changes the status, polled in every ring cycle
  task automatic status_symbol(input logic [30:0] seed);
    set_held(HELD_OPEN, 1'b1, 0, 1, 4'hf, 4'h0);
    prepare_symbol(RE_CASE, 1, seed);
    post_job();
    poll_on = 1'b1;
  endtask

  // time from hword_ready to the new status at the ring, on a symbol without resets
  task automatic calibrate_status(input logic [30:0] seed, output real delay_ns);
    logic [15:0] old_value;
    real rise_ns;
    int waited;
    read_status(old_value);
    status_symbol(seed);
    wait_job_phase(4);
    wait (ready_level);
    rise_ns = $realtime;
    waited = 0;
    while (status_last === old_value && waited < 400) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    delay_ns = $realtime - rise_ns;
    poll_on = 1'b0;
    if (status_last === old_value) begin
      fail("the status did not change after a completed symbol");
    end
    wait_transfer();
  endtask

  // Every status polled since first must be old, new or, after a reset, a
  // reset value. Returns whether the new status arrived before the reset.
  task automatic check_status_log(input int first, input int cut, input logic [15:0] old_value, input logic [15:0] new_value, input bit core, input string what, output bit arrived);
    logic [15:0] value;
    arrived = 1'b0;
    for (int i = first; i < status_log_count; i++) begin
      value = status_log[i % 1024];
      if (value !== old_value && value !== new_value && value !== 16'h0000 && !(core && value === 16'h0001)) begin
        fail($sformatf("%s: status %h read during the transfer is neither %h nor %h", what, value, old_value, new_value));
      end
      if (i < cut && value === new_value) begin
        arrived = 1'b1;
      end
    end
  endtask

  // A ring reset in each ring cycle of the status transfer that follows a
  // completed symbol. The core must send its status again.
  task automatic sweep_ring_status();
    logic [30:0] seed;
    logic [15:0] old_value;
    logic [15:0] new_value;
    int first;
    int cut;
    bit arrived;
    int early_count;
    int late_count;
    real delay_ns;
    int base;
    seed = 31'(random32());
    make_random_res(0, 12, 3000);
    program_settings(1, 4'hf, 16'h0100);
    early_count = 0;
    late_count = 0;
    calibrate_status(seed, delay_ns);
    base = int'(delay_ns / RING_PERIOD_NS) - 8;
    base = base < 0 ? 0 : base;
    $display("new status at the ring %0.1f ns after hword_ready, resets from %0d ring cycles", delay_ns, base + sweep_first);
    for (int k = sweep_first; k <= sweep_last; k++) begin
      read_status(old_value);
      first = status_log_count;
      status_symbol(seed);
      wait_job_phase(4);
      wait (ready_level);
      @(posedge ring_clk);
      wait_ring_cycles(base + k);
      cut = status_log_count;
      ring_reset(RING_RESET_CYCLES);
      wait_ring_cycles(12);
      poll_on = 1'b0;
      wait_transfer();
      read_status(new_value);
      if (new_value[15:8] !== old_value[15:8] + 8'd1 || new_value[7:0] !== 8'h01) begin
        fail($sformatf("ring reset %0d ring cycles after completion: status %h after %h", k, new_value, old_value));
      end
      check_status_log(first, cut, old_value, new_value, 1'b0, $sformatf("ring reset %0d ring cycles after completion", k), arrived);
      if (arrived) begin
        late_count = late_count + 1;
      end else begin
        early_count = early_count + 1;
      end
      program_settings(1, 4'hf, 16'h0100);
    end
    $display("ring reset over a status transfer, offsets %0d to %0d: %0d before and %0d after the new status arrived", sweep_first, sweep_last, early_count, late_count);
    if (early_count == 0 || late_count == 0) begin
      fail("the sweep did not span the status transfer");
    end
  endtask

  // A core reset in each clk cycle of the status transfer that follows a
  // completed symbol. The ring must end with the status of the core after
  // its reset, once the settings have reached it again.
  task automatic sweep_core_status();
    logic [30:0] seed;
    logic [15:0] old_value;
    logic [15:0] new_value;
    int first;
    int cut;
    bit arrived;
    int early_count;
    int late_count;
    real delay_ns;
    int base;
    seed = 31'(random32());
    make_random_res(0, 12, 3000);
    program_settings(1, 4'hf, 16'h0100);
    early_count = 0;
    late_count = 0;
    calibrate_status(seed, delay_ns);
    base = int'(delay_ns / period_ns) - 32;
    base = base < 0 ? 0 : base;
    $display("new status at the ring %0.1f ns after hword_ready, resets from %0d cycles", delay_ns, base + sweep_first);
    for (int k = sweep_first; k <= sweep_last; k++) begin
      read_status(old_value);
      first = status_log_count;
      status_symbol(seed);
      wait_job_phase(4);
      wait (ready_level);
      wait_cycles(base + k);
      cut = status_log_count;
      core_reset(RESET_CYCLES);
      wait_cycles(20);
      poll_on = 1'b0;
      wait_transfer();
      read_status(new_value);
      if (new_value !== 16'h0001) begin
        fail($sformatf("core reset %0d cycles after completion: status %h", k, new_value));
      end
      check_status_log(first, cut, old_value, {old_value[15:8] + 8'd1, 8'h01}, 1'b1, $sformatf("core reset %0d cycles after completion", k), arrived);
      if (arrived) begin
        late_count = late_count + 1;
      end else begin
        early_count = early_count + 1;
      end
    end
    $display("core reset over a status transfer, offsets %0d to %0d: %0d before and %0d after the new status arrived", sweep_first, sweep_last, early_count, late_count);
    if (early_count == 0 || late_count == 0) begin
      fail("the sweep did not span the status transfer");
    end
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
    max_lead_seen = 0;
    case_spacing = 1;
    quick_back_to_back = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("first=%d", sweep_first)) begin
      sweep_first = 0;
    end
    if (!$value$plusargs("last=%d", sweep_last)) begin
      sweep_last = 15;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    void'(random32());

    // quiet inputs, then both resets for their minimum lengths before the first edges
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
    llr_rate = 30;
    ring_reset_values();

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
    wait_transfer();

    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);
    case (test)
      "workload": test_workload();
      "cases": test_cases();
      "full_rate": test_full_rate();
      "skew": test_skew();
      "re_errors": test_re_errors();
      "resets": test_resets();
      "sweep_ring_settings": sweep_ring_settings();
      "sweep_core_settings": sweep_core_settings();
      "sweep_ring_status": sweep_ring_status();
      "sweep_core_status": sweep_core_status();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(16);
    window_monitor_end();
    $display("%0d cycles, %0d H words served, %0d unserved, %0d LLR beats, %0d of them cut by a reset, %0d ring frames, %0d core and %0d ring resets", cycle, served_count, unserved_count, llr_count, llr_lost_count, frame_count, core_reset_count, ring_reset_count);
    finish_run();
  end

  // Watchdog at about twice the longest run (sweep_core_settings, 55 us), so
  // that a hung run ends soon.
  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 120;
    end
    #(real'(limit_us) * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // functional mode must ignore the scan inputs
  always @(posedge clk) begin : scan_driver
    logic [31:0] high;
    high = random32();
    scan_in <= {high[3:0], random32()};
  end

endmodule
