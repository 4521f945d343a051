// ============================================================================
// apb_skew_top.sv           APB completer and core registers, one copy
// ============================================================================
`timescale 1ns/1ps

module apb_skew_top (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic test_mode;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;

  assign test_mode = 1'b0;

  rcb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rcb_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  rcb_reset_sync u_core_reset_copy_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_pclk_n)
  );

  // ==========================================================================
  // Completer
  // ==========================================================================

  logic        request;
  logic [11:2] address;
  logic        write;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        response_error;

  // The reset inputs of the completer differ between revisions (C0 also
  // takes rst_n), so every port but the two named below connects by name
  rcb_apb u_apb (
    .core_rst_n (core_rst_pclk_n),
    .paddr      (paddr[11:2]),
    .*
  );

  // ==========================================================================
  // Core registers
  // ==========================================================================

  logic              ctrl_enable;
  logic [3:0]        ctrl_rx_en;
  logic [15:0][31:0] seq_words;
  logic              overrun_set;
  logic              frame_error_set;
  logic              over_range_set;
  logic              busy;
  logic              frame_active;
  logic [15:0]       frame_count;

  assign overrun_set     = 1'b0;
  assign frame_error_set = 1'b0;
  assign over_range_set  = 1'b0;
  assign frame_count     = 16'h0000;

  // BUSY and FRAME_ACTIVE are held high, so that STATUS reads 0x300 and has
  // a set bit in each of the two PRDATA groups that the bench mixes.
  assign busy         = 1'b1;
  assign frame_active = 1'b1;

  // The port lists differ between revisions (test_mode and over_range_set
  // exist from C0 on), so the registers connect by name to this superset.
  rcb_regs u_regs (
    .rst_n (core_rst_n),
    .*
  );

endmodule
