// Reciprocal of a positive determinant for the offset division. The divisor
// is normalized to a 16-bit mantissa between 2^15 and 2^16 and its exponent,
// a 64-entry table gives a 15-bit seed from the six bits below the leading
// one, and one Newton step refines the seed to about 2^30 / mantissa. The
// table and first product take two cycles: the normalized mantissa holds
// still for that long, and the constraints give that path two cycles.
module mvr_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               divisor_valid,
  input  logic signed [30:0] divisor,
  output logic               reciprocal_valid,
  output logic               reciprocal_positive,
  output logic        [4:0]  reciprocal_shift,
  output logic        [14:0] reciprocal
);

  // stage valids
  logic normal_valid;
  logic normal_settled;
  logic seed_valid;
  logic error_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      normal_settled <= 1'b0;
      seed_valid <= 1'b0;
      error_valid <= 1'b0;
      reciprocal_valid <= 1'b0;
    end else begin
      normal_valid <= divisor_valid;
      normal_settled <= normal_valid;
      seed_valid <= normal_settled;
      error_valid <= seed_valid;
      reciprocal_valid <= error_valid;
    end
  end

  // normalization
  logic        [4:0]  leading_next;
  logic        [29:0] normalized;

  always_comb begin
    leading_next = '0;
    for (int bit_index = 1; bit_index < 30; bit_index++) begin
      if (divisor[bit_index]) begin
        leading_next = 5'(bit_index);
      end
    end
    normalized = divisor[29:0] << (5'd29 - leading_next);
  end

  logic        normal_clock;
  logic        normal_positive;
  logic [4:0]  normal_shift;
  logic [14:0] normal_mantissa;

  mvr_clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (divisor_valid),
    .test_enable (test_mode),
    .gated_clk   (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    normal_positive <= divisor > 31'sd0;
    normal_shift <= leading_next;
    normal_mantissa <= normalized[28:14];
  end

  // Seed table and first product. Every seed lies between 2^14 and 2^15, so
  // only its 14 lower bits are kept and the leading one is implied.
  function automatic logic [14:0] seed_value(input logic [5:0] index);
    // ((2^31 // (33024 + 512*index)) + 1) >> 1
    case (index)
      6'd0: seed_value = 15'd32514;
      6'd1: seed_value = 15'd32018;
      6'd2: seed_value = 15'd31536;
      6'd3: seed_value = 15'd31069;
      6'd4: seed_value = 15'd30615;
      6'd5: seed_value = 15'd30175;
      6'd6: seed_value = 15'd29747;
      6'd7: seed_value = 15'd29331;
      6'd8: seed_value = 15'd28926;
      6'd9: seed_value = 15'd28533;
      6'd10: seed_value = 15'd28150;
      6'd11: seed_value = 15'd27777;
      6'd12: seed_value = 15'd27414;
      6'd13: seed_value = 15'd27060;
      6'd14: seed_value = 15'd26715;
      6'd15: seed_value = 15'd26379;
      6'd16: seed_value = 15'd26052;
      6'd17: seed_value = 15'd25732;
      6'd18: seed_value = 15'd25420;
      6'd19: seed_value = 15'd25116;
      6'd20: seed_value = 15'd24818;
      6'd21: seed_value = 15'd24528;
      6'd22: seed_value = 15'd24245;
      6'd23: seed_value = 15'd23967;
      6'd24: seed_value = 15'd23697;
      6'd25: seed_value = 15'd23432;
      6'd26: seed_value = 15'd23173;
      6'd27: seed_value = 15'd22920;
      6'd28: seed_value = 15'd22672;
      6'd29: seed_value = 15'd22429;
      6'd30: seed_value = 15'd22192;
      6'd31: seed_value = 15'd21960;
      6'd32: seed_value = 15'd21732;
      6'd33: seed_value = 15'd21509;
      6'd34: seed_value = 15'd21291;
      6'd35: seed_value = 15'd21077;
      6'd36: seed_value = 15'd20867;
      6'd37: seed_value = 15'd20662;
      6'd38: seed_value = 15'd20460;
      6'd39: seed_value = 15'd20262;
      6'd40: seed_value = 15'd20068;
      6'd41: seed_value = 15'd19878;
      6'd42: seed_value = 15'd19692;
      6'd43: seed_value = 15'd19508;
      6'd44: seed_value = 15'd19329;
      6'd45: seed_value = 15'd19152;
      6'd46: seed_value = 15'd18979;
      6'd47: seed_value = 15'd18809;
      6'd48: seed_value = 15'd18641;
      6'd49: seed_value = 15'd18477;
      6'd50: seed_value = 15'd18316;
      6'd51: seed_value = 15'd18157;
      6'd52: seed_value = 15'd18001;
      6'd53: seed_value = 15'd17848;
      6'd54: seed_value = 15'd17697;
      6'd55: seed_value = 15'd17549;
      6'd56: seed_value = 15'd17404;
      6'd57: seed_value = 15'd17261;
      6'd58: seed_value = 15'd17120;
      6'd59: seed_value = 15'd16981;
      6'd60: seed_value = 15'd16845;
      6'd61: seed_value = 15'd16710;
      6'd62: seed_value = 15'd16578;
      6'd63: seed_value = 15'd16448;
    endcase
  endfunction

  logic [14:0] seed_next;

  always_comb begin
    seed_next = seed_value(normal_mantissa[14:9]);
  end

  logic        seed_clock;
  logic        seed_positive;
  logic [4:0]  seed_shift;
  logic [13:0] seed_fraction;
  logic [22:0] seed_upper;
  logic [22:0] seed_lower;

  mvr_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (normal_settled),
    .test_enable (test_mode),
    .gated_clk   (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed_positive <= normal_positive;
    seed_shift <= normal_shift;
    seed_fraction <= seed_next[13:0];
    seed_upper <= {1'b1, normal_mantissa[14:8]} * seed_next;
    seed_lower <= normal_mantissa[7:0] * seed_next;
  end

  // distance of mantissa * seed from 2^30
  logic [30:0] seed_product;

  always_comb begin
    seed_product = {seed_upper, 8'd0} + 31'(seed_lower);
  end

  logic               error_clock;
  logic               error_positive;
  logic        [4:0]  error_shift;
  logic        [13:0] error_seed_fraction;
  logic signed [10:0] error;

  mvr_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (seed_valid),
    .test_enable (test_mode),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_positive <= seed_positive;
    error_shift <= seed_shift;
    error_seed_fraction <= seed_fraction;
    error <= 11'(17'd65536 - seed_product[30:14]);
  end

  // Newton step
  logic signed [15:0] error_seed;
  logic signed [31:0] refined;

  always_comb begin
    error_seed = signed'({2'b01, error_seed_fraction});
    refined = signed'({error_seed, 16'd0}) + error_seed * error;
  end

  logic output_clock;

  mvr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (error_valid),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    reciprocal_positive <= error_positive;
    reciprocal_shift <= error_shift;
    reciprocal <= refined[30:16];
  end

`ifndef SYNTHESIS
  // Two-cycle path into the seed registers: the normalized mantissa loaded
  // two cycles before, and not in the cycle between
  a_seed_two_cycles: assert property (
    @(posedge clk) disable iff (!rst_n)
    normal_settled |-> $past(divisor_valid, 2) && !$past(divisor_valid, 1)
  );
`endif

endmodule
