// ============================================================================
// rcb_tie.sv                Revision code from tie cells
// ============================================================================

module rcb_tie #(
  parameter logic [7:0] VALUE = 8'hA0
) (
  output logic [7:0] value
);

  // One tie cell per bit, so a metal change can move any bit to the other
  // output pin of its own cell.
  for (genvar i = 0; i < 8; i++) begin : gen_bit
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
