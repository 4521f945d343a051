// ============================================================================
// rcb_pkg.sv                Correlator bank sizes and code stream slot
// ============================================================================

package rcb_pkg;

  // Sizes
  localparam int GATES    = 48;
  localparam int RESULT_W = 18;

  // Code stream slot, passed west to east through one register per slice.
  // The chip part is meaningful only with valid set. The enables travel in
  // every slot so that a slice's lane clock gate can look at tap 0 and at
  // tap GATES + 2 alike.
  typedef struct packed {
    logic       valid;
    logic       chip;
    logic       seg_start;
    logic       seg_end;
    logic       seg_first;
    logic [1:0] period;
    logic       bank;
    logic [3:0] rx_en;
    logic       lane_run;
    logic       drain_rd;
    logic [5:0] drain_gate;
    logic [1:0] drain_period;
    logic       drain_bank;
    logic [3:0] drain_rx_en;
  } slot_t;

endpackage
