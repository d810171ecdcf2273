// Memory configuration of the refiner
//
// The top's parameter LEAN selects the configuration, full by default. A
// testbench instantiates the top without parameters, so defining MVR_LEAN
// turns the default to the lean configuration for the design and its bench
// alike.
package mvr_config;

`ifdef MVR_LEAN
  localparam bit LEAN_DEFAULT = 1'b1;
`else
  localparam bit LEAN_DEFAULT = 1'b0;
`endif

  // Windows and current blocks held, one slot each
  function automatic int slots(input bit lean);
    return lean ? 16 : 64;
  endfunction

  // Vectors in vin_fifo and results in vout_fifo
  function automatic int fifo_entries(input bit lean);
    return lean ? 64 : 256;
  endfunction

endpackage
