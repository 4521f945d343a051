# ==============================================================================
# rcb_b0.toml                    Sign-off configuration of revision B0
# ==============================================================================

include = ["signoff/rcb_b0.limits.toml", "b0/bench.toml"]

# 124,000 placed instances on a 4.9 mm strip: each tool gets four times the
# stock time-out
patience = 4

# The patched copy that b0/apply.sh fills, and the B0 results of the flow
[vars]
b0      = "build/b0"
results = "build/flow/results/sky130hd/rcb/b0"

# ------------------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------------------

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, where its setup and hold tables end, and no cell meets that. An SDC slew limit names only the design, ports and clocks, so sign-off holds them to the design's 1.5 ns. Releases 1.0 and 1.1 were laid out to that 1.5 ns, so their SRAM setup and hold at these pins are extrapolated past the tables"

# ------------------------------------------------------------------------------
# Test insertion
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched after placement, so the RTL has the scan ports unconnected"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch where chain 7 passes from the pclk flops of the APB band to clk flops; it holds the last pclk bit for half a cycle so that shift tolerates the skew between the two trees"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the two low address bits are ignored as the interface specification states"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.acknowledge"]
reason = "four-phase handshake between the APB completer (pclk) and the core registers (clk), each direction through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.write", "u_apb.write_data", "u_apb.address"]
reason = "held stable by the completer from the request until the synchronized acknowledge returns, and loaded by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data", "u_regs.response_error"]
reason = "held stable by the core from its load until the request falls, and taken by the completer only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserts at once and is released through two-flop synchronizers, one on clk for the core and one on pclk for the APB side's view of the core reset. The completer's transfer control reads that pclk copy, and the request and acknowledge that it clears, in the next state of registers that only presetn resets, so a fall of rst_n close to a pclk edge can reach them in different cycles, a fault of this revision that C0 repairs"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "asserts at once and is released through a two-flop pclk synchronizer"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's metal density deck runs beside the DRC deck
[decks]
density = true
