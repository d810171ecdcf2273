// Two-port 32-bit SRAM macro, port A writes and port B reads: 256 words in
// the full configuration, 64 in the lean one
//
// The lean configuration's 64x32 macro has no bit-mask and no BIST ports, so
// its wrapper ties nothing off beyond the unused data and enables.
module mvr_sram_tp #(
  parameter bit LEAN = mvr_config::LEAN_DEFAULT,
  localparam int ADDRESS_BITS = LEAN ? 6 : 8
) (
  input  logic                    clk,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

  logic write_enable;
  logic read_enable;

  assign write_enable = write;
  assign read_enable = read;

  if (LEAN) begin : memory
    RM_IHPSG13_2P_64x32_c2 macro (
      .A_CLK  (clk),
      .A_MEN  (write_enable),
      .A_WEN  (write),
      .A_REN  (1'b0),
      .A_ADDR (write_address),
      .A_DIN  (write_data),
      .A_DLY  (1'b1),
      .A_DOUT (),
      .B_CLK  (clk),
      .B_MEN  (read_enable),
      .B_WEN  (1'b0),
      .B_REN  (read),
      .B_ADDR (read_address),
      .B_DIN  (32'd0),
      .B_DLY  (1'b1),
      .B_DOUT (read_data)
    );
  end else begin : memory
    RM_IHPSG13_2P_256x32_c2_bm_bist macro (
      .A_CLK      (clk),
      .A_MEN      (write_enable),
      .A_WEN      (write),
      .A_REN      (1'b0),
      .A_ADDR     (write_address),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      .A_DOUT     (),
      .A_BM       ({32{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN (32'd0),
      .A_BIST_BM  (32'd0),
      .B_CLK      (clk),
      .B_MEN      (read_enable),
      .B_WEN      (1'b0),
      .B_REN      (read),
      .B_ADDR     (read_address),
      .B_DIN      (32'd0),
      .B_DLY      (1'b1),
      .B_DOUT     (read_data),
      .B_BM       ({32{1'b1}}),
      .B_BIST_CLK (1'b0),
      .B_BIST_EN  (1'b0),
      .B_BIST_MEN (1'b0),
      .B_BIST_WEN (1'b0),
      .B_BIST_REN (1'b0),
      .B_BIST_ADDR(8'd0),
      .B_BIST_DIN (32'd0),
      .B_BIST_BM  (32'd0)
    );
  end

endmodule
