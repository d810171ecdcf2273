// Proof harness for the release 1.4 core copy of CONTROL.SINGULAR_EITHER
module formal_top (
  input logic         clk,
  input logic         rst_n,
  input logic         win_valid,
  input logic [127:0] win_data,
  input logic         cur_valid,
  input logic [63:0]  cur_data,
  input logic         vin_valid,
  input logic [31:0]  vin_data,
  input logic         vout_ready,
  input logic         pt_in_valid,
  input logic [271:0] pt_in_data,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         ring_in_valid,
  input logic [7:0]   ring_in_data,
  input logic [7:0]   scan_in
);

  mvr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .win_valid     (win_valid),
    .win_ready     (),
    .win_data      (win_data),
    .cur_valid     (cur_valid),
    .cur_ready     (),
    .cur_data      (cur_data),
    .vin_valid     (vin_valid),
    .vin_ready     (),
    .vin_data      (vin_data),
    .vout_valid    (),
    .vout_ready    (vout_ready),
    .vout_data     (),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (),
    .pt_out_data   (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  initial assume (!rst_n);

`ifdef FAULT_SEARCH
  // Plain traffic for the fault search: clk toggles every step, the reset
  // ends after the first step and every stream is valid. These assumptions
  // only remove behaviour, so a trace found with them is a counterexample
  // without them too.
  logic clk_phase = 1'b0;
  logic started = 1'b0;

  always @($global_clock) begin
    clk_phase <= !clk_phase;
    started <= 1'b1;
  end

  always @* begin
    assume (clk == clk_phase);
    assume (win_valid && cur_valid && vin_valid && vout_ready);
    if (started) begin
      assume (rst_n);
    end
  end
`endif

  // Nets inside the core, driven from the flattened design by connect in
  // core_copy.sby. The RTL is read without its own assertions, which the
  // front end cannot all take, so the checks live here.
  logic        core_rst_n;
  logic        second_result;
  logic        cfg_valid;
  logic        cfg_singular_either;
  logic        threshold_clk;
  logic        config_capture;
  logic [16:0] config_hold;

  // Second results only after a capture since the last core reset
  always @(posedge clk) begin
    if (core_rst_n) begin
      second_needs_config: assert (!second_result || cfg_valid);
    end
  end

  // The core copy as the mutant has it, loaded by every capture and never reset
  logic unreset_copy;

  always @(posedge threshold_clk) begin
    if (config_capture) begin
      unreset_copy <= config_hold[16];
    end
  end

  always @(posedge clk) begin
    if (cfg_valid) begin
      copy_after_capture: assert (unreset_copy == cfg_singular_either);
    end
  end

endmodule
