// Memory wrappers and macro choice of both configurations
`timescale 1ns/1ps

module memory_tb;

  logic clk = 1'b0;
  int errors = 0;

  always #5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // Both tops, each configuration selected by the parameter alone. Nothing
  // runs in them, because only their macros' pin widths are read.
  mvr #(.LEAN(1'b0)) full_top ();
  mvr #(.LEAN(1'b1)) lean_top ();

  // One wrapper of each kind in each configuration
  logic       sp_read [2];
  logic       sp_write [2];
  logic [7:0] sp_address [2];
  logic [63:0] sp_write_data [2];
  logic [63:0] sp_read_data [2];

  logic        tp_write [2];
  logic [7:0]  tp_write_address [2];
  logic [31:0] tp_write_data [2];
  logic        tp_read [2];
  logic [7:0]  tp_read_address [2];
  logic [31:0] tp_read_data [2];

  mvr_sram_sp #(.LEAN(1'b0)) full_sp (
    .clk(clk), .read(sp_read[0]), .write(sp_write[0]), .address(sp_address[0]),
    .write_data(sp_write_data[0]), .read_data(sp_read_data[0])
  );

  mvr_sram_sp #(.LEAN(1'b1)) lean_sp (
    .clk(clk), .read(sp_read[1]), .write(sp_write[1]), .address(sp_address[1][5:0]),
    .write_data(sp_write_data[1]), .read_data(sp_read_data[1])
  );

  mvr_sram_tp #(.LEAN(1'b0)) full_tp (
    .clk(clk), .write(tp_write[0]), .write_address(tp_write_address[0]), .write_data(tp_write_data[0]),
    .read(tp_read[0]), .read_address(tp_read_address[0]), .read_data(tp_read_data[0])
  );

  mvr_sram_tp #(.LEAN(1'b1)) lean_tp (
    .clk(clk), .write(tp_write[1]), .write_address(tp_write_address[1][5:0]), .write_data(tp_write_data[1]),
    .read(tp_read[1]), .read_address(tp_read_address[1][5:0]), .read_data(tp_read_data[1])
  );

  // Pin widths of every macro, from the configuration's word counts
  task automatic check_width(input string where, input int bits, input int expected);
    if (bits != expected)
      fail($sformatf("%s has %0d bits, expected %0d", where, bits, expected));
  endtask

  task automatic check_macros();
    int bits [2];

    bits = '{8, 6};
    for (int lean = 0; lean < 2; lean++) begin
      string name;
      name = lean ? "lean" : "full";
      check_width({name, " window bank 0 address"}, lean ? $bits(lean_top.u_window_cache.win_bank0.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank0.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " window bank 1 address"}, lean ? $bits(lean_top.u_window_cache.win_bank1.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank1.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " window bank 2 address"}, lean ? $bits(lean_top.u_window_cache.win_bank2.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank2.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " window bank 3 address"}, lean ? $bits(lean_top.u_window_cache.win_bank3.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank3.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " window bank 4 address"}, lean ? $bits(lean_top.u_window_cache.win_bank4.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank4.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " window bank 5 address"}, lean ? $bits(lean_top.u_window_cache.win_bank5.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank5.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " window bank 6 address"}, lean ? $bits(lean_top.u_window_cache.win_bank6.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank6.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " window bank 7 address"}, lean ? $bits(lean_top.u_window_cache.win_bank7.memory.macro.A_ADDR)
                                                         : $bits(full_top.u_window_cache.win_bank7.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " current bank 0 address"}, lean ? $bits(lean_top.u_current_buffer.cur_bank0.memory.macro.A_ADDR)
                                                          : $bits(full_top.u_current_buffer.cur_bank0.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " current bank 1 address"}, lean ? $bits(lean_top.u_current_buffer.cur_bank1.memory.macro.A_ADDR)
                                                          : $bits(full_top.u_current_buffer.cur_bank1.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " vin_fifo write address"}, lean ? $bits(lean_top.u_sequencer.vin_fifo.memory.macro.A_ADDR)
                                                          : $bits(full_top.u_sequencer.vin_fifo.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " vin_fifo read address"}, lean ? $bits(lean_top.u_sequencer.vin_fifo.memory.macro.B_ADDR)
                                                         : $bits(full_top.u_sequencer.vin_fifo.memory.macro.B_ADDR), bits[lean]);
      check_width({name, " vout_fifo write address"}, lean ? $bits(lean_top.u_sequencer.vout_fifo.memory.macro.A_ADDR)
                                                           : $bits(full_top.u_sequencer.vout_fifo.memory.macro.A_ADDR), bits[lean]);
      check_width({name, " vout_fifo read address"}, lean ? $bits(lean_top.u_sequencer.vout_fifo.memory.macro.B_ADDR)
                                                          : $bits(full_top.u_sequencer.vout_fifo.memory.macro.B_ADDR), bits[lean]);
    end
    check_width("lean window bank data", $bits(lean_top.u_window_cache.win_bank0.memory.macro.A_DIN), 64);
    check_width("lean current bank data", $bits(lean_top.u_current_buffer.cur_bank0.memory.macro.A_DIN), 64);
    check_width("lean vin_fifo data", $bits(lean_top.u_sequencer.vin_fifo.memory.macro.B_DOUT), 32);
  endtask

  // Data words that differ at every address, and their complements on the
  // second sweep, so that every bit is written both ways
  function automatic logic [63:0] pattern(input int address, input bit sweep);
    logic [63:0] word;
    word = {8{8'(address)}} ^ 64'h0123_4567_89AB_CDEF;
    return sweep ? ~word : word;
  endfunction

  // Every word of a single-port wrapper written, then every word read back
  task automatic sweep_sp(input int index, input int words, input bit sweep);
    sp_read[index] = 1'b0;
    sp_write[index] = 1'b0;
    for (int address = 0; address < words; address++) begin
      @(negedge clk);
      sp_write[index] = 1'b1;
      sp_address[index] = 8'(address);
      sp_write_data[index] = pattern(address, sweep);
    end
    @(negedge clk);
    sp_write[index] = 1'b0;
    for (int address = 0; address < words; address++) begin
      sp_read[index] = 1'b1;
      sp_address[index] = 8'(address);
      @(negedge clk);
      sp_read[index] = 1'b0;
      if (sp_read_data[index] !== pattern(address, sweep))
        fail($sformatf("%s wrapper word %0d reads %h, expected %h", index ? "lean" : "full", address,
                       sp_read_data[index], pattern(address, sweep)));
    end
  endtask

  // Every entry of a two-port wrapper written, then every entry read back
  task automatic sweep_tp(input int index, input int words, input bit sweep);
    tp_read[index] = 1'b0;
    tp_write[index] = 1'b0;
    for (int address = 0; address < words; address++) begin
      @(negedge clk);
      tp_write[index] = 1'b1;
      tp_write_address[index] = 8'(address);
      tp_write_data[index] = 32'(pattern(address, sweep));
    end
    @(negedge clk);
    tp_write[index] = 1'b0;
    for (int address = 0; address < words; address++) begin
      tp_read[index] = 1'b1;
      tp_read_address[index] = 8'(address);
      @(negedge clk);
      tp_read[index] = 1'b0;
      if (tp_read_data[index] !== 32'(pattern(address, sweep)))
        fail($sformatf("%s FIFO wrapper entry %0d reads %h, expected %h", index ? "lean" : "full", address,
                       tp_read_data[index], 32'(pattern(address, sweep))));
    end
  endtask

  initial begin
    for (int index = 0; index < 2; index++) begin
      sp_read[index] = 1'b0;
      sp_write[index] = 1'b0;
      sp_address[index] = '0;
      sp_write_data[index] = '0;
      tp_read[index] = 1'b0;
      tp_write[index] = 1'b0;
      tp_write_address[index] = '0;
      tp_read_address[index] = '0;
      tp_write_data[index] = '0;
    end

    check_macros();

    for (int sweep = 0; sweep < 2; sweep++) begin
      sweep_sp(0, 256, 1'(sweep));
      sweep_sp(1, 64, 1'(sweep));
      sweep_tp(0, 256, 1'(sweep));
      sweep_tp(1, 64, 1'(sweep));
    end

    if (errors == 0) begin
      $display("MEMORY PASS");
    end else begin
      $display("MEMORY FAIL: %0d errors", errors);
      $error("memory wrappers failed");
    end
    $finish;
  end

endmodule
