// Single-port 64-bit SRAM macro: 256 words in the full configuration, 64 in
// the lean one
module mvr_sram_sp #(
  parameter bit LEAN = mvr_config::LEAN_DEFAULT,
  localparam int ADDRESS_BITS = LEAN ? 6 : 8
) (
  input  logic                    clk,
  input  logic                    read,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [63:0]             write_data,
  output logic [63:0]             read_data
);

  logic macro_enable;

  assign macro_enable = read | write;

  if (LEAN) begin : memory
    RM_IHPSG13_1P_64x64_c2_bm_bist macro (
      .A_CLK      (clk),
      .A_MEN      (macro_enable),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (address),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (read_data),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(6'd0),
      .A_BIST_DIN (64'd0),
      .A_BIST_BM  (64'd0)
    );
  end else begin : memory
    RM_IHPSG13_1P_256x64_c2_bm_bist macro (
      .A_CLK      (clk),
      .A_MEN      (macro_enable),
      .A_WEN      (write),
      .A_REN      (read),
      .A_ADDR     (address),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (read_data),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN (64'd0),
      .A_BIST_BM  (64'd0)
    );
  end

`ifndef SYNTHESIS
  // one access a cycle
  single_access: assert property (@(posedge clk) read |-> !write)
    else $error("mvr_sram_sp: read and write in one cycle");
`endif

endmodule
