// ============================================================================
// rcb_apb.sv                APB3 completer on pclk
// ============================================================================

module rcb_apb (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         core_rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:2]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         request,
  output logic [11:2]  address,
  output logic         write,
  output logic [31:0]  write_data,
  input  logic         acknowledge,
  input  logic [31:0]  read_data,
  input  logic         response_error
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    psel_q    <= psel;
    penable_q <= penable;
    pwrite_q  <= pwrite;
    paddr_q   <= paddr;
    pwdata_q  <= pwdata;
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The request side runs on the completer's copy of the core reset, not on
  // the APB reset, so a handshake that has started always finishes on both
  // sides and the core never sees a request withdrawn early.
  logic acknowledge_sync;
  logic launch;
  logic handshake_idle;
  logic core_in_reset;

  rcb_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign handshake_idle = ~request & ~acknowledge_sync;
  assign core_in_reset  = ~core_rst_n;

  always_ff @(posedge pclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Address and data stay put until the next launch, whatever the resets do
  always_ff @(posedge pclk) begin
    if (launch) begin
      address    <= paddr_q;
      write      <= pwrite_q;
      write_data <= pwdata_q;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    QUEUED,
    WAITING
  } state_t;

  state_t state;
  logic   fresh;
  logic   transfer_start;
  logic   complete;
  logic   complete_error;

  // After an APB reset the setup phase may have been missed, so the first
  // transfer is also taken from its access phase.
  assign transfer_start = (state == IDLE) & psel_q & (~penable_q | fresh);

  always_comb begin
    launch         = 1'b0;
    complete       = 1'b0;
    complete_error = 1'b0;
    case (state)
      IDLE: begin
        if (transfer_start) begin
          if (core_in_reset) begin
            complete       = 1'b1;
            complete_error = 1'b1;
          end else begin
            launch = handshake_idle;
          end
        end
      end
      QUEUED: begin
        if (core_in_reset) begin
          complete       = 1'b1;
          complete_error = 1'b1;
        end else begin
          launch = handshake_idle;
        end
      end
      WAITING: begin
        if (core_in_reset) begin
          complete       = 1'b1;
          complete_error = 1'b1;
        end else if (request && acknowledge_sync) begin
          complete       = 1'b1;
          complete_error = response_error;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      fresh <= 1'b1;
    end else begin
      if (transfer_start) begin
        fresh <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (transfer_start && !complete) begin
            state <= launch ? WAITING : QUEUED;
          end
        end
        QUEUED: begin
          if (complete) begin
            state <= IDLE;
          end else if (launch) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (complete) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic read_good;

  assign read_good = complete & ~complete_error & ~write;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'h0;
    end else begin
      pready  <= complete;
      pslverr <= complete & complete_error;
      prdata  <= read_good ? read_data : 32'h0;
    end
  end

endmodule
