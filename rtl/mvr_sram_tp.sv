// Two-port 256x32 SRAM macro, port A writes and port B reads
module mvr_sram_tp (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic write_enable;
  logic read_enable;

  assign write_enable = write;
  assign read_enable = read;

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

`ifndef SYNTHESIS
  // access checks
  write_enable_needs_write: assert property (@(posedge clk) write_enable |-> write)
    else $error("mvr_sram_tp: port A MEN without a write");
  read_enable_needs_read: assert property (@(posedge clk) read_enable |-> read)
    else $error("mvr_sram_tp: port B MEN without a read");
`endif

endmodule
