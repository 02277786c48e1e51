// RE front end of one antenna at one RE a cycle: symbol state, sequence FIFO,
// descrambling and despreading into cover pairs.
//
// RE k of the open symbol takes the sequence value at the FIFO head, which is
// popped and credited at odd k. An RE that finds the FIFO empty is descrambled
// with c = 0, and the value that it missed is dropped when it arrives, so that
// the rest of the symbol stays aligned. The first RE of a symbol sends both
// groups a start token that carries the symbol's settings in its data fields.
module ce_descramble_fr (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             re_valid,
  input      [31:0] re_data,
  input             re_sym_start,
  input             seq_valid,
  input      [1:0]  seq_bits,
  input      [8:0]  cfg_prb_count,
  input      [3:0]  cfg_port_mask,
  input      [15:0] cfg_regularization,
  output            seq_credit,

  output reg [1:0]  pair_valid,
  output reg        pair_token,
  output reg        pair_last,
  output reg [18:0] pair_s_re,
  output reg [18:0] pair_s_im,
  output reg [18:0] pair_t_re,
  output reg [18:0] pair_t_im,
  output reg [33:0] pair_energy,

  output            token_push,
  output     [3:0]  token_mask,
  output            abandon,
  output reg        seq_error,
  output reg        extra_res
);

  localparam SEQ_DEPTH = 24;

  // symbol state
  reg        seen_start;
  reg        expecting;
  reg [11:0] re_count;
  reg [11:0] re_total;
  reg [8:0]  symbol_prb;
  reg [3:0]  symbol_mask;
  reg [15:0] symbol_setting;

  wire accept = re_valid & expecting & ~re_sym_start;
  wire extra = re_valid & seen_start & ~expecting & ~re_sym_start;
  wire first_re = accept & (re_count == 12'd0);
  wire odd_re = re_count[0];

  assign abandon = re_sym_start & expecting & (re_count != 12'd0);
  assign token_push = first_re;
  assign token_mask = symbol_mask;

  wire count_clk;

  ce_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (re_sym_start | accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n) begin
      seen_start <= 1'b0;
      expecting <= 1'b0;
      re_count <= 12'd0;
    end else if (re_sym_start) begin
      seen_start <= 1'b1;
      expecting <= 1'b1;
      re_count <= 12'd0;
    end else begin
      expecting <= (re_count != re_total - 12'd1);
      re_count <= re_count + 12'd1;
    end
  end

  // settings of the open symbol
  wire settings_clk;

  ce_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (re_sym_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always @(posedge settings_clk) begin
    symbol_prb <= cfg_prb_count;
    symbol_mask <= cfg_port_mask;
    symbol_setting <= cfg_regularization;
    re_total <= {cfg_prb_count, 3'b000} + {1'b0, cfg_prb_count, 2'b00};
  end

  // sequence FIFO
  // The FIFO shifts toward entry 0, so that its head needs no read mux in
  // front of the descrambling, and a one-hot tail marks the first free entry.
  // A value that arrives with re_sym_start belongs to the old symbol and is
  // flushed with it.
  reg [1:0]         seq_entry [0:SEQ_DEPTH-1];
  reg [SEQ_DEPTH:0] seq_tail;
  reg [10:0]        seq_owed;
  reg               seq_owing;

  wire       seq_present = ~seq_tail[0];
  wire [1:0] seq_head = seq_entry[0];
  wire       seq_pop = accept & odd_re & seq_present;
  wire       seq_miss = accept & odd_re & ~seq_present;
  wire       seq_drop = seq_valid & ~re_sym_start & (seq_owing | seq_miss);

  assign seq_credit = seq_pop | seq_drop;

  // The FIFO state is cleared at a symbol start, so its own updates can
  // ignore the start and stay off that wide fan-out. Only the credit must not
  // count a value that arrives with the start. seq_owing is kept beside the
  // count, so that no wide compare sits before the FIFO's selects.
  wire       owe_more = re_valid & expecting & odd_re & ~seq_present;
  wire       owe_less = seq_valid & (seq_owing | owe_more);
  wire       seq_store = seq_valid & ~owe_less;
  wire       seq_remove = re_valid & expecting & odd_re & seq_present;

  // The entries and the tail are clocked for every arriving value and every
  // odd RE of the symbol. This covers each store and remove, and keeps the
  // gate off the wide nets of seq_store and seq_remove.
  wire fifo_clk;

  ce_clock_gate u_fifo_gate (
    .clk     (clk),
    .enable  (seq_valid | (re_valid & expecting & odd_re) | re_sym_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (fifo_clk)
  );

  integer slot;
  always @(posedge fifo_clk) begin
    for (slot = 0; slot < SEQ_DEPTH; slot = slot + 1) begin
      if (seq_store & (seq_remove ? seq_tail[slot+1] : seq_tail[slot])) begin
        seq_entry[slot] <= seq_bits;
      end else if (seq_remove & (slot < SEQ_DEPTH - 1)) begin
        seq_entry[slot] <= seq_entry[(slot + 1) % SEQ_DEPTH];
      end
    end
  end

  always @(posedge fifo_clk) begin
    if (!rst_n || re_sym_start) begin
      seq_tail <= {{SEQ_DEPTH{1'b0}}, 1'b1};
    end else begin
      if (seq_store & ~seq_remove) begin
        seq_tail <= {seq_tail[SEQ_DEPTH-1:0], 1'b0};
      end else if (seq_remove & ~seq_store) begin
        seq_tail <= {1'b0, seq_tail[SEQ_DEPTH:1]};
      end
    end
  end

  // The debt is clocked only when it moves, so owe_more alone picks the
  // direction.
  wire owed_clk;

  ce_clock_gate u_owed_gate (
    .clk     (clk),
    .enable  ((owe_more ^ owe_less) | re_sym_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (owed_clk)
  );

  always @(posedge owed_clk) begin
    if (!rst_n || re_sym_start) begin
      seq_owed <= 11'd0;
      seq_owing <= 1'b0;
    end else if (owe_more) begin
      seq_owed <= seq_owed + 11'd1;
      seq_owing <= 1'b1;
    end else begin
      seq_owed <= seq_owed - 11'd1;
      seq_owing <= (seq_owed != 11'd1);
    end
  end

  // flags of the open symbol
  always @(posedge clk) begin
    if (!rst_n || re_sym_start) begin
      seq_error <= 1'b0;
      extra_res <= 1'b0;
    end else begin
      if (accept & ~seq_present) begin
        seq_error <= 1'b1;
      end
      if (extra) begin
        extra_res <= 1'b1;
      end
    end
  end

  // stage 1
  // I + Q and I - Q are formed here without the sequence value, which only
  // picks and negates them in stage 2, to keep the FIFO head off the adders.
  //   c(2m) c(2m+1)   d re      d im
  //   0     0         I + Q     -(I - Q)
  //   0     1         I - Q     I + Q
  //   1     0         -(I - Q)  -(I + Q)
  //   1     1         -(I + Q)  I - Q
  wire [1:0]         code = seq_present ? seq_head : 2'b00;
  wire signed [17:0] in_re = {{2{re_data[15]}}, re_data[15:0]};
  wire signed [17:0] in_im = {{2{re_data[31]}}, re_data[31:16]};
  reg        s1_valid;
  reg        s1_first;
  reg        s1_last;
  reg [1:0]  s1_slot;
  reg        s1_swap;
  reg        s1_negate_re;
  reg        s1_negate_im;
  reg [17:0] s1_sum;
  reg [17:0] s1_difference;
  reg [15:0] s1_magnitude_re;
  reg [15:0] s1_magnitude_im;
  wire       s1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  ce_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_first <= first_re;
    s1_last <= (re_count >= re_total - 12'd2);
    s1_slot <= re_count[1:0];
    s1_swap <= code[0] ^ code[1];
    s1_negate_re <= code[0];
    s1_negate_im <= ~code[1];
    s1_sum <= in_re + in_im;
    s1_difference <= in_re - in_im;
    s1_magnitude_re <= re_data[15] ? -re_data[15:0] : re_data[15:0];
    s1_magnitude_im <= re_data[31] ? -re_data[31:16] : re_data[31:16];
  end

  // stage 2: descrambling, and the byte products of both squares
  // With a = high byte and b = low byte of a magnitude, its square is the sum
  // of a*a[7:4] << 20, a*a[3:0] << 16, a*b[7:4] << 13, a*b[3:0] << 9,
  // b*b[7:4] << 4 and b*b[3:0].
  reg        s2_valid;
  reg        s2_first;
  reg        s2_last;
  reg [1:0]  s2_slot;
  reg [17:0] s2_d_re;
  reg [17:0] s2_d_im;
  reg [11:0] s2_part [0:11];
  wire       s2_clk;

  wire [17:0] pick_re = s1_swap ? s1_difference : s1_sum;
  wire [17:0] pick_im = s1_swap ? s1_sum : s1_difference;
  wire [17:0] d_re = s1_negate_re ? -pick_re : pick_re;
  wire [17:0] d_im = s1_negate_im ? -pick_im : pick_im;
  wire [7:0]  byte_value [0:3];

  assign byte_value[0] = s1_magnitude_re[15:8];
  assign byte_value[1] = s1_magnitude_re[7:0];
  assign byte_value[2] = s1_magnitude_im[15:8];
  assign byte_value[3] = s1_magnitude_im[7:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  ce_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  integer part;
  always @(posedge s2_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_slot <= s1_slot;
    s2_d_re <= d_re;
    s2_d_im <= d_im;
    for (part = 0; part < 2; part = part + 1) begin
      s2_part[6*part] <= byte_value[2*part] * byte_value[2*part][7:4];
      s2_part[6*part+1] <= byte_value[2*part] * byte_value[2*part][3:0];
      s2_part[6*part+2] <= byte_value[2*part] * byte_value[2*part+1][7:4];
      s2_part[6*part+3] <= byte_value[2*part] * byte_value[2*part+1][3:0];
      s2_part[6*part+4] <= byte_value[2*part+1] * byte_value[2*part+1][7:4];
      s2_part[6*part+5] <= byte_value[2*part+1] * byte_value[2*part+1][3:0];
    end
  end

  // Each square is at most 2^30, so their sum fits 32 bits.
  wire [31:0] square_re = {s2_part[0], 20'd0} + {4'd0, s2_part[1], 16'd0} + {7'd0, s2_part[2], 13'd0}
                        + {11'd0, s2_part[3], 9'd0} + {16'd0, s2_part[4], 4'd0} + {20'd0, s2_part[5]};
  wire [31:0] square_im = {s2_part[6], 20'd0} + {4'd0, s2_part[7], 16'd0} + {7'd0, s2_part[8], 13'd0}
                        + {11'd0, s2_part[9], 9'd0} + {16'd0, s2_part[10], 4'd0} + {20'd0, s2_part[11]};

  // stage 3
  // The energy of a pair's first RE is picked up here, one stage ahead of
  // its second RE, to keep the group select out of the pair's energy sum.
  reg [33:0] half0_energy;
  reg [33:0] half1_energy;
  reg        s3_valid;
  reg        s3_first;
  reg        s3_last;
  reg [1:0]  s3_slot;
  reg [17:0] s3_d_re;
  reg [17:0] s3_d_im;
  reg [31:0] s3_power;
  reg [33:0] s3_open_energy;
  wire       s3_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  ce_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_slot <= s2_slot;
    s3_d_re <= s2_d_re;
    s3_d_im <= s2_d_im;
    s3_power <= square_re + square_im;
    s3_open_energy <= s2_slot[0] ? half1_energy : half0_energy;
  end

  // settings for the start token, frozen at the first RE
  reg [8:0]  token_prb;
  reg [3:0]  token_mask_held;
  reg [15:0] token_setting;

  wire token_clk;

  ce_clock_gate u_token_gate (
    .clk     (clk),
    .enable  (first_re | ~rst_n),
    .scan_en (scan_en),
    .gclk    (token_clk)
  );

  always @(posedge token_clk) begin
    token_prb <= symbol_prb;
    token_mask_held <= symbol_mask;
    token_setting <= symbol_setting;
  end

  wire [32:0] s3_energy = {s3_power, 1'b0};

  // first halves of the pairs
  // REs 4n and 4n+1 open pair n of groups 0 and 1, REs 4n+2 and 4n+3 close it.
  wire       opening = s3_valid & ~s3_slot[1];
  wire       closing = s3_valid & s3_slot[1];
  reg [17:0] half0_re;
  reg [17:0] half0_im;
  reg [17:0] half1_re;
  reg [17:0] half1_im;
  wire       half0_clk;
  wire       half1_clk;

  ce_clock_gate u_half0_gate (
    .clk     (clk),
    .enable  ((opening & ~s3_slot[0]) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (half0_clk)
  );

  ce_clock_gate u_half1_gate (
    .clk     (clk),
    .enable  ((opening & s3_slot[0]) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (half1_clk)
  );

  always @(posedge half0_clk) begin
    half0_re <= s3_d_re;
    half0_im <= s3_d_im;
    half0_energy <= {1'b0, s3_energy};
  end

  always @(posedge half1_clk) begin
    half1_re <= s3_d_re;
    half1_im <= s3_d_im;
    half1_energy <= {1'b0, s3_energy};
  end

  // pair output
  wire        group = s3_slot[0];
  wire [17:0] open_re = group ? half1_re : half0_re;
  wire [17:0] open_im = group ? half1_im : half0_im;
  wire        pair_load = closing | (s3_valid & s3_first);
  wire        pair_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 2'b00;
      pair_token <= 1'b0;
    end else begin
      pair_valid[0] <= (closing & ~group) | (s3_valid & s3_first);
      pair_valid[1] <= (closing & group) | (s3_valid & s3_first);
      pair_token <= s3_valid & s3_first;
    end
  end

  ce_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (pair_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always @(posedge pair_clk) begin
    if (s3_first) begin
      pair_last <= 1'b0;
      pair_s_re <= {3'd0, token_setting};
      pair_s_im <= {10'd0, token_prb};
      pair_t_re <= {15'd0, token_mask_held};
      pair_t_im <= 19'd0;
      pair_energy <= 34'd0;
    end else begin
      pair_last <= s3_last;
      pair_s_re <= {open_re[17], open_re} + {s3_d_re[17], s3_d_re};
      pair_s_im <= {open_im[17], open_im} + {s3_d_im[17], s3_d_im};
      pair_t_re <= {open_re[17], open_re} - {s3_d_re[17], s3_d_re};
      pair_t_im <= {open_im[17], open_im} - {s3_d_im[17], s3_d_im};
      pair_energy <= s3_open_energy + {1'b0, s3_energy};
    end
  end

endmodule
