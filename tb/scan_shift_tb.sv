// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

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

  // Chain lengths from +length0=N .. +length7=N, pattern bits from +pattern_bits=N
  int length [CHAINS];
  int pattern_bits;
  int shifts;
  int errors;
  int matched [CHAINS];
  bit pattern [CHAINS][$];

  initial begin : main
    int seed;
    string name;

    errors = 0;
    pattern_bits = 256;
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $error("chain %0d has no length", chain);
        $finish;
      end
      if (length[chain] + pattern_bits > shifts)
        shifts = length[chain] + pattern_bits;
      matched[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < shifts; bit_index++)
        pattern[chain].push_back(1'($urandom));

    // Shift mode from power-up: every flop unknown, resets released, functional inputs low
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h00;
    win_valid = 1'b0;
    win_data = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    vin_valid = 1'b0;
    vin_data = '0;
    vout_ready = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    #(PERIOD / 2.0);

    // Each cycle opens with the shifting edge. scan_in changes 10 ns after it
    // and scan_out is read 10 ns before the next one, so bit n of a chain of
    // length L leaves in cycle L + n.
    for (int cycle = 0; cycle < shifts; cycle++) begin
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 4.0);
      clk = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + pattern_bits) begin
          if (scan_out[chain] === pattern[chain][cycle - length[chain]]) begin
            matched[chain]++;
          end else begin
            errors++;
            if (errors <= 20)
              $display("chain %0d, cycle %0d: scan_out is %b, expected bit %0d, %b",
                       chain, cycle, scan_out[chain], cycle - length[chain],
                       pattern[chain][cycle - length[chain]]);
          end
        end
      end
      #(PERIOD / 4.0);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d of %0d bits out after %0d shifts", chain, length[chain],
               matched[chain], pattern_bits, length[chain]);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d bits wrong or unknown", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
