`timescale 1ns / 1ps

// Unit testbench of the control side: sequencer against a stand-in front and
// back end, pass-through bus, ring node and registers with their crossings.
module control_tb;

  parameter int LANES = 8;
  localparam int PASS_CYCLES = 64 / LANES;

  // Slots and FIFO entries of the configuration that MVR_LEAN selects
`ifdef MVR_LEAN
  localparam int SLOTS = 16;
  localparam int VECTOR_ENTRIES = 64;
  localparam int RESULT_ENTRIES = 64;
`else
  localparam int SLOTS = 64;
  localparam int VECTOR_ENTRIES = 256;
  localparam int RESULT_ENTRIES = 256;
`endif
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_in = 1'b1;
  logic ring_rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic ring_core_rst_n;

  always #3.333 clk = ~clk;
  always #18.5185 ring_clk = ~ring_clk;

  mvr_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  mvr_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(ring_core_rst_n)
  );

  // Design under test
  logic         vin_valid = 1'b0;
  logic         vin_ready;
  logic [31:0]  vin_data = '0;
  logic         vout_valid;
  logic         vout_ready = 1'b0;
  logic [31:0]  vout_data;
  logic         win_available = 1'b0;
  logic         cur_available = 1'b0;
  logic         cmd_valid;
  logic         cmd_second;
  logic [SLOT_BITS-1:0] cmd_slot;
  logic [SLOT_BITS-1:0] cmd_block;
  logic [4:0]   cmd_offset_x;
  logic [4:0]   cmd_offset_y;
  logic         res_valid = 1'b0;
  logic         res_second = 1'b0;
  logic [5:0]   res_offset_x = '0;
  logic [5:0]   res_offset_y = '0;
  logic [31:0]  res_det = '0;
  logic [5:0]   res_exp = '0;
  logic         cfg_valid;
  logic [15:0]  cfg_threshold;
  logic [15:0]  stat_vectors;
  logic [15:0]  stat_singular;
  logic         pt_in_valid = 1'b0;
  logic [271:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [271:0] pt_out_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         reg_write;
  logic [2:0]   reg_address;
  logic [15:0]  reg_write_data;
  logic [15:0]  reg_read_data;

  mvr_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .vin_valid    (vin_valid),
    .vin_ready    (vin_ready),
    .vin_data     (vin_data),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_data    (vout_data),
    .win_available(win_available),
    .cur_available(cur_available),
    .cmd_valid    (cmd_valid),
    .cmd_second   (cmd_second),
    .cmd_slot     (cmd_slot),
    .cmd_block    (cmd_block),
    .cmd_offset_x (cmd_offset_x),
    .cmd_offset_y (cmd_offset_y),
    .res_valid    (res_valid),
    .res_second   (res_second),
    .res_offset_x (res_offset_x),
    .res_offset_y (res_offset_y),
    .res_det      (res_det),
    .res_exp      (res_exp),
    .cfg_valid    (cfg_valid),
    .cfg_threshold(cfg_threshold),
    .stat_vectors (stat_vectors),
    .stat_singular(stat_singular)
  );

  mvr_pass_through u_pass_through (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data (pt_out_data)
  );

  mvr_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  mvr_registers u_registers (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data),
    .cfg_valid     (cfg_valid),
    .cfg_threshold (cfg_threshold),
    .stat_vectors  (stat_vectors),
    .stat_singular (stat_singular)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Reference arithmetic of the result word
  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic [31:0] result_word(
    input logic [31:0] vector, input logic [15:0] threshold,
    input logic [31:0] det1, input logic [5:0] x1, input logic [5:0] y1,
    input logic [31:0] det2, input logic [5:0] x2, input logic [5:0] y2, input logic [5:0] exponent);
    int  limit;
    bit  singular;
    bit  kept;
    int  offset_x;
    int  offset_y;
    int  confidence;
    int  reference_x;
    int  reference_y;
    limit = threshold;
    singular = $signed(det1) <= limit;
    kept = !singular && ($signed(det2) <= limit);
    if (singular) begin
      offset_x = 0;
      offset_y = 0;
    end else if (kept) begin
      offset_x = $signed(x1);
      offset_y = $signed(y1);
    end else begin
      offset_x = clamp($signed(x1) + $signed(x2), -8, 8);
      offset_y = clamp($signed(y1) + $signed(y2), -8, 8);
    end
    confidence = (singular || kept) ? 0 : clamp((int'(exponent) - 16) >>> 1, 0, 15);
    reference_x = clamp(8 * $signed(vector[15:0]) + offset_x, -8192, 8191);
    reference_y = clamp(8 * $signed(vector[31:16]) + offset_y, -4096, 4095);
    return {singular, 4'(confidence), 13'(reference_y), 14'(reference_x)};
  endfunction

  // Stand-in back end results
  typedef struct {
    int unsigned due;
    logic        second;
    logic [5:0]  offset_x;
    logic [5:0]  offset_y;
    logic [31:0] det;
    logic [5:0]  exponent;
  } result_t;

  typedef struct {
    logic [31:0] vector;
    logic [15:0] threshold;
    int unsigned first_cycle;
    logic [31:0] det;
    logic [5:0]  offset_x;
    logic [5:0]  offset_y;
  } block_t;

  int front_latency = 10;
  int back_latency = 22;
  int vin_percent = 70;
  int vout_percent = 100;
  int available_percent = 100;
  bit vin_stop = 1'b0;

  int unsigned now = 0;
  int unsigned release_edge = 0;
  bit          core_running = 1'b0;
  result_t     pending[$];
  logic [31:0] vin_queue[$];
  logic [31:0] expected_vout[$];
  block_t      blocks[int];
  int          first_count = 0;
  int          second_count = 0;
  int          started_total = 0;
  int          transfers = 0;
  int          singular_transfers = 0;
  int          kept_blocks = 0;
  int          transfers_at_reset = 0;
  int          singular_at_reset = 0;
  int          outstanding = 0;
  int          outstanding_peak = 0;
  int          last_start = -1;
  bit          expected_ready = 1'b0;
  bit          check_ready = 1'b0;
  int unsigned start_due = 0;
  bit          hold_valid = 1'b0;
  logic [31:0] hold_data;
  logic [2:0]  condition_history [2];
  logic [15:0] previous_threshold;
  logic        previous_cfg_valid = 1'b0;
  bit          status_seen[logic [31:0]];
  bit          threshold_seen[logic [15:0]];
  int          raw_release_edges = 99;
  bit          ring_resetting = 1'b0;
  bit          settled = 1'b0;

  function automatic logic [31:0] random_vector();
    logic [15:0] component [2];
    for (int index = 0; index < 2; index++) begin
      case ($urandom_range(7, 0))
        0: component[index] = 16'h7FFF;
        1: component[index] = 16'h8000;
        2: component[index] = 16'(1024 + $urandom_range(4, 0) - 2);
        3: component[index] = 16'(-1024 - $urandom_range(4, 0) + 2);
        4: component[index] = 16'(512 + $urandom_range(4, 0) - 2);
        5: component[index] = 16'(-512 - $urandom_range(4, 0) + 2);
        default: component[index] = 16'($urandom_range(400, 0) - 200);
      endcase
    end
    return {component[1], component[0]};
  endfunction

  function automatic logic [31:0] random_det(input logic [15:0] threshold);
    case ($urandom_range(9, 0))
      0: return 32'($signed(17'({1'b0, threshold})) + $urandom_range(2, 0) - 1);
      1: return 32'(0);
      2: return 32'(-int'($urandom_range(300, 1)));
      3: return 32'({1'b0, threshold} + 17'd1);
      default: return 32'($urandom_range(32'h3FFF_FFFF, 0));
    endcase
  endfunction

  function automatic logic [5:0] random_offset(input int limit);
    return 6'($urandom_range(2 * limit, 0) - limit);
  endfunction

  // Core side: stand-in front and back end, producers, consumer and checks
  always @(posedge clk iff settled) begin
    int unsigned position;
    bit          accepted;
    block_t      block;
    result_t     result;
    logic [4:0]  warp_x;
    logic [4:0]  warp_y;

    now++;

    if (raw_release_edges < 99) begin
      raw_release_edges++;
      if (raw_release_edges <= 2 && vin_ready) begin
        fail("vin_ready high within two cycles of the reset release");
      end
    end

    if (!core_rst_n) begin
      pending.delete();
      vin_queue.delete();
      expected_vout.delete();
      blocks.delete();
      first_count = 0;
      second_count = 0;
      outstanding = 0;
      last_start = -1;
      check_ready = 1'b0;
      start_due = 0;
      hold_valid = 1'b0;
      core_running = 1'b0;
      condition_history[0] = '0;
      condition_history[1] = '0;
      res_valid <= 1'b0;
      vin_valid <= 1'b0;
      if (vin_ready || vout_valid || cmd_valid || pt_out_valid || cfg_valid) begin
        fail("core outputs not cleared in reset");
      end
    end else begin
      if (!core_running) begin
        core_running = 1'b1;
        release_edge = now;
      end
      position = (now - release_edge) % 32;

      // vout hold and ready
      if (hold_valid && !(vout_valid && vout_data == hold_data)) begin
        fail("vout_valid dropped or vout_data changed before the transfer");
      end
      if (check_ready && (vin_ready !== expected_ready)) begin
        fail($sformatf("vin_ready %b, expected %b with %0d waiting", vin_ready, expected_ready, vin_queue.size()));
      end

      // start decision two cycles ahead
      if (now == start_due && !(cmd_valid && !cmd_second)) begin
        fail("block did not start although everything was present");
      end
      if ((position == 30) && (vin_queue.size() != 0) && win_available && cur_available
          && cfg_valid && (outstanding < RESULT_ENTRIES)) begin
        start_due = now + 2;
      end

      // commands
      if (cmd_valid && !cmd_second) begin
        if (position != 0) begin
          fail($sformatf("first pass command at frame position %0d", position));
        end
        if (condition_history[1] != 3'b111) begin
          fail("block started without window, current block or configuration");
        end
        if (vin_queue.size() == 0) begin
          fail("block started without a vector");
        end
        if (cmd_block != SLOT_BITS'(first_count) || cmd_slot != SLOT_BITS'(first_count)) begin
          fail($sformatf("first pass block %0d slot %0d, expected %0d", cmd_block, cmd_slot, first_count % SLOTS));
        end
        if (cmd_offset_x != 0 || cmd_offset_y != 0) begin
          fail("first pass with a warp");
        end
        block.vector = vin_queue.pop_front();
        block.threshold = cfg_threshold;
        block.first_cycle = now;
        block.det = random_det(cfg_threshold);
        block.offset_x = random_offset(8);
        block.offset_y = random_offset(8);
        blocks[first_count] = block;
        result.due = now + front_latency + PASS_CYCLES - 1 + back_latency;
        result.second = 1'b0;
        result.offset_x = block.offset_x;
        result.offset_y = block.offset_y;
        result.det = block.det;
        result.exponent = 6'($urandom_range(63, 0));
        pending.push_back(result);
        first_count++;
        started_total++;
        outstanding++;
        if (outstanding > outstanding_peak) begin
          outstanding_peak = outstanding;
        end
      end

      if (cmd_valid && cmd_second) begin
        if (!blocks.exists(second_count)) begin
          fail("second pass command without a first");
        end else begin
          block = blocks[second_count];
          if (now != block.first_cycle + PASS_CYCLES + 32) begin
            fail($sformatf("second pass %0d cycles after its first", now - block.first_cycle));
          end
          if (cmd_block != SLOT_BITS'(second_count) || cmd_slot != SLOT_BITS'(second_count)) begin
            fail("second pass block or slot number");
          end
          warp_x = ($signed(block.det) <= $signed({16'd0, block.threshold})) ? 5'd0 : block.offset_x[4:0];
          warp_y = ($signed(block.det) <= $signed({16'd0, block.threshold})) ? 5'd0 : block.offset_y[4:0];
          if (cmd_offset_x != warp_x || cmd_offset_y != warp_y) begin
            fail($sformatf("second pass warp %0d,%0d, expected %0d,%0d", $signed(cmd_offset_x),
                           $signed(cmd_offset_y), $signed(warp_x), $signed(warp_y)));
          end
          result.due = now + front_latency + PASS_CYCLES - 1 + back_latency;
          result.second = 1'b1;
          result.offset_x = random_offset(16);
          result.offset_y = random_offset(16);
          result.det = random_det(block.threshold);
          result.exponent = 6'($urandom_range(63, 0));
          pending.push_back(result);
          expected_vout.push_back(result_word(block.vector, block.threshold, block.det, block.offset_x,
                                              block.offset_y, result.det, result.offset_x,
                                              result.offset_y, result.exponent));
          if ($signed(block.det) > $signed({16'd0, block.threshold})
              && $signed(result.det) <= $signed({16'd0, block.threshold})) begin
            kept_blocks++;
          end
          blocks.delete(second_count);
          second_count++;
        end
      end

      // results in pass order at the fixed latency
      res_valid <= 1'b0;
      if (pending.size() != 0 && pending[0].due == now + 1) begin
        result = pending.pop_front();
        res_valid <= 1'b1;
        res_second <= result.second;
        res_offset_x <= result.offset_x;
        res_offset_y <= result.offset_y;
        res_det <= result.det;
        res_exp <= result.exponent;
      end

      // refined vectors
      if (vout_valid && vout_ready) begin
        if (expected_vout.size() == 0) begin
          fail("unexpected refined vector");
        end else if (vout_data !== expected_vout[0]) begin
          fail($sformatf("refined vector %h, expected %h", vout_data, expected_vout[0]));
          void'(expected_vout.pop_front());
        end else begin
          void'(expected_vout.pop_front());
        end
        transfers++;
        outstanding--;
        if (vout_data[31]) begin
          singular_transfers++;
        end
      end
      hold_valid = vout_valid && !vout_ready;
      hold_data = vout_data;

      // vectors in
      accepted = vin_valid && vin_ready;
      if (accepted) begin
        vin_queue.push_back(vin_data);
      end
      expected_ready = (vin_queue.size() != VECTOR_ENTRIES);
      check_ready = 1'b1;
      if (!vin_valid || vin_ready) begin
        vin_valid <= !vin_stop && ($urandom_range(99, 0) < vin_percent);
        vin_data <= random_vector();
      end

      condition_history[1] = condition_history[0];
      condition_history[0] = {win_available, cur_available, cfg_valid};
    end

    // consumer and availability
    vout_ready <= ($urandom_range(99, 0) < vout_percent);
    if (available_percent >= 100) begin
      win_available <= 1'b1;
      cur_available <= 1'b1;
    end else if (available_percent <= 0) begin
      win_available <= 1'b0;
      cur_available <= 1'b0;
    end else if ($urandom_range(15, 0) == 0) begin
      win_available <= ($urandom_range(99, 0) < available_percent);
      cur_available <= ($urandom_range(99, 0) < available_percent);
    end

    // crossings only ever carry whole values
    status_seen[{stat_singular, stat_vectors}] = 1'b1;
    if (cfg_valid && (!previous_cfg_valid || cfg_threshold != previous_threshold)) begin
      if (!threshold_seen.exists(cfg_threshold)) begin
        fail($sformatf("cfg_threshold %h never held by THRESHOLD", cfg_threshold));
      end
    end
    if (ring_resetting && core_rst_n && previous_cfg_valid && !cfg_valid) begin
      fail("cfg_valid dropped in a ring reset");
    end
    previous_threshold = cfg_threshold;
    previous_cfg_valid = cfg_valid;
  end

  // Pass-through bus
  logic         model_stage_valid = 1'b0;
  logic [271:0] model_stage_data;
  logic         model_out_valid = 1'b0;
  logic [271:0] model_out_data;
  bit           model_out_loaded = 1'b0;
  bit           pt_enable = 1'b0;
  int           pt_beats = 0;

  always @(posedge clk iff settled) begin
    if (!core_rst_n) begin
      model_stage_valid = 1'b0;
      model_out_valid = 1'b0;
      pt_in_valid <= 1'b0;
    end else begin
      if (pt_out_valid !== model_out_valid) begin
        fail("pt_out_valid");
      end
      if (model_out_loaded && pt_out_data !== model_out_data) begin
        fail("pt_out_data");
      end
      if (pt_out_valid) begin
        pt_beats++;
      end
      model_out_valid = model_stage_valid;
      if (model_stage_valid) begin
        model_out_data = model_stage_data;
        model_out_loaded = 1'b1;
      end
      model_stage_valid = pt_in_valid;
      if (pt_in_valid) begin
        model_stage_data = pt_in_data;
      end
      pt_in_valid <= pt_enable && ($urandom_range(2, 0) == 0);
      for (int word = 0; word < 9; word++) begin
        pt_in_data[32*word +: 32] <= $urandom();
      end
      pt_in_data[271:256] <= 16'($urandom());
    end
  end

  // Ring model: expected output one ring cycle after each beat
  typedef enum {
    OUT_PLAIN,
    OUT_READ_HIGH,
    OUT_READ_LOW
  } out_kind_t;

  logic        expected_out_valid = 1'b0;
  logic [7:0]  expected_out_data;
  bit          expected_exact = 1'b1;
  out_kind_t   expected_kind = OUT_PLAIN;
  logic [2:0]  expected_address;
  int          model_beat = 0;
  bit          model_served = 1'b0;
  bit          model_write = 1'b0;
  logic [2:0]  model_address;
  logic [15:0] model_value;
  logic [7:0]  model_high;
  logic [15:0] model_threshold = '0;
  logic        model_control = 1'b0;
  logic [15:0] status_read;
  int          status_reads = 0;
  int          ring_beats = 0;
  logic [15:0] last_read;
  bit          read_done = 1'b0;
  logic [31:0] previous_status_pair = '0;

  function automatic logic [15:0] model_register(input logic [2:0] address);
    case (address)
      3'd0: return 16'h4D56;
      3'd1: return model_threshold;
      3'd4: return 16'h0104;
      3'd5: return {15'd0, model_control};
      default: return 16'h0000;
    endcase
  endfunction

  always @(posedge ring_clk iff settled) begin
    logic [31:0] status_pair;

    if (!ring_core_rst_n) begin
      if (ring_out_valid) begin
        fail("ring_out_valid in ring reset");
      end
      model_beat = 0;
      model_served = 1'b0;
      model_threshold = '0;
      model_control = 1'b0;
      previous_status_pair = '0;
      threshold_seen[16'h0000] = 1'b1;
      expected_out_valid = 1'b0;
    end else begin
      // outgoing beat of the last cycle
      if (ring_out_valid !== expected_out_valid) begin
        fail("ring_out_valid");
      end else if (expected_out_valid && expected_exact && ring_out_data !== expected_out_data) begin
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expected_out_data));
      end
      if (expected_out_valid && expected_kind == OUT_READ_HIGH) begin
        status_read[15:8] = ring_out_data;
      end
      if (expected_out_valid && expected_kind == OUT_READ_LOW) begin
        status_read[7:0] = ring_out_data;
        last_read = status_read;
        read_done = 1'b1;
        if (expected_address == 3'd2 || expected_address == 3'd3) begin
          status_reads++;
          if (!status_value_seen(status_read, expected_address == 3'd3)) begin
            fail($sformatf("status read %h never held by the counters", status_read));
          end
        end
      end

      // next outgoing beat
      expected_out_valid = ring_in_valid;
      expected_out_data = ring_in_data;
      expected_exact = 1'b1;
      expected_kind = OUT_PLAIN;
      expected_address = model_address;
      if (!ring_in_valid) begin
        model_beat = 0;
      end else begin
        ring_beats++;
        case (model_beat)
          0: begin
            model_served = (ring_in_data[3:0] == 4'd0);
            model_write = ring_in_data[7];
            model_address = ring_in_data[6:4];
            expected_out_data = {ring_in_data[7:4], 4'(ring_in_data[3:0] - 4'd1)};
            model_beat = 1;
          end
          1: begin
            model_high = ring_in_data;
            if (model_served && !model_write) begin
              model_value = model_register(model_address);
              expected_out_data = model_value[15:8];
              expected_exact = (model_address != 3'd2) && (model_address != 3'd3);
              expected_kind = OUT_READ_HIGH;
            end
            model_beat = 2;
          end
          default: begin
            if (model_served && !model_write) begin
              expected_out_data = model_value[7:0];
              expected_exact = (model_address != 3'd2) && (model_address != 3'd3);
              expected_kind = OUT_READ_LOW;
            end
            if (model_served && model_write && model_address == 3'd1) begin
              model_threshold = {model_high, ring_in_data};
              threshold_seen[model_threshold] = 1'b1;
            end
            if (model_served && model_write && model_address == 3'd5) begin
              model_control = ring_in_data[0];
            end
            model_beat = 0;
          end
        endcase
      end

      // status snapshots land whole
      status_pair = {u_registers.singular, u_registers.vectors};
      if (status_pair != previous_status_pair && !status_seen.exists(status_pair)) begin
        fail($sformatf("status snapshot %h never held by the counters", status_pair));
      end
      previous_status_pair = status_pair;
    end
  end

  // The configuration holding register must stay still while either stage
  // of the core's request synchronizer holds a request that the core has not
  // acknowledged, because the core may capture it at any clk edge then. The
  // register moves only on ring_clk, so each edge compares its value after
  // the edge with the value and the request held before it.
  int held_edges = 0;
  int held_reset_edges = 0;

  always @(posedge ring_clk iff settled) begin
    logic [16:0] hold_before;
    bit          request_held;
    hold_before = u_registers.config_hold;
    request_held = (u_registers.config_request_sync.meta || u_registers.config_request_sync.q)
                   && !u_registers.config_acknowledge;
    #0.001;
    if (request_held) begin
      held_edges++;
      if (!ring_core_rst_n) begin
        held_reset_edges++;
      end
      if (u_registers.config_hold !== hold_before) begin
        fail($sformatf("config_hold changed from %h to %h while the core held an unacknowledged request",
                       hold_before, u_registers.config_hold));
      end
    end
  end

  function automatic bit status_value_seen(input logic [15:0] value, input bit singular);
    if (value == 16'h0000) begin
      return 1'b1;
    end
    foreach (status_seen[pair]) begin
      if (singular ? (pair[31:16] == value) : (pair[15:0] == value)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Ring stimulus
  // beats change on the falling edge, away from the sampling edge
  task automatic ring_beat(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_frame(input logic [3:0] hop, input logic write, input logic [2:0] address,
                            input logic [15:0] data);
    ring_beat(1'b1, {write, address, hop});
    ring_beat(1'b1, data[15:8]);
    ring_beat(1'b1, data[7:0]);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_beat(1'b0, 8'($urandom()));
    end
  endtask

  task automatic ring_read(input logic [2:0] address, output logic [15:0] value);
    read_done = 1'b0;
    ring_frame(4'd0, 1'b0, address, 16'($urandom()));
    ring_idle(2);
    if (!read_done) begin
      fail("ring read not served");
    end
    value = last_read;
  endtask

  task automatic ring_random_frame();
    case ($urandom_range(9, 0))
      0: ring_frame(4'd0, 1'b1, 3'd1, 16'($urandom_range(3, 0) * 16'h0100 + $urandom_range(255, 0)));
      2: ring_frame(4'd0, 1'b1, 3'($urandom_range(7, 0)), 16'($urandom()));
      3: ring_frame(4'($urandom_range(15, 1)), 1'($urandom()), 3'($urandom()), 16'($urandom()));
      4: begin
        ring_beat(1'b1, {1'b1, 3'd1, 4'd0});
        ring_beat(1'b1, 8'($urandom()));
        ring_idle(1);
        ring_beat(1'b1, 8'($urandom()));
      end
      default: ring_frame(4'd0, 1'b0, 3'($urandom()), 16'($urandom()));
    endcase
    ring_idle($urandom_range(2, 0));
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(negedge clk);
    #($urandom_range(3000, 0) / 1000.0);
    rst_n_in = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    #($urandom_range(3000, 0) / 1000.0);
    rst_n_in = 1'b1;
    raw_release_edges = 0;
  endtask

  task automatic ring_reset(input int cycles);
    #($urandom_range(37000, 0) / 1000.0);
    ring_resetting = 1'b1;
    ring_rst_n_in = 1'b0;
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #($urandom_range(30000, 0) / 1000.0);
    ring_rst_n_in = 1'b1;
    repeat (3) begin
      @(posedge ring_clk);
    end
    ring_resetting = 1'b0;
  endtask

  // Edge times and periods, for resets placed against both clocks
  realtime clk_rise = 0;
  realtime clk_period_ns = 0;
  realtime ring_rise = 0;
  realtime ring_period_ns = 0;

  always @(posedge clk) begin
    if (clk_rise > 0) begin
      clk_period_ns = $realtime - clk_rise;
    end
    clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_rise > 0) begin
      ring_period_ns = $realtime - ring_rise;
    end
    ring_rise = $realtime;
  end

  // A ring reset just after a core reset. With THRESHOLD landed, rst_n is
  // held low for at least 300 ns and released after a clk edge chosen so that
  // a ring edge comes 0.5 to 6 ns before the clk edge at which the core
  // acknowledges the open request, while its synchronizer holds that request.
  // ring_rst_n is asserted 1 to 4 ns ahead of that ring edge.
  task automatic ring_reset_at_capture(input logic [15:0] threshold);
    realtime capture_at;
    realtime ring_edge;
    realtime gap;
    realtime lead;
    int      reset_edges;
    int      searched;
    ring_frame(4'd0, 1'b1, 3'd1, threshold);
    ring_idle(2);
    wait_config("before the core reset");
    reset_edges = held_reset_edges;
    gap = $urandom_range(45, 5) / 10.0;
    lead = $urandom_range(40, 10) / 10.0;

    @(negedge clk);
    rst_n_in = 1'b0;
    #300;

    // The reset synchronizer lets go two clk edges after the release, and the
    // request synchronizer and the acknowledge take three more
    searched = 0;
    do begin
      @(posedge clk);
      searched++;
      capture_at = $realtime + 5 * clk_period_ns;
      ring_edge = ring_rise + ring_period_ns * $ceil((capture_at - gap - 1.5 - ring_rise) / ring_period_ns);
    end while (capture_at - ring_edge < gap && searched < 400);
    if (searched >= 400) begin
      fail("no clk edge found for the core reset's release");
    end
    #1;
    rst_n_in = 1'b1;
    raw_release_edges = 0;

    #(ring_edge - lead - $realtime);
    ring_resetting = 1'b1;
    ring_rst_n_in = 1'b0;
    repeat ($urandom_range(6, 4)) begin
      @(posedge ring_clk);
    end
    #($urandom_range(30000, 0) / 1000.0);
    ring_rst_n_in = 1'b1;
    repeat (3) begin
      @(posedge ring_clk);
    end
    ring_resetting = 1'b0;
    if (held_reset_edges == reset_edges) begin
      fail("no ring edge in the ring reset found the core holding the open request");
    end
    wait_config("after the ring reset at the capture");
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_config(input string label);
    int waited = 0;
    while (!(cfg_valid && cfg_threshold == model_threshold) && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 600) begin
      fail($sformatf("%s: cfg_threshold %h did not reach THRESHOLD %h", label, cfg_threshold, model_threshold));
    end
  endtask

  task automatic drain();
    int waited = 0;
    available_percent = 0;
    vout_percent = 100;
    while (outstanding != 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d blocks never left", outstanding));
    end
  endtask

  bit ring_traffic = 1'b0;

  initial begin
    logic [15:0] value;
    int          starts_before;
    int          started_window;

    void'($value$plusargs("front=%d", front_latency));
    void'($value$plusargs("back=%d", back_latency));
    $display("%0d lanes, front end latency %0d, back end latency %0d", LANES, front_latency, back_latency);
    threshold_seen[16'h0000] = 1'b1;
    status_seen[32'h0] = 1'b1;

    // Both resets from a random state, ring released first. The synchronizers
    // are forced high for the first nanosecond so that the reset has an edge
    // in a two-state simulator too.
    force u_core_reset.stage = 2'b11;
    force u_ring_reset.stage = 2'b11;
    #1;
    release u_core_reset.stage;
    release u_ring_reset.stage;
    rst_n_in = 1'b0;
    ring_rst_n_in = 1'b0;
    settled = 1'b1;
    repeat (6) begin
      @(posedge ring_clk);
    end
    ring_rst_n_in = 1'b1;
    repeat (3) begin
      @(posedge clk);
    end
    rst_n_in = 1'b1;
    raw_release_edges = 0;
    repeat (4) begin
      @(posedge ring_clk);
    end

    // ring frames: read, write, forward, hop, gap, back to back
    ring_read(3'd0, value);
    if (value != 16'h4D56) begin
      fail("ID");
    end
    ring_read(3'd6, value);
    ring_frame(4'd0, 1'b1, 3'd1, 16'h1234);
    ring_idle(1);
    ring_read(3'd1, value);
    if (value != 16'h1234) begin
      fail("THRESHOLD write");
    end
    ring_frame(4'd2, 1'b1, 3'd1, 16'hBEEF);
    ring_frame(4'd15, 1'b1, 3'd1, 16'hBEEF);
    ring_frame(4'd1, 1'b0, 3'd1, 16'hBEEF);
    ring_idle(1);
    ring_read(3'd1, value);
    if (value != 16'h1234) begin
      fail("forwarded write changed THRESHOLD");
    end
    ring_beat(1'b1, {1'b1, 3'd1, 4'd0});
    ring_beat(1'b1, 8'hAA);
    ring_idle(1);
    ring_beat(1'b1, 8'h55);
    ring_idle(1);
    ring_beat(1'b1, {1'b1, 3'd1, 4'd0});
    ring_idle(2);
    ring_read(3'd1, value);
    if (value != 16'h1234) begin
      fail("frame cut by a gap changed THRESHOLD");
    end
    ring_frame(4'd0, 1'b1, 3'd0, 16'hFFFF);
    ring_frame(4'd0, 1'b1, 3'd5, 16'hFFFF);
    ring_frame(4'd0, 1'b1, 3'd1, 16'h0777);
    ring_frame(4'd0, 1'b0, 3'd1, 16'h0000);
    ring_idle(2);
    if (last_read != 16'h0777) begin
      fail("read right after a write");
    end
    ring_read(3'd0, value);
    if (value != 16'h4D56) begin
      fail("ID after a write");
    end
    wait_config("first configuration");
    if (cfg_threshold != 16'h0777) begin
      fail("first configuration");
    end

    // full rate: one block a frame
    available_percent = 100;
    vin_percent = 100;
    vout_percent = 100;
    pt_enable = 1'b1;
    wait_clk(64);
    starts_before = started_total;
    wait_clk(32 * 100);
    started_window = started_total - starts_before;
    if (started_window < 99) begin
      fail($sformatf("%0d blocks in 100 frames", started_window));
    end
    $display("full rate: %0d blocks in 100 frames", started_window);

    // random traffic with ring traffic beside it
    ring_traffic = 1'b1;
    fork
      begin
        while (ring_traffic) begin
          ring_random_frame();
        end
        ring_idle(1);
      end
    join_none
    available_percent = 70;
    vin_percent = 30;
    vout_percent = 60;
    wait_clk(32 * 200);

    // vout_fifo full
    available_percent = 100;
    vin_percent = 100;
    vout_percent = 0;
    outstanding_peak = 0;
    wait_clk(32 * 300);
    if (outstanding_peak != RESULT_ENTRIES + 1) begin
      fail($sformatf("%0d blocks held back, expected %0d", outstanding_peak, RESULT_ENTRIES + 1));
    end
    $display("output stalled: %0d blocks held", outstanding_peak);
    drain();
    available_percent = 100;
    wait_clk(32 * 10);

    // vin_fifo full
    drain();
    wait_clk(600);
    if (vin_queue.size() != VECTOR_ENTRIES || vin_ready) begin
      fail($sformatf("%0d vectors waiting with vin_ready %b", vin_queue.size(), vin_ready));
    end
    $display("input stalled: %0d vectors waiting", vin_queue.size());
    available_percent = 100;
    wait_clk(32 * 20);

    // core reset alone, mid traffic
    available_percent = 80;
    vin_percent = 60;
    vout_percent = 70;
    repeat (4) begin
      wait_clk($urandom_range(2000, 100));
      core_reset($urandom_range(8, 4));
      wait_config("after core reset");
    end

    // ring reset alone, mid transfer
    repeat (12) begin
      wait_clk($urandom_range(300, 20));
      ring_reset($urandom_range(6, 4));
      wait_config("after ring reset");
    end

    // both resets
    repeat (3) begin
      wait_clk($urandom_range(1500, 100));
      fork
        core_reset($urandom_range(10, 4));
        ring_reset($urandom_range(6, 4));
      join
    end

    // threshold changes during traffic, then a quiet ring
    wait_clk(32 * 100);
    ring_traffic = 1'b0;
    wait_clk(200);
    vin_stop = 1'b1;
    drain();
    wait_clk(400);

    // status follows the counters
    if (stat_vectors != 16'(transfers - transfers_at_reset)) begin
      fail("stat_vectors");
    end
    if (stat_singular != 16'(singular_transfers - singular_at_reset)) begin
      fail("stat_singular");
    end
    ring_read(3'd2, value);
    if (value != stat_vectors) begin
      fail($sformatf("VECTORS %0d, counter %0d", value, stat_vectors));
    end
    ring_read(3'd3, value);
    if (value != stat_singular) begin
      fail($sformatf("SINGULAR %0d, counter %0d", value, stat_singular));
    end

    // ring resets as the core takes the open request after a core reset
    ring_reset_at_capture(16'hABCD);
    repeat (3) begin
      ring_reset_at_capture(16'($urandom_range(65535, 1)));
    end

    $display("blocks %0d, refined vectors %0d (%0d singular), %0d keeping the first offset, bus beats %0d, ring beats %0d, status reads %0d",
             started_total, transfers, singular_transfers, kept_blocks, pt_beats, ring_beats, status_reads);
    $display("configuration requests held across %0d ring edges, %0d of them in a ring reset", held_edges, held_reset_edges);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Transfers since the last core reset, for the status counters
  always @(negedge core_rst_n) begin
    transfers_at_reset = transfers;
    singular_at_reset = singular_transfers;
  end

  // Time limit
  initial begin
    #20ms;
    $fatal(1, "time limit");
  end

endmodule
