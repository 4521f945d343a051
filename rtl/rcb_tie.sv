// ============================================================================
// rcb_tie.sv                Constant bits from kept tie cells
// ============================================================================

module rcb_tie #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // One tie cell per bit, so a metal change can move any bit to the other
  // output pin of its own cell.
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    logic high;
    logic low;

    (* keep *)
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
