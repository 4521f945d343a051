# ==============================================================================
# rcb_a1.toml                    Sign-off configuration of revision A1
# ==============================================================================

include = ["signoff/rcb.limits.toml", "eco/a1_bench.toml", "$results/6_eco_a1_frozen.toml"]

# 124,000 placed instances on a 4.9 mm strip: each tool gets four times the
# stock time-out
patience = 4

# The patched copy that eco/apply.sh fills, the A1 results of the flow, and
# the A0 database that the metal change starts from
[vars]
a1      = "build/a1"
results = "build/flow/results/sky130hd/rcb/a1"
a0      = "build/flow/results/sky130hd/rcb/base/6_final.odb"

# ------------------------------------------------------------------------------
# Implementation files
# ------------------------------------------------------------------------------

# The synthesized netlist is the patched RTL through the flow's own synthesis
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
reason = "the eight scan chains are stitched after placement, so the RTL has the scan ports unconnected; the spare flip-flops that A1 puts to use stay on the chains of A0"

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

# The clear of the over-range flag takes write data bit 2 and the STATUS
# select from these registers, as the other STATUS bits do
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
# Metal change
# ------------------------------------------------------------------------------

# The check compares the vias on li1 by name and place, so a pin that the
# stage routes again counts as changed even where its new mcon via lies
# inside the pin's li1. The stage writes the nets whose vias moved into the
# included 6_eco_a1_frozen.toml of its results, by name, and fails if the
# li1 of a new via reaches past its pin. The drawn layers below mcon are
# compared by the layer XOR of the two GDS files.
[frozen]
start  = "$a0"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["li1"]
reason = "mcon vias of the pins that the stage routed again, whose li1 lies inside the pins as the stage checks, while the DEF lists each via on li1 as well"

# Each change is held to 30 spare cells by the ECO stage (flow/eco_a1.tcl),
# which counts them on the database, since sign-off measures no such figure.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
