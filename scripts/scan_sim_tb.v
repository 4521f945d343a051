// ============================================================================
// scan_sim_tb.v             Shift-mode flush of the eight scan chains
// ============================================================================
`timescale 1ns/1ps

module scan_sim_tb;

  `include "scan_sim_chains.vh"

  localparam integer CHAINS      = 8;
  localparam integer PATTERN     = LONGEST + 16;
  localparam integer CYCLES      = LONGEST + PATTERN + 16;
  localparam real    HALF_PERIOD = 25.0;
  localparam real    SETUP       = 5.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg        clk  = 1'b0;
  reg        pclk = 1'b0;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  rcb dut (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (1'b1),
    .presetn          (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .psel             (1'b0),
    .penable          (1'b0),
    .pwrite           (1'b0),
    .paddr            (12'h000),
    .pwdata           (32'h0000_0000),
    .pready           (),
    .pslverr          (),
    .prdata           (),
    .res_ready        (1'b0),
    .seq_frame        (1'b0),
    .seq_frame_active (1'b0),
    .adc_rx0_i        (6'h00),
    .adc_rx0_q        (6'h00),
    .adc_rx1_i        (6'h00),
    .adc_rx1_q        (6'h00),
    .adc_rx2_i        (6'h00),
    .adc_rx2_q        (6'h00),
    .adc_rx3_i        (6'h00),
    .adc_rx3_q        (6'h00),
    .res_valid        (),
    .res_frame        (),
    .res_last         (),
    .res_gate         (),
    .res_i            (),
    .res_q            (),
    .res_rx           (),
    .res_tx           ()
  );

  // ==========================================================================
  // Chain parameters
  // ==========================================================================

  integer   length  [0:CHAINS-1];
  integer   lockups [0:CHAINS-1];
  reg [7:0] inverted;

  initial begin
    length[0] = LENGTH_0;  lockups[0] = LOCKUPS_0;  inverted[0] = INVERTED_0;
    length[1] = LENGTH_1;  lockups[1] = LOCKUPS_1;  inverted[1] = INVERTED_1;
    length[2] = LENGTH_2;  lockups[2] = LOCKUPS_2;  inverted[2] = INVERTED_2;
    length[3] = LENGTH_3;  lockups[3] = LOCKUPS_3;  inverted[3] = INVERTED_3;
    length[4] = LENGTH_4;  lockups[4] = LOCKUPS_4;  inverted[4] = INVERTED_4;
    length[5] = LENGTH_5;  lockups[5] = LOCKUPS_5;  inverted[5] = INVERTED_5;
    length[6] = LENGTH_6;  lockups[6] = LOCKUPS_6;  inverted[6] = INVERTED_6;
    length[7] = LENGTH_7;  lockups[7] = LOCKUPS_7;  inverted[7] = INVERTED_7;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own bit of a 32-bit xorshift word, so a chain that
  // reaches the wrong scan_out cannot match by accident.
  reg [7:0]  pattern  [0:CYCLES-1];
  reg [7:0]  observed [0:CYCLES-1];
  reg [31:0] state;
  integer    cycle;

  initial begin
    state = 32'h1BAD_5EED;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[cycle] = state[7:0];
    end

    // clk and pclk rise together. scan_out is sampled and scan_in changes
    // SETUP ns before each rising edge, so observed[c] holds the state after
    // c edges and a chain of n flops gives observed[c] = pattern[c - n].
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(2.0 * HALF_PERIOD - SETUP);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      #(SETUP);
      clk  = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk  = 1'b0;
      pclk = 1'b0;
    end
    check;
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  function integer mismatches(input integer chain, input integer delay, input integer limit);
    integer index, count;
    begin
      count = 0;
      for (index = 0; index < PATTERN && count < limit; index = index + 1)
        if (observed[delay + index][chain] !== (pattern[index][chain] ^ inverted[chain]))
          count = count + 1;
      mismatches = count;
    end
  endfunction

  task check;
    integer chain, delay, measured, errors, failed;
    begin
      failed = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        measured = -1;
        for (delay = 0; delay + PATTERN <= CYCLES && measured < 0; delay = delay + 1)
          if (mismatches(chain, delay, 1) == 0)
            measured = delay;
        errors = length[chain] >= 0 ? mismatches(chain, length[chain], PATTERN) : PATTERN;
        if (errors != 0 || measured != length[chain])
          failed = failed + 1;
        $display("scan_sim_tb: chain %0d length %0d lockups %0d delay %0d mismatches %0d of %0d %s",
                 chain, length[chain], lockups[chain], measured, errors, PATTERN,
                 errors == 0 && measured == length[chain] ? "PASS" : "FAIL");
      end
      if (failed == 0)
        $display("scan_sim_tb: PASS");
      else
        $display("scan_sim_tb: FAIL %0d chains", failed);
    end
  endtask

endmodule
