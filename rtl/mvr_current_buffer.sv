// Current-block buffer. Blocks alternate between two single-port banks, and a
// row waits in a one-row skid buffer until the read schedule leaves its bank
// free. A pass reads the eight rows of its block in order, one row ahead of the
// lanes, into a window of three rows, so that each lane gets its pixel, its
// horizontal neighbours and the pixels above and below for the gradients.
module mvr_current_buffer #(
  parameter int LANES = 8,
  parameter bit LEAN = mvr_config::LEAN_DEFAULT,
  localparam int SLOTS = mvr_config::slots(LEAN),
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               cur_valid,
  output logic               cur_ready,
  input  logic [63:0]        cur_data,

  input  logic               cmd_valid,
  input  logic               cmd_second,
  input  logic [SLOT_BITS-1:0] cmd_block,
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

  // Blocks held, alternating between the banks, eight rows a block
  localparam int HELD_BITS = $clog2(SLOTS + 1);
  localparam logic [HELD_BITS-1:0] ALL_HELD = HELD_BITS'(SLOTS);
  localparam logic [HELD_BITS-1:0] ONE_FREE = HELD_BITS'(SLOTS - 1);
  localparam int ADDRESS_BITS = SLOT_BITS + 2;

  // Pass start, delayed so that every row reaches the window exactly one row
  // ahead of the lanes
  localparam int START_DELAY = 3 - ROW_CYCLES;

  logic [START_DELAY-1:0] delay_valid;
  logic [START_DELAY-1:0] delay_second;
  logic [SLOT_BITS-1:0]   delay_block [START_DELAY];
  logic                   delay_clk;
  logic                   start_valid;
  logic                   start_second;
  logic [SLOT_BITS-1:0]   start_block;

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
  logic [SLOT_BITS-2:0]  read_base;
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
        read_base <= start_block[SLOT_BITS-1:1];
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
  logic [SLOT_BITS-1:0] write_block;
  logic [SLOT_BITS-1:0] write_block_next;
  logic       write_free;
  logic       write_free_next;
  logic       write_issue;
  logic [2:0] accept_row;
  logic [2:0] accept_row_next;
  logic       block_begin;
  logic       block_end;
  logic [HELD_BITS-1:0] occupancy;
  logic [HELD_BITS-1:0] occupancy_next;
  logic [HELD_BITS-1:0] stored;
  logic [HELD_BITS-1:0] stored_next;
  logic       ready_next;
  logic       started;

  assign accept = cur_valid & cur_ready;
  assign write_issue = hold_valid & write_free;
  assign hold_valid_next = accept | (hold_valid & !write_issue);
  assign block_end = write_issue & (write_row == 3'd7);
  assign write_block_next = block_end ? write_block + SLOT_BITS'(1) : write_block;
  assign write_free_next = !(next_fetch & (next_bank == write_block_next[0]));
  assign block_begin = accept & (accept_row == 3'd0);
  assign accept_row_next = accept ? accept_row + 3'd1 : accept_row;
  assign started = cmd_valid & !cmd_second;

  always_comb begin
    case ({block_begin, read_release})
      2'b00: occupancy_next = occupancy;
      2'b01: occupancy_next = occupancy - HELD_BITS'(1);
      2'b10: occupancy_next = occupancy + HELD_BITS'(1);
      2'b11: occupancy_next = occupancy;
    endcase
  end

  always_comb begin
    case ({block_end, started})
      2'b00: stored_next = stored;
      2'b01: stored_next = stored - HELD_BITS'(1);
      2'b10: stored_next = stored + HELD_BITS'(1);
      2'b11: stored_next = stored;
    endcase
  end

  // A new block needs a free slot, so the ready waits for the release of the
  // oldest block once every slot holds one. The port's valid only enters the
  // last gates of this decision.
  logic slots_full_next;
  logic row_zero_next;

  assign slots_full_next = ((occupancy == ALL_HELD) & !(read_release & !block_begin)) | ((occupancy == ONE_FREE) & block_begin & !read_release);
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
      cur_available <= (stored_next != '0);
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
  logic [ADDRESS_BITS-1:0] bank_address [2];
  logic [63:0] bank_read_data [2];
  logic [1:0]  bank_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : bank_control
    logic       read_here;
    logic       write_here;
    logic       control_clk;
    logic       read_flag;
    logic       write_flag;
    logic [ADDRESS_BITS-1:0] address;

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
        address <= read_here ? {read_base, read_row} : {write_block[SLOT_BITS-1:1], write_row};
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
  mvr_sram_sp #(
    .LEAN (LEAN)
  ) cur_bank0 (
    .clk        (bank_clk[0]),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) cur_bank1 (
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
  block_present_at_start: assert property (@(posedge clk) disable iff (!rst_n) !(started && (stored == '0)));
  slot_held_at_release: assert property (@(posedge clk) disable iff (!rst_n) !(read_release && (occupancy == '0)));

`ifndef SYNTHESIS
  // SRAM access check. A bank read is needed only if the capture register
  // takes its data in the next cycle and the row window shifts that row in
  // within two more cycles, before the capture register loads again. A bank
  // write is needed only if it stores the oldest accepted row not yet
  // written, in its block's bank and at its address. Reads whose row a core
  // reset cleared are counted as cut. The totals are checked and printed once
  // the banks have been idle and no row has been accepted for TALLY_QUIET
  // cycles, since a row in the skid buffer is counted before its write.
  localparam int TALLY_QUIET = 256;

  // What the macros see
  logic [1:0] macro_enabled;
  logic [1:0] macro_write;
  logic [ADDRESS_BITS-1:0] macro_address [2];
  logic [1:0] macro_read;

  assign macro_enabled = {cur_bank1.macro_enable, cur_bank0.macro_enable};
  assign macro_write = {cur_bank1.write, cur_bank0.write};
  assign macro_address = '{cur_bank0.address, cur_bank1.address};
  assign macro_read = macro_enabled & ~macro_write;

  // Consumer of each read
  logic [1:0] capture_load;
  logic [1:0] row_shift;

  assign capture_load = bank_was_read;
  assign row_shift = {window_shift & window_bank, window_shift & !window_bank};

  // History, sampled without reset. capture_age counts the cycles since a
  // capture that the row window has not taken yet.
  logic [1:0] read_before = '0;
  logic [1:0] capture_age [2] = '{2'd0, 2'd0};
  int         cut_reads = 0;

  always_ff @(posedge clk) begin
    read_before <= macro_read;
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n)
        capture_age[bank] <= 2'd0;
      else if (capture_load[bank])
        capture_age[bank] <= 2'd1;
      else if (row_shift[bank])
        capture_age[bank] <= 2'd0;
      else if (capture_age[bank] != 2'd0)
        capture_age[bank] <= capture_age[bank] + 2'd1;
    end
    cut_reads <= cut_reads + (rst_n ? 0 : int'(read_before[0]) + int'(read_before[1])
                                         + int'(capture_age[0] != 2'd0) + int'(capture_age[1] != 2'd0));
  end

  current_read_captured: assert property (@(posedge clk) disable iff (!rst_n)
      (read_before & ~capture_load) == '0)
    else $error("mvr_current_buffer: banks %b read but not captured", read_before & ~capture_load);

  for (genvar bank = 0; bank < 2; bank++) begin : access_use
    current_capture_used: assert property (@(posedge clk) disable iff (!rst_n)
        ((capture_age[bank] != 2'd0) && !row_shift[bank]) |-> !capture_load[bank] && (capture_age[bank] != 2'd2))
      else $error("mvr_current_buffer: row captured from bank %0d %0d cycles ago never entered the row window", bank, capture_age[bank]);

    current_shift_captured: assert property (@(posedge clk) disable iff (!rst_n)
        row_shift[bank] |-> (capture_age[bank] != 2'd0))
      else $error("mvr_current_buffer: row window took bank %0d without a new capture", bank);
  end

  // Accepted rows in port order since the last reset
  int rows_accepted = 0;
  int rows_written = 0;
  int rows_dropped = 0;
  int accepted_total = 0;
  int written_block;
  logic [1:0] written_mask;
  logic [ADDRESS_BITS-1:0] written_address;

  assign written_block = rows_written / 8;
  assign written_mask = 2'b01 << (written_block % 2);
  assign written_address = {(SLOT_BITS-1)'((written_block / 2) % (SLOTS / 2)), 3'(rows_written % 8)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_dropped <= rows_dropped + rows_accepted - rows_written;
      rows_accepted <= 0;
      rows_written <= 0;
    end else begin
      rows_accepted <= rows_accepted + int'(cur_valid & cur_ready);
      rows_written <= rows_written + int'(macro_write != '0);
      accepted_total <= accepted_total + int'(cur_valid & cur_ready);
    end
  end

  current_write_needed: assert property (@(posedge clk) disable iff (!rst_n)
      (macro_write != '0) |-> (rows_accepted > rows_written) && (macro_write == written_mask)
                              && (macro_address[written_block % 2] == written_address))
    else $error("mvr_current_buffer: write to banks %b with %0d of %0d accepted rows written, expected banks %b at %0d",
                macro_write, rows_written, rows_accepted, written_mask, written_address);

  // Totals over the run
  int enabled_reads = 0;
  int enabled_writes = 0;
  int needed_reads = 0;
  int quiet_cycles = 0;
  int reported = -1;

  always_ff @(posedge clk) begin
    enabled_reads <= enabled_reads + int'(macro_read[0]) + int'(macro_read[1]);
    enabled_writes <= enabled_writes + int'(macro_enabled[0] & macro_write[0]) + int'(macro_enabled[1] & macro_write[1]);
    needed_reads <= needed_reads + int'(row_shift[0]) + int'(row_shift[1]);
    quiet_cycles <= (!rst_n || (macro_enabled != '0) || accept) ? 0 : quiet_cycles + 1;
    if (quiet_cycles == TALLY_QUIET && enabled_reads + enabled_writes != reported) begin
      reported <= enabled_reads + enabled_writes;
      current_access_tally: assert (enabled_reads == needed_reads + cut_reads
                                    && enabled_writes == accepted_total - rows_dropped)
        $display("SRAM ACCESS current: enabled %0d needed %0d (reads %0d, writes %0d), reads cut by a reset %0d",
                 enabled_reads + enabled_writes, needed_reads + accepted_total - rows_dropped,
                 needed_reads, accepted_total - rows_dropped, cut_reads);
      else $error("mvr_current_buffer: %0d reads and %0d writes enabled, %0d reads used, %0d cut, %0d rows stored",
                  enabled_reads, enabled_writes, needed_reads, cut_reads, accepted_total - rows_dropped);
    end
  end
`endif

endmodule
