// Probe of the conditions that the derivative's surviving mutants need, a second top beside either bench
module kootenay_ce_fr_probe;

`ifndef PROBE_BENCH
`define PROBE_BENCH kootenay_ce_fr_tb
`endif

  // A stream whose first RE reaches the descrambler sooner than this after
  // its start breaks the 32-cycle rule at the top's pins.
  int early_gap;

  initial begin
    if (!$value$plusargs("probe_early_gap=%d", early_gap)) begin
      early_gap = 32;
    end
  end

  // per antenna
  int done_alone [0:3];
  int one_value_legal [0:3];
  int one_value_early [0:3];
  int one_value_last_re [0:3];
  int stale_reads [0:3];
  int aborted_current [0:3];
  int start_cycle [0:3];
  int first_gap [0:3];
  bit stale [0:3];
  int last_write [0:3][0:1][$];

  // order of the groups' last writes, over all antennas
  int writes_same;
  int writes_group0_first;
  int writes_group0_later;
  int scan_mode_cycles;
  int cycles;

  initial begin
    for (int a = 0; a < 4; a++) begin
      done_alone[a] = 0;
      one_value_legal[a] = 0;
      one_value_early[a] = 0;
      one_value_last_re[a] = -1;
      stale_reads[a] = 0;
      aborted_current[a] = 0;
      start_cycle[a] = 0;
      first_gap[a] = 0;
      stale[a] = 1'b0;
    end
    writes_same = 0;
    writes_group0_first = 0;
    writes_group0_later = 0;
    scan_mode_cycles = 0;
    cycles = 0;
  end

  task automatic observe(input int a, input logic rst_n, input logic sym_start, input logic first_re,
                         input logic accept, input logic expecting, input logic [11:0] re_count,
                         input logic store, input logic remove, input logic one_value,
                         input logic [2:0] noise_next, input logic [2:0] done_next,
                         input logic [2:0] written_g0, input logic [2:0] written_g1, input logic [1:0] last_written,
                         input logic [1:0] current, input logic [1:0] aborted, input logic [1:0] term_pair);
    int gap_g0;

    // survivor 98: the sequence FIFO read between a reset and the next start
    if (rst_n !== 1'b1) begin
      stale[a] = 1'b1;
      last_write[a][0].delete();
      last_write[a][1].delete();
    end else if (sym_start === 1'b1) begin
      stale[a] = 1'b0;
    end else if (stale[a] && (expecting === 1'b1 || accept === 1'b1)) begin
      stale_reads[a]++;
    end

    // survivor 103: one value in the FIFO, written and read in one cycle
    if (sym_start === 1'b1) begin
      start_cycle[a] = cycles;
      first_gap[a] = -1;
    end
    if (first_re === 1'b1) begin
      first_gap[a] = cycles - start_cycle[a];
    end
    if (store === 1'b1 && remove === 1'b1 && one_value === 1'b1) begin
      if (first_gap[a] >= early_gap) begin
        one_value_legal[a]++;
      end else begin
        one_value_early[a]++;
      end
      if (int'(re_count) > one_value_last_re[a]) begin
        one_value_last_re[a] = int'(re_count);
      end
    end

    // survivor 97: noise final and group 1 written, group 0 not
    if (rst_n === 1'b1 && noise_next !== done_next && written_g1 !== done_next && written_g0 === done_next) begin
      done_alone[a]++;
    end
    if (last_written[0] === 1'b1) begin
      last_write[a][0].push_back(cycles);
    end
    if (last_written[1] === 1'b1) begin
      last_write[a][1].push_back(cycles);
    end
    while (last_write[a][0].size() > 0 && last_write[a][1].size() > 0) begin
      gap_g0 = last_write[a][0].pop_front() - last_write[a][1].pop_front();
      if (gap_g0 == 0) begin
        writes_same++;
      end else if (gap_g0 < 0) begin
        writes_group0_first++;
      end else begin
        writes_group0_later++;
      end
    end

    // survivor 109: an abandoned symbol's estimate that feeds a term but for its flag
    for (int g = 0; g < 2; g++) begin
      if (current[g] === 1'b1 && aborted[g] === 1'b1 && term_pair[g] === 1'b1) begin
        aborted_current[a]++;
      end
    end
  endtask

`define PROBE_ANTENNA(a) \
    observe(a, `PROBE_BENCH.dut.u_ant``a.u_descramble.rst_n, `PROBE_BENCH.dut.u_ant``a.u_descramble.re_sym_start, \
            `PROBE_BENCH.dut.u_ant``a.u_descramble.first_re, `PROBE_BENCH.dut.u_ant``a.u_descramble.accept, \
            `PROBE_BENCH.dut.u_ant``a.u_descramble.expecting, `PROBE_BENCH.dut.u_ant``a.u_descramble.re_count, \
            `PROBE_BENCH.dut.u_ant``a.u_descramble.seq_store, `PROBE_BENCH.dut.u_ant``a.u_descramble.seq_remove, \
            `PROBE_BENCH.dut.u_ant``a.u_descramble.seq_tail[1], \
            `PROBE_BENCH.dut.u_ant``a.u_tracker.noise_next, `PROBE_BENCH.dut.u_ant``a.u_tracker.done_next, \
            `PROBE_BENCH.dut.u_ant``a.u_tracker.written_symbol[0], `PROBE_BENCH.dut.u_ant``a.u_tracker.written_symbol[1], \
            `PROBE_BENCH.dut.u_ant``a.u_tracker.last_written, `PROBE_BENCH.dut.u_ant``a.u_tracker.current, \
            {`PROBE_BENCH.dut.u_ant``a.u_tracker.table_aborted[`PROBE_BENCH.dut.u_ant``a.u_tracker.est_symbol[1]], \
             `PROBE_BENCH.dut.u_ant``a.u_tracker.table_aborted[`PROBE_BENCH.dut.u_ant``a.u_tracker.est_symbol[0]]}, \
            {{1'b0, `PROBE_BENCH.dut.u_ant``a.u_tracker.est_pair_g1} + 11'd20 < {1'b0, `PROBE_BENCH.dut.u_ant``a.u_tracker.pairs_total}, \
             {1'b0, `PROBE_BENCH.dut.u_ant``a.u_tracker.est_pair_g0} + 11'd20 < {1'b0, `PROBE_BENCH.dut.u_ant``a.u_tracker.pairs_total}})

  always @(posedge `PROBE_BENCH.clk) begin
    cycles++;
    if (`PROBE_BENCH.scan_mode !== 1'b0) begin
      scan_mode_cycles++;
    end
    `PROBE_ANTENNA(0);
    `PROBE_ANTENNA(1);
    `PROBE_ANTENNA(2);
    `PROBE_ANTENNA(3);
  end

`undef PROBE_ANTENNA

  // The lines name the survivor that each count answers. A count that the
  // argument rules out fails the run.
  final begin
    int violations;
    violations = 0;
    $display("PROBE %0d cycles, scan_mode high in %0d (survivor 6)", cycles, scan_mode_cycles);
    for (int a = 0; a < 4; a++) begin
      $display("PROBE antenna %0d: completion without group 0's last write %0d (97), one value written and read %0d in legal streams and %0d in early ones, up to RE %0d (103), FIFO read before a start after reset %0d (98), abandoned estimates that would feed a term %0d (109)",
               a, done_alone[a], one_value_legal[a], one_value_early[a], one_value_last_re[a], stale_reads[a], aborted_current[a]);
      violations += done_alone[a] + one_value_legal[a] + stale_reads[a];
    end
    $display("PROBE last writes of a symbol: %0d in the same cycle, %0d with group 0 first, %0d with group 0 later (97)",
             writes_same, writes_group0_first, writes_group0_later);
    violations += writes_group0_later + scan_mode_cycles;
    if (violations != 0) begin
      $error("PROBE FAIL: %0d events that the survivors' arguments rule out", violations);
    end else begin
      $display("PROBE PASS");
    end
  end

endmodule
