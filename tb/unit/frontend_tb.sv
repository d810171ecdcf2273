// Front-end unit testbench: caches, interpolator and lanes against the reference model's products
module frontend_tb;

  parameter int LANES = 8;

  localparam int PASS_CYCLES = 64 / LANES;
  localparam int ROW_CYCLES = 8 / LANES;
  localparam int LATENCY = 9;
  localparam int MAX_ITEMS = 2048;
  localparam int WINDOW_RELEASE = 1 + PASS_CYCLES - ROW_CYCLES;
  localparam int BLOCK_RELEASE = 4 + 6 * ROW_CYCLES;

  // Window and block slots of the configuration that MVR_LEAN selects
`ifdef MVR_LEAN
  localparam int SLOTS = 16;
`else
  localparam int SLOTS = 64;
`endif
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stimulus and expected products
  logic [127:0] window_rows [MAX_ITEMS * 14];
  logic [63:0]  block_rows [MAX_ITEMS * 8];
  logic [9:0]   offsets [MAX_ITEMS];
  logic [90:0]  expected [MAX_ITEMS * 128];

  // Device under test
  logic               win_valid;
  logic               win_ready;
  logic [127:0]       win_data;
  logic               cur_valid;
  logic               cur_ready;
  logic [63:0]        cur_data;
  logic               cmd_valid;
  logic               cmd_second;
  logic [SLOT_BITS-1:0] cmd_slot;
  logic [SLOT_BITS-1:0] cmd_block;
  logic [4:0]         cmd_offset_x;
  logic [4:0]         cmd_offset_y;
  logic               win_available;
  logic               cur_available;
  logic               patch_early;
  logic               patch_valid;
  logic               patch_first;
  logic               patch_last;
  logic               patch_second;
  logic [2:0]         patch_fraction_x;
  logic [2:0]         patch_fraction_y;
  logic [8*LANES+7:0] patch_top;
  logic [8*LANES+7:0] patch_bottom;
  logic [8*LANES-1:0] lane_center;
  logic [8*LANES-1:0] lane_right;
  logic [8*LANES-1:0] lane_left;
  logic [LANES-1:0]   lane_double_x;
  logic [8*LANES-1:0] lane_below;
  logic [8*LANES-1:0] lane_above;
  logic               lane_double_y;
  logic               lane_clk;
  logic               warp_valid;
  logic [8*LANES-1:0] warp_pixels;
  logic               product_enable;
  logic               prod_valid;
  logic               prod_first;
  logic               prod_last;
  logic               prod_second;
  logic [18*LANES-1:0] prod_xx;
  logic [19*LANES-1:0] prod_xy;
  logic [18*LANES-1:0] prod_yy;
  logic [18*LANES-1:0] prod_xt;
  logic [18*LANES-1:0] prod_yt;

  mvr_window_cache #(.LANES(LANES)) window_cache (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .win_valid(win_valid), .win_ready(win_ready), .win_data(win_data),
    .cmd_valid(cmd_valid), .cmd_second(cmd_second), .cmd_slot(cmd_slot),
    .cmd_offset_x(cmd_offset_x), .cmd_offset_y(cmd_offset_y), .win_available(win_available),
    .patch_early(patch_early), .patch_valid(patch_valid),
    .patch_first(patch_first), .patch_last(patch_last), .patch_second(patch_second),
    .patch_fraction_x(patch_fraction_x), .patch_fraction_y(patch_fraction_y),
    .patch_top(patch_top), .patch_bottom(patch_bottom)
  );

  mvr_current_buffer #(.LANES(LANES)) current_buffer (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .cur_valid(cur_valid), .cur_ready(cur_ready), .cur_data(cur_data),
    .cmd_valid(cmd_valid), .cmd_second(cmd_second), .cmd_block(cmd_block), .cur_available(cur_available),
    .lane_center(lane_center), .lane_right(lane_right), .lane_left(lane_left), .lane_double_x(lane_double_x),
    .lane_below(lane_below), .lane_above(lane_above), .lane_double_y(lane_double_y)
  );

  mvr_interpolator #(.LANES(LANES)) interpolator (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .patch_early(patch_early), .patch_valid(patch_valid),
    .patch_first(patch_first), .patch_last(patch_last), .patch_second(patch_second),
    .patch_fraction_x(patch_fraction_x), .patch_fraction_y(patch_fraction_y),
    .patch_top(patch_top), .patch_bottom(patch_bottom),
    .lane_clk(lane_clk), .warp_valid(warp_valid), .warp_pixels(warp_pixels), .product_enable(product_enable),
    .prod_valid(prod_valid), .prod_first(prod_first), .prod_last(prod_last), .prod_second(prod_second)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mvr_lane lane_core (
      .clk(lane_clk), .test_mode(1'b0), .warp_valid(warp_valid), .product_enable(product_enable),
      .warped(warp_pixels[8*lane +: 8]), .center(lane_center[8*lane +: 8]),
      .right(lane_right[8*lane +: 8]), .left(lane_left[8*lane +: 8]), .double_x(lane_double_x[lane]),
      .below(lane_below[8*lane +: 8]), .above(lane_above[8*lane +: 8]), .double_y(lane_double_y),
      .product_xx(prod_xx[18*lane +: 18]), .product_xy(prod_xy[19*lane +: 19]),
      .product_yy(prod_yy[18*lane +: 18]), .product_xt(prod_xt[18*lane +: 18]),
      .product_yt(prod_yt[18*lane +: 18])
    );
  end

  // Run state
  int unsigned seed;
  int          items_total;
  int          run_base;
  int          run_items;
  int          window_rate;
  int          block_rate;
  int          start_rate;
  longint      second_cycles [$];
  int          errors;
  int          passes_checked;
  int          window_fill_peak;
  int          block_fill_peak;
  int          window_stall_cycles;

  // Cycle number of the current clock edge, free of ordering between processes
  function automatic longint edge_cycle();
    return ($time + 5) / 10;
  endfunction

  // Second passes whose last read was issued by the given cycle
  function automatic int released_by(longint cycle, int delay);
    int count = 0;
    foreach (second_cycles[index]) begin
      if (second_cycles[index] + delay <= cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // Window producer
  int window_sent;
  int windows_released;

  always @(posedge clk) begin
    windows_released = released_by(edge_cycle() - 2, WINDOW_RELEASE);
    if (!rst_n) begin
      window_sent = 0;
      win_valid <= 1'b0;
    end else begin
      if (win_valid && win_ready) begin
        if (window_sent % 14 == 0) begin
          if (window_sent / 14 >= windows_released + SLOTS) begin
            $error("window %0d accepted with all %0d slots in use", window_sent / 14, SLOTS);
            errors++;
          end
          if (window_sent / 14 - windows_released + 1 > window_fill_peak) begin
            window_fill_peak = window_sent / 14 - windows_released + 1;
          end
        end
        window_sent = window_sent + 1;
      end
      if (win_valid && !win_ready) begin
        window_stall_cycles++;
      end
      if (!(win_valid && !win_ready)) begin
        if (window_sent < run_items * 14 && $urandom_range(99) < window_rate) begin
          win_valid <= 1'b1;
          win_data <= window_rows[run_base * 14 + window_sent];
        end else begin
          win_valid <= 1'b0;
          win_data <= {4{$urandom}};
        end
      end
    end
  end

  // Current-block producer
  int block_sent;
  int blocks_released;

  always @(posedge clk) begin
    blocks_released = released_by(edge_cycle() - 2, BLOCK_RELEASE);
    if (!rst_n) begin
      block_sent = 0;
      cur_valid <= 1'b0;
    end else begin
      if (cur_valid && cur_ready) begin
        if (block_sent % 8 == 0) begin
          if (block_sent / 8 >= blocks_released + SLOTS) begin
            $error("block %0d accepted with all %0d slots in use", block_sent / 8, SLOTS);
            errors++;
          end
          if (block_sent / 8 - blocks_released + 1 > block_fill_peak) begin
            block_fill_peak = block_sent / 8 - blocks_released + 1;
          end
        end
        block_sent = block_sent + 1;
      end
      if (!(cur_valid && !cur_ready)) begin
        if (block_sent < run_items * 8 && $urandom_range(99) < block_rate) begin
          cur_valid <= 1'b1;
          cur_data <= block_rows[run_base * 8 + block_sent];
        end else begin
          cur_valid <= 1'b0;
          cur_data <= {2{$urandom}};
        end
      end
    end
  end

  // Pass commands on the frame schedule
  typedef struct {
    longint cycle;
    int     item;
    bit     second;
  } pass_t;

  pass_t  issued [$];
  pass_t  second_due [$];
  int     started;
  int     pause;
  longint first_start;
  longint last_start;

  always @(posedge clk) begin
    pass_t  pass;
    longint now;
    now = edge_cycle();
    if (!rst_n) begin
      issued.delete();
      second_due.delete();
      second_cycles.delete();
      started = 0;
      pause = 0;
      cmd_valid <= 1'b0;
      cmd_second <= 1'b0;
      cmd_slot <= '0;
      cmd_block <= '0;
      cmd_offset_x <= '0;
      cmd_offset_y <= '0;
    end else begin
      cmd_valid <= 1'b0;
      if (now % 32 == 0 && pause > 0) begin
        pause = pause - 1;
      end
      if (second_due.size() > 0 && second_due[0].cycle == now) begin
        pass = second_due.pop_front();
        cmd_valid <= 1'b1;
        cmd_second <= 1'b1;
        cmd_slot <= SLOT_BITS'(pass.item);
        cmd_block <= SLOT_BITS'(pass.item);
        cmd_offset_x <= offsets[run_base + pass.item][9:5];
        cmd_offset_y <= offsets[run_base + pass.item][4:0];
        issued.push_back(pass);
        second_cycles.push_back(pass.cycle);
      end else if (now % 32 == 0 && started < run_items && win_available && cur_available && pause == 0) begin
        if ($urandom_range(99) < start_rate) begin
          if (started == 0) begin
            first_start = now;
          end
          last_start = now;
          pass.cycle = now;
          pass.item = started;
          pass.second = 1'b0;
          cmd_valid <= 1'b1;
          cmd_second <= 1'b0;
          cmd_slot <= SLOT_BITS'(started);
          cmd_block <= SLOT_BITS'(started);
          cmd_offset_x <= '0;
          cmd_offset_y <= '0;
          issued.push_back(pass);
          pass.cycle = now + PASS_CYCLES + 32;
          pass.second = 1'b1;
          second_due.push_back(pass);
          started = started + 1;
        end else if (start_rate < 100 && $urandom_range(99) < 3) begin
          pause = $urandom_range(150);
        end
      end
    end
  end

  // Product checker
  always @(posedge clk) begin
    longint    cycle;
    int        offset;
    int        row;
    int        half;
    int        column;
    int        item;
    bit        expect_valid;
    bit        second;
    logic [90:0] word;
    if (!rst_n) begin
      if (win_ready || cur_ready) begin
        $error("ready high in reset");
        errors++;
      end
    end else begin
      cycle = edge_cycle() - 1;
      expect_valid = 1'b0;
      offset = 0;
      if (issued.size() > 0 && issued[0].cycle + LATENCY <= cycle) begin
        expect_valid = 1'b1;
        offset = int'(cycle - issued[0].cycle - LATENCY);
      end
      if (prod_valid !== expect_valid) begin
        $error("prod_valid %b, expected %b at cycle %0d", prod_valid, expect_valid, cycle);
        errors++;
      end
      if (expect_valid) begin
        item = issued[0].item;
        second = issued[0].second;
        if (prod_first !== (offset == 0) || prod_last !== (offset == PASS_CYCLES - 1) || prod_second !== second) begin
          $error("pass tags first %b last %b second %b wrong at offset %0d of item %0d", prod_first, prod_last, prod_second, offset, item);
          errors++;
        end
        row = offset / ROW_CYCLES;
        half = offset % ROW_CYCLES;
        for (int lane = 0; lane < LANES; lane++) begin
          column = lane + 4 * half;
          word = expected[((run_base + item) * 2 + int'(second)) * 64 + row * 8 + column];
          if (prod_xx[18*lane +: 18] !== word[90:73] || prod_xy[19*lane +: 19] !== word[72:54]
              || prod_yy[18*lane +: 18] !== word[53:36] || prod_xt[18*lane +: 18] !== word[35:18]
              || prod_yt[18*lane +: 18] !== word[17:0]) begin
            if (errors < 20) begin
              $error("item %0d pass %0d pixel (%0d, %0d): got %h %h %h %h %h, expected %h %h %h %h %h",
                     item, int'(second) + 1, column, row,
                     prod_xx[18*lane +: 18], prod_xy[19*lane +: 19], prod_yy[18*lane +: 18],
                     prod_xt[18*lane +: 18], prod_yt[18*lane +: 18],
                     word[90:73], word[72:54], word[53:36], word[35:18], word[17:0]);
            end
            errors++;
          end
        end
        if (offset == PASS_CYCLES - 1) begin
          void'(issued.pop_front());
          passes_checked++;
        end
      end
    end
  end

  // The lanes' clock runs only while warped pixels, gradients or products are in flight
  int lane_clock_edges;
  int clock_edges;

  always @(posedge clk) begin
    clock_edges++;
  end

  always @(posedge lane_clk) begin
    if (rst_n) begin
      lane_clock_edges++;
      if (!(warp_valid || product_enable || prod_valid)) begin
        $error("lane clock running without work");
        errors++;
      end
    end
  end

  // Runs: each but the last is cut short by a reset in mid-traffic
  initial begin
    string data;
    int    runs;
    int    run_cycles;
    // +data names the folder that tb/unit/frontend_gen.py --out wrote
    if (!$value$plusargs("data=%s", data)) begin
      $fatal(1, "no +data=DIR");
    end
    if (!$value$plusargs("items=%d", items_total)) begin
      items_total = 600;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({data, "/windows.hex"}, window_rows, 0, items_total * 14 - 1);
    $readmemh({data, "/blocks.hex"}, block_rows, 0, items_total * 8 - 1);
    $readmemh({data, "/offsets.hex"}, offsets, 0, items_total - 1);
    $readmemh({data, "/expected.hex"}, expected, 0, items_total * 128 - 1);

    errors = 0;
    passes_checked = 0;
    window_fill_peak = 0;
    block_fill_peak = 0;
    window_stall_cycles = 0;
    runs = 4;
    run_base = 0;

    // two runs cut by a reset, one at full rate, one with random rates and pauses
    run_items = 0;
    for (int run = 0; run < runs; run++) begin
      #1 rst_n = 1'b0;
      run_base = run_base + run_items;
      case (run)
        0: begin
          run_items = 40;
          window_rate = 100 - 10 * int'($urandom_range(3));
          block_rate = 100 - 20 * int'($urandom_range(3));
          start_rate = 100;
        end
        1: begin
          run_items = 40;
          window_rate = 30;
          block_rate = 25;
          start_rate = 100;
        end
        2: begin
          run_items = 100;
          window_rate = 100;
          block_rate = 100;
          start_rate = 100;
        end
        default: begin
          run_items = items_total - run_base;
          window_rate = 100 - 10 * int'($urandom_range(3));
          block_rate = 100 - 20 * int'($urandom_range(3));
          start_rate = 70;
        end
      endcase
      repeat ($urandom_range(3, 6)) @(posedge clk);
      #1 rst_n = 1'b1;
      if (run < 2) begin
        run_cycles = $urandom_range(800, 1600);
        repeat (run_cycles) @(posedge clk);
        $display("run %0d cut by reset after %0d cycles, %0d blocks started", run, run_cycles, started);
      end else begin
        wait (started == run_items && issued.size() == 0 && second_due.size() == 0);
        repeat (50) @(posedge clk);
        if (run == 2) begin
          $display("run %0d: %0d blocks in %0d frames", run, run_items, (last_start - first_start) / 32 + 1);
          if (last_start - first_start != 32 * (run_items - 1)) begin
            $error("the front end missed a frame at full input rate");
            errors++;
          end
        end
      end
    end

    $display("passes checked %0d, window slots peak %0d, block slots peak %0d, window stall cycles %0d",
             passes_checked, window_fill_peak, block_fill_peak, window_stall_cycles);
    $display("lane clock in %0d of %0d cycles", lane_clock_edges, clock_edges);
    if (window_fill_peak < SLOTS || block_fill_peak < SLOTS) begin
      $error("the slot limit was never reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FRONTEND FAIL, %0d errors", errors);
    end
    $display("FRONTEND PASS, LANES=%0d", LANES);
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "FRONTEND FAIL, time-out");
  end

endmodule
