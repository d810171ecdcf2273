// Two gated register stages of the read-return bus
module mvr_pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         pt_in_valid,
  input  logic [271:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [271:0] pt_out_data
);

  logic         stage_valid;
  logic         stage_clk;
  logic         output_clk;
  logic [271:0] stage_data;

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      pt_out_valid <= 1'b0;
    end else begin
      stage_valid <= pt_in_valid;
      pt_out_valid <= stage_valid;
    end
  end

  // First data stage
  mvr_clock_gate stage_gate (
    .clk        (clk),
    .enable     (pt_in_valid),
    .test_enable(test_mode),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= pt_in_data;
  end

  // Second data stage
  mvr_clock_gate output_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(test_mode),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pt_out_data <= stage_data;
  end

endmodule
