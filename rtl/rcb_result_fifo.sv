// ============================================================================
// rcb_result_fifo.sv        Eight-entry result FIFO, four-wide push
// ============================================================================

module rcb_result_fifo
  import rcb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [3:0][2*RESULT_W-1:0] push_data,
  input  logic                       pop,
  output logic                       valid,
  output logic [2*RESULT_W-1:0]      head
);

  logic [2*RESULT_W-1:0] entry [8];
  logic [1:0]            write_pointer;
  logic [3:0]            read_pointer;

  // Pointers
  // A push always writes one half of the storage, so the write pointer
  // counts halves and the read pointer counts entries, each with a wrap bit.
  assign valid = read_pointer != {write_pointer, 2'b00};
  assign head  = entry[read_pointer[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop && valid) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      for (int k = 0; k < 4; k++) begin
        entry[{write_pointer[0], 2'(k)}] <= push_data[k];
      end
    end
  end

endmodule
