// Clock gate of one SRAM port, on the kit's latch-based integrated gating cell
//
// The gate stands beside the macro's clock pin and drives that pin alone. A macro clock pin is about 6.9 fF,
// which leaves the one-drive cell about 7 fF of wire within the 150 ps clock-pin slew at tt, and less on the
// kit update's rules; the two-drive cell reaches that slew at about 27 fF.

module clu_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
