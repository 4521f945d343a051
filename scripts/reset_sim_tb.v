// ============================================================================
// reset_sim_tb.v            Four-state reset check of rcb outputs
// ============================================================================
`timescale 1ns/1ps

module reset_sim_tb;

  localparam integer RESET_CYCLES = 6;
  localparam integer RUN_CYCLES   = 50;
  localparam integer CHECK_FROM   = 4;
  localparam integer APB_TIMEOUT  = 50;
  localparam integer REPORT_LIMIT = 20;
  localparam integer OUTPUTS      = 10;
  // Output masks in the bit order of output_name (APB: pready, pslverr, prdata)
  localparam [9:0]   ALL_OUTPUTS  = 10'b11_1111_1111;
  localparam [9:0]   APB_OUTPUTS  = 10'b00_0010_1100;
  localparam [11:0]  ADDR_ID      = 12'h000;

  // A0's ID unless +id=HEX names another revision's
  reg [31:0] id_value = 32'h5243_42A0;
  initial begin
    if ($value$plusargs("id=%h", id_value)) $display("reset_sim_tb: expected ID %h", id_value);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The clk halves are 6.060 and 6.061 ns, so the period is exactly 12.121 ns
  // at 1 ps resolution. pclk starts 3.7 ns late and drifts against clk.
  reg clk  = 1'b0;
  reg pclk = 1'b0;

  always begin
    #6.060 clk = 1'b1;
    #6.061 clk = 1'b0;
  end

  initial begin
    #3.7;
    forever #10 pclk = ~pclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  reg         rst_n            = 1'b1;
  reg         presetn          = 1'b1;
  reg         test_mode        = 1'b0;
  reg         scan_en          = 1'b0;
  reg  [7:0]  scan_in          = 8'h00;
  reg         seq_frame        = 1'b0;
  reg         seq_frame_active = 1'b0;
  reg  [5:0]  adc_rx0_i        = 6'h00;
  reg  [5:0]  adc_rx0_q        = 6'h00;
  reg  [5:0]  adc_rx1_i        = 6'h00;
  reg  [5:0]  adc_rx1_q        = 6'h00;
  reg  [5:0]  adc_rx2_i        = 6'h00;
  reg  [5:0]  adc_rx2_q        = 6'h00;
  reg  [5:0]  adc_rx3_i        = 6'h00;
  reg  [5:0]  adc_rx3_q        = 6'h00;
  reg         res_ready        = 1'b0;
  reg         psel             = 1'b0;
  reg         penable          = 1'b0;
  reg         pwrite           = 1'b0;
  reg  [11:0] paddr            = 12'h000;
  reg  [31:0] pwdata           = 32'h0;

  wire [7:0]  scan_out;
  wire        res_valid;
  wire [17:0] res_i;
  wire [17:0] res_q;
  wire [5:0]  res_gate;
  wire [1:0]  res_rx;
  wire [1:0]  res_tx;
  wire        res_frame;
  wire        res_last;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  rcb dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .seq_frame        (seq_frame),
    .seq_frame_active (seq_frame_active),
    .adc_rx0_i        (adc_rx0_i),
    .adc_rx0_q        (adc_rx0_q),
    .adc_rx1_i        (adc_rx1_i),
    .adc_rx1_q        (adc_rx1_q),
    .adc_rx2_i        (adc_rx2_i),
    .adc_rx2_q        (adc_rx2_q),
    .adc_rx3_i        (adc_rx3_i),
    .adc_rx3_q        (adc_rx3_q),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_i            (res_i),
    .res_q            (res_q),
    .res_gate         (res_gate),
    .res_rx           (res_rx),
    .res_tx           (res_tx),
    .res_frame        (res_frame),
    .res_last         (res_last),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr)
  );

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  integer clk_samples            = 0;
  integer apb_samples            = 0;
  integer failures               = 0;
  integer reported               = 0;
  integer cycle                  = 0;
  integer first_cycle            = 0;
  integer last_cycle             = 0;
  reg     released               = 1'b0;
  integer unknown_count [0:OUTPUTS-1];
  reg     checking               = 1'b0;

  function automatic [8*9-1:0] output_name(input integer index);
    case (index)
      0:       output_name = "res_valid";
      1:       output_name = "res_last";
      2:       output_name = "pready";
      3:       output_name = "pslverr";
      4:       output_name = "scan_out";
      5:       output_name = "prdata";
      6:       output_name = "res_gate";
      7:       output_name = "res_rx";
      8:       output_name = "res_tx";
      default: output_name = "res_frame";
    endcase
  endfunction

  // Once scan is inserted, scan_out is the last flop of its chain, which may
  // be a datapath flop without reset, so it stays unknown until a shift. The
  // script passes +scan_inserted for such a netlist and scan_out is left out.
  reg [OUTPUTS-1:0] checked = ALL_OUTPUTS;
  initial if ($test$plusargs("scan_inserted")) checked[4] = 1'b0;

  task automatic check_outputs(input [OUTPUTS-1:0] mask, input [8*4-1:0] clock_name);
    reg [OUTPUTS-1:0] unknown;
    integer           index;
    begin
      unknown = mask & checked & {$isunknown(res_frame), $isunknown(res_tx),   $isunknown(res_rx),
                        $isunknown(res_gate),  $isunknown(prdata),   $isunknown(scan_out),
                        $isunknown(pslverr),   $isunknown(pready),   $isunknown(res_last),
                        $isunknown(res_valid)};
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown[index]) begin
          unknown_count[index] = unknown_count[index] + 1;
          failures = failures + 1;
          if (reported < REPORT_LIMIT) begin
            $display("reset_sim_tb: unknown %0s at %0t (%0s sample, cycle %0d after release)",
                     output_name(index), $realtime, clock_name, cycle + 1);
            reported = reported + 1;
          end
        end
      end
    end
  endtask

  // Cycle c ends at rising edge c after the release
  always @(posedge clk) begin
    if (released) cycle <= cycle + 1;
  end

  // Every output, in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      check_outputs(ALL_OUTPUTS, "clk");
      if (clk_samples == 0) first_cycle = cycle + 1;
      last_cycle  = cycle + 1;
      clk_samples = clk_samples + 1;
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================

  reg        read_done = 1'b0;
  reg        read_ok   = 1'b0;
  reg [31:0] read_data;
  reg        read_error;

  // Outputs are sampled at the falling edge of pclk. Netlist flops are
  // primitives that change in the time step of the rising edge, so a sample
  // taken there would race them.
  task automatic apb_read(input [11:0] address);
    integer waited;
    begin
      @(posedge pclk);
      #1;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = 1'b0;
      paddr   = address;

      @(posedge pclk);
      #1;
      penable = 1'b1;

      waited = 0;
      while (!read_done && waited < APB_TIMEOUT) begin
        @(negedge pclk);
        check_outputs(APB_OUTPUTS, "pclk");
        apb_samples = apb_samples + 1;
        if (pready === 1'b1) begin
          read_done  = 1'b1;
          read_data  = prdata;
          read_error = pslverr;
        end
        @(posedge pclk);
        waited = waited + 1;
      end

      #1;
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer index;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (index = 0; index < OUTPUTS; index = index + 1) unknown_count[index] = 0;

    // Resets
    // Both resets start high and fall at 1 ns, before the first clock edge,
    // so every flop sees a real asynchronous assertion.
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    released = 1'b1;
    $display("reset_sim_tb: resets released at %0t after %0d clk cycles", $realtime, RESET_CYCLES);

    // Idle run
    repeat (CHECK_FROM - 1) @(posedge clk);
    checking = 1'b1;
    repeat (RUN_CYCLES - CHECK_FROM + 1) @(posedge clk);

    // ID read, with the clk checks still running
    apb_read(ADDR_ID);
    repeat (2) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // Summary
    if (checked[4])
      $display("reset_sim_tb: checked res_valid res_last pready pslverr scan_out prdata res_gate res_rx res_tx res_frame");
    else
      $display("reset_sim_tb: checked res_valid res_last pready pslverr prdata res_gate res_rx res_tx res_frame (scan inserted, scan_out left out)");
    $display("reset_sim_tb: %0d clk samples from cycle %0d to %0d after release, %0d pclk samples in the ID read",
             clk_samples, first_cycle, last_cycle, apb_samples);
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_count[index] != 0)
        $display("reset_sim_tb: %0s unknown in %0d samples", output_name(index), unknown_count[index]);
    end

    if (!read_done) begin
      $display("reset_sim_tb: ID read did not complete within %0d pclk cycles", APB_TIMEOUT);
    end else begin
      read_ok = (read_error === 1'b0) && (read_data === id_value);
      $display("reset_sim_tb: ID read %h, pslverr %b, expected %h and 0", read_data, read_error, id_value);
    end

    if (failures == 0 && read_ok && first_cycle == CHECK_FROM && last_cycle >= RUN_CYCLES && apb_samples > 0) begin
      $display("reset_sim_tb: PASS");
      $finish;
    end

    $display("reset_sim_tb: FAIL (%0d unknown output samples)", failures);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #20000;
    $display("reset_sim_tb: FAIL (watchdog at %0t)", $realtime);
    $fatal(1);
  end

endmodule
