// Control outputs after reset from an unknown start, in four states
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 6.666;
  localparam real RING_PERIOD = 37.037;
  localparam int ITEMS = 2;
  localparam int RUN_CYCLES = 700;

  logic clk;
  logic rst_n;
  logic win_valid;
  logic win_ready;
  logic [127:0] win_data;
  logic cur_valid;
  logic cur_ready;
  logic [63:0] cur_data;
  logic vin_valid;
  logic vin_ready;
  logic [31:0] vin_data;
  logic vout_valid;
  logic vout_ready;
  logic [31:0] vout_data;
  logic pt_in_valid;
  logic [271:0] pt_in_data;
  logic pt_out_valid;
  logic [271:0] pt_out_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mvr dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .vin_valid(vin_valid),
    .vin_ready(vin_ready),
    .vin_data(vin_data),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .vout_data(vout_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  bit core_checking;
  bit ring_checking;
  int core_since_release;
  int rows_sent [3];
  int results;
  int pt_beats;
  int ring_beats;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic check_core(input string when);
    if ($isunknown({win_ready, cur_ready, vin_ready, vout_valid, pt_out_valid}))
      fail($sformatf("%s: win_ready %b cur_ready %b vin_ready %b vout_valid %b pt_out_valid %b",
                     when, win_ready, cur_ready, vin_ready, vout_valid, pt_out_valid));
  endtask

  task automatic check_ring(input string when);
    if ($isunknown(ring_out_valid))
      fail($sformatf("%s: ring_out_valid %b", when, ring_out_valid));
  endtask

  // Inputs change at the falling edge, and the outputs sampled at one falling
  // edge held through the rising edge after it
  bit [2:0] ready_seen;
  bit vout_valid_seen;

  function automatic logic [31:0] word_of(input int stream, input int row);
    return 32'(row * 2654435761 + stream * 40503);
  endfunction

  always @(negedge clk) begin : core_side
    bit traffic;
    if (core_checking) begin
      check_core("clk cycle");
      if (rst_n === 1'b1) begin
        rows_sent[0] += int'(win_valid && ready_seen[0]);
        rows_sent[1] += int'(cur_valid && ready_seen[1]);
        rows_sent[2] += int'(vin_valid && ready_seen[2]);
        results += int'(vout_valid_seen && vout_ready);
      end
      pt_beats += int'(pt_out_valid === 1'b1);
    end
    ready_seen = {vin_ready === 1'b1, cur_ready === 1'b1, win_ready === 1'b1};
    vout_valid_seen = (vout_valid === 1'b1);
    if (rst_n !== 1'b1)
      core_since_release = 0;
    else
      core_since_release++;
    traffic = core_checking && core_since_release > 3;
    win_valid <= traffic && rows_sent[0] < 14 * ITEMS;
    win_data <= {4{word_of(0, rows_sent[0])}};
    cur_valid <= traffic && rows_sent[1] < 8 * ITEMS;
    cur_data <= {2{word_of(1, rows_sent[1])}};
    vin_valid <= traffic && rows_sent[2] < ITEMS;
    vin_data <= {16'(2 * rows_sent[2]), 16'(rows_sent[2])};
    pt_in_valid <= traffic && ($urandom % 2 == 0);
    pt_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    vout_ready <= ($urandom % 4 != 0);
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_ring("ring_clk cycle");
      if (ring_out_valid === 1'b1)
        ring_beats++;
    end
  end

  task automatic ring_frame(input bit write, input logic [2:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, address, 4'd0};
    @(negedge ring_clk);
    ring_in_data = data[15:8];
    @(negedge ring_clk);
    ring_in_data = data[7:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  initial begin : main
    errors = 0;
    core_checking = 0;
    ring_checking = 0;
    core_since_release = 0;
    rows_sent = '{0, 0, 0};
    results = 0;
    pt_beats = 0;
    ring_beats = 0;
    void'($urandom(7));
    $timeformat(-9, 1, " ns", 0);

    // The design's assertions judge nothing before the first reset reaches them
    $assertoff(0, dut);

    // Every input driven from the start, both resets released
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    win_valid = 1'b0;
    win_data = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    vin_valid = 1'b0;
    vin_data = '0;
    vout_ready = 1'b1;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    fork
      forever begin
        #(CLK_PERIOD / 2.0);
        clk = ~clk;
      end
      begin
        #(5.291);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none

    // Both resets asserted together a quarter clk cycle after a falling edge,
    // each held for its minimum length
    repeat (2) @(negedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    $asserton(0, dut);
    check_core("1 ns after rst_n fell");
    check_ring("1 ns after ring_rst_n fell");
    core_checking = 1;
    ring_checking = 1;
    fork
      begin
        repeat (4) @(negedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
      end
      begin
        #(4.0 * RING_PERIOD - 1.0);
        ring_rst_n = 1'b1;
      end
    join

    // Configuration, a read-back, then traffic until both items are out
    repeat (4) @(negedge ring_clk);
    ring_frame(1'b1, 3'd1, 16'h0000);
    ring_frame(1'b0, 3'd1, 16'h0000);
    repeat (RUN_CYCLES) @(negedge clk);

    $display("%0d windows, %0d blocks, %0d vectors in, %0d results, %0d pass-through beats, %0d ring beats out",
             rows_sent[0] / 14, rows_sent[1] / 8, rows_sent[2], results, pt_beats, ring_beats);
    if (results != ITEMS)
      fail($sformatf("%0d results for %0d items", results, ITEMS));
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
