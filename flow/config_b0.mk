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
