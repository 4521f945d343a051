// ============================================================================
// rcb.sv                    Range correlator bank top level
// ============================================================================

module rcb
  import rcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  input  logic                seq_frame,
  input  logic                seq_frame_active,

  input  logic [5:0]          adc_rx0_i,
  input  logic [5:0]          adc_rx0_q,
  input  logic [5:0]          adc_rx1_i,
  input  logic [5:0]          adc_rx1_q,
  input  logic [5:0]          adc_rx2_i,
  input  logic [5:0]          adc_rx2_q,
  input  logic [5:0]          adc_rx3_i,
  input  logic [5:0]          adc_rx3_q,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [RESULT_W-1:0] res_i,
  output logic [RESULT_W-1:0] res_q,
  output logic [5:0]          res_gate,
  output logic [1:0]          res_rx,
  output logic [1:0]          res_tx,
  output logic                res_frame,
  output logic                res_last,

  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;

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

  // Completer's copy of the core reset
  rcb_reset_sync u_core_reset_copy_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_pclk_n)
  );

  // Chains are stitched in the flow, and PADDR[1:0] is ignored
  logic unused_pins;

  assign unused_pins = ^{scan_en, scan_in, paddr[1:0]};
  assign scan_out    = 8'h00;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic seq_frame_q;
  logic seq_frame_active_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_frame_q        <= 1'b0;
      seq_frame_active_q <= 1'b0;
    end else begin
      seq_frame_q        <= seq_frame;
      seq_frame_active_q <= seq_frame_active;
    end
  end

  // First input stage, one register per receiver at its south pins
  logic [3:0][5:0] sample_i;
  logic [3:0][5:0] sample_q;

  always_ff @(posedge clk) begin
    sample_i[0] <= adc_rx0_i;
    sample_q[0] <= adc_rx0_q;
    sample_i[1] <= adc_rx1_i;
    sample_q[1] <= adc_rx1_q;
    sample_i[2] <= adc_rx2_i;
    sample_q[2] <= adc_rx2_q;
    sample_i[3] <= adc_rx3_i;
    sample_q[3] <= adc_rx3_q;
  end

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  logic              request;
  logic [11:2]       address;
  logic              write;
  logic [31:0]       write_data;
  logic              acknowledge;
  logic [31:0]       read_data;
  logic              response_error;

  logic              ctrl_enable;
  logic [3:0]        ctrl_rx_en;
  logic [15:0][31:0] seq_words;
  logic              overrun_set;
  logic              frame_error_set;
  logic              busy;
  logic [15:0]       frame_count;

  rcb_apb u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n     (core_rst_pclk_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr[11:2]),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .address        (address),
    .write          (write),
    .write_data     (write_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .response_error (response_error)
  );

  rcb_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .address         (address),
    .write           (write),
    .write_data      (write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .response_error  (response_error),
    .ctrl_enable     (ctrl_enable),
    .ctrl_rx_en      (ctrl_rx_en),
    .seq_words       (seq_words),
    .overrun_set     (overrun_set),
    .frame_error_set (frame_error_set),
    .busy            (busy),
    .frame_active    (seq_frame_active_q),
    .frame_count     (frame_count)
  );

  // ==========================================================================
  // Control unit
  // ==========================================================================

  // Stream register chain: entry 0 is the source, entry r + 1 leaves slice r
  slot_t           slot_chain [5];
  logic            gate_issue;
  logic [5:0]      gate_issue_gate;
  logic            gate_issue_bank;
  logic            cut;
  logic            cut_bank;
  logic            gate_credit;
  logic            merge_busy;

  rcb_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_strobe    (seq_frame_q),
    .ctrl_enable     (ctrl_enable),
    .ctrl_rx_en      (ctrl_rx_en),
    .seq_words       (seq_words),
    .gate_credit     (gate_credit),
    .merge_busy      (merge_busy),
    .slot            (slot_chain[0]),
    .gate_issue      (gate_issue),
    .gate_issue_gate (gate_issue_gate),
    .gate_issue_bank (gate_issue_bank),
    .cut             (cut),
    .cut_bank        (cut_bank),
    .overrun_set     (overrun_set),
    .frame_error_set (frame_error_set),
    .frame_count     (frame_count),
    .busy            (busy)
  );

  // ==========================================================================
  // Receiver slices
  // ==========================================================================

  logic [3:0]       result_valid;
  logic [3:0][35:0] result_data;
  logic [3:0]       result_pop;

  for (genvar r = 0; r < 4; r++) begin : gen_slice
    rcb_slice #(
      .RX (r)
    ) u_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .sample_i     (sample_i[r]),
      .sample_q     (sample_q[r]),
      .slot_in      (slot_chain[r]),
      .slot_out     (slot_chain[r+1]),
      .result_valid (result_valid[r]),
      .result_data  (result_data[r]),
      .result_pop   (result_pop[r])
    );
  end

  // ==========================================================================
  // Drain merge and result port
  // ==========================================================================

  rcb_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_pop      (result_pop),
    .gate_issue      (gate_issue),
    .gate_issue_gate (gate_issue_gate),
    .gate_issue_bank (gate_issue_bank),
    .cut             (cut),
    .cut_bank        (cut_bank),
    .gate_credit     (gate_credit),
    .busy            (merge_busy),
    .res_ready       (res_ready),
    .res_valid       (res_valid),
    .res_i           (res_i),
    .res_q           (res_q),
    .res_gate        (res_gate),
    .res_rx          (res_rx),
    .res_tx          (res_tx),
    .res_frame       (res_frame),
    .res_last        (res_last)
  );

endmodule
