// ============================================================================
// rcb_lane.sv               One range gate lane, I and Q accumulators
// ============================================================================

module rcb_lane (
  input  logic        clk,
  input  logic        add,
  input  logic        subtract,
  input  logic        restart,
  input  logic [5:0]  sample_i,
  input  logic [6:0]  negated_i,
  input  logic [5:0]  sample_q,
  input  logic [6:0]  negated_q,
  output logic [12:0] total_i,
  output logic [12:0] total_q
);

  logic [6:0]  operand_i;
  logic [6:0]  operand_q;
  logic [12:0] base_i;
  logic [12:0] base_q;
  logic [12:0] sum_i;
  logic [12:0] sum_q;
  logic [12:0] accumulator_i;
  logic [12:0] accumulator_q;

  // Operand select
  always_comb begin
    operand_i = '0;
    operand_q = '0;
    if (add && !subtract) begin
      operand_i = {sample_i[5], sample_i};
      operand_q = {sample_q[5], sample_q};
    end
    if (add && subtract) begin
      operand_i = negated_i;
      operand_q = negated_q;
    end
  end

  // Accumulate
  // The restart clears the adder input rather than muxing its output, which
  // keeps the loop to one AND level in front of the adder.
  assign base_i = restart ? '0 : accumulator_i;
  assign base_q = restart ? '0 : accumulator_q;
  assign sum_i  = base_i + {{6{operand_i[6]}}, operand_i};
  assign sum_q  = base_q + {{6{operand_q[6]}}, operand_q};

  always_ff @(posedge clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
  end

  assign total_i = accumulator_i;
  assign total_q = accumulator_q;

endmodule
