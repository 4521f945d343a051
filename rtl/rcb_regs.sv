// ============================================================================
// rcb_regs.sv               Core-domain registers and handshake target
// ============================================================================

module rcb_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              request,
  input  logic [11:2]       address,
  input  logic              write,
  input  logic [31:0]       write_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,
  output logic              response_error,

  output logic              ctrl_enable,
  output logic [3:0]        ctrl_rx_en,
  output logic [15:0][31:0] seq_words,

  input  logic              overrun_set,
  input  logic              frame_error_set,
  input  logic              busy,
  input  logic              frame_active,
  input  logic [15:0]       frame_count
);

  localparam logic [23:0] BLOCK_CODE = 24'h524342;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic request_sync;
  logic access;
  logic start;

  rcb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign start = request_sync & ~acknowledge & ~access;

  // Acknowledge follows the register load by one cycle, so the write is in
  // force before the completer can see it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= start;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic status_overrun;
  logic status_frame_error;

  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_frames;
  logic select_seq;
  logic mapped;
  logic refused;

  assign select_id     = address == 10'h000;
  assign select_ctrl   = address == 10'h001;
  assign select_status = address == 10'h002;
  assign select_frames = address == 10'h003;
  assign select_seq    = address[11:6] == 6'h01;
  assign mapped        = select_id | select_ctrl | select_status | select_frames | select_seq;
  assign refused       = ~mapped | (write & select_seq & ctrl_enable);

  // ==========================================================================
  // Load strobe and read hold
  // ==========================================================================

  // Neither register has a reset. A core reset that falls at the edge of an
  // access then cannot change the load enable of the SEQ words inside their
  // setup window, and cannot clear the read word under a pending acknowledge.
  // The strobe is cleared synchronously, since start is low in reset.
  logic load;

  always_ff @(posedge clk) begin
    load <= start & write & ~refused;
  end

  logic [7:0]  revision;
  logic        status_reserved;
  logic [31:0] read_value;

  rcb_tie #(
    .WIDTH (8),
    .VALUE (8'hA0)
  ) u_revision (
    .value (revision)
  );

  // STATUS bit 2 is kept for the over-range flag of the next revision. It
  // reads a kept tie cell, so its read term survives synthesis and a metal
  // change can connect the new flag in its place.
  rcb_tie #(
    .WIDTH (1),
    .VALUE (1'b0)
  ) u_status_reserved (
    .value (status_reserved)
  );

  always_comb begin
    read_value = 32'h0;
    if (select_id) begin
      read_value = {BLOCK_CODE, revision};
    end
    if (select_ctrl) begin
      read_value[0]   = ctrl_enable;
      read_value[7:4] = ctrl_rx_en;
    end
    if (select_status) begin
      read_value[0] = status_overrun;
      read_value[1] = status_frame_error;
      read_value[2] = status_reserved;
      read_value[8] = busy;
      read_value[9] = frame_active;
    end
    if (select_frames) begin
      read_value[15:0] = frame_count;
    end
    if (select_seq) begin
      read_value = seq_words[address[5:2]];
    end
    if (refused) begin
      read_value = 32'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_data      <= read_value;
      response_error <= refused;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic clear_overrun;
  logic clear_frame_error;

  assign clear_overrun     = load & select_status & write_data[0];
  assign clear_frame_error = load & select_status & write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable        <= 1'b0;
      ctrl_rx_en         <= 4'b0;
      status_overrun     <= 1'b0;
      status_frame_error <= 1'b0;
    end else begin
      if (load && select_ctrl) begin
        ctrl_enable <= write_data[0];
        ctrl_rx_en  <= write_data[7:4];
      end
      status_overrun     <= (status_overrun & ~clear_overrun) | overrun_set;
      status_frame_error <= (status_frame_error & ~clear_frame_error) | frame_error_set;
    end
  end

  // Base sequence, kept through either reset
  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (load && select_seq && address[5:2] == 4'(w)) begin
        seq_words[w] <= write_data;
      end
    end
  end

endmodule
