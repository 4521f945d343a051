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
# Routing
# ------------------------------------------------------------------------------

# Run M carried up to 41 diodes on one net into an SRAM data pin. Layer
# jumps fix such nets with no cell, so they come before diodes.
export ANTENNA_JUMPERS = 1
