// ============================================================================
// rcb_slice.sv              Receiver slice, lanes to result FIFO
// ============================================================================

module rcb_slice
  import rcb_pkg::*;
#(
  parameter int RX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [5:0]   sample_i,
  input  logic [5:0]   sample_q,
  input  slot_t        slot_in,
  output slot_t        slot_out,
  output logic         result_valid,
  output logic [35:0]  result_data,
  input  logic         result_pop
);

  localparam int TAPS           = GATES + 3;
  localparam int LANES_PER_GATE = 16;
  localparam int CLOCK_GATES    = (GATES + LANES_PER_GATE - 1) / LANES_PER_GATE;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // The slice releases the core reset through its own stage, so that the
  // recovery paths stay inside the slice instead of running from the west
  // end of the strip to every register of the slice.
  logic slice_rst_n;

  rcb_reset_sync u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (slice_rst_n)
  );

  // ==========================================================================
  // Input stage and sample delay
  // ==========================================================================

  logic [RX:0][5:0] stage_i;
  logic [RX:0][6:0] stage_negated_i;
  logic [RX:0][5:0] stage_q;
  logic [RX:0][6:0] stage_negated_q;

  // The negation is seven bits wide so that -(-32) = +32 stays exact.
  always_ff @(posedge clk) begin
    stage_i[0]         <= sample_i;
    stage_q[0]         <= sample_q;
    stage_negated_i[0] <= 7'd0 - {sample_i[5], sample_i};
    stage_negated_q[0] <= 7'd0 - {sample_q[5], sample_q};
    for (int s = 1; s <= RX; s++) begin
      stage_i[s]         <= stage_i[s-1];
      stage_q[s]         <= stage_q[s-1];
      stage_negated_i[s] <= stage_negated_i[s-1];
      stage_negated_q[s] <= stage_negated_q[s-1];
    end
  end

  // ==========================================================================
  // Tap line
  // ==========================================================================

  // The stream registers of the slice are kept. Each slice's taps repeat the
  // previous slice's one cycle later, and flat synthesis would otherwise merge
  // them into one chain whose registers drive lanes across the whole strip.

  logic [GATES-1:1] valid_tap;
  logic [GATES-1:1] chip_tap;
  logic [GATES-1:1] start_tap;
  logic [GATES:1]   end_tap;
  logic [TAPS-1:1]  enable_tap;
  logic [GATES-1:0] lane_add;
  logic [GATES-1:0] lane_subtract;
  logic [GATES-1:0] lane_restart;
  logic [GATES-1:0] lane_end;
  logic             lane_enable;

  assign lane_add      = {valid_tap, slot_in.valid};
  assign lane_subtract = {chip_tap, slot_in.chip};
  assign lane_restart  = {start_tap, slot_in.valid & slot_in.seg_start};
  assign lane_end      = {end_tap, slot_in.valid & slot_in.seg_end};
  assign lane_enable   = slot_in.rx_en[RX] & slot_in.lane_run;

  (* keep *) always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      valid_tap  <= '0;
      start_tap  <= '0;
      end_tap    <= '0;
      enable_tap <= '0;
    end else begin
      valid_tap  <= lane_add[GATES-2:0];
      start_tap  <= lane_restart[GATES-2:0];
      end_tap    <= lane_end;
      enable_tap <= {enable_tap[TAPS-2:1], lane_enable};
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    chip_tap <= lane_subtract[GATES-2:0];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                   lane_clock_enable;
  logic [CLOCK_GATES-1:0] lane_clk;
  logic [GATES-1:0][12:0] lane_total_i;
  logic [GATES-1:0][12:0] lane_total_q;

  // Looking at tap 0 and tap GATES + 2 keeps the lanes clocked from the first
  // chip of an enabled frame until its last lane has ended, whatever the
  // next frame's enables are.
  assign lane_clock_enable = lane_enable | enable_tap[TAPS-1];

  for (genvar c = 0; c < CLOCK_GATES; c++) begin : gen_clock_gate
    rcb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (lane_clock_enable),
      .test_mode (test_mode),
      .gated_clk (lane_clk[c])
    );
  end

  for (genvar g = 0; g < GATES; g++) begin : gen_lane
    rcb_lane u_lane (
      .clk       (lane_clk[g / LANES_PER_GATE]),
      .add       (lane_add[g]),
      .subtract  (lane_subtract[g]),
      .restart   (lane_restart[g]),
      .sample_i  (stage_i[RX]),
      .negated_i (stage_negated_i[RX]),
      .sample_q  (stage_q[RX]),
      .negated_q (stage_negated_q[RX]),
      .total_i   (lane_total_i[g]),
      .total_q   (lane_total_q[g])
    );
  end

  // ==========================================================================
  // Dump select
  // ==========================================================================

  logic [12:0] select_i;
  logic [12:0] select_q;
  logic [12:0] dump_i;
  logic [12:0] dump_q;
  logic        dump_valid;

  // The lane that took its end chip in the previous cycle still holds its
  // segment sum, since it restarts only at the end of this cycle. Selecting
  // the accumulator keeps the lane adder and the select in separate cycles.
  // The dump register then holds the sum two cycles after the end chip,
  // together with the period word read for it.
  always_comb begin
    select_i = '0;
    select_q = '0;
    for (int g = 0; g < GATES; g++) begin
      select_i |= lane_total_i[g] & {13{end_tap[g+1]}};
      select_q |= lane_total_q[g] & {13{end_tap[g+1]}};
    end
  end

  always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= |end_tap;
    end
  end

  always_ff @(posedge clk) begin
    dump_i <= select_i;
    dump_q <= select_q;
  end

  // ==========================================================================
  // Update sequence
  // ==========================================================================

  // The chips of a segment follow each other without a gap, so chip 62 at
  // tap 0 announces the end chip one cycle ahead. The sequence then steps
  // through the gates one per cycle, in step with each lane's end chip,
  // and is cancelled if the end chip does not follow.
  logic [5:0] chip_count;
  logic       end_ahead;
  logic       sweep_active;
  logic [5:0] sweep_gate;
  logic [1:0] sweep_period;
  logic       sweep_bank;
  logic       sweep_first;
  logic       sweep_enable;
  logic       sweep_read;

  assign end_ahead = slot_in.valid & ~slot_in.seg_start & (chip_count == 6'd62);

  always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      chip_count   <= '0;
      sweep_active <= 1'b0;
      sweep_gate   <= '0;
      sweep_read   <= 1'b0;
    end else begin
      if (slot_in.valid) begin
        chip_count <= slot_in.seg_start ? 6'd1 : chip_count + 6'd1;
      end
      if (end_ahead) begin
        sweep_active <= 1'b1;
        sweep_gate   <= '0;
        sweep_read   <= ~slot_in.seg_first & lane_enable;
      end else if (sweep_active) begin
        sweep_gate <= sweep_gate + 6'd1;
        if (sweep_gate == 6'(GATES - 1) || (sweep_gate == 6'd1 && !end_tap[1])) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_ahead) begin
      sweep_period <= slot_in.period;
      sweep_bank   <= slot_in.bank;
      sweep_first  <= slot_in.seg_first;
      sweep_enable <= lane_enable;
    end
  end

  // Dump alignment
  logic [5:0] end_gate;
  logic [1:0] end_period;
  logic       end_bank;
  logic       end_first;
  logic       end_enable;
  logic [5:0] dump_gate;
  logic [1:0] dump_period;
  logic       dump_bank;
  logic       dump_first;
  logic       dump_enable;

  always_ff @(posedge clk) begin
    end_gate    <= sweep_gate;
    end_period  <= sweep_period;
    end_bank    <= sweep_bank;
    end_first   <= sweep_first;
    end_enable  <= sweep_enable;
    dump_gate   <= end_gate;
    dump_period <= end_period;
    dump_bank   <= end_bank;
    dump_first  <= end_first;
    dump_enable <= end_enable;
  end

  // ==========================================================================
  // Period word update
  // ==========================================================================

  logic [1:0][31:0] bank_word;
  logic [31:0]      update_word;
  logic [15:0]      update_i;
  logic [15:0]      update_q;
  logic             write_enable;
  logic             write_bank;
  logic [7:0]       write_address;
  logic [31:0]      write_data;

  assign update_word = bank_word[dump_bank];
  assign update_i    = (dump_first ? 16'd0 : update_word[15:0]) + {{3{dump_i[12]}}, dump_i};
  assign update_q    = (dump_first ? 16'd0 : update_word[31:16]) + {{3{dump_q[12]}}, dump_q};

  always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= dump_valid & dump_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_bank    <= dump_bank;
    write_address <= {dump_period, dump_gate};
    write_data    <= {update_q, update_i};
  end

  // ==========================================================================
  // Bank
  // ==========================================================================

  rcb_bank u_bank (
    .clk            (clk),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .update_read    (sweep_active & sweep_read),
    .update_bank    (sweep_bank),
    .update_address ({sweep_period, sweep_gate}),
    .drain_read     (slot_in.drain_rd),
    .drain_bank     (slot_in.drain_bank),
    .drain_address  ({slot_in.drain_period, slot_in.drain_gate}),
    .read_data      (bank_word)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic [2:1]                 drain_valid;
  logic [2:1]                 drain_bank;
  logic [2:1]                 drain_enable;
  logic [2:1][1:0]            drain_period;
  logic [31:0]                drain_word;
  logic                       butterfly_valid;
  logic [3:0][2*RESULT_W-1:0] butterfly_result;

  // The word of a drain read sits in the capture register two cycles after
  // the read slot was at tap 0.
  (* keep *) always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= {drain_valid[1], slot_in.drain_rd};
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    drain_bank      <= {drain_bank[1], slot_in.drain_bank};
    drain_enable    <= {drain_enable[1], slot_in.drain_rx_en[RX]};
    drain_period[1] <= slot_in.drain_period;
    drain_period[2] <= drain_period[1];
  end

  assign drain_word = bank_word[drain_bank[2]] & {32{drain_enable[2]}};

  rcb_butterfly u_butterfly (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .word_valid   (drain_valid[2]),
    .word_period  (drain_period[2]),
    .word_i       (drain_word[15:0]),
    .word_q       (drain_word[31:16]),
    .result_valid (butterfly_valid),
    .result       (butterfly_result)
  );

  rcb_result_fifo u_result_fifo (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .push      (butterfly_valid),
    .push_data (butterfly_result),
    .pop       (result_pop),
    .valid     (result_valid),
    .head      (result_data)
  );

  // ==========================================================================
  // Stream pass register
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       seg_start;
    logic       seg_end;
    logic [3:0] rx_en;
    logic       lane_run;
    logic       drain_rd;
  } pass_control_t;

  typedef struct packed {
    logic       chip;
    logic       seg_first;
    logic [1:0] period;
    logic       bank;
    logic [5:0] drain_gate;
    logic [1:0] drain_period;
    logic       drain_bank;
    logic [3:0] drain_rx_en;
  } pass_data_t;

  pass_control_t pass_control;
  pass_data_t    pass_data;

  (* keep *) always_ff @(posedge clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      pass_control <= '0;
    end else begin
      pass_control.valid       <= slot_in.valid;
      pass_control.seg_start   <= slot_in.seg_start;
      pass_control.seg_end     <= slot_in.seg_end;
      pass_control.rx_en       <= slot_in.rx_en;
      pass_control.lane_run    <= slot_in.lane_run;
      pass_control.drain_rd    <= slot_in.drain_rd;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    pass_data.chip         <= slot_in.chip;
    pass_data.seg_first    <= slot_in.seg_first;
    pass_data.period       <= slot_in.period;
    pass_data.bank         <= slot_in.bank;
    pass_data.drain_gate   <= slot_in.drain_gate;
    pass_data.drain_period <= slot_in.drain_period;
    pass_data.drain_bank   <= slot_in.drain_bank;
    pass_data.drain_rx_en  <= slot_in.drain_rx_en;
  end

  always_comb begin
    slot_out.valid        = pass_control.valid;
    slot_out.chip         = pass_data.chip;
    slot_out.seg_start    = pass_control.seg_start;
    slot_out.seg_end      = pass_control.seg_end;
    slot_out.seg_first    = pass_data.seg_first;
    slot_out.period       = pass_data.period;
    slot_out.bank         = pass_data.bank;
    slot_out.rx_en        = pass_control.rx_en;
    slot_out.lane_run     = pass_control.lane_run;
    slot_out.drain_rd     = pass_control.drain_rd;
    slot_out.drain_gate   = pass_data.drain_gate;
    slot_out.drain_period = pass_data.drain_period;
    slot_out.drain_bank   = pass_data.drain_bank;
    slot_out.drain_rx_en  = pass_data.drain_rx_en;
  end

endmodule
