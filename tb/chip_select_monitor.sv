// Chip selects of the SRAM macros while test_mode is 1, at every clk edge and every change
//
// The monitor is bound into the macro models, so it watches the macro pins of the RTL and of any netlist
// alike. The sign-off runs the bench without it, since a bench there may use the design's ports alone, and
// then sees a chip select only through the map's contents.
module chip_select_monitor (
  input logic clk,
  input logic csb0,
  input logic csb1
);

  always @(clk or csb0 or csb1)
    if (lomnica_clu_tb.test_mode === 1'b1 && (csb0 !== 1'b1 || csb1 !== 1'b1))
      lomnica_clu_tb.fail($sformatf("chip select of %m on in test mode: csb0 %b csb1 %b", csb0, csb1));

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 chip_select_monitor u_chip_select_monitor (
  .clk  (clk0),
  .csb0 (csb0),
  .csb1 (csb1)
);

bind sky130_sram_1kbyte_1rw1r_8x1024_8 chip_select_monitor u_chip_select_monitor (
  .clk  (clk0),
  .csb0 (csb0),
  .csb1 (csb1)
);
