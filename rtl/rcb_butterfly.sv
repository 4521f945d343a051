// ============================================================================
// rcb_butterfly.sv          Four-point Walsh butterfly over period words
// ============================================================================

module rcb_butterfly
  import rcb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       word_valid,
  input  logic [1:0]                 word_period,
  input  logic [15:0]                word_i,
  input  logic [15:0]                word_q,
  output logic                       result_valid,
  output logic [3:0][2*RESULT_W-1:0] result
);

  logic signed [15:0]         hold_i;
  logic signed [15:0]         hold_q;
  logic signed [16:0]         pair_sum_i;
  logic signed [16:0]         pair_sum_q;
  logic signed [16:0]         pair_difference_i;
  logic signed [16:0]         pair_difference_q;
  logic signed [16:0]         low_sum_i;
  logic signed [16:0]         low_sum_q;
  logic signed [16:0]         low_difference_i;
  logic signed [16:0]         low_difference_q;
  logic signed [16:0]         high_sum_i;
  logic signed [16:0]         high_sum_q;
  logic signed [16:0]         high_difference_i;
  logic signed [16:0]         high_difference_q;
  logic signed [RESULT_W-1:0] transmit_i [4];
  logic signed [RESULT_W-1:0] transmit_q [4];

  // First stage
  // Periods 0 and 2 are held, periods 1 and 3 pair with them, so one adder
  // and one subtractor serve both pairs.
  assign pair_sum_i        = 17'(hold_i) + 17'($signed(word_i));
  assign pair_sum_q        = 17'(hold_q) + 17'($signed(word_q));
  assign pair_difference_i = 17'(hold_i) - 17'($signed(word_i));
  assign pair_difference_q = 17'(hold_q) - 17'($signed(word_q));

  always_ff @(posedge clk) begin
    if (word_valid && !word_period[0]) begin
      hold_i <= word_i;
      hold_q <= word_q;
    end
    if (word_valid && word_period == 2'd1) begin
      low_sum_i        <= pair_sum_i;
      low_sum_q        <= pair_sum_q;
      low_difference_i <= pair_difference_i;
      low_difference_q <= pair_difference_q;
    end
    if (word_valid && word_period == 2'd3) begin
      high_sum_i        <= pair_sum_i;
      high_sum_q        <= pair_sum_q;
      high_difference_i <= pair_difference_i;
      high_difference_q <= pair_difference_q;
    end
  end

  // Second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= word_valid & (word_period == 2'd3);
    end
  end

  assign transmit_i[0] = RESULT_W'(low_sum_i) + RESULT_W'(high_sum_i);
  assign transmit_q[0] = RESULT_W'(low_sum_q) + RESULT_W'(high_sum_q);
  assign transmit_i[1] = RESULT_W'(low_difference_i) + RESULT_W'(high_difference_i);
  assign transmit_q[1] = RESULT_W'(low_difference_q) + RESULT_W'(high_difference_q);
  assign transmit_i[2] = RESULT_W'(low_sum_i) - RESULT_W'(high_sum_i);
  assign transmit_q[2] = RESULT_W'(low_sum_q) - RESULT_W'(high_sum_q);
  assign transmit_i[3] = RESULT_W'(low_difference_i) - RESULT_W'(high_difference_i);
  assign transmit_q[3] = RESULT_W'(low_difference_q) - RESULT_W'(high_difference_q);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      result[t] = {transmit_i[t], transmit_q[t]};
    end
  end

endmodule
