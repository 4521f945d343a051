# ==============================================================================
# rcb.toml                       Sign-off configuration of the correlator bank
# ==============================================================================

include = "signoff/rcb.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/sky130hd/rcb/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/rcb/base/6_final.odb"
gds   = "build/flow/results/sky130hd/rcb/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rcb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcb_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time copy of the kit's LEF with antenna gate area on the input pins
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no cell meets; the SDC holds them to the design's max transition"

# ------------------------------------------------------------------------------
# Test insertion
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched after placement, so the RTL has the scan ports unconnected"
