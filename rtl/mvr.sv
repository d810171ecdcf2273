// Refiner top; front-end latency F = 9 cycles from cmd_valid to prod_first.
// LEAN selects the lean memory configuration.
module mvr #(
  parameter int LANES = 4,
  parameter bit LEAN = mvr_config::LEAN_DEFAULT,
  localparam int SLOT_BITS = $clog2(mvr_config::slots(LEAN))
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,

  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [63:0]  cur_data,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [31:0]  vin_data,

  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [31:0]  vout_data,

  input  logic         pt_in_valid,
  input  logic [271:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [271:0] pt_out_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched during layout
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic ring_core_rst_n;

  mvr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mvr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Pass commands and availability
  logic       cmd_valid;
  logic       cmd_second;
  logic [SLOT_BITS-1:0] cmd_slot;
  logic [SLOT_BITS-1:0] cmd_block;
  logic [4:0] cmd_offset_x;
  logic [4:0] cmd_offset_y;
  logic       win_available;
  logic       cur_available;

  // Patch, window cache to interpolator
  logic        patch_early;
  logic        patch_valid;
  logic        patch_first;
  logic        patch_last;
  logic        patch_second;
  logic [2:0]  patch_fraction_x;
  logic [2:0]  patch_fraction_y;
  logic [8*LANES+7:0] patch_top;
  logic [8*LANES+7:0] patch_bottom;

  mvr_window_cache #(
    .LANES (LANES),
    .LEAN  (LEAN)
  ) u_window_cache (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_data         (win_data),
    .cmd_valid        (cmd_valid),
    .cmd_second       (cmd_second),
    .cmd_slot         (cmd_slot),
    .cmd_offset_x     (cmd_offset_x),
    .cmd_offset_y     (cmd_offset_y),
    .win_available    (win_available),
    .patch_early      (patch_early),
    .patch_valid      (patch_valid),
    .patch_first      (patch_first),
    .patch_last       (patch_last),
    .patch_second     (patch_second),
    .patch_fraction_x (patch_fraction_x),
    .patch_fraction_y (patch_fraction_y),
    .patch_top        (patch_top),
    .patch_bottom     (patch_bottom)
  );

  // Current-block operands for the lanes
  logic [8*LANES-1:0] lane_center;
  logic [8*LANES-1:0] lane_right;
  logic [8*LANES-1:0] lane_left;
  logic [LANES-1:0]   lane_double_x;
  logic [8*LANES-1:0] lane_below;
  logic [8*LANES-1:0] lane_above;
  logic               lane_double_y;

  mvr_current_buffer #(
    .LANES (LANES),
    .LEAN  (LEAN)
  ) u_current_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cur_valid     (cur_valid),
    .cur_ready     (cur_ready),
    .cur_data      (cur_data),
    .cmd_valid     (cmd_valid),
    .cmd_second    (cmd_second),
    .cmd_block     (cmd_block),
    .cur_available (cur_available),
    .lane_center   (lane_center),
    .lane_right    (lane_right),
    .lane_left     (lane_left),
    .lane_double_x (lane_double_x),
    .lane_below    (lane_below),
    .lane_above    (lane_above),
    .lane_double_y (lane_double_y)
  );

  // Warped pixels and lane control
  logic               lane_clk;
  logic               warp_valid;
  logic [8*LANES-1:0] warp_pixels;
  logic               product_enable;
  logic               prod_valid;
  logic               prod_first;
  logic               prod_last;
  logic               prod_second;

  mvr_interpolator #(
    .LANES (LANES)
  ) u_interpolator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .patch_early      (patch_early),
    .patch_valid      (patch_valid),
    .patch_first      (patch_first),
    .patch_last       (patch_last),
    .patch_second     (patch_second),
    .patch_fraction_x (patch_fraction_x),
    .patch_fraction_y (patch_fraction_y),
    .patch_top        (patch_top),
    .patch_bottom     (patch_bottom),
    .lane_clk         (lane_clk),
    .warp_valid       (warp_valid),
    .warp_pixels      (warp_pixels),
    .product_enable   (product_enable),
    .prod_valid       (prod_valid),
    .prod_first       (prod_first),
    .prod_last        (prod_last),
    .prod_second      (prod_second)
  );

  // Lanes
  logic [18*LANES-1:0] prod_xx;
  logic [19*LANES-1:0] prod_xy;
  logic [18*LANES-1:0] prod_yy;
  logic [18*LANES-1:0] prod_xt;
  logic [18*LANES-1:0] prod_yt;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    mvr_lane lane_core (
      .clk            (lane_clk),
      .test_mode      (test_mode),
      .warp_valid     (warp_valid),
      .product_enable (product_enable),
      .warped         (warp_pixels[8*lane +: 8]),
      .center         (lane_center[8*lane +: 8]),
      .right          (lane_right[8*lane +: 8]),
      .left           (lane_left[8*lane +: 8]),
      .double_x       (lane_double_x[lane]),
      .below          (lane_below[8*lane +: 8]),
      .above          (lane_above[8*lane +: 8]),
      .double_y       (lane_double_y),
      .product_xx     (prod_xx[18*lane +: 18]),
      .product_xy     (prod_xy[19*lane +: 19]),
      .product_yy     (prod_yy[18*lane +: 18]),
      .product_xt     (prod_xt[18*lane +: 18]),
      .product_yt     (prod_yt[18*lane +: 18])
    );
  end

  // Sums over a pass
  logic        sum_valid;
  logic        sum_second;
  logic [23:0] sum_xx;
  logic [24:0] sum_xy;
  logic [23:0] sum_yy;
  logic [23:0] sum_xt;
  logic [23:0] sum_yt;

  mvr_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .prod_valid  (prod_valid),
    .prod_first  (prod_first),
    .prod_last   (prod_last),
    .prod_second (prod_second),
    .prod_xx     (prod_xx),
    .prod_xy     (prod_xy),
    .prod_yy     (prod_yy),
    .prod_xt     (prod_xt),
    .prod_yt     (prod_yt),
    .sum_valid   (sum_valid),
    .sum_second  (sum_second),
    .sum_xx      (sum_xx),
    .sum_xy      (sum_xy),
    .sum_yy      (sum_yy),
    .sum_xt      (sum_xt),
    .sum_yt      (sum_yt)
  );

  // Solution of a pass
  logic        res_valid;
  logic        res_second;
  logic [5:0]  res_offset_x;
  logic [5:0]  res_offset_y;
  logic [31:0] res_det;
  logic [5:0]  res_exp;

  mvr_solver u_solver (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // Configuration and status
  logic        cfg_valid;
  logic [15:0] cfg_threshold;
  logic        cfg_singular_either;
  logic [15:0] stat_vectors;
  logic [15:0] stat_singular;

  mvr_sequencer #(
    .LANES (LANES),
    .LEAN  (LEAN)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .vin_valid     (vin_valid),
    .vin_ready     (vin_ready),
    .vin_data      (vin_data),
    .vout_valid    (vout_valid),
    .vout_ready    (vout_ready),
    .vout_data     (vout_data),
    .win_available (win_available),
    .cur_available (cur_available),
    .cmd_valid     (cmd_valid),
    .cmd_second    (cmd_second),
    .cmd_slot      (cmd_slot),
    .cmd_block     (cmd_block),
    .cmd_offset_x  (cmd_offset_x),
    .cmd_offset_y  (cmd_offset_y),
    .res_valid     (res_valid),
    .res_second    (res_second),
    .res_offset_x  (res_offset_x),
    .res_offset_y  (res_offset_y),
    .res_det       (res_det),
    .res_exp       (res_exp),
    .cfg_valid     (cfg_valid),
    .cfg_threshold (cfg_threshold),
    .cfg_singular_either (cfg_singular_either),
    .stat_vectors  (stat_vectors),
    .stat_singular (stat_singular)
  );

  // Pass-through bus
  mvr_pass_through u_pass_through (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // Register ring
  logic        reg_write;
  logic [2:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  mvr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  mvr_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .cfg_valid      (cfg_valid),
    .cfg_threshold  (cfg_threshold),
    .cfg_singular_either (cfg_singular_either),
    .stat_vectors   (stat_vectors),
    .stat_singular  (stat_singular),
    .test_mode      (test_mode)
  );

  // Refinement loop: a second pass starts exactly 33 product cycles after
  // the last product of its first pass, within the limit of 34. A second
  // pass that never comes shows as a missing result in the testbench.
  refinement_loop: assert property (@(posedge clk) disable iff (!core_rst_n)
    (prod_valid && prod_first && prod_second) |-> $past(prod_valid && prod_last && !prod_second, 33));

endmodule
