# ==============================================================================
# a1.mk                     Revision A1 metal change and its sign-off
# ==============================================================================

include Makefile

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A0's final database and the parasitics that its sign-off extracted. A1's
# sources are a patched copy, so its results form a variant of their own.
A0_DB       ?= $(FLOW_DIR)/results/sky130hd/rcb/base/6_final.odb
A0_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
A0_SPEFS     = $(A0_SPEF_DIR)/ss_100C_1v60.spef $(A0_SPEF_DIR)/ff_n40C_1v95.spef
A1_DIR      ?= build/a1
A1_RTL       = $(A1_DIR)/rtl/rcb_pkg.sv $(filter-out $(A1_DIR)/rtl/rcb_pkg.sv,$(sort $(wildcard $(A1_DIR)/rtl/*.sv)))
A1_RESULTS   = $(FLOW_DIR)/results/sky130hd/rcb/a1
A1_REPORTS   = $(FLOW_DIR)/reports/sky130hd/rcb/a1
A1_MAKE      = $(MAKE) --no-print-directory -f flow/a1.mk VARIANT=a1 RTL_FILES="$(A1_RTL)"

ECO_INPUTS = $(A0_DB) $(basename $(A0_DB)).sdc $(A0_SPEFS) flow/eco_a1.tcl flow/eco_a1_check.tcl flow/held_routing.tcl flow/held_patches.tcl \
  scripts/fan_in.tcl scripts/spef_merge.py flow/final.tcl

# ------------------------------------------------------------------------------
# Revision A1
# ------------------------------------------------------------------------------

.PHONY: a1 a1-sources signoff-a1
a1-sources:
	eco/apply.sh $(A1_DIR)

# The patched RTL through the flow's synthesis, which equivalence compares
# with, then the metal change, the final database and the GDS
a1: a1-sources
	@for file in $(A0_DB) $(basename $(A0_DB)).sdc $(A0_SPEFS); do \
	  test -f $$file || { echo "a1: no $$file, which make signoff writes for A0"; exit 1; }; \
	done
	$(A1_MAKE) synth
	$(A1_MAKE) $(A1_RESULTS)/6_final.odb

$(FLOW_DIR)/stamps/a1/eco.key: FORCE
	$(call write_key,$(ECO_INPUTS),$(abspath $(A0_DB)) $(abspath $(A0_SPEF_DIR)),Design Corners Routing)

# Each session of the stage starts from A0 and routes, with the change, the
# held nets that earlier sessions found in the way, and drops the guard rings
# that their wires ran into. A session that passes is checked by the
# router's checker in a new session, which frees the held nets beside its
# markers. The loop stops once the check passes or a session finds nothing
# new in the way. On run J's database a clean check came after seven
# sessions, counted across trials that passed their lists on.
ECO_SESSIONS ?= 1 2 3 4 5 6 7 8
$(A1_RESULTS)/6_final.odb: $(FLOW_DIR)/stamps/a1/eco.key
	rm -f $(A1_RESULTS)/6_* $(A1_REPORTS)/6_eco_a1_* $(LOGS)/6_eco_a1*.log
	mkdir -p $(A1_REPORTS)
	for session in $(ECO_SESSIONS); do \
	  freed=$$(cat $(A1_REPORTS)/6_eco_a1_free.txt $(A1_REPORTS)/6_eco_a1_unguarded.txt 2>/dev/null | grep -c . || true); \
	  A0_DB=$(abspath $(A0_DB)) A0_SPEF_DIR=$(abspath $(A0_SPEF_DIR)) \
	    $(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_a1.tcl RUN_LOG_NAME_STEM=6_eco_a1_$$session || true; \
	  $(call LOG_TIME,eco $$session); \
	  cp $(LOGS)/6_eco_a1_$$session.log $(LOGS)/6_eco_a1.log; \
	  cp $(A1_REPORTS)/6_eco_a1_drc.rpt $(A1_REPORTS)/6_eco_a1_drc_$$session.rpt 2>/dev/null || true; \
	  if grep -q '^eco_a1: PASS' $(LOGS)/6_eco_a1.log; then \
	    $(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_a1_check.tcl RUN_LOG_NAME_STEM=6_eco_a1_check_$$session || true; \
	    $(call LOG_TIME,eco check $$session); \
	    cp $(LOGS)/6_eco_a1_check_$$session.log $(LOGS)/6_eco_a1_check.log; \
	    grep -q '^eco_a1_check: PASS' $(LOGS)/6_eco_a1_check.log && break; \
	  fi; \
	  test "$$(cat $(A1_REPORTS)/6_eco_a1_free.txt $(A1_REPORTS)/6_eco_a1_unguarded.txt 2>/dev/null | grep -c . || true)" -gt "$$freed" || break; \
	done
	grep -q '^eco_a1_check: PASS' $(LOGS)/6_eco_a1_check.log
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_final
	grep -q '^final: done' $(LOGS)/6_final.log
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# Sign-off of A1
# ------------------------------------------------------------------------------

# The sign-off command on A1, then the layer XOR against A0 below mcon and
# the scan flush of A1, each run even if an earlier one failed
SIGNOFF_A1_OUT = build/signoff/rcb_a1
signoff-a1: a1
	scripts/run_steps.sh $(SIGNOFF_A1_LOG) \
	  "signoff run signoff/rcb_a1.toml --out $(SIGNOFF_A1_OUT) -j $(SIGNOFF_JOBS) -D a1=$(A1_DIR) -D results=$(A1_RESULTS) -D a0=$(A0_DB) $(SIGNOFF_ARGS); scripts/signoff_verdict.py $(SIGNOFF_A1_OUT)" \
	  "$(PYTHON) scripts/gds_xor.py $(dir $(A0_DB))6_final.gds $(A1_RESULTS)/6_final.gds" \
	  "SCAN_SIM_WORK=$(abspath $(dir $(SIGNOFF_A1_LOG)))/scan_sim_a1 scripts/scan_sim.sh $(A1_RESULTS)/6_final.odb"
