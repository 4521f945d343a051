// ============================================================================
// rcb_sram.sv               Period word SRAM with read capture register
// ============================================================================

`timescale 1ns/1ps

module rcb_sram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;

  // Macro
  // Port 0 only writes and port 1 only reads. Both chip selects stay high
  // when idle to save power.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // Port 1 capture
  // The data is valid after the falling edge and only until shortly after
  // the next rising edge, so this register must sit at the port 1 pins on
  // the same clock leaf as clk1.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
