// ============================================================================
// apb_skew_master.sv        APB3 master and checks for one copy
// ============================================================================
`timescale 1ns/1ps

module apb_skew_master
  import apb_skew_pkg::*;
#(
  parameter int LEARN_EDGE   = 6,
  parameter int START_EDGE   = 20,
  parameter int FOLLOW_DELAY = 7
) (
  input  logic              pclk,
  input  int                edge_number,
  input  logic              trial_go,
  input  logic              op_write,
  input  logic [11:0]       op_address,
  input  logic [31:0]       op_data,
  input  logic [31:0]       op_readback,
  input  logic              at_release,
  input  int                setup_edge,
  input  logic [31:0]       op_learned,
  input  int                reset_edge,
  input  int                bound,
  input  logic              need_error,
  input  logic              need_normal,

  output logic              psel,
  output logic              penable,
  output logic              pwrite,
  output logic [11:0]       paddr,
  output logic [31:0]       pwdata,
  input  logic [31:0]       prdata,
  input  logic              pready,
  input  logic              pslverr,

  output logic              done,
  output logic [KINDS-1:0]  failures,
  output int                latency,
  output logic              trial_error,
  output logic [31:0]       trial_data,
  output logic [31:0]       learned
);

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic ready_extra;
  logic idle_data;

  // PREADY may be high only in an access phase, and the master ends the
  // phase at once, so a second high cycle is caught here as well
  always @(posedge pclk) begin
    if (pready !== 1'b0 && !(psel && penable)) begin
      ready_extra = 1'b1;
    end
    if (prdata !== 32'h0 && !(psel && penable && pready && !pwrite)) begin
      idle_data = 1'b1;
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic wait_edge(input int target);
    while (edge_number < target) begin
      @(posedge pclk);
    end
  endtask

  // Called at a rising edge of pclk. The access phase lasts at most bound
  // cycles, after which the transfer is dropped and counted as not completed.
  task automatic transfer(
    input  logic        is_write,
    input  logic [11:0] address,
    input  logic [31:0] value,
    output logic        completed,
    output int          cycles,
    output logic        slverr,
    output logic [31:0] rdata
  );
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= is_write;
    paddr   <= address;
    pwdata  <= is_write ? value : 32'h0;
    @(posedge pclk);

    penable   <= 1'b1;
    completed = 1'b0;
    cycles    = 0;
    while (!completed && cycles < bound) begin
      @(posedge pclk);
      cycles++;
      completed = (pready === 1'b1);
    end
    slverr = pslverr;
    rdata  = prdata;

    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    pwdata  <= 32'h0;
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  logic        completed;
  logic        slverr;
  logic [31:0] expected;
  logic [31:0] rdata;
  int          cycles;
  int          follow_edge;

  initial begin
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = 12'h000;
    pwdata      = 32'h0;
    done        = 1'b1;
    failures    = '0;
    latency     = 0;
    trial_error = 1'b0;
    trial_data  = 32'h0;
    learned     = 32'h0;

    forever begin
      @(trial_go);
      done        = 1'b0;
      failures    = '0;
      ready_extra = 1'b0;
      idle_data   = 1'b0;

      // Register value. A transfer at the release of the completer's copy of
      // the core reset leaves no time for a read before it, so the value
      // comes from an earlier trial of the bench.
      if (at_release) begin
        learned = op_learned;
        wait_edge(setup_edge - 1);
      end else begin
        wait_edge(LEARN_EDGE);
        transfer(1'b0, op_address, 32'h0, completed, cycles, slverr, learned);
        if (!completed || slverr || edge_number >= START_EDGE) begin
          failures[LEARN] = 1'b1;
        end
        wait_edge(START_EDGE);
      end

      // Transfer under test
      transfer(op_write, op_address, op_data, completed, latency, trial_error, trial_data);
      if (!completed) begin
        failures[HANG] = 1'b1;
      end else if (trial_error) begin
        failures[ERROR_DATA]     = (trial_data !== 32'h0);
        failures[ERROR_SPURIOUS] = need_normal;
      end else begin
        failures[VALUE]          = !op_write && (trial_data !== learned);
        failures[ERROR_MISSING]  = need_error;
      end

      // Next transfer, once the completer's copy of the core reset is clear.
      // A core reset clears CTRL, so a read after a cut or completed write
      // must return the value learned after the reset that opened the trial,
      // and so must a read after a write that ended with PSLVERR.
      if (completed) begin
        follow_edge = (reset_edge >= 0) ? reset_edge + FOLLOW_DELAY : 0;
        @(posedge pclk);
        wait_edge(follow_edge);
        expected = (op_write && reset_edge < 0 && !trial_error) ? op_readback : learned;
        transfer(1'b0, op_address, 32'h0, completed, cycles, slverr, rdata);
        if (!completed || slverr || rdata !== expected) begin
          failures[FOLLOW] = 1'b1;
        end
      end

      repeat (4) @(posedge pclk);
      failures[READY]     = ready_extra;
      failures[IDLE_DATA] = idle_data;
      done                = 1'b1;
    end
  end

endmodule
