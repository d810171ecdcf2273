// Five sums of the lane products over one pass. An adder tree reduces the
// LANES products of each cycle into one register stage, and the next stage
// adds them into running sums that restart on the first cycle of a pass.
// With the last cycle the sums are also copied into the output registers,
// which hold them for the solver while the next pass accumulates behind them.
module mvr_accumulator #(parameter int LANES = 8) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  prod_valid,
  input  logic                  prod_first,
  input  logic                  prod_last,
  input  logic                  prod_second,
  input  logic [18*LANES-1:0]   prod_xx,
  input  logic [19*LANES-1:0]   prod_xy,
  input  logic [18*LANES-1:0]   prod_yy,
  input  logic [18*LANES-1:0]   prod_xt,
  input  logic [18*LANES-1:0]   prod_yt,
  output logic                  sum_valid,
  output logic                  sum_second,
  output logic [23:0]           sum_xx,
  output logic [24:0]           sum_xy,
  output logic [23:0]           sum_yy,
  output logic [23:0]           sum_xt,
  output logic [23:0]           sum_yt
);

  // bits that the tree adds to a lane product
  localparam int GROWTH = (LANES > 4) ? 3 : 2;
  localparam int SQUARE_WIDTH = 18 + GROWTH;
  localparam int CROSS_WIDTH = 19 + GROWTH;

  // stage valids
  logic tree_valid;
  logic tree_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_final <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      tree_valid <= prod_valid;
      tree_final <= prod_valid & prod_last;
      sum_valid <= tree_final;
    end
  end

  // adder tree
  logic               [17+GROWTH:0] tree_xx_next;
  logic signed        [18+GROWTH:0] tree_xy_next;
  logic               [17+GROWTH:0] tree_yy_next;
  logic signed        [17+GROWTH:0] tree_xt_next;
  logic signed        [17+GROWTH:0] tree_yt_next;

  always_comb begin
    tree_xx_next = '0;
    tree_xy_next = '0;
    tree_yy_next = '0;
    tree_xt_next = '0;
    tree_yt_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tree_xx_next = tree_xx_next + SQUARE_WIDTH'(prod_xx[18*lane +: 18]);
      tree_xy_next = tree_xy_next + CROSS_WIDTH'(signed'(prod_xy[19*lane +: 19]));
      tree_yy_next = tree_yy_next + SQUARE_WIDTH'(prod_yy[18*lane +: 18]);
      tree_xt_next = tree_xt_next + SQUARE_WIDTH'(signed'(prod_xt[18*lane +: 18]));
      tree_yt_next = tree_yt_next + SQUARE_WIDTH'(signed'(prod_yt[18*lane +: 18]));
    end
  end

  logic                      tree_clock;
  logic                      tree_first;
  logic                      tree_second;
  logic        [17+GROWTH:0] tree_xx;
  logic signed [18+GROWTH:0] tree_xy;
  logic        [17+GROWTH:0] tree_yy;
  logic signed [17+GROWTH:0] tree_xt;
  logic signed [17+GROWTH:0] tree_yt;

  mvr_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (prod_valid),
    .test_enable (test_mode),
    .gated_clk   (tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    tree_first <= prod_first;
    tree_second <= prod_second;
    tree_xx <= tree_xx_next;
    tree_xy <= tree_xy_next;
    tree_yy <= tree_yy_next;
    tree_xt <= tree_xt_next;
    tree_yt <= tree_yt_next;
  end

  // running sums
  logic               [23:0] running_xx;
  logic signed        [24:0] running_xy;
  logic               [23:0] running_yy;
  logic signed        [23:0] running_xt;
  logic signed        [23:0] running_yt;
  logic               [23:0] running_xx_next;
  logic signed        [24:0] running_xy_next;
  logic               [23:0] running_yy_next;
  logic signed        [23:0] running_xt_next;
  logic signed        [23:0] running_yt_next;

  always_comb begin
    running_xx_next = (tree_first ? '0 : running_xx) + 24'(tree_xx);
    running_xy_next = (tree_first ? '0 : running_xy) + 25'(tree_xy);
    running_yy_next = (tree_first ? '0 : running_yy) + 24'(tree_yy);
    running_xt_next = (tree_first ? '0 : running_xt) + 24'(tree_xt);
    running_yt_next = (tree_first ? '0 : running_yt) + 24'(tree_yt);
  end

  logic running_clock;

  mvr_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (test_mode),
    .gated_clk   (running_clock)
  );

  always_ff @(posedge running_clock) begin
    running_xx <= running_xx_next;
    running_xy <= running_xy_next;
    running_yy <= running_yy_next;
    running_xt <= running_xt_next;
    running_yt <= running_yt_next;
  end

  // output registers
  logic sum_clock;

  mvr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (tree_final),
    .test_enable (test_mode),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_second <= 1'b0;
      sum_xx <= '0;
      sum_xy <= '0;
      sum_yy <= '0;
      sum_xt <= '0;
      sum_yt <= '0;
    end else begin
      sum_second <= tree_second;
      sum_xx <= running_xx_next;
      sum_xy <= running_xy_next;
      sum_yy <= running_yy_next;
      sum_xt <= running_xt_next;
      sum_yt <= running_yt_next;
    end
  end

endmodule
