// ============================================================================
// apb_skew_pkg.sv           Failure kinds of the reset skew bench
// ============================================================================
`timescale 1ns/1ps

package apb_skew_pkg;

  localparam int KINDS = 9;

  // Failure bits
  localparam int HANG           = 0;
  localparam int READY          = 1;
  localparam int ERROR_DATA     = 2;
  localparam int VALUE          = 3;
  localparam int IDLE_DATA      = 4;
  localparam int FOLLOW         = 5;
  localparam int LEARN          = 6;

  // Outcome against the order of release, set at a skewed release only
  localparam int ERROR_MISSING  = 7;
  localparam int ERROR_SPURIOUS = 8;

  function automatic string kind_name(int kind);
    case (kind)
      HANG:           return "hang";
      READY:          return "pready_extra";
      ERROR_DATA:     return "pslverr_data";
      VALUE:          return "read_value";
      IDLE_DATA:      return "prdata_idle";
      FOLLOW:         return "next_transfer";
      LEARN:          return "learn_read";
      ERROR_MISSING:  return "pslverr_missing";
      ERROR_SPURIOUS: return "pslverr_spurious";
      default:        return "unknown";
    endcase
  endfunction

endpackage
