// ============================================================================
// rcb_ctrl.sv               Frame control, code stream and drain reads
// ============================================================================

module rcb_ctrl
  import rcb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              frame_strobe,
  input  logic              ctrl_enable,
  input  logic [3:0]        ctrl_rx_en,
  input  logic [15:0][31:0] seq_words,

  input  logic              gate_credit,
  input  logic              merge_busy,

  output slot_t             slot,
  output logic              gate_issue,
  output logic [5:0]        gate_issue_gate,
  output logic              gate_issue_bank,
  output logic              cut,
  output logic              cut_bank,

  output logic              overrun_set,
  output logic              frame_error_set,
  output logic [15:0]       frame_count,
  output logic              busy
);

  localparam logic [10:0] LAST_CHIP  = 11'd2047;
  localparam logic [5:0]  LAST_GATE  = 6'(GATES - 1);
  localparam logic [5:0]  TAIL_WAIT  = 6'(GATES - 3);
  localparam logic [10:0] READ_AHEAD = 11'd56;

  // ==========================================================================
  // Sampled control
  // ==========================================================================

  // The strobe register and these copies hold the same pin cycle, so a
  // strobe uses the CTRL value that was in force in its own cycle.
  logic       enable_sampled;
  logic [3:0] rx_en_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_sampled <= 1'b0;
      rx_en_sampled  <= 4'b0;
    end else begin
      enable_sampled <= ctrl_enable;
      rx_en_sampled  <= ctrl_rx_en;
    end
  end

  // Common lane enable of the code stream. Revision A1 qualifies it with the
  // frame-active pin register through one spare AND gate at this point.
  logic lane_run;

  assign lane_run = enable_sampled;

  // ==========================================================================
  // Chip generation
  // ==========================================================================

  logic        frame_run;
  logic [10:0] chip_next;
  logic        bank;
  logic [3:0]  frame_rx_en;
  logic [31:0] seq_shift;

  logic        start;
  logic        abandon;
  logic        chip_more;
  logic        chip_valid;
  logic [10:0] chip_index;
  logic        chip_last;
  logic        chip_value;
  logic [3:0]  rx_en_now;
  logic [3:0]  word_next;

  assign start      = frame_strobe & enable_sampled;
  assign abandon    = start & frame_run;
  assign chip_more  = frame_run & enable_sampled;
  assign chip_valid = start | chip_more;
  assign chip_index = start ? 11'd0 : chip_next;
  assign chip_last  = chip_valid & (chip_index == LAST_CHIP);
  assign chip_value = start ? seq_words[0][0] : seq_shift[0];
  assign rx_en_now  = start ? rx_en_sampled : frame_rx_en;
  assign word_next  = chip_next[8:5] + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run   <= 1'b0;
      bank        <= 1'b0;
      frame_rx_en <= 4'b0;
    end else begin
      frame_run <= chip_valid & ~chip_last;

      if (chip_last) begin
        bank <= ~bank;
      end

      if (start) begin
        frame_rx_en <= rx_en_sampled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      chip_next <= chip_index + 11'd1;
    end
  end

  // Chip bits of the current SEQ word, lowest first
  always_ff @(posedge clk) begin
    if (start) begin
      seq_shift <= {1'b0, seq_words[0][31:1]};
    end else if (chip_more && chip_next[4:0] == 5'd31) begin
      seq_shift <= seq_words[word_next];
    end else if (chip_more) begin
      seq_shift <= {1'b0, seq_shift[31:1]};
    end
  end

  // ==========================================================================
  // Frame records
  // ==========================================================================

  // A finished frame waits for its tail, so that its first drain read meets
  // slice 0 in the cycle after the last lane of slice 0 takes chip 2047, when
  // that lane's read-modify-write read has left port 1.
  logic       tail_run;
  logic [5:0] tail_count;
  logic       tail_bank;
  logic [3:0] tail_rx_en;
  logic       tail_done;

  assign tail_done = tail_run & (tail_count == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_run <= 1'b0;
    end else if (chip_last) begin
      tail_run <= 1'b1;
    end else if (tail_done) begin
      tail_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_last) begin
      tail_count <= TAIL_WAIT;
      tail_bank  <= bank;
      tail_rx_en <= frame_rx_en;
    end else if (tail_run) begin
      tail_count <= tail_count - 6'd1;
    end
  end

  // Frame ready for its drain
  logic       pend_valid;
  logic       pend_bank;
  logic [3:0] pend_rx_en;
  logic       pend_take;

  logic       read_active;

  assign pend_take = pend_valid & ~read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (tail_done) begin
      pend_valid <= 1'b1;
    end else if (pend_take) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_done) begin
      pend_bank  <= tail_bank;
      pend_rx_en <= tail_rx_en;
    end
  end

  // ==========================================================================
  // Drain reads
  // ==========================================================================

  logic [5:0] read_gate;
  logic [1:0] read_period;
  logic       read_bank;
  logic [3:0] read_rx_en;

  logic [10:0] source_index;
  logic        source_valid;
  logic        source_bank;

  logic        gate_due;
  logic        deadline;
  logic        cut_now;
  logic        read_issue;

  // A gate is started only if its four reads reach the source by chip
  // 59 + g of the next frame in the same bank, four cycles before that
  // frame's first write of the gate. Gates are never cut half way.
  assign gate_due   = read_active & (read_period == 2'd0);
  assign deadline   = source_valid & (source_bank == read_bank) &
                      (source_index >= READ_AHEAD + 11'(read_gate));
  assign cut_now    = gate_due & deadline;
  assign read_issue = read_active & ~cut_now & ((read_period != 2'd0) | gate_credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (pend_take) begin
      read_active <= 1'b1;
    end else if (cut_now) begin
      read_active <= 1'b0;
    end else if (read_issue && read_period == 2'd3 && read_gate == LAST_GATE) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_take) begin
      read_gate   <= 6'd0;
      read_period <= 2'd0;
      read_bank   <= pend_bank;
      read_rx_en  <= pend_rx_en;
    end else if (read_issue) begin
      read_period <= read_period + 2'd1;
      if (read_period == 2'd3) begin
        read_gate <= read_gate + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Source register
  // ==========================================================================

  logic       source_chip;
  logic       source_seg_start;
  logic       source_seg_end;
  logic       source_seg_first;
  logic [1:0] source_period;
  logic [3:0] source_rx_en;
  logic       source_lane_run;
  logic       source_read;
  logic [5:0] source_read_gate;
  logic [1:0] source_read_period;
  logic       source_read_bank;
  logic [3:0] source_read_rx_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid     <= 1'b0;
      source_seg_start <= 1'b0;
      source_seg_end   <= 1'b0;
      source_seg_first <= 1'b0;
      source_rx_en     <= 4'b0;
      source_lane_run  <= 1'b0;
      source_read      <= 1'b0;
    end else begin
      source_valid     <= chip_valid;
      source_seg_start <= chip_valid & (chip_index[5:0] == 6'd0);
      source_seg_end   <= chip_valid & (chip_index[5:0] == 6'd63);
      source_seg_first <= chip_valid & (chip_index[8:6] == 3'd0);
      source_rx_en     <= rx_en_now;
      source_lane_run  <= lane_run;
      source_read      <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    source_chip        <= chip_value;
    source_period      <= chip_index[10:9];
    source_bank        <= bank;
    source_index       <= chip_index;
    source_read_gate   <= read_gate;
    source_read_period <= read_period;
    source_read_bank   <= read_bank;
    source_read_rx_en  <= read_rx_en;
  end

  // A cut frame's results are discarded by the merge, which pops them from
  // the slice FIFOs. Clearing the FIFOs instead would also lose the results
  // of an earlier frame that is still being delivered.
  assign slot = '{
    valid:        source_valid,
    chip:         source_chip,
    seg_start:    source_seg_start,
    seg_end:      source_seg_end,
    seg_first:    source_seg_first,
    period:       source_period,
    bank:         source_bank,
    rx_en:        source_rx_en,
    lane_run:     source_lane_run,
    drain_rd:     source_read,
    drain_gate:   source_read_gate,
    drain_period: source_read_period,
    drain_bank:   source_read_bank,
    drain_rx_en:  source_read_rx_en
  };

  // Gate tag for the merge
  assign gate_issue      = source_read & (source_read_period == 2'd0);
  assign gate_issue_gate = source_read_gate;
  assign gate_issue_bank = source_read_bank;

  // ==========================================================================
  // Events and counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut             <= 1'b0;
      frame_error_set <= 1'b0;
      frame_count     <= 16'd0;
      busy            <= 1'b0;
    end else begin
      cut             <= cut_now;
      frame_error_set <= abandon;
      if (chip_last) begin
        frame_count <= frame_count + 16'd1;
      end
      busy <= frame_run | tail_run | pend_valid | read_active | merge_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_now) begin
      cut_bank <= read_bank;
    end
  end

  assign overrun_set = cut;

endmodule
