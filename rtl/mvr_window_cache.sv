// Reference window cache. Window rows are stored in eight single-port banks,
// interleaved by row group and column word, so that one access of four banks
// returns the two rows and nine columns that a warped row needs. A pass command
// starts a fixed schedule of one access per row, and a window row waits in a
// one-row skid buffer until a cycle in which that schedule leaves its two banks
// free. Read data is captured straight from the bank outputs and then muxed by
// row group and shifted by the integer part of the horizontal offset.
module mvr_window_cache #(
  parameter int LANES = 8,
  parameter bit LEAN = mvr_config::LEAN_DEFAULT,
  localparam int SLOTS = mvr_config::slots(LEAN),
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,

  input  logic         cmd_valid,
  input  logic         cmd_second,
  input  logic [SLOT_BITS-1:0] cmd_slot,
  input  logic [4:0]   cmd_offset_x,
  input  logic [4:0]   cmd_offset_y,
  output logic         win_available,

  output logic         patch_early,
  output logic         patch_valid,
  output logic         patch_first,
  output logic         patch_last,
  output logic         patch_second,
  output logic [2:0]   patch_fraction_x,
  output logic [2:0]   patch_fraction_y,
  output logic [8*LANES+7:0] patch_top,
  output logic [8*LANES+7:0] patch_bottom
);

  localparam int PASS_CYCLES = 64 / LANES;
  localparam int ROW_CYCLES = 8 / LANES;
  localparam int COUNT_BITS = $clog2(PASS_CYCLES);
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(PASS_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] LAST_FETCH = COUNT_BITS'(PASS_CYCLES - ROW_CYCLES);

  // Slots held, and bank addresses of four row groups a slot
  localparam int HELD_BITS = $clog2(SLOTS + 1);
  localparam logic [HELD_BITS-1:0] ALL_HELD = HELD_BITS'(SLOTS);
  localparam logic [HELD_BITS-1:0] ONE_FREE = HELD_BITS'(SLOTS - 1);
  localparam int ADDRESS_BITS = SLOT_BITS + 2;

  // Pass command decode
  logic [3:0] command_row;
  logic [1:0] command_shift;

  always_comb begin
    case (cmd_offset_y[4:3])
      2'b00: command_row = 4'd3;
      2'b01: command_row = 4'd4;
      2'b10: command_row = 4'd2;
      2'b11: command_row = 4'd2;
    endcase
  end

  always_comb begin
    case (cmd_offset_x[4:3])
      2'b00: command_shift = 2'd1;
      2'b01: command_shift = 2'd2;
      2'b10: command_shift = 2'd0;
      2'b11: command_shift = 2'd0;
    endcase
  end

  // Read state, one access per row from the cycle after the command
  logic                  read_active;
  logic [COUNT_BITS-1:0] read_count;
  logic [3:0]            read_row;
  logic [3:0]            read_row_below;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [1:0]            read_shift;
  logic [2:0]            read_fraction_x;
  logic [2:0]            read_fraction_y;
  logic                  read_second;
  logic                  read_fetch;
  logic                  read_release;

  assign read_row_below = read_row + 4'd1;
  assign read_release = read_fetch & read_second & (read_count == LAST_FETCH);

  // Read state of the next cycle
  logic                  next_active;
  logic [COUNT_BITS-1:0] next_count;
  logic [3:0]            next_row;
  logic [1:0]            next_group_below;
  logic                  next_fetch;

  assign next_active = cmd_valid | (read_active & (read_count != LAST_COUNT));
  assign next_count = cmd_valid ? '0 : read_count + COUNT_BITS'(1);
  assign next_group_below = next_row[1:0] + 2'd1;

  // The row advances after its last cycle, so that the tags of both halves
  // name the same row group
  logic read_row_end;

  always_comb begin
    case ({cmd_valid, read_row_end})
      2'b10: next_row = command_row;
      2'b11: next_row = command_row;
      2'b01: next_row = read_row_below;
      2'b00: next_row = read_row;
    endcase
  end

  generate
    if (ROW_CYCLES == 1) begin : full_rate
      assign read_fetch = read_active;
      assign read_row_end = read_active;
      assign next_fetch = next_active;
    end else begin : half_rate
      assign read_fetch = read_active & !read_count[0];
      assign read_row_end = read_active & read_count[0];
      assign next_fetch = next_active & !next_count[0];
    end
  endgenerate

  logic read_state_clk;

  mvr_clock_gate read_state_gate (
    .clk         (clk),
    .enable      (cmd_valid | read_active),
    .test_enable (test_mode),
    .gated_clk   (read_state_clk)
  );

  always_ff @(posedge read_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_row <= '0;
      read_slot <= '0;
      read_shift <= '0;
      read_fraction_x <= '0;
      read_fraction_y <= '0;
      read_second <= 1'b0;
    end else begin
      read_active <= next_active;
      read_count <= next_count;
      read_row <= next_row;
      if (cmd_valid) begin
        read_slot <= cmd_slot;
        read_shift <= command_shift;
        read_fraction_x <= cmd_offset_x[2:0];
        read_fraction_y <= cmd_offset_y[2:0];
        read_second <= cmd_second;
      end
    end
  end

  // Write stream. A row always waits a cycle in the skid buffer, so that the
  // bank choice and the ready come from registers and from the read schedule
  // of the next cycle, never from the port.
  logic       accept;
  logic       hold_valid;
  logic       hold_valid_next;
  logic [3:0] write_row;
  logic [3:0] write_row_next;
  logic [SLOT_BITS-1:0] write_slot;
  logic       write_free;
  logic       write_free_next;
  logic       write_issue;
  logic [3:0] accept_row;
  logic [3:0] accept_row_next;
  logic       window_begin;
  logic       window_end;
  logic [HELD_BITS-1:0] occupancy;
  logic [HELD_BITS-1:0] occupancy_next;
  logic [HELD_BITS-1:0] stored;
  logic [HELD_BITS-1:0] stored_next;
  logic       ready_next;
  logic       started;

  assign accept = win_valid & win_ready;
  assign write_issue = hold_valid & write_free;
  assign hold_valid_next = accept | (hold_valid & !write_issue);
  assign window_end = write_issue & (write_row == 4'd13);
  assign write_row_next = write_issue ? (window_end ? 4'd0 : write_row + 4'd1) : write_row;
  assign write_free_next = !(next_fetch & ((write_row_next[1:0] == next_row[1:0]) | (write_row_next[1:0] == next_group_below)));
  assign window_begin = accept & (accept_row == 4'd0);
  assign accept_row_next = accept ? ((accept_row == 4'd13) ? 4'd0 : accept_row + 4'd1) : accept_row;
  assign started = cmd_valid & !cmd_second;

  always_comb begin
    case ({window_begin, read_release})
      2'b00: occupancy_next = occupancy;
      2'b01: occupancy_next = occupancy - HELD_BITS'(1);
      2'b10: occupancy_next = occupancy + HELD_BITS'(1);
      2'b11: occupancy_next = occupancy;
    endcase
  end

  always_comb begin
    case ({window_end, started})
      2'b00: stored_next = stored;
      2'b01: stored_next = stored - HELD_BITS'(1);
      2'b10: stored_next = stored + HELD_BITS'(1);
      2'b11: stored_next = stored;
    endcase
  end

  // A new window needs a free slot, so the ready waits for the release of the
  // oldest block once every slot holds a window. The port's valid only enters
  // the last gates of this decision.
  logic slots_full_next;
  logic row_zero_next;

  assign slots_full_next = ((occupancy == ALL_HELD) & !(read_release & !window_begin)) | ((occupancy == ONE_FREE) & window_begin & !read_release);
  assign row_zero_next = accept ? (accept_row == 4'd13) : (accept_row == 4'd0);
  assign ready_next = (!hold_valid_next | write_free_next) & !(row_zero_next & slots_full_next);

  // Write bookkeeping
  logic write_control_clk;

  mvr_clock_gate write_control_gate (
    .clk         (clk),
    .enable      (win_valid | hold_valid | cmd_valid | read_active | !win_ready),
    .test_enable (test_mode),
    .gated_clk   (write_control_clk)
  );

  always_ff @(posedge write_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      win_ready <= 1'b0;
      write_free <= 1'b0;
      write_row <= '0;
      write_slot <= '0;
      accept_row <= '0;
      occupancy <= '0;
      stored <= '0;
      win_available <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      win_ready <= ready_next;
      write_free <= write_free_next;
      write_row <= write_row_next;
      if (window_end) begin
        write_slot <= write_slot + SLOT_BITS'(1);
      end
      accept_row <= accept_row_next;
      occupancy <= occupancy_next;
      stored <= stored_next;
      win_available <= (stored_next != '0);
    end
  end

  // Skid buffer
  logic [127:0] hold_data;
  logic         hold_clk;

  mvr_clock_gate hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= win_data;
  end

  // Bank write data, word 0 to the even banks
  logic [127:0] write_data;
  logic         write_data_clk;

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
  logic [7:0]  bank_read;
  logic [7:0]  bank_write;
  logic [ADDRESS_BITS-1:0] bank_address [8];
  logic [63:0] bank_read_data [8];
  logic [7:0]  bank_clk;

  for (genvar bank = 0; bank < 8; bank++) begin : bank_control
    localparam logic [1:0] GROUP = 2'(bank / 2);

    logic       read_here;
    logic       write_here;
    logic [ADDRESS_BITS-1:0] address_next;
    logic       control_clk;
    logic       read_flag;
    logic       write_flag;
    logic [ADDRESS_BITS-1:0] address;

    assign read_here = read_fetch & ((GROUP == read_row[1:0]) | (GROUP == read_row_below[1:0]));
    assign write_here = write_issue & (GROUP == write_row[1:0]);

    always_comb begin
      case ({read_here, GROUP == read_row[1:0]})
        2'b11: address_next = {read_slot, read_row[3:2]};
        2'b10: address_next = {read_slot, read_row_below[3:2]};
        2'b01: address_next = {write_slot, write_row[3:2]};
        2'b00: address_next = {write_slot, write_row[3:2]};
      endcase
    end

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
        address <= address_next;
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
  ) win_bank0 (
    .clk        (bank_clk[0]),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[63:0]),
    .read_data  (bank_read_data[0])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) win_bank1 (
    .clk        (bank_clk[1]),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[127:64]),
    .read_data  (bank_read_data[1])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) win_bank2 (
    .clk        (bank_clk[2]),
    .read       (bank_read[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data[63:0]),
    .read_data  (bank_read_data[2])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) win_bank3 (
    .clk        (bank_clk[3]),
    .read       (bank_read[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data[127:64]),
    .read_data  (bank_read_data[3])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) win_bank4 (
    .clk        (bank_clk[4]),
    .read       (bank_read[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_data[63:0]),
    .read_data  (bank_read_data[4])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) win_bank5 (
    .clk        (bank_clk[5]),
    .read       (bank_read[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_data[127:64]),
    .read_data  (bank_read_data[5])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) win_bank6 (
    .clk        (bank_clk[6]),
    .read       (bank_read[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_data[63:0]),
    .read_data  (bank_read_data[6])
  );

  mvr_sram_sp #(
    .LEAN (LEAN)
  ) win_bank7 (
    .clk        (bank_clk[7]),
    .read       (bank_read[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_data[127:64]),
    .read_data  (bank_read_data[7])
  );

  // Coarse gate of the read side, open from the first access to the last
  // patch of a pass
  logic read_side_enable;
  logic read_side_clk;
  logic bank_valid;
  logic dout_valid;
  logic capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_side_enable <= 1'b0;
    end else begin
      read_side_enable <= next_active | read_active | bank_valid | dout_valid | capture_valid;
    end
  end

  mvr_clock_gate read_side_gate (
    .clk         (clk),
    .enable      (read_side_enable),
    .test_enable (test_mode),
    .gated_clk   (read_side_clk)
  );

  // Bank stage tags
  logic       bank_fetch;
  logic       bank_half;
  logic       bank_first;
  logic       bank_last;
  logic       bank_second;
  logic [1:0] bank_group;
  logic [1:0] bank_shift;
  logic [2:0] bank_fraction_x;
  logic [2:0] bank_fraction_y;

  always_ff @(posedge read_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_fetch <= 1'b0;
      bank_half <= 1'b0;
      bank_first <= 1'b0;
      bank_last <= 1'b0;
      bank_second <= 1'b0;
      bank_group <= '0;
      bank_shift <= '0;
      bank_fraction_x <= '0;
      bank_fraction_y <= '0;
    end else begin
      bank_valid <= read_active;
      bank_fetch <= read_fetch;
      bank_half <= (ROW_CYCLES == 2) & read_count[0];
      bank_first <= read_active & (read_count == '0);
      bank_last <= read_active & (read_count == LAST_COUNT);
      bank_second <= read_second;
      bank_group <= read_row[1:0];
      bank_shift <= read_shift;
      bank_fraction_x <= read_fraction_x;
      bank_fraction_y <= read_fraction_y;
    end
  end

  // Read data stage tags
  logic       dout_fetch;
  logic       dout_half;
  logic       dout_first;
  logic       dout_last;
  logic       dout_second;
  logic [1:0] dout_group;
  logic [1:0] dout_shift;
  logic [2:0] dout_fraction_x;
  logic [2:0] dout_fraction_y;

  always_ff @(posedge read_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_fetch <= 1'b0;
      dout_half <= 1'b0;
      dout_first <= 1'b0;
      dout_last <= 1'b0;
      dout_second <= 1'b0;
      dout_group <= '0;
      dout_shift <= '0;
      dout_fraction_x <= '0;
      dout_fraction_y <= '0;
    end else begin
      dout_valid <= bank_valid;
      dout_fetch <= bank_valid & bank_fetch;
      dout_half <= bank_half;
      dout_first <= bank_first;
      dout_last <= bank_last;
      dout_second <= bank_second;
      dout_group <= bank_group;
      dout_shift <= bank_shift;
      dout_fraction_x <= bank_fraction_x;
      dout_fraction_y <= bank_fraction_y;
    end
  end

  // Capture registers at the bank outputs
  logic [63:0] capture [8];
  logic [1:0]  dout_group_bottom;

  assign dout_group_bottom = dout_group + 2'd1;

  for (genvar bank = 0; bank < 8; bank++) begin : capture_stage
    localparam logic [1:0] GROUP = 2'(bank / 2);

    logic        load;
    logic        capture_clk;
    logic [63:0] captured;

    assign load = dout_fetch & ((GROUP == dout_group) | (GROUP == dout_group_bottom));

    mvr_clock_gate capture_gate (
      .clk         (read_side_clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_read_data[bank];
    end

    assign capture[bank] = captured;
  end

  // Capture stage tags
  logic       capture_half;
  logic       capture_first;
  logic       capture_last;
  logic       capture_second;
  logic [1:0] capture_group;
  logic [1:0] capture_shift;
  logic [2:0] capture_fraction_x;
  logic [2:0] capture_fraction_y;

  always_ff @(posedge read_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_half <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_second <= 1'b0;
      capture_group <= '0;
      capture_shift <= '0;
      capture_fraction_x <= '0;
      capture_fraction_y <= '0;
    end else begin
      capture_valid <= dout_valid;
      capture_half <= dout_half;
      capture_first <= dout_first;
      capture_last <= dout_last;
      capture_second <= dout_second;
      capture_group <= dout_group;
      capture_shift <= dout_shift;
      capture_fraction_x <= dout_fraction_x;
      capture_fraction_y <= dout_fraction_y;
    end
  end

  // Row-group mux, columns 3 to 13 only
  logic [87:0] row_top;
  logic [87:0] row_bottom;

  always_comb begin
    case (capture_group)
      2'd0: begin
        row_top = {capture[1][47:0], capture[0][63:24]};
        row_bottom = {capture[3][47:0], capture[2][63:24]};
      end
      2'd1: begin
        row_top = {capture[3][47:0], capture[2][63:24]};
        row_bottom = {capture[5][47:0], capture[4][63:24]};
      end
      2'd2: begin
        row_top = {capture[5][47:0], capture[4][63:24]};
        row_bottom = {capture[7][47:0], capture[6][63:24]};
      end
      2'd3: begin
        row_top = {capture[7][47:0], capture[6][63:24]};
        row_bottom = {capture[1][47:0], capture[0][63:24]};
      end
    endcase
  end

  // Pixel shift to columns ix + 4 * half to ix + 4 * half + LANES, with
  // ix = 3 + shift, so that the patch holds exactly what the lanes take
  localparam int PATCH_BITS = 8 * LANES + 8;

  logic [2:0]            patch_offset;
  logic [PATCH_BITS-1:0] shifted_top;
  logic [PATCH_BITS-1:0] shifted_bottom;

  assign patch_offset = {1'b0, capture_shift} + (capture_half ? 3'd4 : 3'd0);
  assign shifted_top = PATCH_BITS'(row_top >> (8 * patch_offset));
  assign shifted_bottom = PATCH_BITS'(row_bottom >> (8 * patch_offset));

  // Patch registers
  logic patch_clk;

  mvr_clock_gate patch_gate (
    .clk         (read_side_clk),
    .enable      (capture_valid),
    .test_enable (test_mode),
    .gated_clk   (patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    patch_top <= shifted_top;
    patch_bottom <= shifted_bottom;
  end

  always_ff @(posedge read_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
      patch_first <= 1'b0;
      patch_last <= 1'b0;
      patch_second <= 1'b0;
      patch_fraction_x <= '0;
      patch_fraction_y <= '0;
    end else begin
      patch_valid <= capture_valid;
      patch_first <= capture_valid & capture_first;
      patch_last <= capture_valid & capture_last;
      patch_second <= capture_second;
      patch_fraction_x <= capture_fraction_x;
      patch_fraction_y <= capture_fraction_y;
    end
  end

  assign patch_early = capture_valid;

  // Schedule checks
  command_outside_pass: assert property (@(posedge clk) disable iff (!rst_n) !(cmd_valid && read_active && (read_count != LAST_COUNT)));
  window_present_at_start: assert property (@(posedge clk) disable iff (!rst_n) !(started && (stored == '0)));
  slot_held_at_release: assert property (@(posedge clk) disable iff (!rst_n) !(read_release && (occupancy == '0)));

`ifndef SYNTHESIS
  // SRAM access check. A bank read is needed only if the capture register
  // takes its data in the next cycle and the row-group mux passes that bank
  // to the patch of a live row in the cycle after. A bank write is needed only
  // if it stores the oldest accepted row not yet written, in both banks of
  // its row group and at its address. Reads whose patch row a core reset
  // cleared are counted as cut. The totals are checked and printed once the
  // banks have been idle and no row has been accepted for TALLY_QUIET cycles,
  // since a row in the skid buffer is counted before its write.
  localparam int TALLY_QUIET = 256;

  function automatic int count_ones(input logic [7:0] bits);
    count_ones = 0;
    for (int i = 0; i < 8; i++)
      count_ones += int'(bits[i]);
  endfunction

  // What the macros see
  logic [7:0] macro_enabled;
  logic [7:0] macro_write;
  logic [ADDRESS_BITS-1:0] macro_address [8];
  logic [7:0] macro_read;

  assign macro_enabled = {win_bank7.macro_enable, win_bank6.macro_enable, win_bank5.macro_enable, win_bank4.macro_enable,
                          win_bank3.macro_enable, win_bank2.macro_enable, win_bank1.macro_enable, win_bank0.macro_enable};
  assign macro_write = {win_bank7.write, win_bank6.write, win_bank5.write, win_bank4.write,
                        win_bank3.write, win_bank2.write, win_bank1.write, win_bank0.write};
  assign macro_address = '{win_bank0.address, win_bank1.address, win_bank2.address, win_bank3.address,
                           win_bank4.address, win_bank5.address, win_bank6.address, win_bank7.address};
  assign macro_read = macro_enabled & ~macro_write;

  // Consumer of each read
  logic [7:0] capture_load;
  logic [7:0] patch_use;
  logic [1:0] capture_group_bottom;

  assign capture_group_bottom = capture_group + 2'd1;

  for (genvar bank = 0; bank < 8; bank++) begin : access_use
    localparam logic [1:0] GROUP = 2'(bank / 2);

    assign capture_load[bank] = capture_stage[bank].load;
    assign patch_use[bank] = capture_valid & ((ROW_CYCLES == 1) | !capture_half)
                           & ((GROUP == capture_group) | (GROUP == capture_group_bottom));
  end

  // History, sampled without reset
  logic [7:0] read_before = '0;
  logic [7:0] read_before_2 = '0;
  logic       rst_n_before = 1'b0;

  always_ff @(posedge clk) begin
    read_before <= macro_read;
    read_before_2 <= read_before;
    rst_n_before <= rst_n;
  end

  window_read_captured: assert property (@(posedge clk) disable iff (!rst_n)
      (read_before & ~capture_load) == '0)
    else $error("mvr_window_cache: banks %b read but not captured", read_before & ~capture_load);

  window_read_used: assert property (@(posedge clk) disable iff (!rst_n)
      rst_n_before |-> (read_before_2 == patch_use))
    else $error("mvr_window_cache: banks %b read, banks %b taken into the patch", read_before_2, patch_use);

  // Accepted rows in port order since the last reset
  int rows_accepted = 0;
  int rows_written = 0;
  int rows_dropped = 0;
  int accepted_total = 0;
  int written_row;
  int written_window;
  logic [7:0] written_mask;
  logic [ADDRESS_BITS-1:0] written_address;

  assign written_row = rows_written % 14;
  assign written_window = rows_written / 14;
  assign written_mask = 8'b11 << (2 * (written_row % 4));
  assign written_address = {SLOT_BITS'(written_window % SLOTS), 2'(written_row / 4)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_dropped <= rows_dropped + rows_accepted - rows_written;
      rows_accepted <= 0;
      rows_written <= 0;
    end else begin
      rows_accepted <= rows_accepted + int'(win_valid & win_ready);
      rows_written <= rows_written + int'(macro_write != '0);
      accepted_total <= accepted_total + int'(win_valid & win_ready);
    end
  end

  window_write_needed: assert property (@(posedge clk) disable iff (!rst_n)
      (macro_write != '0) |-> (rows_accepted > rows_written) && (macro_write == written_mask)
                              && (macro_address[2 * (written_row % 4)] == written_address)
                              && (macro_address[2 * (written_row % 4) + 1] == written_address))
    else $error("mvr_window_cache: write to banks %b with %0d of %0d accepted rows written, row %0d expects banks %b at %0d",
                macro_write, rows_written, rows_accepted, written_row, written_mask, written_address);

  // Totals over the run
  int enabled_reads = 0;
  int enabled_writes = 0;
  int needed_reads = 0;
  int cut_reads = 0;
  int quiet_cycles = 0;
  int reported = -1;

  always_ff @(posedge clk) begin
    enabled_reads <= enabled_reads + count_ones(macro_read);
    enabled_writes <= enabled_writes + count_ones(macro_enabled & macro_write);
    needed_reads <= needed_reads + count_ones(patch_use);
    cut_reads <= cut_reads + ((rst_n & rst_n_before) ? 0 : count_ones(read_before_2));
    quiet_cycles <= (!rst_n || (macro_enabled != '0) || accept) ? 0 : quiet_cycles + 1;
    if (quiet_cycles == TALLY_QUIET && enabled_reads + enabled_writes != reported) begin
      reported <= enabled_reads + enabled_writes;
      window_access_tally: assert (enabled_reads == needed_reads + cut_reads
                                   && enabled_writes == 2 * (accepted_total - rows_dropped))
        $display("SRAM ACCESS window: enabled %0d needed %0d (reads %0d, writes %0d), reads cut by a reset %0d",
                 enabled_reads + enabled_writes, needed_reads + 2 * (accepted_total - rows_dropped),
                 needed_reads, 2 * (accepted_total - rows_dropped), cut_reads);
      else $error("mvr_window_cache: %0d reads and %0d writes enabled, %0d reads used, %0d cut, %0d rows stored",
                  enabled_reads, enabled_writes, needed_reads, cut_reads, accepted_total - rows_dropped);
    end
  end
`endif

endmodule
