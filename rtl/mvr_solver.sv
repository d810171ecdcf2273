// Back-end latency B from prod_last to res_valid: 13 cycles (2 in the accumulator, 11 here).
//
// Solves the 2x2 system of one pass for its offset in 1/8 pel. The sums are
// scaled by a common exponent to 16 bits, one stage of products gives the
// determinant and the two numerators, and the offsets are the negated
// numerators times the determinant's reciprocal, rounded at 2^(k+11) and
// clamped to the pass's range. Every stage has its own valid bit, so the
// sums of the next pass can enter while a pass is still inside. The two
// multiply stages, like the reciprocal's first product, load two cycles
// after the stage before them: their inputs hold still for that long, and
// the constraints give those paths two cycles.
module mvr_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sum_valid,
  input  logic        sum_second,
  input  logic [23:0] sum_xx,
  input  logic [24:0] sum_xy,
  input  logic [23:0] sum_yy,
  input  logic [23:0] sum_xt,
  input  logic [23:0] sum_yt,
  output logic        res_valid,
  output logic        res_second,
  output logic [5:0]  res_offset_x,
  output logic [5:0]  res_offset_y,
  output logic [31:0] res_det,
  output logic [5:0]  res_exp
);

  // stage valids
  logic scale_valid;
  logic scale_settled;
  logic system_valid;
  logic reciprocal_valid;
  logic reciprocal_settled;
  logic offset_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_settled <= 1'b0;
      system_valid <= 1'b0;
      reciprocal_settled <= 1'b0;
      offset_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      scale_valid <= sum_valid;
      scale_settled <= scale_valid;
      system_valid <= scale_settled;
      reciprocal_settled <= reciprocal_valid;
      offset_valid <= reciprocal_settled;
      res_valid <= offset_valid;
    end
  end

  // The offset stage takes det, nu, nv, the exponent and the pass flag
  // straight from the system registers, seven clocks after they were loaded,
  // rather than carrying them through the reciprocal. That needs sums at
  // least seven cycles apart, and a pass of 64 pixels takes eight or more.
  a_sums_spaced: assert property (
    @(posedge clk) disable iff (!rst_n)
    sum_valid |-> !($past(sum_valid, 1) || $past(sum_valid, 2) || $past(sum_valid, 3) || $past(sum_valid, 4)
                    || $past(sum_valid, 5) || $past(sum_valid, 6))
  );

  // Two-cycle paths into the system and offset registers: their sources
  // loaded two cycles before, and not in the cycle between
  a_system_two_cycles: assert property (
    @(posedge clk) disable iff (!rst_n)
    scale_settled |-> $past(sum_valid, 2) && !$past(sum_valid, 1)
  );

  a_offset_two_cycles: assert property (
    @(posedge clk) disable iff (!rst_n)
    reciprocal_settled |-> !reciprocal_valid && !system_valid
  );

  // common exponent and scaling
  logic        [23:0] magnitude_xy;
  logic        [23:0] magnitude_xt;
  logic        [23:0] magnitude_yt;
  logic        [23:0] magnitude;
  logic        [3:0]  exponent_next;
  logic        [14:0] scaled_a;
  logic signed [15:0] scaled_b;
  logic        [14:0] scaled_c;
  logic signed [15:0] scaled_p;
  logic signed [15:0] scaled_q;

  always_comb begin
    magnitude_xy = sum_xy[24] ? 24'(-sum_xy) : sum_xy[23:0];
    magnitude_xt = sum_xt[23] ? -sum_xt : sum_xt;
    magnitude_yt = sum_yt[23] ? -sum_yt : sum_yt;
    magnitude = sum_xx | sum_yy | magnitude_xy | magnitude_xt | magnitude_yt;
    exponent_next = '0;
    for (int bit_index = 15; bit_index < 24; bit_index++) begin
      if (magnitude[bit_index]) begin
        exponent_next = 4'(bit_index - 14);
      end
    end
    scaled_a = 15'(sum_xx >> exponent_next);
    scaled_b = 16'(signed'(sum_xy) >>> exponent_next);
    scaled_c = 15'(sum_yy >> exponent_next);
    scaled_p = 16'(signed'(sum_xt) >>> exponent_next);
    scaled_q = 16'(signed'(sum_yt) >>> exponent_next);
  end

  logic               scale_clock;
  logic               scale_second;
  logic        [3:0]  scale_exponent;
  logic        [14:0] scale_a;
  logic signed [15:0] scale_b;
  logic        [14:0] scale_c;
  logic signed [15:0] scale_p;
  logic signed [15:0] scale_q;

  mvr_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_mode),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_second <= sum_second;
    scale_exponent <= exponent_next;
    scale_a <= scaled_a;
    scale_b <= scaled_b;
    scale_c <= scaled_c;
    scale_p <= scaled_p;
    scale_q <= scaled_q;
  end

  // determinant and numerators
  logic signed [15:0] signed_a;
  logic signed [15:0] signed_c;

  always_comb begin
    signed_a = signed'({1'b0, scale_a});
    signed_c = signed'({1'b0, scale_c});
  end

  logic               system_clock;
  logic               system_second;
  logic        [3:0]  system_exponent;
  logic signed [30:0] system_det;
  logic signed [31:0] system_nu;
  logic signed [31:0] system_nv;

  mvr_clock_gate u_system_gate (
    .clk         (clk),
    .enable      (scale_settled),
    .test_enable (test_mode),
    .gated_clk   (system_clock)
  );

  always_ff @(posedge system_clock) begin
    system_second <= scale_second;
    system_exponent <= scale_exponent;
    system_det <= signed_a * signed_c - scale_b * scale_b;
    system_nu <= signed_c * scale_p - scale_b * scale_q;
    system_nv <= signed_a * scale_q - scale_b * scale_p;
  end

  // reciprocal of the determinant
  logic        reciprocal_positive;
  logic [4:0]  reciprocal_shift;
  logic [14:0] reciprocal;

  mvr_reciprocal u_reciprocal (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .divisor_valid       (system_valid),
    .divisor             (system_det),
    .reciprocal_valid    (reciprocal_valid),
    .reciprocal_positive (reciprocal_positive),
    .reciprocal_shift    (reciprocal_shift),
    .reciprocal          (reciprocal)
  );

  // Negated numerators times reciprocal. The 10 lowest bits of the 47-bit
  // products are dropped, because the offsets are rounded at bit k+11 >= 11.
  logic signed [46:0] product_x;
  logic signed [46:0] product_y;

  always_comb begin
    product_x = -(system_nu * signed'({1'b0, reciprocal}));
    product_y = -(system_nv * signed'({1'b0, reciprocal}));
  end

  logic               offset_clock;
  logic               offset_second;
  logic               offset_positive;
  logic        [3:0]  offset_exponent;
  logic        [4:0]  offset_shift;
  logic signed [30:0] offset_det;
  logic signed [36:0] offset_x;
  logic signed [36:0] offset_y;

  mvr_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (reciprocal_settled),
    .test_enable (test_mode),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset_second <= system_second;
    offset_positive <= reciprocal_positive;
    offset_exponent <= system_exponent;
    offset_shift <= reciprocal_shift;
    offset_det <= system_det;
    offset_x <= product_x[46:10];
    offset_y <= product_y[46:10];
  end

  // Shift by k and saturate to 7 bits. Rounding at bit k+11 is then
  // (z + 1) >> 1, and the saturation lies outside every clamp range.
  function automatic logic signed [6:0] saturate(input logic signed [36:0] value, input logic [4:0] shift);
    logic signed [36:0] shifted;
    shifted = value >>> shift;
    case (shifted[36:6] == {31{shifted[36]}})
      1'b1: saturate = shifted[6:0];
      1'b0: saturate = shifted[36] ? -7'sd64 : 7'sd63;
    endcase
  endfunction

  // rounding, clamp to the pass's range, zero for a singular system
  function automatic logic [5:0] clamp(input logic signed [6:0] value, input logic second, input logic positive);
    logic signed [6:0] rounded;
    logic signed [6:0] limit;
    rounded = 7'((8'(value) + 8'sd1) >>> 1);
    limit = second ? 7'sd16 : 7'sd8;
    case ({positive, rounded > limit, rounded < -limit})
      3'b100: clamp = rounded[5:0];
      3'b110: clamp = limit[5:0];
      3'b101: clamp = 6'(-limit);
      default: clamp = '0;
    endcase
  endfunction

  logic result_clock;

  mvr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      res_second <= 1'b0;
      res_offset_x <= '0;
      res_offset_y <= '0;
      res_det <= '0;
      res_exp <= '0;
    end else begin
      res_second <= offset_second;
      res_offset_x <= clamp(saturate(offset_x, offset_shift), offset_second, offset_positive);
      res_offset_y <= clamp(saturate(offset_y, offset_shift), offset_second, offset_positive);
      res_det <= 32'(offset_det);
      res_exp <= offset_positive ? 6'(offset_shift) + 6'({offset_exponent, 1'b0}) : 6'd0;
    end
  end

endmodule
