// THRESHOLD and CONTROL go to the core and the status counters come back by four-phase
// request and acknowledge handshakes through two-flop synchronizers. Each
// sender starts a new transfer as soon as the last one has finished, from a
// holding register that loads only while no request is open and has no reset.
// A receiver captures on the rising edge of its synchronized request, but only
// once its side has settled after a reset. A request that it finds open before
// then may have been loaded before the reset, so it is acknowledged without a
// capture and the sender loads and sends again.
module mvr_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [2:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        cfg_valid,
  output logic [15:0] cfg_threshold,
  output logic        cfg_singular_either,
  input  logic [15:0] stat_vectors,
  input  logic [15:0] stat_singular,
  input  logic        test_mode
);

  typedef enum logic [2:0] {
    ADDRESS_ID        = 3'd0,
    ADDRESS_THRESHOLD = 3'd1,
    ADDRESS_VECTORS   = 3'd2,
    ADDRESS_SINGULAR  = 3'd3,
    ADDRESS_REVISION  = 3'd4,
    ADDRESS_CONTROL   = 3'd5
  } register_address_t;

  typedef enum logic [1:0] {
    SEND_SETTLE,
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  localparam logic [15:0] BLOCK_ID = 16'h4D56;
  // Release 1.4: major in bits 15:8, minor in bits 7:0
  localparam logic [15:0] REVISION = 16'h0104;

  logic [15:0] threshold;
  logic [15:0] vectors;
  logic [15:0] singular;
  logic        singular_either;

  // THRESHOLD register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      threshold <= '0;
    end else if (reg_write && (reg_address == ADDRESS_THRESHOLD)) begin
      threshold <= reg_write_data;
    end
  end

  // CONTROL register, bit 0 SINGULAR_EITHER; bits 15:1 read 0
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      singular_either <= 1'b0;
    end else if (reg_write && (reg_address == ADDRESS_CONTROL)) begin
      singular_either <= reg_write_data[0];
    end
  end

  // Register read
  always_comb begin
    case (register_address_t'(reg_address))
      ADDRESS_ID:        reg_read_data = BLOCK_ID;
      ADDRESS_THRESHOLD: reg_read_data = threshold;
      ADDRESS_VECTORS:   reg_read_data = vectors;
      ADDRESS_SINGULAR:  reg_read_data = singular;
      ADDRESS_REVISION:  reg_read_data = REVISION;
      ADDRESS_CONTROL:   reg_read_data = {15'd0, singular_either};
      default:           reg_read_data = '0;
    endcase
  end

  // Configuration sender on ring_clk
  send_state_t config_state;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_synced;
  logic        config_load;
  logic [16:0] config_hold;

  mvr_sync config_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (config_acknowledge),
    .q    (config_acknowledge_synced)
  );

  // After a ring reset the ring side waits three cycles before it loads the
  // holding register or captures a snapshot. By then both synchronizers hold
  // values sampled after the reset, and a request cut short by the reset has
  // long left the core's synchronizer. Until then the sender takes the
  // acknowledge as high.
  logic [1:0] ring_settle_count;
  logic       ring_settled;
  logic       config_acknowledge_seen;

  assign ring_settled = &ring_settle_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_settle_count <= '0;
    end else if (!ring_settled) begin
      ring_settle_count <= ring_settle_count + 2'd1;
    end
  end

  assign config_acknowledge_seen = config_acknowledge_synced | ~ring_settled;
  assign config_load = (config_state == SEND_IDLE) & ~config_acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_state <= SEND_IDLE;
      config_request <= 1'b0;
    end else begin
      case (config_state)
        SEND_IDLE: begin
          if (config_load) begin
            config_state <= SEND_REQUEST;
            config_request <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          if (config_acknowledge_seen) begin
            config_state <= SEND_RELEASE;
            config_request <= 1'b0;
          end
        end
        SEND_RELEASE: begin
          if (!config_acknowledge_seen) begin
            config_state <= SEND_IDLE;
          end
        end
        default: begin
          config_state <= SEND_IDLE;
          config_request <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_load) begin
      config_hold <= {singular_either, threshold};
    end
  end

  // Configuration receiver on clk
  logic config_request_synced;

  mvr_sync config_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
    .q    (config_request_synced)
  );

  logic config_capture;
  logic threshold_clk;
  logic core_settled;

  assign config_capture = config_request_synced & ~config_acknowledge & core_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      config_acknowledge <= config_request_synced;
      if (config_capture) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // The threshold and the status holding register load a few times in a
  // ring transfer, so each has a clock gate of its own
  mvr_clock_gate threshold_gate (
    .clk        (clk),
    .enable     (config_capture),
    .test_enable(test_mode),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= '0;
      cfg_singular_either <= 1'b0;
    end else if (config_capture) begin
      cfg_threshold <= config_hold[15:0];
      cfg_singular_either <= config_hold[16];
    end
  end

  // Status sender on clk. After a core reset we wait 32 cycles before loading
  // the holding register, because a request cut short by the reset can still
  // be in the ring side's synchronizer for up to three ring cycles. The
  // configuration receiver waits for the same count.
  send_state_t status_state;
  logic [4:0]  settle_count;
  logic        status_request;
  logic        status_acknowledge;
  logic        status_acknowledge_synced;
  logic        status_load;
  logic [31:0] status_hold;

  mvr_sync status_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_acknowledge),
    .q    (status_acknowledge_synced)
  );

  assign status_load = (status_state == SEND_IDLE) & ~status_acknowledge_synced;
  assign core_settled = status_state != SEND_SETTLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (status_state == SEND_SETTLE) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_state <= SEND_SETTLE;
      status_request <= 1'b0;
    end else begin
      case (status_state)
        SEND_SETTLE: begin
          if (settle_count == 5'd31) begin
            status_state <= SEND_IDLE;
          end
        end
        SEND_IDLE: begin
          if (status_load) begin
            status_state <= SEND_REQUEST;
            status_request <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          if (status_acknowledge_synced) begin
            status_state <= SEND_RELEASE;
            status_request <= 1'b0;
          end
        end
        SEND_RELEASE: begin
          if (!status_acknowledge_synced) begin
            status_state <= SEND_IDLE;
          end
        end
        default: begin
          status_state <= SEND_SETTLE;
          status_request <= 1'b0;
        end
      endcase
    end
  end

  logic status_clk;

  mvr_clock_gate status_gate (
    .clk        (clk),
    .enable     (status_load),
    .test_enable(test_mode),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (status_load) begin
      status_hold <= {stat_singular, stat_vectors};
    end
  end

  // Status receiver on ring_clk
  logic status_request_synced;
  logic status_capture;

  mvr_sync status_request_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (status_request),
    .q    (status_request_synced)
  );

  assign status_capture = status_request_synced & ~status_acknowledge & ring_settled;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      vectors <= '0;
      singular <= '0;
    end else begin
      status_acknowledge <= status_request_synced;
      if (status_capture) begin
        vectors <= status_hold[15:0];
        singular <= status_hold[31:16];
      end
    end
  end

`ifndef SYNTHESIS
  // Each gated register takes exactly the value offered in a cycle whose
  // enable is set, and keeps it otherwise
  threshold_captured: assert property (@(posedge clk) disable iff (!rst_n)
      config_capture |=> {cfg_singular_either, cfg_threshold} == $past(config_hold))
    else $error("mvr_registers: the threshold or SINGULAR_EITHER lost the value captured from the ring");

  threshold_kept: assert property (@(posedge clk) disable iff (!rst_n)
      !config_capture |=> $stable({cfg_singular_either, cfg_threshold}))
    else $error("mvr_registers: the threshold or SINGULAR_EITHER changed without a capture");

  status_captured: assert property (@(posedge clk) disable iff (!rst_n)
      status_load |=> status_hold === $past({stat_singular, stat_vectors}))
    else $error("mvr_registers: the status holding register lost a loaded value");

  status_kept: assert property (@(posedge clk) disable iff (!rst_n)
      !status_load |=> status_hold === $past(status_hold))
    else $error("mvr_registers: the status holding register changed without a load");

  // Each gate passes an edge only in a cycle whose enable is set, outside test
  threshold_gate_closed: assert property (@(posedge threshold_clk) disable iff (!rst_n)
      config_capture || test_mode)
    else $error("mvr_registers: the threshold's clock gate opened without a capture");

  status_gate_closed: assert property (@(posedge status_clk) disable iff (!rst_n)
      status_load || test_mode)
    else $error("mvr_registers: the status holding register's clock gate opened without a load");
`endif

endmodule
