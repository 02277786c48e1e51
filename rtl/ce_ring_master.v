// Ring node on ring_clk and the settings and status crossings to clk.
// Settings go to the core and status comes back as held buses with four-phase
// handshakes. Each sender loads its transfer register one cycle before it
// raises the request and never clears it in reset, and each receiver captures
// only while its synchronized request is high. Each side resends in full when
// the other side's out-of-reset level rises.
module ce_ring_master (
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in_valid,
  input  [31:0] ring_in_data,
  output        ring_out_valid,
  output [31:0] ring_out_data,

  input         clk,
  input         rst_n,
  input         scan_en,
  input  [15:0] status,
  input         status_changed,
  output        settings_valid,
  output [8:0]  settings_prb_count,
  output [3:0]  settings_port_mask,
  output [15:0] settings_regularization
);

  localparam [1:0] KIND_WRITE = 2'b01;
  localparam [1:0] KIND_READ = 2'b10;
  localparam [1:0] KIND_RESPONSE = 2'b11;

  localparam [8:0] PRB_MAX = 9'd273;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] LOAD = 2'd1;
  localparam [1:0] REQUEST = 2'd2;
  localparam [1:0] RELEASE = 2'd3;

  reg         frame_valid;
  reg  [31:0] frame;
  reg         out_valid;
  reg  [31:0] out_frame;
  reg  [8:0]  prb_count;
  reg  [3:0]  port_mask;
  reg  [15:0] regularization;
  reg  [15:0] status_copy;
  reg         ring_alive;
  reg         core_alive_seen;
  reg         settings_dirty;
  reg  [1:0]  settings_state;
  reg         settings_request;
  reg  [28:0] settings_transfer;
  reg         status_ack;
  reg  [15:0] readback;
  wire [1:0]  kind;
  wire [5:0]  hops;
  wire [7:0]  address;
  wire [15:0] value;
  wire        access;
  wire        at_node;
  wire        write_prb;
  wire        write_mask;
  wire        write_regularization;
  wire [8:0]  prb_written;
  wire [8:0]  prb_next;
  wire [3:0]  mask_next;
  wire [15:0] regularization_next;
  wire [31:0] frame_next;
  wire        core_alive_ring;
  wire        settings_ack_ring;
  wire        status_request_ring;
  wire        settings_start;
  wire        prb_clk;
  wire        regularization_clk;
  wire        settings_transfer_clk;
  wire        status_copy_clk;

  reg         core_alive;
  reg         ring_alive_seen;
  reg         settings_ack;
  reg         holds_settings;
  reg  [28:0] pending;
  reg         status_dirty;
  reg  [1:0]  status_state;
  reg         status_request;
  reg  [15:0] status_transfer;
  wire        ring_alive_core;
  wire        settings_request_core;
  wire        status_ack_core;
  wire        status_start;
  wire        pending_clk;
  wire        status_transfer_clk;

  // ring_clk side: frame registers
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      frame_valid <= ring_in_valid;
      out_valid <= frame_valid;
    end
  end

  always @(posedge ring_clk) begin
    frame <= ring_in_data;
    out_frame <= frame_next;
  end

  // frame decode
  assign kind = frame[31:30];
  assign hops = frame[29:24];
  assign address = frame[23:16];
  assign value = frame[15:0];
  assign access = kind == KIND_WRITE || kind == KIND_READ;
  assign at_node = frame_valid && access && hops == 6'd0;

  assign write_prb = at_node && kind == KIND_WRITE && address == 8'h00;
  assign write_mask = at_node && kind == KIND_WRITE && address == 8'h01;
  assign write_regularization = at_node && kind == KIND_WRITE && address == 8'h02;

  // register file
  assign prb_written = value == 16'd0 ? 9'd1 : value > {7'd0, PRB_MAX} ? PRB_MAX : value[8:0];
  assign prb_next = write_prb ? prb_written : prb_count;
  assign mask_next = write_mask ? value[3:0] : port_mask;
  assign regularization_next = write_regularization ? value : regularization;

  ce_clock_gate u_prb_gate (
    .clk     (ring_clk),
    .enable  (write_prb | ~ring_rst_n),
    .scan_en (scan_en),
    .gclk    (prb_clk)
  );

  always @(posedge prb_clk) begin
    if (!ring_rst_n) begin
      prb_count <= PRB_MAX;
    end else begin
      prb_count <= prb_written;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      port_mask <= 4'b1111;
    end else begin
      port_mask <= mask_next;
    end
  end

  ce_clock_gate u_regularization_gate (
    .clk     (ring_clk),
    .enable  (write_regularization | ~ring_rst_n),
    .scan_en (scan_en),
    .gclk    (regularization_clk)
  );

  always @(posedge regularization_clk) begin
    if (!ring_rst_n) begin
      regularization <= 16'h0100;
    end else begin
      regularization <= value;
    end
  end

  always @(*) begin
    case (address)
      8'h00: readback = {7'd0, prb_next};
      8'h01: readback = {12'd0, mask_next};
      8'h02: readback = regularization_next;
      8'h03: readback = status_copy;
      default: readback = 16'd0;
    endcase
  end

  // response at hop 0, else pass on
  assign frame_next = at_node ? {KIND_RESPONSE, 6'd0, address, readback} :
                      access ? {kind, hops - 6'd1, address, value} :
                      frame;

  // out-of-reset levels
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_alive <= 1'b0;
      core_alive_seen <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
      core_alive_seen <= core_alive_ring;
    end
  end

  // settings sender
  assign settings_start = settings_state == IDLE && settings_dirty && core_alive_ring && !settings_ack_ring;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settings_dirty <= 1'b0;
    end else begin
      settings_dirty <= (settings_dirty && !settings_start) || write_prb || write_mask ||
                        write_regularization || (core_alive_ring && !core_alive_seen);
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settings_state <= IDLE;
      settings_request <= 1'b0;
    end else begin
      case (settings_state)
        IDLE: begin
          if (settings_start) begin
            settings_state <= LOAD;
          end
        end
        LOAD: begin
          settings_state <= REQUEST;
          settings_request <= 1'b1;
        end
        REQUEST: begin
          if (settings_ack_ring) begin
            settings_state <= RELEASE;
            settings_request <= 1'b0;
          end
        end
        default: begin
          if (!settings_ack_ring) begin
            settings_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Loaded only at a start and never reset, so that a reset can't tear a
  // transfer. The gate must not take the reset into its enable for the same reason.
  ce_clock_gate u_settings_transfer_gate (
    .clk     (ring_clk),
    .enable  (settings_start),
    .scan_en (scan_en),
    .gclk    (settings_transfer_clk)
  );

  always @(posedge settings_transfer_clk) begin
    settings_transfer <= {prb_count, port_mask, regularization};
  end

  // status receiver
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_ring;
    end
  end

  ce_clock_gate u_status_copy_gate (
    .clk     (ring_clk),
    .enable  (status_request_ring | ~ring_rst_n),
    .scan_en (scan_en),
    .gclk    (status_copy_clk)
  );

  always @(posedge status_copy_clk) begin
    if (!ring_rst_n) begin
      status_copy <= 16'd0;
    end else begin
      status_copy <= status_transfer;
    end
  end

  ce_sync u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_alive),
    .q     (core_alive_ring)
  );

  ce_sync u_settings_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (settings_ack),
    .q     (settings_ack_ring)
  );

  ce_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_frame;

  // clk side: out-of-reset level, settings receiver, status sender
  ce_sync u_ring_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_alive),
    .q     (ring_alive_core)
  );

  ce_sync u_settings_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_request),
    .q     (settings_request_core)
  );

  ce_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // out-of-reset levels
  always @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      ring_alive_seen <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      ring_alive_seen <= ring_alive_core;
    end
  end

  // settings receiver
  always @(posedge clk) begin
    if (!rst_n) begin
      settings_ack <= 1'b0;
      holds_settings <= 1'b0;
    end else begin
      settings_ack <= settings_request_core;
      holds_settings <= holds_settings || settings_request_core;
    end
  end

  ce_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (settings_request_core),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always @(posedge pending_clk) begin
    pending <= settings_transfer;
  end

  // status sender
  assign status_start = status_state == IDLE && status_dirty && ring_alive_core && !status_ack_core;

  always @(posedge clk) begin
    if (!rst_n) begin
      status_dirty <= 1'b0;
    end else begin
      status_dirty <= (status_dirty && !status_start) || status_changed ||
                      (ring_alive_core && !ring_alive_seen);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      status_state <= IDLE;
      status_request <= 1'b0;
    end else begin
      case (status_state)
        IDLE: begin
          if (status_start) begin
            status_state <= LOAD;
          end
        end
        LOAD: begin
          status_state <= REQUEST;
          status_request <= 1'b1;
        end
        REQUEST: begin
          if (status_ack_core) begin
            status_state <= RELEASE;
            status_request <= 1'b0;
          end
        end
        default: begin
          if (!status_ack_core) begin
            status_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Like settings_transfer, loaded only at a start and never in reset
  ce_clock_gate u_status_transfer_gate (
    .clk     (clk),
    .enable  (status_start),
    .scan_en (scan_en),
    .gclk    (status_transfer_clk)
  );

  always @(posedge status_transfer_clk) begin
    status_transfer <= status;
  end

  assign settings_valid = holds_settings;
  assign settings_prb_count = pending[28:20];
  assign settings_port_mask = pending[19:16];
  assign settings_regularization = pending[15:0];

endmodule
