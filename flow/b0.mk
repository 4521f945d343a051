# ==============================================================================
# b0.mk                     Revision B0 build and sign-off
# ==============================================================================

# B0 is a variant of its own, from a patched copy of the sources, with its
# own additions to the flow settings
VARIANT      ?= b0
FLOW_CONFIGS  = flow/config.mk flow/config_b0.mk

# Carries take yosys's own Brent-Kung map in place of the flow's Kogge-Stone
# one, with no ABC in the generic pass. Any value of SYNTH_OPERATIONS_ARGS
# drops the Kogge-Stone map, and -flatten repeats what flat synthesis does.
SYNTH_ARGS            ?= -noabc
SYNTH_OPERATIONS_ARGS ?= -flatten

# The canonicalization hook of flow/config_b0.mk, which the synthesis key
# must cover
SYNTH_EXTRA_INPUTS = flow/synth_modules.tcl

include Makefile

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

B0_DIR ?= build/b0
B0_RTL  = $(B0_DIR)/rtl/rcb_pkg.sv $(filter-out $(B0_DIR)/rtl/rcb_pkg.sv,$(sort $(wildcard $(B0_DIR)/rtl/*.sv)))
B0_MAKE = $(MAKE) --no-print-directory -f flow/b0.mk VARIANT=$(VARIANT) RTL_FILES="$(B0_RTL)" \
  SYNTH_ARGS="$(SYNTH_ARGS)" SYNTH_OPERATIONS_ARGS="$(SYNTH_OPERATIONS_ARGS)"

.PHONY: b0-sources b0-place b0-cts b0 b0-ci-flow b0-early
b0-sources:
	b0/apply.sh $(B0_DIR)

b0-place: b0-sources
	$(B0_MAKE) place

b0-cts: b0-sources
	$(B0_MAKE) cts

b0: b0-sources
	$(B0_MAKE) finish

# CI: the flow through global placement with its checks, then the command's
# early check on that database
b0-ci-flow: b0-sources
	$(B0_MAKE) ci-flow CHECK_FLOORPLAN_LEVEL=rcb_b0

b0-early: b0-sources
	$(B0_MAKE) $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/rcb_b0.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_b0 \
	  -D b0=$(B0_DIR) -D results=$(RESULTS)

# ------------------------------------------------------------------------------
# Sign-off of B0
# ------------------------------------------------------------------------------

# The sign-off command on B0, then every project check that A0 has but the
# ECO gate lists, since B0's changes are in its sources, and the pin check
# against the pin plan and, where it is built, A0's database. An empty
# CHECK_PINS_A0 fails the check, so the variable is left out where A0's
# database is not built yet, as in make signoff's B0 stream; make signoff
# checks B0 against A0 once both streams are done.
SIGNOFF_B0_OUT  = build/signoff/rcb_b0
SIGNOFF_B0_SPEF = $(CURDIR)/$(SIGNOFF_B0_OUT)/parasitics
A0_FINAL       ?= $(FLOW_DIR)/results/sky130hd/rcb/base/6_final.odb
B0_CHECK        = $(MAKE) --no-print-directory -f flow/b0.mk VARIANT=$(VARIANT)

.PHONY: signoff-b0
signoff-b0: b0
	scripts/run_steps.sh $(SIGNOFF_B0_LOG) \
	  "signoff run signoff/rcb_b0.toml --out $(SIGNOFF_B0_OUT) -j $(SIGNOFF_JOBS) -D b0=$(B0_DIR) -D results=$(RESULTS) $(SIGNOFF_ARGS); scripts/signoff_verdict.py $(SIGNOFF_B0_OUT)" \
	  "$(B0_CHECK) check-clocks CHECK_SPEF='slow=$(SIGNOFF_B0_SPEF)/ss_100C_1v60.spef fast=$(SIGNOFF_B0_SPEF)/ff_n40C_1v95.spef'" \
	  "$(B0_CHECK) check-spares" \
	  "$(B0_CHECK) check-pins $(if $(wildcard $(A0_FINAL)),CHECK_PINS_A0=$(abspath $(A0_FINAL)))" \
	  "SCAN_SIM_WORK=$(CURDIR)/build/signoff/scan_sim_b0 scripts/scan_sim.sh $(RESULTS)/6_final.odb" \
	  "CAPTURE_STA_WORK=$(CURDIR)/build/signoff/capture_sta_b0 scripts/capture_sta.sh $(RESULTS)/6_final.odb slow=$(SIGNOFF_B0_SPEF)/ss_100C_1v60.spef fast=$(SIGNOFF_B0_SPEF)/ff_n40C_1v95.spef" \
	  "$(B0_CHECK) lockup-paths LOCKUP_SPEF=$(SIGNOFF_B0_SPEF)/ff_n40C_1v95.spef" \
	  "RESET_SIM_WORK=$(CURDIR)/build/signoff/reset_sim_b0 RESET_SIM_ID=524342B0 scripts/reset_sim.sh netlist $(RESULTS)/6_final.v"
