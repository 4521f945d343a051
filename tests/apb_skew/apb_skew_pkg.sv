// ============================================================================
// apb_skew_pkg.sv           Failure kinds of the reset skew bench
// ============================================================================
`timescale 1ns/1ps

package apb_skew_pkg;

  localparam int KINDS = 7;

  // Failure bits
  localparam int HANG       = 0;
  localparam int READY      = 1;
  localparam int ERROR_DATA = 2;
  localparam int VALUE      = 3;
  localparam int IDLE_DATA  = 4;
  localparam int FOLLOW     = 5;
  localparam int LEARN      = 6;

  function automatic string kind_name(int kind);
    case (kind)
      HANG:       return "hang";
      READY:      return "pready_extra";
      ERROR_DATA: return "pslverr_data";
      VALUE:      return "read_value";
      IDLE_DATA:  return "prdata_idle";
      FOLLOW:     return "next_transfer";
      LEARN:      return "learn_read";
      default:    return "unknown";
    endcase
  endfunction

endpackage
