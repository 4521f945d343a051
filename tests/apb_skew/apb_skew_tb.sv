// ============================================================================
// apb_skew_tb.sv            Core reset skew across the APB completer
// ============================================================================
`timescale 1ns/1ps

module apb_skew_tb;

  import apb_skew_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PCLK_PERIOD  = 20.0;
  localparam real CLK_HIGH     = 6.060;
  localparam real CLK_LOW      = 6.061;
  localparam real SKEW         = 0.1;
  localparam real RELEASE_AT   = 5.0;
  localparam int  PHASES       = 4;
  localparam int  OPERATIONS   = 3;
  localparam int  LEARN_EDGE   = 6;
  localparam int  START_EDGE   = 20;
  localparam int  RELEASE_EDGE = 4;   // B, copy released
  localparam int  FOLLOW_DELAY = 7;
  localparam int  RESET_CYCLES = 4;
  localparam real SHORT_RESET  = 10.0;
  localparam int  AFTER_EDGES  = 3;
  localparam real PRESET_AT    = 5.0;   // after edge 0, skewed release only
  localparam int  SETUP_FIRST  = RELEASE_EDGE - 1;
  localparam int  SETUP_LAST   = RELEASE_EDGE + 2;
  localparam int  SETUPS       = SETUP_LAST - SETUP_FIRST + 1;

  // Mixed items, one bit each in a subset
  localparam int  STATE        = 0;
  localparam int  FRESH        = 1;
  localparam int  PREADY       = 2;
  localparam int  PSLVERR      = 3;
  localparam int  PRDATA_EVEN  = 4;
  localparam int  PRDATA_ODD   = 5;
  localparam int  LAUNCH       = 6;
  localparam int  ITEMS        = 7;
  localparam int  SUBSETS      = 1 << ITEMS;

  localparam logic [31:0] EVEN_BITS = 32'h5555_5555;
  localparam logic [31:0] ODD_BITS  = 32'hAAAA_AAAA;

  // Copies E at a skewed release
  localparam int  NOMINAL      = 0;
  localparam int  COPY_LATE    = 1;
  localparam int  CONTROL_LATE = 2;
  localparam int  CASES        = 3;

  // run.sh sets APB_SKEW_CONTROL_SYNC when the completer sees the core reset
  // through a synchronizer of its own (u_apb.reset_first, reset_released)
`ifdef APB_SKEW_CONTROL_SYNC
  localparam bit  CONTROL_SYNC = 1'b1;
