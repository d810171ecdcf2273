// Current-block buffer. Blocks alternate between two single-port banks, and a
// row waits in a one-row skid buffer until the read schedule leaves its bank
// free. A pass reads the eight rows of its block in order, one row ahead of the
// lanes, into a window of three rows, so that each lane gets its pixel, its
// horizontal neighbours and the pixels above and below for the gradients.
module mvr_current_buffer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               cur_valid,
  output logic               cur_ready,
  input  logic [63:0]        cur_data,

  input  logic               cmd_valid,
  input  logic               cmd_second,
  input  logic [5:0]         cmd_block,
  output logic               cur_available,

  output logic [8*LANES-1:0] lane_center,
  output logic [8*LANES-1:0] lane_right,
  output logic [8*LANES-1:0] lane_left,
  output logic [LANES-1:0]   lane_double_x,
  output logic [8*LANES-1:0] lane_below,
  output logic [8*LANES-1:0] lane_above,
  output logic               lane_double_y
);

  localparam int PASS_CYCLES = 64 / LANES;
  localparam int ROW_CYCLES = 8 / LANES;
  localparam int COUNT_BITS = $clog2(PASS_CYCLES);
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(PASS_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] WINDOW_COUNT = COUNT_BITS'(2 + ROW_CYCLES);

  // Pass start, delayed so that every row reaches the window exactly one row
  // ahead of the lanes
  localparam int START_DELAY = 3 - ROW_CYCLES;

  logic [START_DELAY-1:0] delay_valid;
  logic [START_DELAY-1:0] delay_second;
  logic [5:0]             delay_block [START_DELAY];
  logic                   delay_clk;
  logic                   start_valid;
  logic                   start_second;
  logic [5:0]             start_block;

  mvr_clock_gate delay_gate (
    .clk         (clk),
    .enable      (cmd_valid | (|delay_valid)),
    .test_enable (test_mode),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_second[0] <= 1'b0;
      delay_block[0] <= '0;
    end else begin
      delay_valid[0] <= cmd_valid;
      delay_second[0] <= cmd_second;
      delay_block[0] <= cmd_block;
    end
  end

  for (genvar stage = 1; stage < START_DELAY; stage++) begin : start_delay
    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid[stage] <= 1'b0;
        delay_second[stage] <= 1'b0;
        delay_block[stage] <= '0;
      end else begin
        delay_valid[stage] <= delay_valid[stage - 1];
        delay_second[stage] <= delay_second[stage - 1];
        delay_block[stage] <= delay_block[stage - 1];
      end
    end
  end

  assign start_valid = delay_valid[START_DELAY - 1];
  assign start_second = delay_second[START_DELAY - 1];
  assign start_block = delay_block[START_DELAY - 1];

  // Read state
  logic                  read_active;
  logic [COUNT_BITS-1:0] read_count;
  logic                  read_bank;
  logic [4:0]            read_base;
  logic                  read_second;
  logic                  read_fetch;
  logic [2:0]            read_row;
  logic                  read_release;
  logic                  window_start;

  // Read state of the next cycle
  logic                  next_active;
  logic [COUNT_BITS-1:0] next_count;
  logic                  next_bank;
  logic                  next_fetch;

  assign next_active = start_valid | (read_active & (read_count != LAST_COUNT));
  assign next_count = start_valid ? '0 : read_count + COUNT_BITS'(1);
  assign next_bank = start_valid ? start_block[0] : read_bank;

  generate
    if (ROW_CYCLES == 1) begin : full_rate
      assign read_fetch = read_active;
      assign read_row = read_count;
      assign next_fetch = next_active;
    end else begin : half_rate
      assign read_fetch = read_active & !read_count[0];
      assign read_row = read_count[3:1];
      assign next_fetch = next_active & !next_count[0];
    end
  endgenerate

  assign read_release = read_fetch & read_second & (read_row == 3'd7);
  assign window_start = read_active & (read_count == WINDOW_COUNT);

  logic read_state_clk;

  mvr_clock_gate read_state_gate (
    .clk         (clk),
    .enable      (start_valid | read_active),
    .test_enable (test_mode),
    .gated_clk   (read_state_clk)
  );

  always_ff @(posedge read_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_bank <= 1'b0;
      read_base <= '0;
      read_second <= 1'b0;
    end else begin
      read_active <= next_active;
      read_count <= next_count;
      read_bank <= next_bank;
      if (start_valid) begin
        read_base <= start_block[5:1];
        read_second <= start_second;
      end
    end
  end

  // Write stream. A row always waits a cycle in the skid buffer, so that the
  // bank choice and the ready come from registers and from the read schedule
  // of the next cycle, never from the port.
  logic       accept;
  logic       hold_valid;
  logic       hold_valid_next;
  logic [2:0] write_row;
  logic [5:0] write_block;
  logic [5:0] write_block_next;
  logic       write_free;
  logic       write_free_next;
  logic       write_issue;
  logic [2:0] accept_row;
  logic [2:0] accept_row_next;
  logic       block_begin;
  logic       block_end;
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;
  logic [6:0] stored;
  logic [6:0] stored_next;
  logic       ready_next;
  logic       started;

  assign accept = cur_valid & cur_ready;
  assign write_issue = hold_valid & write_free;
  assign hold_valid_next = accept | (hold_valid & !write_issue);
  assign block_end = write_issue & (write_row == 3'd7);
  assign write_block_next = block_end ? write_block + 6'd1 : write_block;
  assign write_free_next = !(next_fetch & (next_bank == write_block_next[0]));
  assign block_begin = accept & (accept_row == 3'd0);
  assign accept_row_next = accept ? accept_row + 3'd1 : accept_row;
  assign started = cmd_valid & !cmd_second;

  always_comb begin
    case ({block_begin, read_release})
      2'b00: occupancy_next = occupancy;
      2'b01: occupancy_next = occupancy - 7'd1;
      2'b10: occupancy_next = occupancy + 7'd1;
      2'b11: occupancy_next = occupancy;
    endcase
  end

  always_comb begin
    case ({block_end, started})
      2'b00: stored_next = stored;
      2'b01: stored_next = stored - 7'd1;
      2'b10: stored_next = stored + 7'd1;
      2'b11: stored_next = stored;
    endcase
  end

  // A new block needs a free slot, so the ready waits for the release of the
  // oldest block once all 64 slots hold one. The port's valid only enters the
  // last gates of this decision.
  logic slots_full_next;
  logic row_zero_next;

  assign slots_full_next = ((occupancy == 7'd64) & !(read_release & !block_begin)) | ((occupancy == 7'd63) & block_begin & !read_release);
  assign row_zero_next = accept ? (accept_row == 3'd7) : (accept_row == 3'd0);
  assign ready_next = (!hold_valid_next | write_free_next) & !(row_zero_next & slots_full_next);

  // Write bookkeeping
  logic write_control_clk;

  mvr_clock_gate write_control_gate (
    .clk         (clk),
    .enable      (cur_valid | hold_valid | cmd_valid | read_active | !cur_ready),
    .test_enable (test_mode),
    .gated_clk   (write_control_clk)
  );

  always_ff @(posedge write_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      cur_ready <= 1'b0;
      write_free <= 1'b0;
      write_row <= '0;
      write_block <= '0;
      accept_row <= '0;
      occupancy <= '0;
      stored <= '0;
      cur_available <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      cur_ready <= ready_next;
      write_free <= write_free_next;
      if (write_issue) begin
        write_row <= write_row + 3'd1;
      end
      write_block <= write_block_next;
      accept_row <= accept_row_next;
      occupancy <= occupancy_next;
      stored <= stored_next;
      cur_available <= (stored_next != 7'd0);
    end
  end

  // Skid buffer
  logic [63:0] hold_data;
  logic        hold_clk;

  mvr_clock_gate hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= cur_data;
  end

  // Bank write data
  logic [63:0] write_data;
  logic        write_data_clk;

  mvr_clock_gate write_data_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (test_mode),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= hold_data;
  end

  // Bank control, lane reads first
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_read_data [2];
  logic [1:0]  bank_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : bank_control
    logic       read_here;
    logic       write_here;
    logic       control_clk;
    logic       read_flag;
    logic       write_flag;
    logic [7:0] address;

    assign read_here = read_fetch & (read_bank == 1'(bank));
    assign write_here = write_issue & (write_block[0] == 1'(bank));

    mvr_clock_gate control_gate (
      .clk         (clk),
      .enable      (read_here | write_here | read_flag | write_flag),
      .test_enable (test_mode),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_flag <= 1'b0;
        write_flag <= 1'b0;
        address <= '0;
      end else begin
        read_flag <= read_here;
        write_flag <= write_here;
        address <= read_here ? {read_base, read_row} : {write_block[5:1], write_row};
      end
    end

    assign bank_read[bank] = read_flag;
    assign bank_write[bank] = write_flag;
    assign bank_address[bank] = address;

    // Macro clock runs only in access cycles
    mvr_clock_gate macro_gate (
      .clk         (clk),
      .enable      (read_flag | write_flag),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[bank])
    );
  end

  // Banks
  mvr_sram_sp cur_bank0 (
    .clk        (bank_clk[0]),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  mvr_sram_sp cur_bank1 (
    .clk        (bank_clk[1]),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  // Coarse gate of the read side, open from the first access to the last
  // lane cycle of a pass
  logic read_side_enable;
  logic read_side_clk;
  logic lane_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_side_enable <= 1'b0;
    end else begin
      read_side_enable <= next_active | read_active | lane_active | (|bank_read);
    end
  end

  mvr_clock_gate read_side_gate (
    .clk         (clk),
    .enable      (read_side_enable),
    .test_enable (test_mode),
    .gated_clk   (read_side_clk)
  );

  // Capture registers at the bank outputs
  logic [1:0]  bank_was_read;
  logic [63:0] capture [2];

  always_ff @(posedge read_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_was_read <= '0;
    end else begin
      bank_was_read <= bank_read;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : capture_stage
    logic        capture_clk;
    logic [63:0] captured;

    mvr_clock_gate capture_gate (
      .clk         (read_side_clk),
      .enable      (bank_was_read[bank]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_read_data[bank];
    end

    assign capture[bank] = captured;
  end

  // Lane state, one row behind the captured row
  logic [COUNT_BITS-1:0] lane_count;
  logic                  lane_bank;
  logic                  lane_half;
  logic [2:0]            lane_row;

  always_ff @(posedge read_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_count <= '0;
      lane_bank <= 1'b0;
    end else begin
      lane_active <= window_start | (lane_active & (lane_count != LAST_COUNT));
      if (window_start) begin
        lane_count <= '0;
        lane_bank <= read_bank;
      end else if (lane_active) begin
        lane_count <= lane_count + COUNT_BITS'(1);
      end
    end
  end

  generate
    if (ROW_CYCLES == 1) begin : full_rate_lanes
      assign lane_half = 1'b0;
      assign lane_row = lane_count;
    end else begin : half_rate_lanes
      assign lane_half = lane_count[0];
      assign lane_row = lane_count[3:1];
    end
  endgenerate

  // Row window
  logic        window_shift;
  logic        window_bank;
  logic [63:0] row_current;
  logic [63:0] row_above;
  logic [63:0] row_below;
  logic        window_clk;

  assign window_shift = window_start | (lane_active & (lane_count != LAST_COUNT) & ((ROW_CYCLES == 1) | lane_count[0]));
  assign window_bank = window_start ? read_bank : lane_bank;
  assign row_below = capture[lane_bank];

  mvr_clock_gate window_gate (
    .clk         (read_side_clk),
    .enable      (window_shift),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    row_current <= capture[window_bank];
    row_above <= row_current;
  end

  // Lane operands, one-sided and doubled at the block edge
  logic first_row;
  logic last_row;

  assign first_row = (lane_row == 3'd0);
  assign last_row = (lane_row == 3'd7);
  assign lane_double_y = first_row | last_row;

  for (genvar lane = 0; lane < LANES; lane++) begin : operands
    logic [2:0] position;
    logic [2:0] position_right;
    logic [2:0] position_left;

    assign position = 3'(lane) + (lane_half ? 3'd4 : 3'd0);
    assign position_right = (position == 3'd7) ? 3'd7 : position + 3'd1;
    assign position_left = (position == 3'd0) ? 3'd0 : position - 3'd1;

    assign lane_center[8*lane +: 8] = row_current[8*position +: 8];
    assign lane_right[8*lane +: 8] = row_current[8*position_right +: 8];
    assign lane_left[8*lane +: 8] = row_current[8*position_left +: 8];
    assign lane_double_x[lane] = (position == 3'd0) | (position == 3'd7);
    assign lane_below[8*lane +: 8] = last_row ? row_current[8*position +: 8] : row_below[8*position +: 8];
    assign lane_above[8*lane +: 8] = first_row ? row_current[8*position +: 8] : row_above[8*position +: 8];
  end

  // Schedule checks
  command_outside_pass: assert property (@(posedge clk) disable iff (!rst_n) !(start_valid && read_active && (read_count != LAST_COUNT)));
  block_present_at_start: assert property (@(posedge clk) disable iff (!rst_n) !(started && (stored == 7'd0)));
  slot_held_at_release: assert property (@(posedge clk) disable iff (!rst_n) !(read_release && (occupancy == 7'd0)));

endmodule
