# ==============================================================================
# rcb_c0.toml                    Sign-off configuration of revision C0
# ==============================================================================

include = ["signoff/rcb_c0.limits.toml", "c0/bench.toml"]

# About 155,000 placed instances with taps on a 4.9 mm strip, a quarter more
# than B0's: each tool gets five times the stock time-out
patience = 5

# The patched copy that c0/apply.sh fills, and the C0 results of the flow
[vars]
c0      = "build/c0"
results = "build/flow/results/sky130hd/rcb/c0"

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
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, where its setup and hold tables end, and no cell meets that. An SDC slew limit names only the design, ports and clocks, so sign-off holds them to the design's 1.5 ns. The flow's run-time view holds every SRAM data and control input to 0.5 ns, the view's own default, and check-clocks fails any of them above 0.5 ns at ss or ff"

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
reason = "asserts at once and is released through two-flop synchronizers: one on clk for the core, one on pclk that clears the completer's request, and one on pclk in the completer whose last stage has no reset and is the only view of the core reset that its transfer control reads. That stage shows the reset from the first pclk edge after rst_n falls, and the transfer control reads the acknowledge through a two-flop synchronizer with no reset, so no register of the transfer control but the stages that sample the reset synchronizer's first stage and the acknowledge takes a D input that changes when rst_n falls"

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
