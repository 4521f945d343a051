// ============================================================================
// rcb_merge.sv              Result merge, tags and output registers
// ============================================================================

module rcb_merge
  import rcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3:0]               result_valid,
  input  logic [3:0][35:0]         result_data,
  output logic [3:0]               result_pop,

  input  logic                     gate_issue,
  input  logic [5:0]               gate_issue_gate,
  input  logic                     gate_issue_bank,
  input  logic                     cut,
  input  logic                     cut_bank,
  output logic                     gate_credit,
  output logic                     busy,

  input  logic                     res_ready,
  output logic                     res_valid,
  output logic [RESULT_W-1:0]      res_i,
  output logic [RESULT_W-1:0]      res_q,
  output logic [5:0]               res_gate,
  output logic [1:0]               res_rx,
  output logic [1:0]               res_tx,
  output logic                     res_frame,
  output logic                     res_last
);

  localparam logic [5:0] LAST_GATE = 6'(GATES - 1);
  localparam int         ENTRY_W   = 2 * RESULT_W + 6 + 2 + 2 + 1 + 1;

  // ==========================================================================
  // Gates in flight
  // ==========================================================================

  // At most two gates are read ahead of the output, which bounds every slice
  // FIFO at eight results. An entry of a cut frame is marked and its results
  // are popped and thrown away.
  logic [1:0]      gate_count;
  logic [1:0][5:0] entry_gate;
  logic [1:0]      entry_bank;
  logic [1:0]      entry_drop;

  logic            head_valid;
  logic            head_drop;
  logic [3:0]      pop_index;
  logic [1:0]      rx;
  logic [1:0]      tx;
  logic            skid_valid;
  logic            pop;
  logic            deliver;
  logic            gate_done;

  assign head_valid = gate_count != 2'd0;
  assign head_drop  = entry_drop[0] | (cut & (entry_bank[0] == cut_bank));
  assign rx         = pop_index[3:2];
  assign tx         = pop_index[1:0];
  assign pop        = head_valid & result_valid[rx] & (head_drop | ~skid_valid);
  assign deliver    = pop & ~head_drop;
  assign gate_done  = pop & (pop_index == 4'd15);
  assign result_pop = pop ? (4'b0001 << rx) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_count <= 2'd0;
      pop_index  <= 4'd0;
    end else begin
      gate_count <= gate_count + {1'b0, gate_issue} - {1'b0, gate_done};
      if (pop) begin
        pop_index <= pop_index + 4'd1;
      end
    end
  end

  // Entry 0 is the head
  logic [1:0][5:0] next_gate;
  logic [1:0]      next_bank;
  logic [1:0]      next_drop;
  logic            push_slot;

  always_comb begin
    next_gate = entry_gate;
    next_bank = entry_bank;
    next_drop = entry_drop;

    for (int e = 0; e < 2; e++) begin
      if (cut && entry_bank[e] == cut_bank) begin
        next_drop[e] = 1'b1;
      end
    end

    if (gate_done) begin
      next_gate[0] = next_gate[1];
      next_bank[0] = next_bank[1];
      next_drop[0] = next_drop[1];
    end

    push_slot = 1'(gate_count - {1'b0, gate_done});
    if (gate_issue) begin
      next_gate[push_slot] = gate_issue_gate;
      next_bank[push_slot] = gate_issue_bank;
      next_drop[push_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    entry_gate <= next_gate;
    entry_bank <= next_bank;
    entry_drop <= next_drop;
  end

  assign gate_credit = gate_count != 2'd2;

  // ==========================================================================
  // Skid buffer and output registers
  // ==========================================================================

  // res_ready reaches only this stage. The pop side sees just the skid
  // state, so res_valid never depends on res_ready in the same cycle.
  logic [ENTRY_W-1:0] incoming;
  logic [ENTRY_W-1:0] skid;
  logic [ENTRY_W-1:0] outgoing;
  logic               out_valid;
  logic               out_load;
  logic               skid_drop;

  assign incoming = {result_data[rx],
                     entry_gate[0],
                     rx,
                     tx,
                     entry_bank[0],
                     (entry_gate[0] == LAST_GATE) & (pop_index == 4'd15)};

  assign out_load  = ~out_valid | res_ready;
  assign skid_drop = cut & (skid[1] == cut_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid ? ~skid_drop : deliver;
      skid_valid <= 1'b0;
    end else if (deliver) begin
      skid_valid <= 1'b1;
    end else if (skid_drop) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outgoing <= '0;
    end else if (out_load && (skid_valid || deliver)) begin
      outgoing <= skid_valid ? skid : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_load && deliver) begin
      skid <= incoming;
    end
  end

  assign res_valid = out_valid;
  assign {res_i, res_q, res_gate, res_rx, res_tx, res_frame, res_last} = outgoing;

  assign busy = head_valid | out_valid | skid_valid;

endmodule
