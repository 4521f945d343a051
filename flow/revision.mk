# ==============================================================================
# revision.mk               Build and sign-off of an all-layer revision
# ==============================================================================

# An all-layer revision (B0, C0) is a flow variant of its own, built from a
# patched copy of the sources that REVISION/apply.sh writes, with its own
# additions to the flow settings. The wrapper that includes this file sets
# REVISION and its expected ID.
VARIANT      ?= $(REVISION)
FLOW_CONFIGS  = flow/config.mk flow/config_$(REVISION).mk

# Carries take yosys's own Brent-Kung map in place of the flow's Kogge-Stone
# one, with no ABC in the generic pass. Any value of SYNTH_OPERATIONS_ARGS
# drops the Kogge-Stone map, and -flatten repeats what flat synthesis does.
SYNTH_ARGS            ?= -noabc
SYNTH_OPERATIONS_ARGS ?= -flatten

# The canonicalization hook of the revision's settings, which the synthesis
# key must cover
SYNTH_EXTRA_INPUTS = flow/synth_modules.tcl

include Makefile

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

REV_DIR ?= build/$(REVISION)
REV_RTL  = $(REV_DIR)/rtl/rcb_pkg.sv $(filter-out $(REV_DIR)/rtl/rcb_pkg.sv,$(sort $(wildcard $(REV_DIR)/rtl/*.sv)))
REV_MAKE = $(MAKE) --no-print-directory -f flow/$(REVISION).mk VARIANT=$(VARIANT) RTL_FILES="$(REV_RTL)" \
  SYNTH_ARGS="$(SYNTH_ARGS)" SYNTH_OPERATIONS_ARGS="$(SYNTH_OPERATIONS_ARGS)"

.PHONY: $(REVISION)-sources $(REVISION)-place $(REVISION)-cts $(REVISION)-grt $(REVISION)-route $(REVISION) \
  $(REVISION)-ci-flow $(REVISION)-early
$(REVISION)-sources:
	$(REVISION)/apply.sh $(REV_DIR)

$(REVISION)-place: $(REVISION)-sources
	$(REV_MAKE) place

$(REVISION)-cts: $(REVISION)-sources
	$(REV_MAKE) cts

$(REVISION)-grt: $(REVISION)-sources
	$(REV_MAKE) grt

$(REVISION)-route: $(REVISION)-sources
	$(REV_MAKE) route

$(REVISION): $(REVISION)-sources
	$(REV_MAKE) finish

# CI: the flow through global placement with its checks, then the command's
# early check on that database
$(REVISION)-ci-flow: $(REVISION)-sources
	$(REV_MAKE) ci-flow CHECK_FLOORPLAN_LEVEL=rcb_$(REVISION)

$(REVISION)-early: $(REVISION)-sources
	$(REV_MAKE) $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/rcb_$(REVISION).toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_$(REVISION) \
	  -D $(REVISION)=$(REV_DIR) -D results=$(RESULTS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off command, then every project check that A0 has but the ECO
# gate lists, since the revision's changes are in its sources, and the pin
# check against the pin plan and, where it is built, A0's database. An empty
# CHECK_PINS_A0 fails the check, so the variable is left out where A0's
# database is not built.
SIGNOFF_REV_OUT  = build/signoff/rcb_$(REVISION)
SIGNOFF_REV_SPEF = $(CURDIR)/$(SIGNOFF_REV_OUT)/parasitics
SIGNOFF_REV_LOG  = build/signoff/make_signoff_$(REVISION).txt
A0_FINAL        ?= $(FLOW_DIR)/results/sky130hd/rcb/base/6_final.odb
REV_CHECK        = $(MAKE) --no-print-directory -f flow/$(REVISION).mk VARIANT=$(VARIANT)
REV_WORK         = $(CURDIR)/build/signoff

.PHONY: signoff-$(REVISION)
signoff-$(REVISION): $(REVISION)
	scripts/run_steps.sh $(SIGNOFF_REV_LOG) \
	  "signoff run signoff/rcb_$(REVISION).toml --out $(SIGNOFF_REV_OUT) -j $(SIGNOFF_JOBS) -D $(REVISION)=$(REV_DIR) -D results=$(RESULTS) $(SIGNOFF_ARGS); scripts/signoff_verdict.py $(SIGNOFF_REV_OUT)" \
	  "$(REV_CHECK) check-clocks CHECK_SPEF='slow=$(SIGNOFF_REV_SPEF)/ss_100C_1v60.spef fast=$(SIGNOFF_REV_SPEF)/ff_n40C_1v95.spef'" \
	  "$(REV_CHECK) check-spares" \
	  "$(REV_CHECK) check-pins $(if $(wildcard $(A0_FINAL)),CHECK_PINS_A0=$(abspath $(A0_FINAL)))" \
	  "SCAN_SIM_WORK=$(REV_WORK)/scan_sim_$(REVISION) scripts/scan_sim.sh $(RESULTS)/6_final.odb" \
	  "CAPTURE_STA_WORK=$(REV_WORK)/capture_sta_$(REVISION) scripts/capture_sta.sh $(RESULTS)/6_final.odb slow=$(SIGNOFF_REV_SPEF)/ss_100C_1v60.spef fast=$(SIGNOFF_REV_SPEF)/ff_n40C_1v95.spef" \
	  "$(REV_CHECK) lockup-paths LOCKUP_SPEF=$(SIGNOFF_REV_SPEF)/ff_n40C_1v95.spef" \
	  "RESET_SIM_WORK=$(REV_WORK)/reset_sim_$(REVISION) RESET_SIM_ID=$(REV_ID) scripts/reset_sim.sh netlist $(RESULTS)/6_final.v"
