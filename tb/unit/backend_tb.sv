// Unit testbench of the accumulator and solver against the reference model
`timescale 1ns / 1ps

module backend_tb;

  parameter int LANES = 8;

  localparam int PASS_CYCLES = 64 / LANES;
  localparam int ACCUMULATOR_LATENCY = 2;
  localparam int SOLVER_LATENCY = 11;
  localparam int BACKEND_LATENCY = ACCUMULATOR_LATENCY + SOLVER_LATENCY;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #3.333 clk = ~clk;

  // accumulator followed by solver
  logic                  prod_valid = 1'b0;
  logic                  prod_first = 1'b0;
  logic                  prod_last = 1'b0;
  logic                  prod_second = 1'b0;
  logic [18*LANES-1:0]   prod_xx = '0;
  logic [19*LANES-1:0]   prod_xy = '0;
  logic [18*LANES-1:0]   prod_yy = '0;
  logic [18*LANES-1:0]   prod_xt = '0;
  logic [18*LANES-1:0]   prod_yt = '0;
  logic                  sum_valid;
  logic                  sum_second;
  logic [23:0]           sum_xx;
  logic [24:0]           sum_xy;
  logic [23:0]           sum_yy;
  logic [23:0]           sum_xt;
  logic [23:0]           sum_yt;
  logic                  res_valid;
  logic                  res_second;
  logic [5:0]            res_offset_x;
  logic [5:0]            res_offset_y;
  logic [31:0]           res_det;
  logic [5:0]            res_exp;

  mvr_accumulator #(.LANES(LANES)) u_accumulator (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .prod_valid   (prod_valid),
    .prod_first   (prod_first),
    .prod_last    (prod_last),
    .prod_second  (prod_second),
    .prod_xx      (prod_xx),
    .prod_xy      (prod_xy),
    .prod_yy      (prod_yy),
    .prod_xt      (prod_xt),
    .prod_yt      (prod_yt),
    .sum_valid    (sum_valid),
    .sum_second   (sum_second),
    .sum_xx       (sum_xx),
    .sum_xy       (sum_xy),
    .sum_yy       (sum_yy),
    .sum_xt       (sum_xt),
    .sum_yt       (sum_yt)
  );

  mvr_solver u_solver (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sum_valid    (sum_valid),
    .sum_second   (sum_second),
    .sum_xx       (sum_xx),
    .sum_xy       (sum_xy),
    .sum_yy       (sum_yy),
    .sum_xt       (sum_xt),
    .sum_yt       (sum_yt),
    .res_valid    (res_valid),
    .res_second   (res_second),
    .res_offset_x (res_offset_x),
    .res_offset_y (res_offset_y),
    .res_det      (res_det),
    .res_exp      (res_exp)
  );

  // solver alone, for sums that no pass of pixels produces
  logic        direct_sum_valid = 1'b0;
  logic        direct_sum_second = 1'b0;
  logic [23:0] direct_sum_xx = '0;
  logic [24:0] direct_sum_xy = '0;
  logic [23:0] direct_sum_yy = '0;
  logic [23:0] direct_sum_xt = '0;
  logic [23:0] direct_sum_yt = '0;
  logic        direct_res_valid;
  logic        direct_res_second;
  logic [5:0]  direct_res_offset_x;
  logic [5:0]  direct_res_offset_y;
  logic [31:0] direct_res_det;
  logic [5:0]  direct_res_exp;

  mvr_solver u_solver_direct (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sum_valid    (direct_sum_valid),
    .sum_second   (direct_sum_second),
    .sum_xx       (direct_sum_xx),
    .sum_xy       (direct_sum_xy),
    .sum_yy       (direct_sum_yy),
    .sum_xt       (direct_sum_xt),
    .sum_yt       (direct_sum_yt),
    .res_valid    (direct_res_valid),
    .res_second   (direct_res_second),
    .res_offset_x (direct_res_offset_x),
    .res_offset_y (direct_res_offset_y),
    .res_det      (direct_res_det),
    .res_exp      (direct_res_exp)
  );

  // expectations
  typedef struct packed {
    logic        second;
    logic [23:0] xx;
    logic [24:0] xy;
    logic [23:0] yy;
    logic [23:0] xt;
    logic [23:0] yt;
    logic [5:0]  offset_x;
    logic [5:0]  offset_y;
    logic [31:0] det;
    logic [5:0]  exponent;
  } expected_t;

  expected_t chain_sums[$];
  expected_t chain_results[$];
  expected_t direct_results[$];
  int        sum_due[$];
  int        result_due[$];
  int        direct_due[$];

  int cycle = 0;
  int errors = 0;
  int checked_sums = 0;
  int checked_results = 0;
  int checked_direct = 0;
  int singular_results = 0;
  int clamped_results = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [63:0] read_word(input int file);
    logic [63:0] value;
    if ($fscanf(file, "%h", value) != 1) begin
      $fatal(1, "vector file ends early");
    end
    return value;
  endfunction

  function automatic expected_t read_expected(input int file, input logic second);
    expected_t entry;
    entry.second = second;
    entry.xx = 24'(read_word(file));
    entry.xy = 25'(read_word(file));
    entry.yy = 24'(read_word(file));
    entry.xt = 24'(read_word(file));
    entry.yt = 24'(read_word(file));
    entry.offset_x = 6'(read_word(file));
    entry.offset_y = 6'(read_word(file));
    entry.det = 32'(read_word(file));
    entry.exponent = 6'(read_word(file));
    return entry;
  endfunction

  function automatic void compare_result(input string name, input expected_t entry, input logic second,
                                         input logic [5:0] offset_x, input logic [5:0] offset_y,
                                         input logic [31:0] det, input logic [5:0] exponent);
    if ({second, offset_x, offset_y, det, exponent} !==
        {entry.second, entry.offset_x, entry.offset_y, entry.det, entry.exponent}) begin
      fail($sformatf("%s sums %h %h %h %h %h second %b: got offset %0d,%0d det %0d exp %0d, expected %0d,%0d det %0d exp %0d",
                     name, entry.xx, entry.xy, entry.yy, entry.xt, entry.yt, entry.second,
                     $signed(offset_x), $signed(offset_y), $signed(det), exponent,
                     $signed(entry.offset_x), $signed(entry.offset_y), $signed(entry.det), entry.exponent));
    end
    if ($signed(entry.det) <= 0) begin
      singular_results++;
    end
    if ($signed(entry.offset_x) == (entry.second ? 16 : 8) || $signed(entry.offset_x) == (entry.second ? -16 : -8)) begin
      clamped_results++;
    end
  endfunction

  // monitors
  always @(posedge clk) begin
    if (rst_n) begin
      if (prod_valid && prod_last) begin
        sum_due.push_back(cycle + ACCUMULATOR_LATENCY);
        result_due.push_back(cycle + BACKEND_LATENCY);
      end
      if (direct_sum_valid) begin
        direct_due.push_back(cycle + SOLVER_LATENCY);
      end

      if (sum_valid) begin
        if (chain_sums.size() == 0 || sum_due.size() == 0) begin
          fail("sum_valid without a pass");
        end else begin
          expected_t entry;
          int due;
          entry = chain_sums.pop_front();
          due = sum_due.pop_front();
          checked_sums++;
          if (cycle != due) begin
            fail($sformatf("sum_valid %0d cycles after prod_last, expected %0d",
                           cycle - due + ACCUMULATOR_LATENCY, ACCUMULATOR_LATENCY));
          end
          if ({sum_second, sum_xx, sum_xy, sum_yy, sum_xt, sum_yt} !==
              {entry.second, entry.xx, entry.xy, entry.yy, entry.xt, entry.yt}) begin
            fail($sformatf("sums %h %h %h %h %h second %b, expected %h %h %h %h %h second %b",
                           sum_xx, sum_xy, sum_yy, sum_xt, sum_yt, sum_second,
                           entry.xx, entry.xy, entry.yy, entry.xt, entry.yt, entry.second));
          end
        end
      end

      if (res_valid) begin
        if (chain_results.size() == 0 || result_due.size() == 0) begin
          fail("res_valid without a pass");
        end else begin
          expected_t entry;
          int due;
          entry = chain_results.pop_front();
          due = result_due.pop_front();
          checked_results++;
          if (cycle != due) begin
            fail($sformatf("res_valid %0d cycles after prod_last, expected %0d",
                           cycle - due + BACKEND_LATENCY, BACKEND_LATENCY));
          end
          compare_result("pass", entry, res_second, res_offset_x, res_offset_y, res_det, res_exp);
        end
      end

      if (direct_res_valid) begin
        if (direct_results.size() == 0 || direct_due.size() == 0) begin
          fail("res_valid of the lone solver without sums");
        end else begin
          expected_t entry;
          int due;
          entry = direct_results.pop_front();
          due = direct_due.pop_front();
          checked_direct++;
          if (cycle != due) begin
            fail($sformatf("lone solver res_valid %0d cycles after sum_valid, expected %0d",
                           cycle - due + SOLVER_LATENCY, SOLVER_LATENCY));
          end
          compare_result("solver", entry, direct_res_second, direct_res_offset_x, direct_res_offset_y,
                         direct_res_det, direct_res_exp);
        end
      end
    end
  end

  // Drivers change inputs on the falling edge. Verilator can clock the flops
  // behind a clock gate after a testbench write on the same rising edge.

  // idle cycles carry random flags and products, which must be ignored
  task automatic idle_products();
    prod_valid = 1'b0;
    prod_first = 1'($urandom);
    prod_last = 1'($urandom);
    prod_second = 1'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      prod_xx[18*lane +: 18] = 18'($urandom);
      prod_xy[19*lane +: 19] = 19'($urandom);
      prod_yy[18*lane +: 18] = 18'($urandom);
      prod_xt[18*lane +: 18] = 18'($urandom);
      prod_yt[18*lane +: 18] = 18'($urandom);
    end
  endtask

  // pass driver: header line, then one line of lane products per cycle
  task automatic drive_passes(input int file);
    int passes = 0;
    logic [63:0] second;
    while ($fscanf(file, "%h", second) == 1) begin
      int gap;
      expected_t entry;
      gap = int'(read_word(file));
      entry = read_expected(file, second[0]);
      repeat (gap) begin
        @(negedge clk);
        idle_products();
      end
      for (int step = 0; step < PASS_CYCLES; step++) begin
        logic [18*LANES-1:0] xx;
        logic [19*LANES-1:0] xy;
        logic [18*LANES-1:0] yy;
        logic [18*LANES-1:0] xt;
        logic [18*LANES-1:0] yt;
        for (int lane = 0; lane < LANES; lane++) begin
          xx[18*lane +: 18] = 18'(read_word(file));
          xy[19*lane +: 19] = 19'(read_word(file));
          yy[18*lane +: 18] = 18'(read_word(file));
          xt[18*lane +: 18] = 18'(read_word(file));
          yt[18*lane +: 18] = 18'(read_word(file));
        end
        @(negedge clk);
        prod_valid = 1'b1;
        prod_first = (step == 0);
        prod_last = (step == PASS_CYCLES - 1);
        prod_second = second[0];
        prod_xx = xx;
        prod_xy = xy;
        prod_yy = yy;
        prod_xt = xt;
        prod_yt = yt;
      end
      chain_sums.push_back(entry);
      chain_results.push_back(entry);
      passes++;
    end
    @(negedge clk);
    idle_products();
    $display("%0d passes driven at %0d lanes", passes, LANES);
  endtask

  // solver driver: sums held until the next sum_valid
  task automatic drive_solver(input int file);
    int cases = 0;
    logic [63:0] second;
    while ($fscanf(file, "%h", second) == 1) begin
      int spacing;
      expected_t entry;
      spacing = int'(read_word(file));
      entry = read_expected(file, second[0]);
      if (cases > 0) begin
        repeat (spacing - 1) begin
          @(negedge clk);
          direct_sum_valid = 1'b0;
        end
      end
      @(negedge clk);
      direct_sum_valid = 1'b1;
      direct_sum_second = entry.second;
      direct_sum_xx = entry.xx;
      direct_sum_xy = entry.xy;
      direct_sum_yy = entry.yy;
      direct_sum_xt = entry.xt;
      direct_sum_yt = entry.yt;
      direct_results.push_back(entry);
      cases++;
    end
    @(negedge clk);
    direct_sum_valid = 1'b0;
    $display("%0d solver cases driven", cases);
  endtask

  initial begin
    string folder;
    int pass_file;
    int solver_file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/backend";
    end
    pass_file = $fopen($sformatf("%s/passes_%0d.hex", folder, LANES), "r");
    solver_file = $fopen($sformatf("%s/solver.hex", folder), "r");
    if (pass_file == 0 || solver_file == 0) begin
      $fatal(1, "vector files missing in %s (run tb/unit/gen_backend_vectors.py)", folder);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if ($isunknown({sum_valid, res_valid, direct_res_valid, sum_second, sum_xx, sum_xy, sum_yy, sum_xt, sum_yt,
                    res_second, res_offset_x, res_offset_y, res_det, res_exp})) begin
      fail("unit outputs unknown after reset");
    end

    fork
      drive_passes(pass_file);
      drive_solver(solver_file);
    join
    repeat (BACKEND_LATENCY + 4) @(posedge clk);

    if (chain_sums.size() != 0 || chain_results.size() != 0 || direct_results.size() != 0) begin
      fail($sformatf("results missing: %0d sums, %0d pass results, %0d solver results",
                     chain_sums.size(), chain_results.size(), direct_results.size()));
    end
    $display("checked %0d sums, %0d pass results and %0d solver results (%0d singular, %0d clamped), latency %0d",
             checked_sums, checked_results, checked_direct, singular_results, clamped_results, BACKEND_LATENCY);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
