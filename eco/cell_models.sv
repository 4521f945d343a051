// ============================================================================
// cell_models.sv            Kit cells of the RTL, for the A1 probe bench
// ============================================================================

module sky130_fd_sc_hd__conb_1 (
  output wire HI,
  output wire LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  // Latch open while CLK is low
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
