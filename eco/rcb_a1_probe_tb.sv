// ============================================================================
// rcb_a1_probe_tb.sv         Lane clocks and STATUS bit 2 inside revision A1
// ============================================================================
`timescale 1ns/1ps

module rcb_a1_probe_tb;

  localparam int SLICES      = 4;
  localparam int CLOCK_GATES = 3;
  localparam int TAP_DELAY   = 50;
  localparam int MIN_QUIET   = 1000;
  localparam int MIN_MEETS   = 4;

  rcb_tb bench ();

  // ==========================================================================
  // Lane clocks
  // ==========================================================================
  // The lane clock enable of slice r in cycle c comes from the frame-active
  // pin of cycles c - 2 - r (tap 0) and c - 2 - r - TAP_DELAY (tap G + 2).
  // A gate that passes an edge at the end of a cycle for which both were low
  // fails the run.
  int cycle = 0;
  int quiet_cycles = 0;
  int quiet_from = -1;
  bit pin_high [int];
  int edges [SLICES][CLOCK_GATES];
  int seen [SLICES][CLOCK_GATES];

  for (genvar r = 0; r < SLICES; r++) begin : gen_slice_probe
    for (genvar g = 0; g < CLOCK_GATES; g++) begin : gen_gate_probe
      always @(posedge bench.dut.gen_slice[r].u_slice.lane_clk[g]) edges[r][g]++;
    end
  end

  function automatic bit clock_allowed(input int ended, input int slice);
    int tap_first;
    int tap_last;
    tap_first = ended - 2 - slice;
    tap_last  = tap_first - TAP_DELAY;
    return (pin_high.exists(tap_first) && pin_high[tap_first]) ||
           (pin_high.exists(tap_last) && pin_high[tap_last]);
  endfunction

  always @(posedge bench.clk) begin
    pin_high[cycle] = bench.seq_frame_active;
    cycle++;
  end

  always @(negedge bench.clk) begin
    bit quiet;
    quiet = 1'b1;
    for (int r = 0; r < SLICES; r++) begin
      if (clock_allowed(cycle - 1, r)) quiet = 1'b0;
      for (int g = 0; g < CLOCK_GATES; g++) begin
        if (edges[r][g] != seen[r][g] && !clock_allowed(cycle - 1, r)) begin
          $display("BENCH FAIL: lane clock gate %0d of slice %0d passed an edge at the end of cycle %0d, with the pin low in cycles %0d and %0d",
                   g, r, cycle - 1, cycle - 3 - r, cycle - 3 - r - TAP_DELAY);
          $finish;
        end
        seen[r][g] = edges[r][g];
      end
    end
    if (quiet) begin
      if (quiet_from < 0) quiet_from = cycle - 1;
      quiet_cycles++;
    end else if (quiet_from >= 0) begin
      $display("lane clocks: no edge from cycle %0d to %0d with the pin low", quiet_from, cycle - 2);
      quiet_from = -1;
    end
  end

  // ==========================================================================
  // STATUS bit 2: write of 1 and hardware set in one cycle
  // ==========================================================================
  int  meets = 0;
  bit  meet_pending = 1'b0;

  always @(posedge bench.clk) begin
    if (meet_pending && bench.dut.u_regs.status_over_range !== 1'b1) begin
      $display("BENCH FAIL: STATUS bit 2 cleared by a write of 1 that met a set (probe cycle %0d)", cycle);
      $finish;
    end
    meet_pending = bench.dut.u_regs.clear_over_range === 1'b1 && bench.dut.u_regs.over_range_set === 1'b1;
    if (meet_pending) meets++;
  end

  // ==========================================================================
  // Probe counts
  // ==========================================================================
  string test_name;

  final begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    for (int r = 0; r < SLICES; r++)
      for (int g = 0; g < CLOCK_GATES; g++)
        if (test_name == "frame_active" && edges[r][g] == 0)
          $display("BENCH FAIL: lane clock gate %0d of slice %0d never clocked", g, r);
    if (test_name == "frame_active" && quiet_cycles < MIN_QUIET)
      $display("BENCH FAIL: only %0d quiet cycles checked", quiet_cycles);
    if (test_name == "over_range" && meets < MIN_MEETS)
      $display("BENCH FAIL: a write of 1 met a set of STATUS bit 2 in %0d cycles, expected %0d or more", meets, MIN_MEETS);
    $display("probe: %0d quiet cycles without a lane clock edge, %0d writes of 1 that met a set", quiet_cycles, meets);
    for (int r = 0; r < SLICES; r++)
      $display("probe: slice %0d lane clock edges %0d %0d %0d", r, edges[r][0], edges[r][1], edges[r][2]);
  end

endmodule
