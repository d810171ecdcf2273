// A free-running 32-cycle frame counter paces the refiner, and a block starts
// in the first cycle of a frame once its vector, window, current block,
// configuration and a place in vout_fifo are all there. The second pass
// follows the first by PASS_CYCLES + 32 cycles and warps by the first pass's
// offset. We keep a small context for each block in flight and turn its second
// result into the refined vector that waits in vout_fifo.
module mvr_sequencer #(
  parameter int LANES = 8,
  parameter bit LEAN = mvr_config::LEAN_DEFAULT,
  localparam int SLOTS = mvr_config::slots(LEAN),
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [31:0] vin_data,
  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [31:0] vout_data,
  input  logic        win_available,
  input  logic        cur_available,
  output logic        cmd_valid,
  output logic        cmd_second,
  output logic [SLOT_BITS-1:0] cmd_slot,
  output logic [SLOT_BITS-1:0] cmd_block,
  output logic [4:0]  cmd_offset_x,
  output logic [4:0]  cmd_offset_y,
  input  logic        res_valid,
  input  logic        res_second,
  input  logic [5:0]  res_offset_x,
  input  logic [5:0]  res_offset_y,
  input  logic [31:0] res_det,
  input  logic [5:0]  res_exp,
  input  logic        cfg_valid,
  input  logic [15:0] cfg_threshold,
  input  logic        cfg_singular_either,
  output logic [15:0] stat_vectors,
  output logic [15:0] stat_singular
);

  localparam int PASS_CYCLES = 64 / LANES;
  // a block lives at most 2 * PASS_CYCLES + 64 cycles, so three are in flight
  localparam int CONTEXTS = 4;
  localparam logic [4:0] START_CHECK = 5'd30;
  localparam logic [4:0] FRAME_LAST = 5'd31;
  localparam logic [4:0] SECOND_CHECK = 5'(PASS_CYCLES - 2);

  // vin_fifo and vout_fifo entries, and their fill counts
  localparam int ENTRIES = mvr_config::fifo_entries(LEAN);
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int FILL_BITS = $clog2(ENTRIES + 1);
  localparam logic [FILL_BITS-1:0] FIFO_FULL = FILL_BITS'(ENTRIES);

  // Frame counter
  logic [4:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 5'd1;
    end
  end

  // Vector input register
  logic        vin_accept;
  logic        vin_gated_clk;
  logic [31:0] vin_hold;
  logic        vin_write;

  assign vin_accept = vin_valid & vin_ready;

  mvr_clock_gate vin_gate (
    .clk        (clk),
    .enable     (vin_accept),
    .test_enable(test_mode),
    .gated_clk  (vin_gated_clk)
  );

  always_ff @(posedge vin_gated_clk) begin
    vin_hold <= vin_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_write <= 1'b0;
    end else begin
      vin_write <= vin_accept;
    end
  end

  // Vector count and ready
  logic       vector_read;
  logic [FILL_BITS-1:0] vin_count;
  logic [FILL_BITS-1:0] vin_count_next;
  logic       vin_count_enable;
  logic       vin_count_clk;

  assign vector_read = cmd_valid & ~cmd_second;
  assign vin_count_enable = vin_accept | vector_read;

  always_comb begin
    vin_count_next = vin_count;
    if (vin_accept && !vector_read) begin
      vin_count_next = vin_count + FILL_BITS'(1);
    end else if (!vin_accept && vector_read) begin
      vin_count_next = vin_count - FILL_BITS'(1);
    end
  end

  mvr_clock_gate vin_count_gate (
    .clk        (clk),
    .enable     (vin_count_enable),
    .test_enable(test_mode),
    .gated_clk  (vin_count_clk)
  );

  always_ff @(posedge vin_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_count <= '0;
    end else begin
      vin_count <= vin_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_ready <= 1'b0;
    end else begin
      vin_ready <= (vin_count_next != FIFO_FULL);
    end
  end

  // Vector FIFO addresses
  logic       vin_write_clk;
  logic       vin_read_clk;
  logic [ENTRY_BITS-1:0] vin_write_address;
  logic [ENTRY_BITS-1:0] vin_read_address;

  mvr_clock_gate vin_write_gate (
    .clk        (clk),
    .enable     (vin_write),
    .test_enable(test_mode),
    .gated_clk  (vin_write_clk)
  );

  always_ff @(posedge vin_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_write_address <= '0;
    end else begin
      vin_write_address <= vin_write_address + ENTRY_BITS'(1);
    end
  end

  mvr_clock_gate vin_read_gate (
    .clk        (clk),
    .enable     (vector_read),
    .test_enable(test_mode),
    .gated_clk  (vin_read_clk)
  );

  always_ff @(posedge vin_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_read_address <= '0;
    end else begin
      vin_read_address <= vin_read_address + ENTRY_BITS'(1);
    end
  end

  // Vector FIFO
  logic        vin_fifo_clk;
  logic [31:0] vin_read_data;

  mvr_clock_gate vin_fifo_gate (
    .clk        (clk),
    .enable     (vin_write | vector_read),
    .test_enable(test_mode),
    .gated_clk  (vin_fifo_clk)
  );

  mvr_sram_tp #(
    .LEAN (LEAN)
  ) vin_fifo (
    .clk          (vin_fifo_clk),
    .write        (vin_write),
    .write_address(vin_write_address),
    .write_data   (vin_hold),
    .read         (vector_read),
    .read_address (vin_read_address),
    .read_data    (vin_read_data)
  );

  // Output space held for blocks in flight and results in vout_fifo
  logic       vout_read;
  logic [FILL_BITS-1:0] reserved_count;
  logic       reserved_clk;

  mvr_clock_gate reserved_gate (
    .clk        (clk),
    .enable     (vector_read | vout_read),
    .test_enable(test_mode),
    .gated_clk  (reserved_clk)
  );

  always_ff @(posedge reserved_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= '0;
    end else if (vector_read && !vout_read) begin
      reserved_count <= reserved_count + FILL_BITS'(1);
    end else if (!vector_read && vout_read) begin
      reserved_count <= reserved_count - FILL_BITS'(1);
    end
  end

  // Start and second-pass decisions, one cycle ahead of the command
  logic start_ready;
  logic issue_first;
  logic issue_second;
  logic frame_block;
  logic previous_frame_block;

  assign start_ready = (frame_count == START_CHECK)
                     & (vin_count != '0)
                     & win_available
                     & cur_available
                     & cfg_valid
                     & (reserved_count != FIFO_FULL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_first <= 1'b0;
      issue_second <= 1'b0;
    end else begin
      issue_first <= start_ready;
      issue_second <= (frame_count == SECOND_CHECK) & previous_frame_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_block <= 1'b0;
      previous_frame_block <= 1'b0;
    end else if (frame_count == FRAME_LAST) begin
      frame_block <= issue_first;
      previous_frame_block <= frame_block;
    end
  end

  // Block numbers of the next first and second pass
  logic       first_block_clk;
  logic       second_block_clk;
  logic [SLOT_BITS-1:0] first_block;
  logic [SLOT_BITS-1:0] second_block;

  mvr_clock_gate first_block_gate (
    .clk        (clk),
    .enable     (issue_first),
    .test_enable(test_mode),
    .gated_clk  (first_block_clk)
  );

  always_ff @(posedge first_block_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_block <= '0;
    end else begin
      first_block <= first_block + SLOT_BITS'(1);
    end
  end

  mvr_clock_gate second_block_gate (
    .clk        (clk),
    .enable     (issue_second),
    .test_enable(test_mode),
    .gated_clk  (second_block_clk)
  );

  always_ff @(posedge second_block_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_block <= '0;
    end else begin
      second_block <= second_block + SLOT_BITS'(1);
    end
  end

  // Result order
  logic       first_result;
  logic       second_result;
  logic [1:0] first_index;
  logic [1:0] final_index;

  assign first_result = res_valid & ~res_second;
  assign second_result = res_valid & res_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index <= '0;
      final_index <= '0;
    end else begin
      if (first_result) begin
        first_index <= first_index + 2'd1;
      end
      if (second_result) begin
        final_index <= final_index + 2'd1;
      end
    end
  end

  // Block context
  logic               vector_capture;
  logic [15:0]        context_threshold [CONTEXTS];
  logic [31:0]        context_vector [CONTEXTS];
  logic               context_singular [CONTEXTS];
  logic [4:0]         context_warp_x [CONTEXTS];
  logic [4:0]         context_warp_y [CONTEXTS];
  logic signed [31:0] determinant;
  logic signed [31:0] first_limit;
  logic               first_singular;
  logic [4:0]         first_warp_x;
  logic [4:0]         first_warp_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_capture <= 1'b0;
    end else begin
      vector_capture <= vector_read;
    end
  end

  // thresholds are unsigned, the determinant is signed
  assign determinant = res_det;
  assign first_limit = {16'd0, context_threshold[first_index]};
  assign first_singular = determinant <= first_limit;
  assign first_warp_x = first_singular ? 5'd0 : res_offset_x[4:0];
  assign first_warp_y = first_singular ? 5'd0 : res_offset_y[4:0];

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : context_entry
    logic        threshold_clk;
    logic        vector_clk;
    logic        first_clk;
    logic [15:0] threshold;
    logic [31:0] vector;
    logic        singular;
    logic [4:0]  warp_x;
    logic [4:0]  warp_y;

    mvr_clock_gate threshold_gate (
      .clk        (clk),
      .enable     (vector_read && (cmd_block[1:0] == 2'(entry))),
      .test_enable(test_mode),
      .gated_clk  (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      threshold <= cfg_threshold;
    end

    // vin_fifo read data goes straight into these flops
    mvr_clock_gate vector_gate (
      .clk        (clk),
      .enable     (vector_capture && (cmd_block[1:0] == 2'(entry))),
      .test_enable(test_mode),
      .gated_clk  (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      vector <= vin_read_data;
    end

    mvr_clock_gate first_gate (
      .clk        (clk),
      .enable     (first_result && (first_index == 2'(entry))),
      .test_enable(test_mode),
      .gated_clk  (first_clk)
    );

    always_ff @(posedge first_clk) begin
      singular <= first_singular;
      warp_x <= first_warp_x;
      warp_y <= first_warp_y;
    end

    assign context_threshold[entry] = threshold;
    assign context_vector[entry] = vector;
    assign context_singular[entry] = singular;
    assign context_warp_x[entry] = warp_x;
    assign context_warp_y[entry] = warp_y;
  end

  // Warp of the second pass. With F + B = 32 the first result arrives in the
  // very cycle of the decision, so it bypasses the context.
  logic [4:0] second_warp_x;
  logic [4:0] second_warp_y;

  always_comb begin
    if (first_result) begin
      second_warp_x = first_warp_x;
      second_warp_y = first_warp_y;
    end else begin
      second_warp_x = context_warp_x[second_block[1:0]];
      second_warp_y = context_warp_y[second_block[1:0]];
    end
  end

  // Pass command
  logic       command_clk;
  logic [SLOT_BITS-1:0] command_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue_first | issue_second;
    end
  end

  mvr_clock_gate command_gate (
    .clk        (clk),
    .enable     (issue_first | issue_second),
    .test_enable(test_mode),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_second <= 1'b0;
      command_block <= '0;
      cmd_offset_x <= '0;
      cmd_offset_y <= '0;
    end else if (issue_second) begin
      cmd_second <= 1'b1;
      command_block <= second_block;
      cmd_offset_x <= second_warp_x;
      cmd_offset_y <= second_warp_y;
    end else begin
      cmd_second <= 1'b0;
      command_block <= first_block;
      cmd_offset_x <= '0;
      cmd_offset_y <= '0;
    end
  end

  // slot and block number are the same count
  assign cmd_slot = command_block;
  assign cmd_block = command_block;

  // Result assembly, first stage
  logic               final_valid;
  logic               final_clk;
  logic signed [31:0] final_limit;
  logic               second_singular;
  logic               block_singular;
  logic [4:0]         warp_x;
  logic [4:0]         warp_y;
  logic signed [6:0]  sum_x;
  logic signed [6:0]  sum_y;
  logic [4:0]         clamped_x;
  logic [4:0]         clamped_y;
  logic [4:0]         exponent_half;
  logic [3:0]         confidence;
  logic               final_singular;
  logic [3:0]         final_confidence;
  logic [4:0]         final_offset_x;
  logic [4:0]         final_offset_y;
  logic [31:0]        final_vector;

  assign final_limit = {16'd0, context_threshold[final_index]};
  assign second_singular = determinant <= final_limit;
  assign block_singular = context_singular[final_index] | second_singular;

  assign warp_x = context_warp_x[final_index];
  assign warp_y = context_warp_y[final_index];
  assign sum_x = {{2{warp_x[4]}}, warp_x} + {res_offset_x[5], res_offset_x};
  assign sum_y = {{2{warp_y[4]}}, warp_y} + {res_offset_y[5], res_offset_y};

  always_comb begin
    if (sum_x > 7'sd8) begin
      clamped_x = 5'd8;
    end else if (sum_x < -7'sd8) begin
      clamped_x = 5'h18;
    end else begin
      clamped_x = sum_x[4:0];
    end
  end

  always_comb begin
    if (sum_y > 7'sd8) begin
      clamped_y = 5'd8;
    end else if (sum_y < -7'sd8) begin
      clamped_y = 5'h18;
    end else begin
      clamped_y = sum_y[4:0];
    end
  end

  // (exp - 16) >> 1 clamped to 0..15
  assign exponent_half = res_exp[5:1];

  always_comb begin
    if (exponent_half < 5'd8) begin
      confidence = 4'd0;
    end else if (exponent_half >= 5'd23) begin
      confidence = 4'd15;
    end else begin
      confidence = 4'(exponent_half - 5'd8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= second_result;
    end
  end

  mvr_clock_gate final_gate (
    .clk        (clk),
    .enable     (second_result),
    .test_enable(test_mode),
    .gated_clk  (final_clk)
  );

  // From release 1.1 a block whose second pass alone is singular keeps its
  // first pass's offset, the warp, with confidence 0 and singular clear. A
  // first pass that is singular stored a warp of 0, so such a block still
  // leaves with offset 0.
  //
  // From release 1.4 CONTROL.SINGULAR_EITHER brings back the 1.0 result: a
  // block that is singular in either pass leaves with offset 0, confidence 0
  // and singular set. The bit is read once, on the edge that assembles the
  // block's result, and one net carries the decision to every field: a
  // second pass that is singular clears the offset and sets singular. A
  // singular first pass already gives both, so the first pass's flag is
  // left out of it.
  logic singular_fallback;

  assign singular_fallback = cfg_singular_either & second_singular;

  always_ff @(posedge final_clk) begin
    final_singular <= context_singular[final_index] | singular_fallback;
    final_confidence <= block_singular ? 4'd0 : confidence;
    final_offset_x <= (block_singular ? warp_x : clamped_x) & {5{~singular_fallback}};
    final_offset_y <= (block_singular ? warp_y : clamped_y) & {5{~singular_fallback}};
    final_vector <= context_vector[final_index];
  end

  // Result assembly, second stage. We write 8*mv + offset as
  // 8*(mv + step) + offset[2:0] with step in -1..1, so that only an 11-bit
  // increment and a few range tests on mv remain.
  logic [15:0] vector_x;
  logic [15:0] vector_y;
  logic [10:0] step_x;
  logic [9:0]  step_y;
  logic [10:0] moved_x;
  logic [9:0]  moved_y;
  logic        high_x;
  logic        low_x;
  logic        high_y;
  logic        low_y;
  logic [13:0] reference_x;
  logic [12:0] reference_y;
  logic        vout_write;
  logic        vout_write_clk;
  logic [31:0] vout_write_data;

  assign vector_x = final_vector[15:0];
  assign vector_y = final_vector[31:16];

  assign step_x = {{10{final_offset_x[4]}}, final_offset_x[4] | final_offset_x[3]};
  assign step_y = {{9{final_offset_y[4]}}, final_offset_y[4] | final_offset_y[3]};
  assign moved_x = vector_x[10:0] + step_x;
  assign moved_y = vector_y[9:0] + step_y;

  // mv + step above 1023 or below -1024 saturates ref_x
  assign high_x = (!vector_x[15] && (vector_x[14:10] != 5'd0) && !((vector_x == 16'h0400) && final_offset_x[4]))
                | ((vector_x == 16'h03FF) && !final_offset_x[4] && final_offset_x[3]);
  assign low_x = (vector_x[15] && (vector_x[14:10] != 5'h1F) && !((vector_x == 16'hFBFF) && step_x[0] && !final_offset_x[4]))
               | ((vector_x == 16'hFC00) && final_offset_x[4]);

  // mv + step above 511 or below -512 saturates ref_y
  assign high_y = (!vector_y[15] && (vector_y[14:9] != 6'd0) && !((vector_y == 16'h0200) && final_offset_y[4]))
                | ((vector_y == 16'h01FF) && !final_offset_y[4] && final_offset_y[3]);
  assign low_y = (vector_y[15] && (vector_y[14:9] != 6'h3F) && !((vector_y == 16'hFDFF) && step_y[0] && !final_offset_y[4]))
               | ((vector_y == 16'hFE00) && final_offset_y[4]);

  always_comb begin
    if (high_x) begin
      reference_x = 14'h1FFF;
    end else if (low_x) begin
      reference_x = 14'h2000;
    end else begin
      reference_x = {moved_x, final_offset_x[2:0]};
    end
  end

  always_comb begin
    if (high_y) begin
      reference_y = 13'h0FFF;
    end else if (low_y) begin
      reference_y = 13'h1000;
    end else begin
      reference_y = {moved_y, final_offset_y[2:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_write <= 1'b0;
    end else begin
      vout_write <= final_valid;
    end
  end

  mvr_clock_gate vout_write_data_gate (
    .clk        (clk),
    .enable     (final_valid),
    .test_enable(test_mode),
    .gated_clk  (vout_write_clk)
  );

  always_ff @(posedge vout_write_clk) begin
    vout_write_data <= {final_singular, final_confidence, reference_y, reference_x};
  end

  // Output FIFO addresses and count
  logic       vout_load;
  logic [ENTRY_BITS-1:0] vout_write_address;
  logic [ENTRY_BITS-1:0] vout_read_address;
  logic [FILL_BITS-1:0]  vout_count;
  logic       vout_address_clk;
  logic       vout_read_clk;
  logic       vout_count_clk;

  mvr_clock_gate vout_address_gate (
    .clk        (clk),
    .enable     (vout_write),
    .test_enable(test_mode),
    .gated_clk  (vout_address_clk)
  );

  always_ff @(posedge vout_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_write_address <= '0;
    end else begin
      vout_write_address <= vout_write_address + ENTRY_BITS'(1);
    end
  end

  mvr_clock_gate vout_read_gate (
    .clk        (clk),
    .enable     (vout_read),
    .test_enable(test_mode),
    .gated_clk  (vout_read_clk)
  );

  always_ff @(posedge vout_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_read_address <= '0;
    end else begin
      vout_read_address <= vout_read_address + ENTRY_BITS'(1);
    end
  end

  mvr_clock_gate vout_count_gate (
    .clk        (clk),
    .enable     (vout_write | vout_read),
    .test_enable(test_mode),
    .gated_clk  (vout_count_clk)
  );

  always_ff @(posedge vout_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_count <= '0;
    end else if (vout_write && !vout_read) begin
      vout_count <= vout_count + FILL_BITS'(1);
    end else if (!vout_write && vout_read) begin
      vout_count <= vout_count - FILL_BITS'(1);
    end
  end

  // Output FIFO
  logic        vout_fifo_clk;
  logic [31:0] vout_read_data;

  mvr_clock_gate vout_fifo_gate (
    .clk        (clk),
    .enable     (vout_write | vout_read),
    .test_enable(test_mode),
    .gated_clk  (vout_fifo_clk)
  );

  mvr_sram_tp #(
    .LEAN (LEAN)
  ) vout_fifo (
    .clk          (vout_fifo_clk),
    .write        (vout_write),
    .write_address(vout_write_address),
    .write_data   (vout_write_data),
    .read         (vout_read),
    .read_address (vout_read_address),
    .read_data    (vout_read_data)
  );

  // Output register, refilled once it is free or leaving
  logic vout_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_read <= 1'b0;
      vout_load <= 1'b0;
      vout_valid <= 1'b0;
    end else begin
      vout_read <= (vout_count != '0) & ~vout_read & ~vout_load & (~vout_valid | vout_ready);
      vout_load <= vout_read;
      vout_valid <= vout_load | (vout_valid & ~vout_ready);
    end
  end

  // vout_fifo read data goes straight into these flops
  mvr_clock_gate vout_data_gate (
    .clk        (clk),
    .enable     (vout_load),
    .test_enable(test_mode),
    .gated_clk  (vout_data_clk)
  );

  always_ff @(posedge vout_data_clk) begin
    vout_data <= vout_read_data;
  end

  // Status counters
  logic vout_transfer;
  logic singular_transfer;
  logic vectors_clk;
  logic singular_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_transfer <= 1'b0;
      singular_transfer <= 1'b0;
    end else begin
      vout_transfer <= vout_valid & vout_ready;
      singular_transfer <= vout_valid & vout_ready & vout_data[31];
    end
  end

  mvr_clock_gate vectors_gate (
    .clk        (clk),
    .enable     (vout_transfer),
    .test_enable(test_mode),
    .gated_clk  (vectors_clk)
  );

  always_ff @(posedge vectors_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_vectors <= '0;
    end else begin
      stat_vectors <= stat_vectors + 16'd1;
    end
  end

  mvr_clock_gate singular_gate (
    .clk        (clk),
    .enable     (singular_transfer),
    .test_enable(test_mode),
    .gated_clk  (singular_clk)
  );

  always_ff @(posedge singular_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_singular <= '0;
    end else begin
      stat_singular <= stat_singular + 16'd1;
    end
  end

`ifndef SYNTHESIS
  // Pass spacing checks. The history registers restart with the reset, so a
  // block cut by a reset is not expected to finish.
  logic [PASS_CYCLES+31:0] first_history;
  logic [PASS_CYCLES-2:0]  command_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_history <= '0;
      command_history <= '0;
    end else begin
      first_history <= {first_history[PASS_CYCLES+30:0], vector_read};
      command_history <= {command_history[PASS_CYCLES-3:0], cmd_valid};
    end
  end

  second_pass_spacing: assert property (@(posedge clk) disable iff (!rst_n)
      (cmd_valid && cmd_second) == first_history[PASS_CYCLES+31])
    else $error("mvr_sequencer: second pass not %0d cycles after its first", PASS_CYCLES + 32);

  command_spacing: assert property (@(posedge clk) disable iff (!rst_n)
      cmd_valid |-> (command_history == '0))
    else $error("mvr_sequencer: two commands within %0d cycles", PASS_CYCLES);

  // The result assembly passes a context entry's warp on as the offset. The
  // entry must have been written by its block's first pass since the reset,
  // its warp lies in -8..8, and it is 0 after a singular first pass.
  logic [CONTEXTS-1:0] context_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_written <= '0;
    end else if (first_result) begin
      context_written[first_index] <= 1'b1;
    end
  end

  context_written_first: assert property (@(posedge clk) disable iff (!rst_n)
      second_result |-> context_written[final_index])
    else $error("mvr_sequencer: a second result reads context entry %0d, which no first pass wrote since the reset", final_index);

  warp_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      second_result |-> ($signed(warp_x) >= -5'sd8 && $signed(warp_x) <= 5'sd8
                         && $signed(warp_y) >= -5'sd8 && $signed(warp_y) <= 5'sd8))
    else $error("mvr_sequencer: a warp of %0d, %0d is out of -8..8", $signed(warp_x), $signed(warp_y));

  // From release 1.4: the result of a block takes one value of
  // SINGULAR_EITHER for all of its fields. The bit and both passes' flags
  // are kept from the edge that assembles the result; offset, confidence and
  // singular must all follow that one value, whatever the bit does after it.
  // SINGULAR counts the singular bit of the result as it leaves.
  logic result_either;
  logic result_first_singular;
  logic result_second_singular;

  always_ff @(posedge clk) begin
    if (second_result) begin
      result_either <= cfg_singular_either;
      result_first_singular <= context_singular[final_index];
      result_second_singular <= second_singular;
    end
  end

  fallback_one_value: assert property (@(posedge clk) disable iff (!rst_n)
      final_valid |->
        (final_singular == (result_first_singular | (result_either & result_second_singular)))
        && (!(result_first_singular | result_second_singular) || (final_confidence == 4'd0))
        && (!(result_first_singular | (result_either & result_second_singular))
            || (final_offset_x == 5'd0 && final_offset_y == 5'd0)))
    else $error("mvr_sequencer: a result mixes SINGULAR_EITHER values: either %0d, passes %0d%0d, singular %0d, confidence %0d, offset %0d, %0d",
                result_either, result_first_singular, result_second_singular, final_singular, final_confidence,
                $signed(final_offset_x), $signed(final_offset_y));

  singular_warp_zero: assert property (@(posedge clk) disable iff (!rst_n)
      (second_result && context_singular[final_index]) |-> (warp_x == 5'd0 && warp_y == 5'd0))
    else $error("mvr_sequencer: a singular first pass left a warp of %0d, %0d", $signed(warp_x), $signed(warp_y));

  vout_hold: assert property (@(posedge clk) disable iff (!rst_n)
      (vout_valid && !vout_ready) |=> (vout_valid && $stable(vout_data)))
    else $error("mvr_sequencer: vout_valid or vout_data changed before the transfer");

  // SRAM access check. A vin_fifo write is needed only for the oldest
  // accepted vector not yet written, and a read only for the oldest vector
  // written and not yet read, which a context register must take in the next
  // cycle. A vout_fifo write is needed only for the oldest second-pass result
  // not yet written, and a read only for the oldest result written and not
  // yet read, which the output register must take in the next cycle. Reads
  // whose data a core reset cleared are counted as cut. The totals are
  // checked and printed once both FIFOs have been idle, and no vector or
  // result has come in, for TALLY_QUIET cycles, since both are counted a few
  // cycles before their writes.
  localparam int TALLY_QUIET = 256;

  // What the macros see
  logic       vin_write_enabled;
  logic       vin_read_enabled;
  logic       vout_write_enabled;
  logic       vout_read_enabled;

  assign vin_write_enabled = vin_fifo.write_enable;
  assign vin_read_enabled = vin_fifo.read_enable;
  assign vout_write_enabled = vout_fifo.write_enable;
  assign vout_read_enabled = vout_fifo.read_enable;

  // FIFO order since the last reset
  int vectors_accepted = 0;
  int vectors_written = 0;
  int vectors_read = 0;
  int results_solved = 0;
  int results_written = 0;
  int results_read = 0;
  int vectors_dropped = 0;
  int results_dropped = 0;
  int accepted_total = 0;
  int solved_total = 0;
  int vin_cut_reads = 0;
  int vout_cut_reads = 0;
  logic vin_read_before = 1'b0;
  logic vout_read_before = 1'b0;

  always_ff @(posedge clk) begin
    vin_read_before <= vin_read_enabled;
    vout_read_before <= vout_read_enabled;
    if (!rst_n) begin
      vectors_dropped <= vectors_dropped + vectors_accepted - vectors_written;
      results_dropped <= results_dropped + results_solved - results_written;
      vin_cut_reads <= vin_cut_reads + int'(vin_read_before);
      vout_cut_reads <= vout_cut_reads + int'(vout_read_before);
      vectors_accepted <= 0;
      vectors_written <= 0;
      vectors_read <= 0;
      results_solved <= 0;
      results_written <= 0;
      results_read <= 0;
    end else begin
      vectors_accepted <= vectors_accepted + int'(vin_valid & vin_ready);
      vectors_written <= vectors_written + int'(vin_write_enabled);
      vectors_read <= vectors_read + int'(vin_read_enabled);
      results_solved <= results_solved + int'(res_valid & res_second);
      results_written <= results_written + int'(vout_write_enabled);
      results_read <= results_read + int'(vout_read_enabled);
      accepted_total <= accepted_total + int'(vin_valid & vin_ready);
      solved_total <= solved_total + int'(res_valid & res_second);
    end
  end

  vin_write_needed: assert property (@(posedge clk) disable iff (!rst_n)
      vin_write_enabled |-> (vectors_accepted > vectors_written) && (vin_fifo.write_address == ENTRY_BITS'(vectors_written)))
    else $error("mvr_sequencer: vin_fifo write with %0d of %0d accepted vectors written", vectors_written, vectors_accepted);

  // A write into a full FIFO would overwrite an unread entry one lap back,
  // which the address checks above cannot see and the case sets, that repeat
  // every 64 blocks, may not either
  vin_write_room: assert property (@(posedge clk) disable iff (!rst_n)
      vin_write_enabled |-> (vectors_written - vectors_read < ENTRIES))
    else $error("mvr_sequencer: vin_fifo write with all %0d entries unread", vectors_written - vectors_read);

  vout_write_room: assert property (@(posedge clk) disable iff (!rst_n)
      vout_write_enabled |-> (results_written - results_read < ENTRIES))
    else $error("mvr_sequencer: vout_fifo write with all %0d entries unread", results_written - results_read);

  vin_read_needed: assert property (@(posedge clk) disable iff (!rst_n)
      vin_read_enabled |-> (vectors_written > vectors_read) && (vin_fifo.read_address == ENTRY_BITS'(vectors_read)))
    else $error("mvr_sequencer: vin_fifo read with %0d of %0d written vectors read", vectors_read, vectors_written);

  vin_read_captured: assert property (@(posedge clk) disable iff (!rst_n)
      vin_read_before |-> vector_capture)
    else $error("mvr_sequencer: vin_fifo read but no context register took the vector");

  vout_write_needed: assert property (@(posedge clk) disable iff (!rst_n)
      vout_write_enabled |-> (results_solved > results_written) && (vout_fifo.write_address == ENTRY_BITS'(results_written)))
    else $error("mvr_sequencer: vout_fifo write with %0d of %0d results written", results_written, results_solved);

  vout_read_needed: assert property (@(posedge clk) disable iff (!rst_n)
      vout_read_enabled |-> (results_written > results_read) && (vout_fifo.read_address == ENTRY_BITS'(results_read)))
    else $error("mvr_sequencer: vout_fifo read with %0d of %0d written results read", results_read, results_written);

  vout_read_captured: assert property (@(posedge clk) disable iff (!rst_n)
      vout_read_before |-> vout_load)
    else $error("mvr_sequencer: vout_fifo read but the output register did not take the result");

  // Totals over the run
  int vin_enabled = 0;
  int vin_reads_used = 0;
  int vout_enabled = 0;
  int vout_reads_used = 0;
  int quiet_cycles = 0;
  int reported = -1;

  always_ff @(posedge clk) begin
    vin_enabled <= vin_enabled + int'(vin_write_enabled) + int'(vin_read_enabled);
    vin_reads_used <= vin_reads_used + int'(rst_n & vector_capture);
    vout_enabled <= vout_enabled + int'(vout_write_enabled) + int'(vout_read_enabled);
    vout_reads_used <= vout_reads_used + int'(rst_n & vout_load);
    quiet_cycles <= (!rst_n || vin_write_enabled || vin_read_enabled || vout_write_enabled || vout_read_enabled
                     || vin_accept || res_valid)
                  ? 0 : quiet_cycles + 1;
    if (quiet_cycles == TALLY_QUIET && vin_enabled + vout_enabled != reported) begin
      reported <= vin_enabled + vout_enabled;
      fifo_access_tally: assert (vin_enabled == vin_reads_used + vin_cut_reads + accepted_total - vectors_dropped
                                 && vout_enabled == vout_reads_used + vout_cut_reads + solved_total - results_dropped)
        begin
          $display("SRAM ACCESS vin_fifo: enabled %0d needed %0d (reads %0d, writes %0d), reads cut by a reset %0d",
                   vin_enabled, vin_reads_used + accepted_total - vectors_dropped,
                   vin_reads_used, accepted_total - vectors_dropped, vin_cut_reads);
          $display("SRAM ACCESS vout_fifo: enabled %0d needed %0d (reads %0d, writes %0d), reads cut by a reset %0d",
                   vout_enabled, vout_reads_used + solved_total - results_dropped,
                   vout_reads_used, solved_total - results_dropped, vout_cut_reads);
        end
      else $error("mvr_sequencer: %0d vin_fifo and %0d vout_fifo accesses enabled, %0d and %0d reads used, %0d and %0d cut, %0d and %0d writes needed",
                  vin_enabled, vout_enabled, vin_reads_used, vout_reads_used, vin_cut_reads, vout_cut_reads,
                  accepted_total - vectors_dropped, solved_total - results_dropped);
    end
  end
`endif

endmodule
