// Estimate SRAMs of one antenna, four banks per group.
//
// Pair n of a group is word n / 4 of bank n mod 4, as {B imag, B real, A imag,
// A real}, with disabled ports written as zero and an abandoned symbol's late
// estimates not written. A request reads the same bank and word in both groups
// at the edge after its port register. Reads come only while no symbol
// writes, so the two never meet on one SRAM.
module ce_est_store (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [1:0]   est_valid,
  input  [1:0]   est_last,
  input  [9:0]   est_pair_g0,
  input  [9:0]   est_pair_g1,
  input  [63:0]  est_word_g0,
  input  [63:0]  est_word_g1,
  input  [1:0]   store_enable_g0,
  input  [1:0]   store_enable_g1,
  input  [1:0]   store_write,
  output [1:0]   last_written,

  input          read_valid,
  input  [9:0]   read_index,
  output [127:0] read_data
);

  // write registers
  reg [1:0]   write_valid;
  reg [1:0]   write_last;
  wire [9:0]  write_pair [0:1];
  wire [63:0] write_word [0:1];

  wire [9:0]  est_pair [0:1];
  wire [63:0] est_word [0:1];
  wire [63:0] port_mask [0:1];

  assign est_pair[0] = est_pair_g0;
  assign est_pair[1] = est_pair_g1;
  assign est_word[0] = est_word_g0;
  assign est_word[1] = est_word_g1;
  assign port_mask[0] = {{32{store_enable_g0[1]}}, {32{store_enable_g0[0]}}};
  assign port_mask[1] = {{32{store_enable_g1[1]}}, {32{store_enable_g1[0]}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
      write_last <= 2'b00;
    end else begin
      write_valid <= est_valid & store_write;
      write_last <= est_valid & est_last;
    end
  end

  // A group's pair and word load only with its estimate. They have no reset,
  // so the gate takes the valid alone.
  genvar group;
  generate
    for (group = 0; group < 2; group = group + 1) begin : g_write
      reg  [9:0]  pair;
      reg  [63:0] word;
      wire        write_clk;

      ce_clock_gate u_gate (
        .clk     (clk),
        .enable  (est_valid[group]),
        .scan_en (scan_en),
        .gclk    (write_clk)
      );

      always @(posedge write_clk) begin
        pair <= est_pair[group];
        word <= est_word[group] & port_mask[group];
      end

      assign write_pair[group] = pair;
      assign write_word[group] = word;
    end
  endgenerate

  assign last_written = write_last;

  // read select, one edge behind the request
  reg [1:0] read_bank;

  always @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_index[1:0];
    end
  end

  // banks
  wire [3:0] write_bank_g0 = write_valid[0] ? (4'b0001 << write_pair[0][1:0]) : 4'b0000;
  wire [3:0] write_bank_g1 = write_valid[1] ? (4'b0001 << write_pair[1][1:0]) : 4'b0000;
  wire [3:0] read_bank_now = read_valid ? (4'b0001 << read_index[1:0]) : 4'b0000;
  wire [7:0] address_g0 = write_valid[0] ? write_pair[0][9:2] : read_index[9:2];
  wire [7:0] address_g1 = write_valid[1] ? write_pair[1][9:2] : read_index[9:2];
  wire [63:0] bank_data [0:7];

  ce_sram_256x64 u_bank_g0_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g0[0] | read_bank_now[0]),
    .we_in   (write_bank_g0[0]),
    .addr_in (address_g0),
    .wd_in   (write_word[0]),
    .rd_out  (bank_data[0])
  );

  ce_sram_256x64 u_bank_g0_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g0[1] | read_bank_now[1]),
    .we_in   (write_bank_g0[1]),
    .addr_in (address_g0),
    .wd_in   (write_word[0]),
    .rd_out  (bank_data[1])
  );

  ce_sram_256x64 u_bank_g0_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g0[2] | read_bank_now[2]),
    .we_in   (write_bank_g0[2]),
    .addr_in (address_g0),
    .wd_in   (write_word[0]),
    .rd_out  (bank_data[2])
  );

  ce_sram_256x64 u_bank_g0_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g0[3] | read_bank_now[3]),
    .we_in   (write_bank_g0[3]),
    .addr_in (address_g0),
    .wd_in   (write_word[0]),
    .rd_out  (bank_data[3])
  );

  ce_sram_256x64 u_bank_g1_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g1[0] | read_bank_now[0]),
    .we_in   (write_bank_g1[0]),
    .addr_in (address_g1),
    .wd_in   (write_word[1]),
    .rd_out  (bank_data[4])
  );

  ce_sram_256x64 u_bank_g1_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g1[1] | read_bank_now[1]),
    .we_in   (write_bank_g1[1]),
    .addr_in (address_g1),
    .wd_in   (write_word[1]),
    .rd_out  (bank_data[5])
  );

  ce_sram_256x64 u_bank_g1_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g1[2] | read_bank_now[2]),
    .we_in   (write_bank_g1[2]),
    .addr_in (address_g1),
    .wd_in   (write_word[1]),
    .rd_out  (bank_data[6])
  );

  ce_sram_256x64 u_bank_g1_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_g1[3] | read_bank_now[3]),
    .we_in   (write_bank_g1[3]),
    .addr_in (address_g1),
    .wd_in   (write_word[1]),
    .rd_out  (bank_data[7])
  );

  assign read_data = {bank_data[4+read_bank], bank_data[read_bank]};

endmodule
