# ==============================================================================
# config_b0.mk              Flow settings of revision B0
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# A0's core, so that die, SRAM row, pins and supply pins stay where the chip
# expects them
export CORE_SIZE = 4874.16 973.76

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Antenna diodes at global route added at most 13.3% of a driver's
# capacitance limit on run M (median 0.9%, 4,241 diodes on 696 nets,
# scripts/antenna_loads.py), so half of A0's 30% margin covers them. The
# repair stage after routing mends what is left on extracted parasitics.
export CAP_MARGIN  = 15
export SLEW_MARGIN = 15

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

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Run M carried up to 41 diodes on one net into an SRAM data pin. Layer
# jumps fix such nets with no cell, so they come before diodes.
export ANTENNA_JUMPERS = 1