`else
  localparam bit  CONTROL_SYNC = 1'b0;
`endif

  int bound = 32;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic pclk    = 1'b0;
  logic clk     = 1'b0;
  logic clk_run = 1'b0;
  real  clk_delay;
  event clk_go;

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // clk is stopped between trials and restarted at a set offset from edge 0
  // of pclk, so each phase relation repeats exactly from trial to trial.
  initial begin
    forever begin
      @(clk_go);
      #(clk_delay);
      while (clk_run) begin
        clk = 1'b1;
        #(CLK_HIGH);
        clk = 1'b0;
        #(CLK_LOW);
      end
    end
  end

  // Edge count, taken at the falling edge so that it is stable at the rising one
  int pclk_edges = 0;
  int base_edge  = 0;
  int edge_number;

  always @(negedge pclk) begin
    pclk_edges++;
  end

  assign edge_number = pclk_edges - base_edge;

  // ==========================================================================
  // Stimulus shared by every copy
  // ==========================================================================

  logic        presetn     = 1'b0;
  logic        rst_n_early = 1'b0;
  logic        rst_n_late  = 1'b0;
  logic        trial_go    = 1'b0;
  logic        op_write    = 1'b0;
  logic [11:0] op_address  = 12'h000;
  logic [31:0] op_data     = 32'h0;
  logic [31:0] op_readback = 32'h0;
  logic        at_release  = 1'b0;
  int          setup_edge  = RELEASE_EDGE;
  logic [31:0] op_learned  = 32'h0;
  int          reset_edge  = -1;
  event        mix;
  int          mix_faults  = 0;

  logic [SUBSETS-1:0] need_error  = '0;
  logic [SUBSETS-1:0] need_normal = '0;

  // ==========================================================================
  // Copy L, whose reset falls just after the chosen edge
  // ==========================================================================

  logic             late_psel;
  logic             late_penable;
  logic             late_pwrite;
  logic [11:0]      late_paddr;
  logic [31:0]      late_pwdata;
  logic [31:0]      late_prdata;
  logic             late_pready;
  logic             late_pslverr;
  logic             late_done;
  logic [KINDS-1:0] late_failures;
  int               late_latency;
  logic             late_error;
  logic [31:0]      late_data;
  logic [31:0]      late_learned;

  apb_skew_top u_late (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n_late),
    .presetn (presetn),
    .psel    (late_psel),
    .penable (late_penable),
    .pwrite  (late_pwrite),
    .paddr   (late_paddr),
    .pwdata  (late_pwdata),
    .prdata  (late_prdata),
    .pready  (late_pready),
    .pslverr (late_pslverr)
  );

  apb_skew_master #(
    .LEARN_EDGE   (LEARN_EDGE),
    .START_EDGE   (START_EDGE),
    .FOLLOW_DELAY (FOLLOW_DELAY)
  ) u_late_master (
    .pclk        (pclk),
    .edge_number (edge_number),
    .trial_go    (trial_go),
    .op_write    (op_write),
    .op_address  (op_address),
    .op_data     (op_data),
    .op_readback (op_readback),
    .at_release  (at_release),
    .setup_edge  (setup_edge),
    .op_learned  (op_learned),
    .reset_edge  (reset_edge),
    .bound       (bound),
    .need_error  (1'b0),
    .need_normal (1'b0),
    .psel        (late_psel),
    .penable     (late_penable),
    .pwrite      (late_pwrite),
    .paddr       (late_paddr),
    .pwdata      (late_pwdata),
    .prdata      (late_prdata),
    .pready      (late_pready),
    .pslverr     (late_pslverr),
    .done        (late_done),
    .failures    (late_failures),
    .latency     (late_latency),
    .trial_error (late_error),
    .trial_data  (late_data),
    .learned     (late_learned)
  );

  // ==========================================================================
  // Copies E, one per subset of mixed items
  // ==========================================================================

  logic [SUBSETS-1:0]       early_done;
  logic [SUBSETS*KINDS-1:0] early_failures;
  logic [SUBSETS*32-1:0]    early_latency;
  logic [SUBSETS*32-1:0]    early_data;
  logic [SUBSETS-1:0]       early_error;

  for (genvar s = 0; s < SUBSETS; s++) begin : gen_early
    localparam logic [ITEMS-1:0] OLD = ITEMS'(s);

    logic             psel;
    logic             penable;
    logic             pwrite;
    logic [11:0]      paddr;
    logic [31:0]      pwdata;
    logic [31:0]      prdata;
    logic             pready;
    logic             pslverr;
    logic             done;
    logic [KINDS-1:0] failures;
    int               latency;
    logic             error;
    logic [31:0]      data;
    logic [31:0]      prdata_mixed;

    apb_skew_top u_top (
      .clk     (clk),
      .pclk    (pclk),
      .rst_n   (rst_n_early),
      .presetn (presetn),
      .psel    (psel),
      .penable (penable),
      .pwrite  (pwrite),
      .paddr   (paddr),
      .pwdata  (pwdata),
      .prdata  (prdata),
      .pready  (pready),
      .pslverr (pslverr)
    );

    apb_skew_master #(
      .LEARN_EDGE   (LEARN_EDGE),
      .START_EDGE   (START_EDGE),
      .FOLLOW_DELAY (FOLLOW_DELAY)
    ) u_master (
      .pclk        (pclk),
      .edge_number (edge_number),
      .trial_go    (trial_go),
      .op_write    (op_write),
      .op_address  (op_address),
      .op_data     (op_data),
      .op_readback (op_readback),
      .at_release  (at_release),
      .setup_edge  (setup_edge),
      .op_learned  (op_learned),
      .reset_edge  (reset_edge),
      .bound       (bound),
      .need_error  (need_error[s]),
      .need_normal (need_normal[s]),
      .psel        (psel),
      .penable     (penable),
      .pwrite      (pwrite),
      .paddr       (paddr),
      .pwdata      (pwdata),
      .prdata      (prdata),
      .pready      (pready),
      .pslverr     (pslverr),
      .done        (done),
      .failures    (failures),
      .latency     (latency),
      .trial_error (error),
      .trial_data  (data),
      .learned     ()
    );

    assign early_done[s]                    = done;
    assign early_failures[s*KINDS +: KINDS] = failures;
    assign early_latency[s*32 +: 32]        = latency;
    assign early_data[s*32 +: 32]           = data;
    assign early_error[s]                   = error;

    // Items in OLD take the value that copy L's registers took at the edge.
    // A forced variable keeps the forced value after release until its
    // process next assigns it, which is the following pclk edge.
    always @(mix) begin
      prdata_mixed = u_top.\u_apb.prdata ;
      if (OLD[PRDATA_EVEN]) begin
        prdata_mixed = (prdata_mixed & ~EVEN_BITS) | (u_late.\u_apb.prdata & EVEN_BITS);
      end
      if (OLD[PRDATA_ODD]) begin
        prdata_mixed = (prdata_mixed & ~ODD_BITS) | (u_late.\u_apb.prdata & ODD_BITS);
      end

      if (OLD[STATE]) begin
        force u_top.\u_apb.state = u_late.\u_apb.state ;
        release u_top.\u_apb.state ;
      end
      if (OLD[FRESH]) begin
        force u_top.\u_apb.fresh = u_late.\u_apb.fresh ;
        release u_top.\u_apb.fresh ;
      end
      if (OLD[PREADY]) begin
        force u_top.\u_apb.pready = u_late.\u_apb.pready ;
        release u_top.\u_apb.pready ;
      end
      if (OLD[PSLVERR]) begin
        force u_top.\u_apb.pslverr = u_late.\u_apb.pslverr ;
        release u_top.\u_apb.pslverr ;
      end
      if (OLD[PRDATA_EVEN] || OLD[PRDATA_ODD]) begin
        force u_top.\u_apb.prdata = prdata_mixed;
        release u_top.\u_apb.prdata ;
      end
      if (OLD[LAUNCH]) begin
        force u_top.\u_apb.address = u_late.\u_apb.address ;
        release u_top.\u_apb.address ;
        force u_top.\u_apb.write = u_late.\u_apb.write ;
        release u_top.\u_apb.write ;
        force u_top.\u_apb.write_data = u_late.\u_apb.write_data ;
        release u_top.\u_apb.write_data ;
      end

      // Mixing must have taken, or the trial proves nothing
      if ((OLD[STATE]   && u_top.\u_apb.state   !== u_late.\u_apb.state )   ||
          (OLD[FRESH]   && u_top.\u_apb.fresh   !== u_late.\u_apb.fresh )   ||
          (OLD[PREADY]  && u_top.\u_apb.pready  !== u_late.\u_apb.pready )  ||
          (OLD[PSLVERR] && u_top.\u_apb.pslverr !== u_late.\u_apb.pslverr ) ||
          (OLD[LAUNCH]  && {u_top.\u_apb.address , u_top.\u_apb.write , u_top.\u_apb.write_data } !==
                           {u_late.\u_apb.address , u_late.\u_apb.write , u_late.\u_apb.write_data }) ||
          u_top.\u_apb.prdata !== prdata_mixed) begin
        mix_faults++;
      end
    end
  end

  // ==========================================================================
  // Copies E at a skewed release
  // ==========================================================================

  logic [CASES-1:0] case_copy;
  logic [CASES-1:0] case_control;
  logic [CASES-1:0] case_psel;
  logic [CASES-1:0] case_penable;

  for (genvar c = 0; c < CASES; c++) begin : gen_case
    assign case_copy[c]    = gen_early[c].u_top.core_rst_pclk_n;
    assign case_psel[c]    = gen_early[c].u_top.\u_apb.psel_q ;
    assign case_penable[c] = gen_early[c].u_top.\u_apb.penable_q ;
`ifdef APB_SKEW_CONTROL_SYNC
    assign case_control[c] = gen_early[c].u_top.\u_apb.reset_released ;
`else
    assign case_control[c] = 1'bx;
`endif
  end

  function automatic string case_name(int c);
    case (c)
      NOMINAL:      return "nominal";
      COPY_LATE:    return "copy late";
      CONTROL_LATE: return "control late";
      default:      return "unknown";
    endcase
  endfunction

  function automatic bit case_runs(int c);
    return c != CONTROL_LATE || CONTROL_SYNC;
  endfunction

  // Edges at which the copy and the transfer control's synchronizer leave
  // reset, the copy's output and reset_released rising after the edge
  function automatic int copy_release(int c);
    return (c == COPY_LATE) ? RELEASE_EDGE + 1 : RELEASE_EDGE;
  endfunction

  function automatic int control_release(int c);
    return (c == CONTROL_LATE) ? RELEASE_EDGE + 1 : RELEASE_EDGE;
  endfunction

  function automatic string edge_label(int k);
    if (k == RELEASE_EDGE) begin
      return "B";
    end
    return $sformatf("B%s%0d", k < RELEASE_EDGE ? "-" : "+",
                     k < RELEASE_EDGE ? RELEASE_EDGE - k : k - RELEASE_EDGE);
  endfunction

  // ==========================================================================
  // Names
  // ==========================================================================

  function automatic string item_name(int item);
    case (item)
      STATE:       return "state";
      FRESH:       return "fresh";
      PREADY:      return "pready";
      PSLVERR:     return "pslverr";
      PRDATA_EVEN: return "prdata_even";
      PRDATA_ODD:  return "prdata_odd";
      LAUNCH:      return "launch";
      default:     return "unknown";
    endcase
  endfunction

  function automatic string item_list(logic [ITEMS-1:0] items);
    string text = "";
    for (int i = 0; i < ITEMS; i++) begin
      if (items[i] && text == "") begin
        text = item_name(i);
      end else if (items[i]) begin
        text = {text, "+", item_name(i)};
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  function automatic string kind_list(logic [KINDS-1:0] kinds);
    string text = "";
    for (int i = 0; i < KINDS; i++) begin
      if (kinds[i] && text == "") begin
        text = kind_name(i);
      end else if (kinds[i]) begin
        text = {text, " ", kind_name(i)};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Operations
  // ==========================================================================

  string       op_name;
  logic [31:0] op_mask;
  logic [31:0] op_known;

  // STATUS reads 0x300 with BUSY and FRAME_ACTIVE held high. Only the block
  // code of ID is checked, since the revision field differs.
  task automatic set_operation(input int op);
    case (op)
      0: begin
        op_name     = "read STATUS";
        op_write    = 1'b0;
        op_address  = 12'h008;
        op_data     = 32'h0;
        op_readback = 32'h0;
        op_mask     = 32'hFFFF_FFFF;
        op_known    = 32'h0000_0300;
      end
      1: begin
        op_name     = "read ID";
        op_write    = 1'b0;
        op_address  = 12'h000;
        op_data     = 32'h0;
        op_readback = 32'h0;
        op_mask     = 32'hFFFF_FF00;
        op_known    = 32'h5243_4200;
      end
      default: begin
        op_name     = "write CTRL";
        op_write    = 1'b1;
        op_address  = 12'h004;
        op_data     = 32'hFFFF_FFF1;
        op_readback = 32'h0000_00F1;
        op_mask     = 32'hFFFF_FFFF;
        op_known    = 32'h0000_0000;
      end
    endcase
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  real              t_zero;
  real              trial_phase;
  logic [ITEMS-1:0] differ;
  int               trial_limit;
  int               timeouts = 0;
  bit               skewed   = 1'b0;

  // Copy E's reset falls SKEW before the chosen edge and copy L's SKEW after
  // it, and E's registers are mixed between the two. A short reset falls
  // after the edge in every copy and rises before the next one, so no pclk
  // edge samples it low.
  bit short_reset = 1'b0;

  task automatic inject(input int reset_at);
    differ = '0;
    if (reset_at < 0) begin
      return;
    end
    if (short_reset) begin
      #(t_zero + reset_at * PCLK_PERIOD + SKEW - $realtime);
      rst_n_early = 1'b0;
      rst_n_late  = 1'b0;
      -> mix;
      #(SHORT_RESET);
      rst_n_early = 1'b1;
      rst_n_late  = 1'b1;
      return;
    end
    #(t_zero + reset_at * PCLK_PERIOD - SKEW - $realtime);
    rst_n_early = 1'b0;
    #(1.5 * SKEW);

    differ[STATE]       = gen_early[0].u_top.\u_apb.state   !== u_late.\u_apb.state ;
    differ[FRESH]       = gen_early[0].u_top.\u_apb.fresh   !== u_late.\u_apb.fresh ;
    differ[PREADY]      = gen_early[0].u_top.\u_apb.pready  !== u_late.\u_apb.pready ;
    differ[PSLVERR]     = gen_early[0].u_top.\u_apb.pslverr !== u_late.\u_apb.pslverr ;
    differ[PRDATA_EVEN] = ((gen_early[0].u_top.\u_apb.prdata ^ u_late.\u_apb.prdata ) & EVEN_BITS) !== 32'h0;
    differ[PRDATA_ODD]  = ((gen_early[0].u_top.\u_apb.prdata ^ u_late.\u_apb.prdata ) & ODD_BITS) !== 32'h0;
    differ[LAUNCH]      = {gen_early[0].u_top.\u_apb.address , gen_early[0].u_top.\u_apb.write ,
                           gen_early[0].u_top.\u_apb.write_data } !==
                          {u_late.\u_apb.address , u_late.\u_apb.write , u_late.\u_apb.write_data };
    -> mix;
    #(0.5 * SKEW);

    rst_n_late = 1'b0;
    #(RESET_CYCLES * PCLK_PERIOD - 2.0 * SKEW);
    rst_n_early = 1'b1;
    #(2.0 * SKEW);
    rst_n_late = 1'b1;
  endtask

  task automatic await_copies();
    while (!(&early_done && late_done) && edge_number < trial_limit) begin
      @(posedge pclk);
    end
    if (!(&early_done && late_done)) begin
      timeouts++;
    end
  endtask

  // A release trial proves nothing unless the copy is released, and the
  // setup phase sampled, at RELEASE_EDGE in copy L
  int release_faults = 0;

  task automatic check_release();
    if (!at_release || skewed) begin
      return;
    end
    #(t_zero + (RELEASE_EDGE - 1) * PCLK_PERIOD + 1.0 - $realtime);
    if (u_late.core_rst_pclk_n !== 1'b0 || u_late.\u_apb.psel_q !== 1'b0) begin
      release_faults++;
    end
    #(PCLK_PERIOD);
    if (u_late.core_rst_pclk_n !== 1'b1 || u_late.\u_apb.psel_q !== 1'b1 ||
        u_late.\u_apb.penable_q !== 1'b0) begin
      release_faults++;
    end
  endtask

  // Skewed release. The late first stage is held at 0 from just before edge
  // B-1 to just after it and then keeps that value until edge B, like a
  // stage that went metastable at B-1 and resolved low.
  task automatic hold_first_stage();
    if (!skewed) begin
      return;
    end
    #(t_zero + (RELEASE_EDGE - 1) * PCLK_PERIOD - 2.0 - $realtime);
    force gen_early[COPY_LATE].u_top.\u_core_reset_copy_sync.sync_meta = 1'b0;
`ifdef APB_SKEW_CONTROL_SYNC
    force gen_early[CONTROL_LATE].u_top.\u_apb.reset_first = 1'b0;
`endif
    #(2.5);
    release gen_early[COPY_LATE].u_top.\u_core_reset_copy_sync.sync_meta ;
`ifdef APB_SKEW_CONTROL_SYNC
    release gen_early[CONTROL_LATE].u_top.\u_apb.reset_first ;
`endif
  endtask

  // Each case must leave reset in the order set and register its setup
  // phase at the edge set, or the trial proves nothing
  int order_faults = 0;

  task automatic check_order();
    if (!skewed) begin
      return;
    end
    for (int k = SETUP_FIRST; k <= SETUP_LAST; k++) begin
      #(t_zero + k * PCLK_PERIOD + 1.0 - $realtime);
      for (int c = 0; c < CASES; c++) begin
        if (!case_runs(c)) begin
          continue;
        end
        if (case_copy[c] !== (k >= copy_release(c)) ||
            (CONTROL_SYNC && case_control[c] !== (k >= control_release(c))) ||
            (k == setup_edge - 1 && case_psel[c] !== 1'b0) ||
            (k == setup_edge && {case_psel[c], case_penable[c]} !== 2'b10)) begin
          $display("apb_skew_tb: ERROR %s  %s  phase %.1f ns  setup at %s  after edge %s copy %b control %b setup %b%b",
                   case_name(c), op_name, trial_phase, edge_label(setup_edge), edge_label(k), case_copy[c],
                   case_control[c], case_psel[c], case_penable[c]);
          order_faults++;
        end
      end
    end
  endtask

  task automatic run_trial(input real phase, input int reset_at);
    trial_phase = phase;
    clk_run     = 1'b0;
    presetn     = 1'b0;
    rst_n_early = 1'b0;
    rst_n_late  = 1'b0;
    reset_edge  = reset_at;
    repeat (3) @(posedge pclk);

    // Edge 0 is the next rising edge of pclk
    #1;
    base_edge = pclk_edges + 1;
    t_zero    = $realtime - 1.0 + PCLK_PERIOD;
    clk_delay = t_zero + phase - $realtime;
    clk_run   = 1'b1;
    -> clk_go;
    trial_go  = ~trial_go;

    if (skewed) begin
      #(t_zero + PRESET_AT - $realtime);
      presetn = 1'b1;
    end
    #(t_zero + 2 * PCLK_PERIOD + RELEASE_AT - $realtime);
    presetn     = 1'b1;
    rst_n_early = 1'b1;
    rst_n_late  = 1'b1;

    fork
      inject(reset_at);
      check_release();
      hold_first_stage();
      check_order();
      await_copies();
    join
  endtask

  // ==========================================================================
  // Scoring
  // ==========================================================================

  int               trials         = 0;
  int               release_trials = 0;
  int               combinations   = 0;
  int               failing        = 0;
  int               differing      = 0;
  int               longest        = 0;
  int               cut            = 0;
  int               release_cut    = 0;
  int               normal         = 0;
  int               bench_errors   = 0;
  int               kind_count [KINDS];
  int               edge_count [KINDS];
  int               edge_failing;
  logic [KINDS-1:0] kinds;
  string            text;

  // Every copy E of the trial just run, against the reset at edge k
  task automatic score(input real phase, input int k, input string where);
    trials++;
    release_trials += at_release;
    if (differ != '0) begin
      differing++;
      $display("apb_skew_tb: %s  phase %.1f ns  %s  L differs in %s", op_name, phase, where,
               item_list(differ));
    end

    edge_failing = 0;
    foreach (edge_count[i]) begin
      edge_count[i] = 0;
    end
    for (int s = 0; s < SUBSETS; s++) begin
      combinations++;
      kinds = early_failures[s*KINDS +: KINDS];
      if (kinds[LEARN]) begin
        bench_errors++;
      end
      if (!kinds[HANG]) begin
        cut         += early_error[s];
        release_cut += early_error[s] && at_release;
        normal      += !early_error[s];
        if (early_latency[s*32 +: 32] > longest) begin
          longest = early_latency[s*32 +: 32];
        end
      end
      if (kinds != '0) begin
        edge_failing++;
        for (int i = 0; i < KINDS; i++) begin
          edge_count[i] += kinds[i];
        end
        $display("apb_skew_tb: fail  %s  phase %.1f ns  %s  old %s  %s", op_name, phase, where,
                 item_list(ITEMS'(s)), kind_list(kinds));
      end
    end

    if (edge_failing != 0) begin
      text = "";
      for (int i = 0; i < KINDS; i++) begin
        if (edge_count[i] != 0) begin
          text = {text, $sformatf(" %s %0d", kind_name(i), edge_count[i])};
        end
        kind_count[i] += edge_count[i];
      end
      $display("apb_skew_tb: %s  phase %.1f ns  %s  %0d of %0d subsets fail:%s", op_name, phase, where,
               edge_failing, SUBSETS, text);
    end
    failing += edge_failing;
  endtask

  // Outcomes at a skewed release by case and setup edge
  int skew_trials = 0;
  int skew_cut    [CASES][SETUPS];
  int skew_normal [CASES][SETUPS];
  int skew_hung   [CASES][SETUPS];

  task automatic score_skew(input real phase);
    string outcome;
    int    index;

    trials++;
    skew_trials++;
    index = setup_edge - SETUP_FIRST;
    for (int c = 0; c < CASES; c++) begin
      if (!case_runs(c)) begin
        continue;
      end
      combinations++;
      kinds = early_failures[c*KINDS +: KINDS];
      if (kinds[HANG]) begin
        outcome = "hang";
        skew_hung[c][index]++;
      end else if (early_error[c]) begin
        outcome = "PSLVERR";
        skew_cut[c][index]++;
      end else begin
        outcome = "normal";
        skew_normal[c][index]++;
      end
      if (!kinds[HANG] && early_latency[c*32 +: 32] > longest) begin
        longest = early_latency[c*32 +: 32];
      end
      $display("apb_skew_tb: skewed  %s  phase %.1f ns  %s  setup at %s  %s", op_name, phase, case_name(c),
               edge_label(setup_edge), outcome);

      if (kinds != '0) begin
        failing++;
        for (int i = 0; i < KINDS; i++) begin
          kind_count[i] += kinds[i];
        end
        $display("apb_skew_tb: %s  phase %.1f ns  %s  setup at %s  fails: %s", op_name, phase, case_name(c),
                 edge_label(setup_edge), kind_list(kinds));
      end
    end
  endtask

  // The reference trial must pass in every copy and read the known value
  function automatic bit reference_fails(input real phase, input string where);
    if (early_failures !== '0 || late_failures !== '0 ||
        (early_data[31:0] & op_mask) !== op_known || early_error !== '0 || late_error !== 1'b0) begin
      $display("apb_skew_tb: ERROR %s at phase %.1f ns%s fails without a reset (%s, PRDATA %h)",
               op_name, phase, where, kind_list(early_failures[KINDS-1:0]), early_data[31:0]);
      bench_errors++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int  only_operation = -1;
  int  only_phase     = -1;
  int  parts          = 1;
  int  part           = 0;
  int  completion;
  int  last;
  real phase;

  initial begin
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("operation=%d", only_operation));
    void'($value$plusargs("phase=%d", only_phase));
    void'($value$plusargs("parts=%d", parts));
    void'($value$plusargs("part=%d", part));
    trial_limit = START_EDGE + 3 * bound + 40;
    foreach (kind_count[i]) begin
      kind_count[i] = 0;
    end

    for (int op = 0; op < OPERATIONS; op++) begin
      set_operation(op);
      for (int p = 0; p < PHASES; p++) begin
        if ((only_operation >= 0 && op != only_operation) || (only_phase >= 0 && p != only_phase) ||
            (op * PHASES + p) % parts != part) begin
          continue;
        end
        phase      = 0.5 + 3.0 * p;
        at_release = 1'b0;

        // Reference without a core reset
        run_trial(phase, -1);
        if (reference_fails(phase, "")) begin
          continue;
        end
        completion = START_EDGE + 1 + early_latency[31:0];
        op_learned = late_learned;
        $display("apb_skew_tb: %s at phase %.1f ns completes at edge %0d", op_name, phase,
                 completion - START_EDGE);

        // Core reset at each edge from the setup phase to after completion,
        // held for RESET_CYCLES and then as a short pulse between two edges
        last = completion + AFTER_EDGES;
        for (int trial = 0; trial < 2 * (last - START_EDGE + 1); trial++) begin
          int k;
          k           = START_EDGE + trial % (last - START_EDGE + 1);
          short_reset = trial > last - START_EDGE;
          run_trial(phase, k);
          score(phase, k, $sformatf("edge %0d%s", k - START_EDGE, short_reset ? " short" : ""));
        end
        short_reset = 1'b0;

        // Setup phase sampled at the release of the completer's copy of the
        // core reset. The learned value is the one that copy L read above.
        at_release = 1'b1;
        run_trial(phase, -1);
        if (reference_fails(phase, " at the release")) begin
          continue;
        end
        completion = RELEASE_EDGE + early_latency[31:0];
        $display("apb_skew_tb: %s at phase %.1f ns from the release completes at edge B+%0d", op_name,
                 phase, completion - RELEASE_EDGE);

        // Second core reset at each edge after the release to after completion
        for (int k = RELEASE_EDGE + 1; k <= completion + AFTER_EDGES; k++) begin
          run_trial(phase, k);
          score(phase, k, $sformatf("edge B+%0d", k - RELEASE_EDGE));
        end

        // Skewed release, one case in each of copies E 0 to 2. PSLVERR is
        // required before both have left reset and a normal completion after.
        skewed = 1'b1;
        for (int k = SETUP_FIRST; k <= SETUP_LAST; k++) begin
          setup_edge = k;
          for (int c = 0; c < CASES; c++) begin
            need_error[c]  = case_runs(c) && k < copy_release(c) && k < control_release(c);
            need_normal[c] = case_runs(c) && k >= copy_release(c) && k >= control_release(c);
          end
          run_trial(phase, -1);
          score_skew(phase);
        end
        skewed      = 1'b0;
        setup_edge  = RELEASE_EDGE;
        need_error  = '0;
        need_normal = '0;
      end
    end

    // Summary
    $display("apb_skew_tb: %0d trials (%0d at the release, %0d skewed), %0d combinations, %s %0d trials",
             trials, release_trials, skew_trials, combinations, "E and L differ after the edge in", differing);
    $display("apb_skew_tb: transfers under test completed with PSLVERR %0d (%0d at the release), without %0d",
             cut, release_cut, normal);
    $display("apb_skew_tb: longest completed access phase %0d cycles, bound %0d", longest, bound);
    for (int c = 0; c < CASES; c++) begin
      for (int i = 0; i < SETUPS; i++) begin
        if (case_runs(c)) begin
          $display("apb_skew_tb: outcome %-12s %-3s %0d %0d %0d", case_name(c), edge_label(SETUP_FIRST + i),
                   skew_cut[c][i], skew_normal[c][i], skew_hung[c][i]);
        end
      end
    end
    if (!CONTROL_SYNC) begin
      $display("apb_skew_tb: NOT RUN control late, the completer has no reset_first and reset_released");
    end
    for (int i = 0; i < KINDS; i++) begin
      $display("apb_skew_tb: %-16s %0d", kind_name(i), kind_count[i]);
    end

    // A sweep in which no transfer was cut has not tested the reset
    if (mix_faults != 0 || timeouts != 0 || bench_errors != 0 || release_faults != 0 || trials == 0 ||
        release_trials == 0 || cut == 0 || release_cut == 0 || order_faults != 0 || skew_trials == 0) begin
      $display("apb_skew_tb: ERROR mixing faults %0d, trial time-outs %0d, bench errors %0d, trials %0d",
               mix_faults, timeouts, bench_errors, trials);
      $display("apb_skew_tb: ERROR release faults %0d, release trials %0d", release_faults, release_trials);
      $display("apb_skew_tb: ERROR release order faults %0d, skewed trials %0d", order_faults, skew_trials);
      $display("apb_skew_tb: ERROR transfers cut by the reset %0d, at the release %0d", cut, release_cut);
    end else if (failing != 0) begin
      $display("apb_skew_tb: RESULT FAIL %0d of %0d combinations", failing, combinations);
    end else begin
      $display("apb_skew_tb: RESULT PASS %0d combinations", combinations);
    end
    $finish;
  end

endmodule
