# ==============================================================================
# config_b0.mk              Flow settings of revision B0
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The lanes take ABC in the generic pass, which maps each 13-bit adder to a
# short chain of full adders: 27 fewer cells a lane than the Brent-Kung map,
# over 192 lanes (runs/b0.rst, section 2). The rest keeps Brent-Kung carries
# without ABC, since ABC's full-adder chains left the butterflies and the
# result FIFO over 3 ns short.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_modules.tcl
export SYNTH_ABC_MODULES      = rcb_lane*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# A0's core, so that die, SRAM row, pins and supply pins stay where the chip
# expects them
export CORE_SIZE = 4874.16 973.76

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Diodes added up to 22.6% of a driver's capacitance limit on B0's own
# global route (update_q[4] of slice 2, scripts/antenna_loads.py), and at
# sign-off of run B0-1 an SRAM address pin with 69 diodes had 1.595 ns of
# slew, 0.32 ns (21.3% of the 1.5 ns limit) over the 1.275 ns that a 15%
# margin repairs to. That margin saved no repair buffers against A0's 30%
# (runs/b0.rst, section 7.2), so both margins now cover B0's worst nets.
export CAP_MARGIN  = 25
export SLEW_MARGIN = 25

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Clock wire priced as the trunks and branches that the estimator prices
# with it extracted on run M (0.640 ohm and 0.1934 fF per um, against the
# platform's met3 at 0.157 and 0.215). The leaves are priced as signal wire
# by the estimator, which matched their extraction within 2%.
export CLOCK_WIRE_RC = 6.40e-04 1.934e-04

# A tree-only trial on B0's placement held the skew without the builder's
# dummy loads (0.436 ns at ss with the SRAM pins, against 0.592 with them),
# so none are inserted. The early leaf pads go in rounds, never on a net that
# feeds clock buffers.
export CTS_EXTRA_ARGS   = -dont_use_dummy_load
export CLOCK_PAD_ROUNDS = 3

# The lanes' full-adder chains left their loops within 0.02 ns of the cycle
# after the tree on a trial of B0's placement (b0_lg1, -0.017 ns at ss), so
# the timing repairs after the tree and at global route aim 0.1 ns above it
export SETUP_SLACK_MARGIN = 0.1

# Extracted, B0-1's clk tree came about 0.3 ns earlier than the estimate that
# the pclk pads were set on, and three clk to pclk paths missed shift hold at
# ss by up to 24 ps, so those paths are repaired to 0.3 ns more hold
export SHIFT_CROSSING_HOLD_MARGIN = 0.3

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Run M carried up to 41 diodes on one net into an SRAM data pin. Layer
# jumps fix such nets with no cell, so they come before diodes.
export ANTENNA_JUMPERS = 1

# The antenna repair at global route used A0's 30% ratio margin and placed
# 3,758 diodes on B0-1. A trial at 10% placed 2,029 with no overflow, and the
# detailed router's own antenna rounds add what the routes need beyond it.
export ANTENNA_RATIO_MARGIN = 10

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair stage of B0-1 resized a driver under a held met1 wire of another
# net and left a short, so such nets are routed again with the changed ones
export REPAIR_REROUTE_COVERED = 1
