// Ring registers and their crossings to the core. THRESHOLD goes to the core
// and the status counters come back by four-phase request and acknowledge
// handshakes through two-flop synchronizers. Each sender starts a new
// transfer as soon as the last one has finished, from a holding register that
// loads only while no request is open and has no reset. A receiver captures
// on the rising edge of its synchronized request and acknowledges it.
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
  input  logic [15:0] stat_vectors,
  input  logic [15:0] stat_singular
);

  typedef enum logic [2:0] {
    ADDRESS_ID        = 3'd0,
    ADDRESS_THRESHOLD = 3'd1,
    ADDRESS_VECTORS   = 3'd2,
    ADDRESS_SINGULAR  = 3'd3
  } register_address_t;

  typedef enum logic [1:0] {
    SEND_SETTLE,
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  localparam logic [15:0] BLOCK_ID = 16'h4D56;

  logic [15:0] threshold;
  logic [15:0] vectors;
  logic [15:0] singular;

  // THRESHOLD register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      threshold <= '0;
    end else if (reg_write && (reg_address == ADDRESS_THRESHOLD)) begin
      threshold <= reg_write_data;
    end
  end

  // Register read
  always_comb begin
    case (register_address_t'(reg_address))
      ADDRESS_ID:        reg_read_data = BLOCK_ID;
      ADDRESS_THRESHOLD: reg_read_data = threshold;
      ADDRESS_VECTORS:   reg_read_data = vectors;
      ADDRESS_SINGULAR:  reg_read_data = singular;
      default:           reg_read_data = '0;
    endcase
  end

  // Configuration sender on ring_clk
  send_state_t config_state;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_synced;
  logic        config_load;
  logic [15:0] config_hold;

  mvr_sync config_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (config_acknowledge),
    .q    (config_acknowledge_synced)
  );

  assign config_load = (config_state == SEND_IDLE) & ~config_acknowledge_synced;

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
          if (config_acknowledge_synced) begin
            config_state <= SEND_RELEASE;
            config_request <= 1'b0;
          end
        end
        SEND_RELEASE: begin
          if (!config_acknowledge_synced) begin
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
      config_hold <= threshold;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_threshold <= '0;
    end else begin
      config_acknowledge <= config_request_synced;
      if (config_request_synced && !config_acknowledge) begin
        cfg_valid <= 1'b1;
        cfg_threshold <= config_hold;
      end
    end
  end

  // Status sender on clk. After a core reset we wait 32 cycles before loading
  // the holding register, because a request cut short by the reset can still
  // be in the ring side's synchronizer for up to three ring cycles.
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

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= {stat_singular, stat_vectors};
    end
  end

  // Status receiver on ring_clk
  logic status_request_synced;

  mvr_sync status_request_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (status_request),
    .q    (status_request_synced)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      vectors <= '0;
      singular <= '0;
    end else begin
      status_acknowledge <= status_request_synced;
      if (status_request_synced && !status_acknowledge) begin
        vectors <= status_hold[15:0];
        singular <= status_hold[31:16];
      end
    end
  end

endmodule
