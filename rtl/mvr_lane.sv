// Gradient and product lane for one pixel
module mvr_lane (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        warp_valid,
  input  logic        product_enable,

  input  logic [7:0]  warped,
  input  logic [7:0]  center,
  input  logic [7:0]  right,
  input  logic [7:0]  left,
  input  logic        double_x,
  input  logic [7:0]  below,
  input  logic [7:0]  above,
  input  logic        double_y,

  output logic [17:0] product_xx,
  output logic [18:0] product_xy,
  output logic [17:0] product_yy,
  output logic [17:0] product_xt,
  output logic [17:0] product_yt
);

  // Differences
  logic signed [8:0] difference_x;
  logic signed [8:0] difference_y;
  logic signed [8:0] difference_t;

  assign difference_x = $signed({1'b0, right}) - $signed({1'b0, left});
  assign difference_y = $signed({1'b0, below}) - $signed({1'b0, above});
  assign difference_t = $signed({1'b0, warped}) - $signed({1'b0, center});

  // Gradient stage
  logic signed [9:0] gradient_x;
  logic signed [9:0] gradient_y;
  logic signed [8:0] gradient_t;
  logic              gradient_clk;

  mvr_clock_gate gradient_gate (
    .clk         (clk),
    .enable      (warp_valid),
    .test_enable (test_mode),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_x <= double_x ? {difference_x, 1'b0} : {difference_x[8], difference_x};
    gradient_y <= double_y ? {difference_y, 1'b0} : {difference_y[8], difference_y};
    gradient_t <= difference_t;
  end

  // Product stage
  logic signed [17:0] square_x;
  logic signed [18:0] cross_xy;
  logic signed [17:0] square_y;
  logic signed [17:0] cross_xt;
  logic signed [17:0] cross_yt;
  logic               product_clk;

  assign square_x = gradient_x * gradient_x;
  assign cross_xy = gradient_x * gradient_y;
  assign square_y = gradient_y * gradient_y;
  assign cross_xt = gradient_x * gradient_t;
  assign cross_yt = gradient_y * gradient_t;

  mvr_clock_gate product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_xx <= square_x;
    product_xy <= cross_xy;
    product_yy <= square_y;
    product_xt <= cross_xt;
    product_yt <= cross_yt;
  end

endmodule
