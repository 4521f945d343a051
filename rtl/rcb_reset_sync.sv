// ============================================================================
// rcb_reset_sync.sv         Reset synchronizer with test bypass
// ============================================================================

module rcb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_out;

  // Kept, so that flat synthesis does not merge the slices' stages into one
  // that drives the whole strip.
  (* keep *) always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // Scan controls every reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_out;

endmodule
