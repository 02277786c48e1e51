// Sliding-window sums of one CDM group.
//
// Pairs wait in a short FIFO while the solver stalls for each symbol's start
// terms. Each step shifts one pair into a 7-pair delay line and updates running
// sums, so that after step i they are those of window i-3, and three zero steps
// close the symbol. A start token that arrives before the symbol has ended
// abandons it, and one terminator window (last set, no ports) takes its place
// so that every symbol leaves exactly one last result behind the solver.
module ce_window_stats #(
  parameter GROUP = 0,
  parameter DEPTH = 6
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             pair_valid,
  input             pair_token,
  input             pair_last,
  input      [18:0] pair_s_re,
  input      [18:0] pair_s_im,
  input      [18:0] pair_t_re,
  input      [18:0] pair_t_im,
  input      [33:0] pair_energy,

  output            window_valid,
  input             window_accept,
  output     [9:0]  window_pair,
  output            window_first,
  output            window_last,
  output            window_terminator,
  output     [1:0]  window_left,
  output     [1:0]  window_right,
  output     [1:0]  window_enable,
  output     [2:0]  window_symbol,
  output     [20:0] window_sum0_re,
  output     [20:0] window_sum0_im,
  output     [23:0] window_sum1_re,
  output     [23:0] window_sum1_im,
  output     [20:0] window_sum2_re,
  output     [20:0] window_sum2_im,
  output     [23:0] window_sum3_re,
  output     [23:0] window_sum3_im,
  output     [38:0] window_energy,

  output reg [15:0] symbol_setting,
  output reg [8:0]  symbol_prb,
  output reg [3:0]  symbol_mask
);

  localparam ENTRY = 2 + 4 * 19 + 34;
  localparam POINTER = $clog2(DEPTH);
  localparam CODES = 1 << POINTER;

  // pair FIFO
  // The read select covers every code of its pointer, with zeros beyond the
  // last entry, so it stays inside the array in any state.
  wire [ENTRY*CODES-1:0] fifo_entries;
  reg [POINTER-1:0] fifo_read;
  reg [POINTER-1:0] fifo_write;
  reg [POINTER:0]   fifo_count;
  wire              fifo_pop;
  wire [ENTRY-1:0]  head = fifo_entries[fifo_read*ENTRY +: ENTRY];
  wire              head_valid = (fifo_count != 0);

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      reg  [ENTRY-1:0] entry;
      wire             entry_clk;

      ce_clock_gate u_gate (
        .clk     (clk),
        .enable  ((pair_valid & (fifo_write == slot)) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {pair_token, pair_last, pair_s_re, pair_s_im, pair_t_re, pair_t_im, pair_energy};
      end

      assign fifo_entries[slot*ENTRY +: ENTRY] = entry;
    end

    if (CODES > DEPTH) begin : g_unused
      assign fifo_entries[ENTRY*CODES-1:ENTRY*DEPTH] = {ENTRY*(CODES-DEPTH){1'b0}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 0;
      fifo_write <= 0;
      fifo_count <= 0;
    end else begin
      if (pair_valid) begin
        fifo_write <= (fifo_write == DEPTH - 1) ? 0 : fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == DEPTH - 1) ? 0 : fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + pair_valid - fifo_pop;
    end
  end

  // A pair must never find the FIFO full, since the RE input cannot stall.
  // The checks start at the first reset, because the state before it is
  // arbitrary in a simulation from random registers.
`ifndef SYNTHESIS
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      fifo_room: assert (!(pair_valid && fifo_count == DEPTH && !fifo_pop));
    end
  end
`endif

  // staging register in front of the engine
  reg              stage_valid;
  reg  [ENTRY-1:0] stage;
  wire             stage_taken;
  wire             stage_load = head_valid & (~stage_valid | stage_taken);
  wire             stage_clk;
  wire             head_token = stage[ENTRY-1];
  wire             head_last = stage[ENTRY-2];
  wire [18:0]      head_s_re = stage[109:91];
  wire [18:0]      head_s_im = stage[90:72];
  wire [18:0]      head_t_re = stage[71:53];
  wire [18:0]      head_t_im = stage[52:34];
  wire [33:0]      head_energy = stage[33:0];

  assign fifo_pop = stage_load;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~stage_taken);
    end
  end

  ce_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // Three times the new s and t are formed here, which leaves four operands
  // for the slope sums of the step.
  reg [20:0] stage_s3_re;
  reg [20:0] stage_s3_im;
  reg [20:0] stage_t3_re;
  reg [20:0] stage_t3_im;

  always @(posedge stage_clk) begin
    stage <= head;
    stage_s3_re <= {{2{head[109]}}, head[109:91]} + {head[109], head[109:91], 1'b0};
    stage_s3_im <= {{2{head[90]}}, head[90:72]} + {head[90], head[90:72], 1'b0};
    stage_t3_re <= {{2{head[71]}}, head[71:53]} + {head[71], head[71:53], 1'b0};
    stage_t3_im <= {{2{head[52]}}, head[52:34]} + {head[52], head[52:34], 1'b0};
  end

  // engine state
  reg        active;
  reg        closing;
  reg [1:0]  zero_steps;
  reg [9:0]  step;
  reg        held;
  reg [2:0]  engine_symbol;

  // The sums after a step are offered to the solver once the slope sums are
  // in, and the engine waits until they are taken. It steps again in the next
  // cycle, so that this cycle's accept stays off the wide enables.
  wire zero_step = active & closing & ~held;
  wire pair_step = ~zero_step & stage_valid & ~head_token & ~held;
  wire token_now = ~zero_step & stage_valid & head_token & ~held;
  wire abandon_now = token_now & active;
  wire advance = zero_step | pair_step;

  assign stage_taken = pair_step | token_now;

  // The engine state loads on the same steps and tokens as the running sums,
  // so it shares their gate.
  wire sums_clk;

  ce_clock_gate u_sums_gate (
    .clk     (clk),
    .enable  (advance | token_now | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sums_clk)
  );

  always @(posedge sums_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      closing <= 1'b0;
      zero_steps <= 2'd0;
      step <= 10'd0;
      engine_symbol <= 3'd7;
    end else if (token_now) begin
      active <= 1'b1;
      closing <= 1'b0;
      zero_steps <= 2'd0;
      step <= 10'd0;
      engine_symbol <= engine_symbol + 3'd1;
    end else begin
      step <= step + 10'd1;
      if (pair_step & head_last) begin
        closing <= 1'b1;
      end
      if (zero_step) begin
        zero_steps <= zero_steps + 2'd1;
        if (zero_steps == 2'd2) begin
          active <= 1'b0;
          closing <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (advance & (step >= 10'd3)) | abandon_now | (held & ~window_accept);
    end
  end

  // symbol settings from the token
  wire symbol_clk;

  ce_clock_gate u_symbol_gate (
    .clk     (clk),
    .enable  (token_now),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  always @(posedge symbol_clk) begin
    symbol_setting <= head_s_re[15:0];
    symbol_prb <= head_s_im[8:0];
    symbol_mask <= head_t_re[3:0];
  end

  wire [1:0] enable = symbol_mask[2*GROUP+1 -: 2];

  // delay line of the last seven pairs, newest in line 6, oldest in old_*
  reg [18:0] line_s_re [1:6];
  reg [18:0] line_s_im [1:6];
  reg [18:0] line_t_re [1:6];
  reg [18:0] line_t_im [1:6];
  reg [33:0] line_energy [1:6];
  reg [18:0] old_s_re;
  reg [18:0] old_s_im;
  reg [18:0] old_t_re;
  reg [18:0] old_t_im;
  reg [33:0] old_energy;
  wire       line_clk;

  wire [18:0] new_s_re = zero_step ? 19'd0 : head_s_re;
  wire [18:0] new_s_im = zero_step ? 19'd0 : head_s_im;
  wire [18:0] new_t_re = zero_step ? 19'd0 : head_t_re;
  wire [18:0] new_t_im = zero_step ? 19'd0 : head_t_im;
  wire [33:0] new_energy = zero_step ? 34'd0 : head_energy;

  // old_* holds the pair that leaves at the next step, or zero during the
  // first seven steps of a symbol. The line itself is not cleared at a token,
  // because its old contents never reach old_*.
  wire        line_keep = ~token_now & (step >= 10'd6);
  wire        old_clk;

  ce_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (advance | ~rst_n),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  ce_clock_gate u_old_gate (
    .clk     (clk),
    .enable  (advance | token_now | ~rst_n),
    .scan_en (scan_en),
    .gclk    (old_clk)
  );

  integer index;
  always @(posedge line_clk) begin
    for (index = 1; index < 6; index = index + 1) begin
      line_s_re[index] <= line_s_re[index+1];
      line_s_im[index] <= line_s_im[index+1];
      line_t_re[index] <= line_t_re[index+1];
      line_t_im[index] <= line_t_im[index+1];
      line_energy[index] <= line_energy[index+1];
    end
    line_s_re[6] <= new_s_re;
    line_s_im[6] <= new_s_im;
    line_t_re[6] <= new_t_re;
    line_t_im[6] <= new_t_im;
    line_energy[6] <= new_energy;
  end

  always @(posedge old_clk) begin
    old_s_re <= line_keep ? line_s_re[1] : 19'd0;
    old_s_im <= line_keep ? line_s_im[1] : 19'd0;
    old_t_re <= line_keep ? line_t_re[1] : 19'd0;
    old_t_im <= line_keep ? line_t_im[1] : 19'd0;
    old_energy <= line_keep ? line_energy[1] : 34'd0;
  end

  // running sums
  // b0 = sum s, b2 = sum t, and sum m*s and sum m*t over offsets m = -3 to 3
  reg signed [20:0] level_s_re;
  reg signed [20:0] level_s_im;
  reg signed [20:0] level_t_re;
  reg signed [20:0] level_t_im;
  reg signed [21:0] slope_s_re;
  reg signed [21:0] slope_s_im;
  reg signed [21:0] slope_t_re;
  reg signed [21:0] slope_t_im;
  reg signed [21:0] slope_step_s_re;
  reg signed [21:0] slope_step_s_im;
  reg signed [21:0] slope_step_t_re;
  reg signed [21:0] slope_step_t_im;
  reg               slope_pending;
  reg [35:0]        energy;

  wire signed [20:0] in_s_re = {{2{new_s_re[18]}}, new_s_re};
  wire signed [20:0] in_s_im = {{2{new_s_im[18]}}, new_s_im};
  wire signed [20:0] in_t_re = {{2{new_t_re[18]}}, new_t_re};
  wire signed [20:0] in_t_im = {{2{new_t_im[18]}}, new_t_im};
  wire signed [20:0] out_s_re = {{2{old_s_re[18]}}, old_s_re};
  wire signed [20:0] out_s_im = {{2{old_s_im[18]}}, old_s_im};
  wire signed [20:0] out_t_re = {{2{old_t_re[18]}}, old_t_re};
  wire signed [20:0] out_t_im = {{2{old_t_im[18]}}, old_t_im};

  // Moving the centre by one subtracts the old level sum from the slope sum.
  // The leaving pair had offset -4 and the new one has offset +3.
  wire signed [20:0] in3_s_re = zero_step ? 21'sd0 : stage_s3_re;
  wire signed [20:0] in3_s_im = zero_step ? 21'sd0 : stage_s3_im;
  wire signed [20:0] in3_t_re = zero_step ? 21'sd0 : stage_t3_re;
  wire signed [20:0] in3_t_im = zero_step ? 21'sd0 : stage_t3_im;
  wire signed [21:0] step_s_re = 4 * out_s_re - level_s_re + in3_s_re;
  wire signed [21:0] step_s_im = 4 * out_s_im - level_s_im + in3_s_im;
  wire signed [21:0] step_t_re = 4 * out_t_re - level_t_re + in3_t_re;
  wire signed [21:0] step_t_im = 4 * out_t_im - level_t_im + in3_t_im;
  always @(posedge sums_clk) begin
    if (token_now) begin
      level_s_re <= 21'sd0;
      level_s_im <= 21'sd0;
      level_t_re <= 21'sd0;
      level_t_im <= 21'sd0;
      energy <= 36'd0;
    end else begin
      level_s_re <= level_s_re + in_s_re - out_s_re;
      level_s_im <= level_s_im + in_s_im - out_s_im;
      level_t_re <= level_t_re + in_t_re - out_t_re;
      level_t_im <= level_t_im + in_t_im - out_t_im;
      energy <= energy + {2'd0, new_energy} - {2'd0, old_energy};
    end
    slope_step_s_re <= step_s_re;
    slope_step_s_im <= step_s_im;
    slope_step_t_re <= step_t_re;
    slope_step_t_im <= step_t_im;
  end

  // slope sums, one cycle behind
  // Four operands do not fit one cycle, so a step's slope term is formed
  // with the level sums and added in the next cycle. The window is offered
  // only once it is in.
  wire slope_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      slope_pending <= 1'b0;
    end else begin
      slope_pending <= advance;
    end
  end

  ce_clock_gate u_slope_gate (
    .clk     (clk),
    .enable  (slope_pending | token_now | ~rst_n),
    .scan_en (scan_en),
    .gclk    (slope_clk)
  );

  always @(posedge slope_clk) begin
    if (token_now) begin
      slope_s_re <= 22'sd0;
      slope_s_im <= 22'sd0;
      slope_t_re <= 22'sd0;
      slope_t_im <= 22'sd0;
    end else begin
      slope_s_re <= slope_s_re + slope_step_s_re;
      slope_s_im <= slope_s_im + slope_step_s_im;
      slope_t_re <= slope_t_re + slope_step_t_re;
      slope_t_im <= slope_t_im + slope_step_t_im;
    end
  end

  // window geometry of the held sums
  // A terminator offers the cleared sums of the new symbol, with no ports.
  reg [9:0] held_pair;
  reg [1:0] held_left;
  reg [1:0] held_right;
  reg       held_first;
  reg       held_last;
  reg       held_terminator;
  reg [2:0] held_symbol;

  wire held_clk;

  ce_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (abandon_now | advance),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge held_clk) begin
    if (abandon_now) begin
      held_pair <= 10'd0;
      held_left <= 2'd3;
      held_right <= 2'd3;
      held_first <= 1'b0;
      held_last <= 1'b1;
      held_terminator <= 1'b1;
      held_symbol <= engine_symbol;
    end else begin
      held_pair <= step - 10'd3;
      held_left <= (step >= 10'd6) ? 2'd3 : step[1:0] - 2'd3;
      held_right <= zero_step ? 2'd2 - zero_steps : 2'd3;
      held_first <= (step == 10'd3);
      held_last <= zero_step & (zero_steps == 2'd2);
      held_terminator <= 1'b0;
      held_symbol <= engine_symbol;
    end
  end

  // A window on offer stays as it is until the solver takes it.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      window_kept: assert (!(held && !window_accept && (advance || token_now)));
    end
  end
`endif

  // window offered to the solver
  assign window_valid = held & ~slope_pending;
  assign window_pair = held_pair;
  assign window_first = held_first;
  assign window_last = held_last;
  assign window_terminator = held_terminator;
  assign window_left = held_left;
  assign window_right = held_right;
  assign window_enable = held_terminator ? 2'b00 : enable;
  assign window_symbol = held_symbol;
  assign window_sum0_re = level_s_re;
  assign window_sum0_im = level_s_im;
  assign window_sum1_re = 4 * {{2{slope_s_re[21]}}, slope_s_re} - {{3{level_t_re[20]}}, level_t_re};
  assign window_sum1_im = 4 * {{2{slope_s_im[21]}}, slope_s_im} - {{3{level_t_im[20]}}, level_t_im};
  assign window_sum2_re = level_t_re;
  assign window_sum2_im = level_t_im;
  assign window_sum3_re = 4 * {{2{slope_t_re[21]}}, slope_t_re} - {{3{level_s_re[20]}}, level_s_re};
  assign window_sum3_im = 4 * {{2{slope_t_im[21]}}, slope_t_im} - {{3{level_s_im[20]}}, level_s_im};
  assign window_energy = {3'd0, energy};

endmodule
