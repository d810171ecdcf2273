// Bilinear interpolator. Each cycle of a pass turns two rows of LANES + 1
// reference pixels into LANES warped pixels, first across each row with the
// weights 8 - fx and fx, then down with 8 - fy and fy, rounding once at the
// end, which gives exactly the four-weight form. It also carries the pass tags
// on to the lanes and drives their clock, which runs only while warped pixels
// or products are in flight.
module mvr_interpolator #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               patch_early,
  input  logic               patch_valid,
  input  logic               patch_first,
  input  logic               patch_last,
  input  logic               patch_second,
  input  logic [2:0]         patch_fraction_x,
  input  logic [2:0]         patch_fraction_y,
  input  logic [8*LANES+7:0] patch_top,
  input  logic [8*LANES+7:0] patch_bottom,

  output logic               lane_clk,
  output logic               warp_valid,
  output logic [8*LANES-1:0] warp_pixels,
  output logic               product_enable,

  output logic               prod_valid,
  output logic               prod_first,
  output logic               prod_last,
  output logic               prod_second
);

  // Coarse gates, one for the interpolator and one for the lanes
  logic interpolator_enable;
  logic interpolator_clk;
  logic lane_enable;
  logic horizontal_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolator_enable <= 1'b0;
      lane_enable <= 1'b0;
    end else begin
      interpolator_enable <= patch_early | patch_valid | horizontal_valid;
      lane_enable <= horizontal_valid | warp_valid | product_enable;
    end
  end

  mvr_clock_gate interpolator_gate (
    .clk         (clk),
    .enable      (interpolator_enable),
    .test_enable (test_mode),
    .gated_clk   (interpolator_clk)
  );

  mvr_clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // Horizontal weights
  logic [3:0] weight_left;
  logic [3:0] weight_right;

  assign weight_left = 4'd8 - {1'b0, patch_fraction_x};
  assign weight_right = {1'b0, patch_fraction_x};

  // Horizontal step
  logic [10:0] horizontal_top [LANES];
  logic [10:0] horizontal_bottom [LANES];
  logic        horizontal_clk;

  mvr_clock_gate horizontal_gate (
    .clk         (interpolator_clk),
    .enable      (patch_valid),
    .test_enable (test_mode),
    .gated_clk   (horizontal_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : horizontal
    logic [7:0]  top_left;
    logic [7:0]  top_right;
    logic [7:0]  bottom_left;
    logic [7:0]  bottom_right;
    logic [10:0] top_sum;
    logic [10:0] bottom_sum;

    assign top_left = patch_top[8*lane +: 8];
    assign top_right = patch_top[8*lane+8 +: 8];
    assign bottom_left = patch_bottom[8*lane +: 8];
    assign bottom_right = patch_bottom[8*lane+8 +: 8];
    assign top_sum = weight_left * top_left + weight_right * top_right;
    assign bottom_sum = weight_left * bottom_left + weight_right * bottom_right;

    always_ff @(posedge horizontal_clk) begin
      horizontal_top[lane] <= top_sum;
      horizontal_bottom[lane] <= bottom_sum;
    end
  end

  // Horizontal stage tags
  logic       horizontal_first;
  logic       horizontal_last;
  logic       horizontal_second;
  logic [2:0] horizontal_fraction_y;

  always_ff @(posedge interpolator_clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
      horizontal_first <= 1'b0;
      horizontal_last <= 1'b0;
      horizontal_second <= 1'b0;
      horizontal_fraction_y <= '0;
    end else begin
      horizontal_valid <= patch_valid;
      horizontal_first <= patch_first;
      horizontal_last <= patch_last;
      horizontal_second <= patch_second;
      horizontal_fraction_y <= patch_fraction_y;
    end
  end

  // Vertical step and rounding
  logic [3:0] weight_top;
  logic [3:0] weight_bottom;
  logic       vertical_clk;

  assign weight_top = 4'd8 - {1'b0, horizontal_fraction_y};
  assign weight_bottom = {1'b0, horizontal_fraction_y};

  mvr_clock_gate vertical_gate (
    .clk         (interpolator_clk),
    .enable      (horizontal_valid),
    .test_enable (test_mode),
    .gated_clk   (vertical_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : vertical
    logic [13:0] sum;

    assign sum = weight_top * horizontal_top[lane] + weight_bottom * horizontal_bottom[lane] + 14'd32;

    always_ff @(posedge vertical_clk) begin
      warp_pixels[8*lane +: 8] <= 8'(sum >> 6);
    end
  end

  // Warped pixel tags
  logic warp_first;
  logic warp_last;
  logic warp_second;

  always_ff @(posedge interpolator_clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_valid <= 1'b0;
      warp_first <= 1'b0;
      warp_last <= 1'b0;
      warp_second <= 1'b0;
    end else begin
      warp_valid <= horizontal_valid;
      warp_first <= horizontal_first;
      warp_last <= horizontal_last;
      warp_second <= horizontal_second;
    end
  end

  // Tags of the lanes' two stages
  logic gradient_first;
  logic gradient_last;
  logic gradient_second;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_enable <= 1'b0;
      gradient_first <= 1'b0;
      gradient_last <= 1'b0;
      gradient_second <= 1'b0;
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
      prod_second <= 1'b0;
    end else begin
      product_enable <= warp_valid;
      gradient_first <= warp_valid & warp_first;
      gradient_last <= warp_valid & warp_last;
      gradient_second <= warp_second;
      prod_valid <= product_enable;
      prod_first <= product_enable & gradient_first;
      prod_last <= product_enable & gradient_last;
      prod_second <= gradient_second;
    end
  end

endmodule
