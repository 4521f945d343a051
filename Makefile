# ==============================================================================
# Makefile                  Implementation flow of the correlator bank
# ==============================================================================

SHELL      := /bin/bash
.SHELLFLAGS = -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
RTL_FILES ?= rtl/rcb_pkg.sv $(filter-out rtl/rcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Synthesis settings, compared at placement in a variant of their own
ABC_AREA   ?= 1
SYNTH_ARGS ?= -noabc
VARIANT    ?= base

# Any value in place of the empty default drops the flow's Kogge-Stone carry
# map, and yosys maps carries with its own Brent-Kung one
SYNTH_OPERATIONS_ARGS ?=

# The flow configuration and the files that a variant adds to it
FLOW_CONFIGS ?= flow/config.mk

FLOW_DIR = build/flow
RESULTS  = $(FLOW_DIR)/results/sky130hd/rcb/$(VARIANT)
REPORTS  = $(FLOW_DIR)/reports/sky130hd/rcb/$(VARIANT)
LOGS     = $(FLOW_DIR)/logs/sky130hd/rcb/$(VARIANT)
STAMPS   = $(FLOW_DIR)/stamps/$(VARIANT)
VIEWS    = $(FLOW_DIR)/views
SRAM     = sky130_sram_1kbyte_1rw1r_32x256_8
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(lastword $(FLOW_CONFIGS)) WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  NUM_CORES=$(THREADS) FLOW_VARIANT=$(VARIANT) RTL_FILES="$(RTL_FILES)" \
  ABC_AREA=$(ABC_AREA) SYNTH_ARGS="$(SYNTH_ARGS)" SYNTH_OPERATIONS_ARGS="$(SYNTH_OPERATIONS_ARGS)"

# Stage wall times go to build/flow/stage_times.txt
TIMED = /usr/bin/time -f "%e" -o $(FLOW_DIR)/.elapsed.$(VARIANT)
LOG_TIME = echo "$(VARIANT) $(1) $$(cat $(FLOW_DIR)/.elapsed.$(VARIANT)) s" | tee -a $(FLOW_DIR)/stage_times.txt

.PHONY: all sram-views synth floorplan global_place place cts grt route trunk repair mend finish congestion picture route-picture unit-slack \
  ci-flow clean
all: place

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A key holds a hash of its stage's input files, settings and sections of the
# flow configuration. It is rewritten only when that hash changes, so a stage
# is redone when the content of its inputs changes and never for a file date.
# A stage removes only its own results, since make has already judged the
# later stages by then.
define write_key
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	{ sha256sum $(1) | cut -c1-64; echo '$(2)'; \
	  $(foreach section,$(3),awk 'FNR == 1 {on = 0} /^# [A-Z][a-z]+$$/ {on = ($$0 == "# $(section)")} on' $(FLOW_CONFIGS);) \
	} | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "key $(@F): inputs changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM).lib $(SYNTH_EXTRA_INPUTS)
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb constraints/rcb.sdc constraints/rcb_func.sdc flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/scan.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl
GPLACE_INPUTS    = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/global_place.tcl \
  flow/spares.tcl flow/scan_chains.tcl
PLACE_INPUTS     = $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc flow/resize.tcl flow/detail_place.tcl \
  flow/report_place.tcl
CTS_INPUTS       = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc constraints/rcb.sdc constraints/rcb_func.sdc \
  constraints/rcb_shift.sdc /opt/signoff/sdc.tcl flow/detail_place.tcl flow/scan_ports.tcl flow/clock_tree.tcl \
  flow/clock_balance.tcl flow/clock_wire.tcl flow/cts_repair.tcl flow/cts_shift.tcl flow/cts_report.tcl
GRT_INPUTS       = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/global_route.tcl flow/antennas.tcl flow/detail_place.tcl
ROUTE_INPUTS     = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/detail_place.tcl
TRUNK_INPUTS     = $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc flow/route_trunk.tcl flow/route_extract.tcl flow/route_split.tcl \
  flow/held_routing.tcl constraints/rcb.sdc constraints/rcb_shift.sdc /opt/signoff/sdc.tcl
REPAIR_INPUTS    = $(RESULTS)/5_4_route_trunk.sums $(RESULTS)/5_route.sdc flow/route_repair.tcl \
  flow/held_routing.tcl scripts/check_clocks.tcl constraints/rcb.sdc constraints/rcb_shift.sdc /opt/signoff/sdc.tcl
MEND_INPUTS      = $(RESULTS)/5_5_route_pads.sums $(RESULTS)/5_route.sdc flow/route_check.tcl flow/route_mend.tcl \
  flow/held_routing.tcl
FINISH_INPUTS    = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/final.tcl

$(FLOW_DIR)/stamps/views.key: FORCE
	$(call write_key,flow/setup.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef)

$(STAMPS)/synth.key: $(VIEWS)/$(SRAM).lef FORCE
	$(call write_key,$(SYNTH_INPUTS),$(strip $(RTL_FILES) $(ABC_AREA) $(SYNTH_ARGS) $(SYNTH_OPERATIONS_ARGS)),Design Corners Synthesis)

$(STAMPS)/floorplan.key: $(RESULTS)/1_synth.odb FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),,Design Corners Floorplan)

$(STAMPS)/global_place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_key,$(GPLACE_INPUTS),,Design Corners Placement)

$(STAMPS)/place.key: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call write_key,$(PLACE_INPUTS),,Design Corners Placement)

$(STAMPS)/cts.key: $(RESULTS)/3_place.odb FORCE
	$(call write_key,$(CTS_INPUTS),,Design Corners Placement Clock)

$(STAMPS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call write_key,$(GRT_INPUTS),,Design Corners Placement Clock Routing)

$(STAMPS)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	$(call write_key,$(ROUTE_INPUTS),,Design Corners Placement Routing)

$(STAMPS)/trunk.key: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call write_key,$(TRUNK_INPUTS),,Design Corners Routing Repair)

$(STAMPS)/repair.key: $(RESULTS)/5_4_route_trunk.sums FORCE
	$(call write_key,$(REPAIR_INPUTS),,Design Corners Routing Repair)

$(STAMPS)/mend.key: $(RESULTS)/5_5_route_pads.sums FORCE
	$(call write_key,$(MEND_INPUTS),,Design Corners Routing Repair)

$(STAMPS)/finish.key: $(RESULTS)/5_route.odb FORCE
	$(call write_key,$(FINISH_INPUTS),,Design Corners Routing)

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

sram-views: $(VIEWS)/$(SRAM).lef
$(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM).lib &: $(FLOW_DIR)/stamps/views.key
	tclsh flow/setup.tcl $(VIEWS)

synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.key
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(TIMED) $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(call LOG_TIME,synth)
	tclsh flow/cell_count.tcl $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

# Synthesis reads no constraint but the delay target, so the SDC enters here.
# Up to placement the flow repairs the functional mode, with test_mode and
# scan_en held at 0. Shift-mode hold is repaired after the clock tree.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key
	rm -f $(RESULTS)/2_*
	echo "source $(CURDIR)/constraints/rcb_func.sdc" > $(RESULTS)/1_synth.sdc
	$(TIMED) $(ORFS) do-floorplan
	@$(call LOG_TIME,floorplan)

global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.key
	rm -f $(RESULTS)/3_1_* $(RESULTS)/3_2_* $(RESULTS)/3_3_*
	$(TIMED) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(call LOG_TIME,global_place)

# Repair, detailed placement, then the slow-corner report and the DEF
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.key
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(TIMED) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$(call LOG_TIME,place)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	grep -q '^report_place: done' $(LOGS)/3_report_place.log

# The tree, then functional repair in its hook, then shift-mode hold repair
# in a session of its own. The report reads the result and changes nothing.
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key
	rm -f $(RESULTS)/4_*
	$(TIMED) $(ORFS) do-4_1_cts
	@$(call LOG_TIME,cts)
	$(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	@$(call LOG_TIME,cts_shift)
	grep -q '^cts_shift: done' $(LOGS)/4_2_cts_shift.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_report.tcl RUN_LOG_NAME_STEM=4_report_cts
	grep -q '^cts_report: done' $(LOGS)/4_report_cts.log

# Global route with the flow's repair on its parasitics, then antenna repair
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.key
	rm -f $(RESULTS)/5_1_*
	$(TIMED) $(ORFS) do-5_1_grt
	@$(call LOG_TIME,grt)
	grep -A 12 'Final congestion report' $(LOGS)/5_1_grt.log | tee $(REPORTS)/5_1_grt_congestion.txt

# Detailed route with the flow's antenna rounds, then fill cells
route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.key
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(TIMED) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	@$(call LOG_TIME,route)

# The trunk routed again on its own layers, its extraction, a twin for each
# tree buffer whose long wire made its branch late, and the extraction again
# after the split. The stage ends with the checksums of what it wrote, which
# key the repair stage, so that a change to the repair stage alone starts
# there.
trunk: $(RESULTS)/5_4_route_trunk.sums
$(RESULTS)/5_4_route_trunk.sums: $(STAMPS)/trunk.key
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_4_* $(RESULTS)/5_5_* $(RESULTS)/5_route_slow.spef $(RESULTS)/5_route_fast.spef \
	  $(RESULTS)/5_route_shift_hold.txt $(RESULTS)/5_route_shift_launch.txt
	$(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_trunk.tcl RUN_LOG_NAME_STEM=5_4_route_trunk
	@$(call LOG_TIME,route_trunk)
	grep -q '^route_trunk: done' $(LOGS)/5_4_route_trunk.log
	$(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract
	@$(call LOG_TIME,route_extract)
	grep -q '^route_extract: done' $(LOGS)/5_4_route_extract.log
	$(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_split.tcl RUN_LOG_NAME_STEM=5_4_route_split
	@$(call LOG_TIME,route_split)
	grep -q '^route_split: done' $(LOGS)/5_4_route_split.log
	if test -f $(RESULTS)/5_4_route_split.odb; then \
	  $(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract_split; \
	  $(call LOG_TIME,route_extract_split); \
	  grep -q '^route_extract: done' $(LOGS)/5_4_route_extract_split.log; \
	fi
	cd $(RESULTS) && sha256sum 5_4_route_trunk.odb 5_4_route_trunk.nets 5_4_route_trunk.antennas \
	  $$(ls 5_4_route_split.odb 5_4_route_split.nets 2>/dev/null) 5_route_slow.spef 5_route_fast.spef \
	  5_route_shift_hold.txt 5_route_shift_launch.txt > 5_4_route_trunk.sums.new
	mv $(RESULTS)/5_4_route_trunk.sums.new $@

# Design repair on the extracted routes, for the loads that the detailed
# router's antenna diodes add after the last repair, faster tree pads where
# routing made their leaves late, and clock pads on the leaves that routing
# made early, with only the changed nets routed again. The stage keeps a
# copy of its database, net list and router report, whose checksums key the
# checks, so that a change to the checks or mends alone starts there.
repair: $(RESULTS)/5_5_route_pads.sums
$(RESULTS)/5_5_route_pads.sums: $(STAMPS)/repair.key
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_5_*
	$(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_route_repair
	@$(call LOG_TIME,route_repair)
	grep -q '^route_repair: done' $(LOGS)/5_5_route_repair.log
	cd $(RESULTS) && for suffix in odb nets antennas; do cp 5_5_route_repair.$$suffix 5_5_route_pads.$$suffix; done
	cp $(REPORTS)/5_route_repair_drc.rpt $(RESULTS)/5_5_route_pads_drc.rpt
	cd $(RESULTS) && sha256sum 5_5_route_pads.odb 5_5_route_pads.nets 5_5_route_pads.antennas 5_5_route_pads_drc.rpt \
	  > 5_5_route_pads.sums.new
	mv $(RESULTS)/5_5_route_pads.sums.new $@

# The repair stage's routing checked in a session of its own, and routed
# again where the check finds errors, in up to ten rounds, from the repair
# stage's copy.
mend: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/mend.key
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_7_route_mend_seen.txt $(LOGS)/5_6_* $(LOGS)/5_7_*
	cd $(RESULTS) && for suffix in odb nets antennas; do cp 5_5_route_pads.$$suffix 5_5_route_repair.$$suffix; done
	cp $(RESULTS)/5_5_route_pads_drc.rpt $(REPORTS)/5_route_repair_drc.rpt
	for round in 1 2 3 4 5 6 7 8 9 10; do \
	  $(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=5_6_route_check_$$round; \
	  $(call LOG_TIME,route_check_$$round); \
	  grep -q '^route_check: clean' $(LOGS)/5_6_route_check_$$round.log && break; \
	  grep -q '^route_check: done' $(LOGS)/5_6_route_check_$$round.log || exit 1; \
	  test $$round = 10 && break; \
	  MEND_PART=other $(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_mend.tcl RUN_LOG_NAME_STEM=5_7_route_mend_$$round; \
	  $(call LOG_TIME,route_mend_$$round); \
	  grep -q '^route_mend: done' $(LOGS)/5_7_route_mend_$$round.log || exit 1; \
	  MEND_PART=trunk $(TIMED) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_mend.tcl RUN_LOG_NAME_STEM=5_7_route_mend_trunk_$$round; \
	  $(call LOG_TIME,route_mend_trunk_$$round); \
	  grep -q '^route_mend: done' $(LOGS)/5_7_route_mend_trunk_$$round.log || exit 1; \
	done
	grep -q '^route_check: clean' $(LOGS)/5_6_route_check_*.log
	cp $(RESULTS)/5_5_route_repair.odb $@

# Metal fill, the final database, netlist and DEF, then the merged GDS. The
# stock final report is skipped, since sign-off extracts and times afresh.
finish: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/finish.key
	rm -f $(RESULTS)/6_*
	$(TIMED) $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_final
	grep -q '^final: done' $(LOGS)/6_final.log
	$(ORFS) do-gds
	@$(call LOG_TIME,finish)

# The pictures and reports below read a stage's result and never build it:
# run through a revision's wrapper, the stages take the default sources,
# and during run C0-R6 such a call rebuilt C0's stages from A0's sources in
# the build folder that sign-off was reading.
need_result = @test -f $(1) || { echo "$@: no $(1); build it first"; exit 1; }

# Picture of the placed design for the documents
picture:
	$(call need_result,$(RESULTS)/3_place.def)
	klayout -zz -r flow/picture.py -rd def=$(CURDIR)/$(RESULTS)/3_place.def \
	  -rd lefs="$(KIT_LEFS) $(CURDIR)/$(VIEWS)/$(SRAM).lef" -rd png=doc/rcb_placed.png -rd width=1600

# Picture of the routed design, metal layers only, for the variant's own
# file (ROUTE_PICTURE)
ROUTE_PICTURE ?= doc/rcb_routed.png
route-picture:
	$(call need_result,$(RESULTS)/6_final.gds)
	klayout -zz -r flow/route_picture.py -rd gds=$(CURDIR)/$(RESULTS)/6_final.gds -rd png=$(ROUTE_PICTURE) -rd width=2400

# Trial global route of the placed design, for its overflow and where it lies
congestion:
	$(call need_result,$(RESULTS)/3_place.odb)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion
	grep -q '^congestion: done' $(LOGS)/3_congestion.log
	grep -A 10 'Final congestion report' $(LOGS)/3_congestion.log

# Worst setup slack by unit on the tree database, at ss with placement
# parasitics
unit-slack:
	$(call need_result,$(RESULTS)/4_cts.odb)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/unit_slack.tcl RUN_LOG_NAME_STEM=4_unit_slack
	grep '^unit_slack: ' $(LOGS)/4_unit_slack.log
	grep -q '^unit_slack: done' $(LOGS)/4_unit_slack.log

# ------------------------------------------------------------------------------
# Project checks on the layout
# ------------------------------------------------------------------------------

# Clock skew, port registers and capture registers, and spare reach, on the
# routed result unless CHECK_DB, CHECK_SDC or CHECK_SPEF name other inputs
.PHONY: check-clocks check-spares check-pins scan-sim eco-lists capture-sta lockup-paths signoff
check-clocks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=6_check_clocks
	grep -q '^check_clocks: PASS' $(LOGS)/6_check_clocks.log

check-spares:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=6_check_spares
	grep -q '^check_spares: PASS' $(LOGS)/6_check_spares.log

# Pins, their order and the outline against the pin plan of A0, and against
# A0's database when CHECK_PINS_A0 names it
check-pins:
	mkdir -p $(LOGS)
	CHECK_PINS_DB=$(abspath $(RESULTS))/6_final.odb $(if $(CHECK_PINS_A0),CHECK_PINS_A0=$(CHECK_PINS_A0)) \
	  openroad -no_init -no_splash -exit scripts/check_pins.tcl 2>&1 | tee $(LOGS)/6_check_pins.log
	grep -q '^check_pins: PASS' $(LOGS)/6_check_pins.log

scan-sim:
	scripts/scan_sim.sh $(RESULTS)/6_final.odb

eco-lists:
	scripts/eco_gate_lists.sh $(RESULTS)/6_final.odb

# Scan capture with one clock pulsed, on CAPTURE_SPEF's corner=file pairs or
# placement estimates
capture-sta:
	scripts/capture_sta.sh $(RESULTS)/6_final.odb $(CAPTURE_SPEF)

# Shift hold into and out of the lockup latch at the fast corner
lockup-paths:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/lockup_paths.tcl RUN_LOG_NAME_STEM=6_lockup_paths
	grep -q '^lockup_paths: PASS' $(LOGS)/6_lockup_paths.log

# Everything from the sources to GDS, the sign-off command, then the project's
# own checks, which read sign-off's extracted parasitics. Each step runs even
# if an earlier one failed, and the summary lists every outcome. A sign-off
# step passes only on the verdict PASS. SIGNOFF_ARGS passes options such as
# --record to the command at every level.
SIGNOFF_OUT    = build/signoff/rcb
SIGNOFF_LOG    = build/signoff/make_signoff.txt
SIGNOFF_A1_LOG = build/signoff/make_signoff_a1.txt
SIGNOFF_B0_LOG = build/signoff/make_signoff_b0.txt
SIGNOFF_SPEF   = $(CURDIR)/$(SIGNOFF_OUT)/parasitics

.PHONY: signoff-a0
signoff-a0:
	$(MAKE) --no-print-directory finish
	scripts/run_steps.sh $(SIGNOFF_LOG) \
	  "signoff run signoff/rcb.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); scripts/signoff_verdict.py $(SIGNOFF_OUT)" \
	  "$(MAKE) --no-print-directory check-clocks CHECK_SPEF='slow=$(SIGNOFF_SPEF)/ss_100C_1v60.spef fast=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef'" \
	  "$(MAKE) --no-print-directory check-spares" \
	  "$(MAKE) --no-print-directory scan-sim" \
	  "$(MAKE) --no-print-directory eco-lists" \
	  "$(MAKE) --no-print-directory capture-sta CAPTURE_SPEF='slow=$(SIGNOFF_SPEF)/ss_100C_1v60.spef fast=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef'" \
	  "$(MAKE) --no-print-directory lockup-paths LOCKUP_SPEF=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef" \
	  "scripts/reset_sim.sh netlist $(RESULTS)/6_final.v"

# One release a run, chosen by RELEASE, since the four levels together do not
# fit a working day of this machine: 1.0 is A0 and then its metal change A1,
# 1.1 is B0 and 1.4 is C0 with its repairs. Releases 1.2 and 1.3, C0 before
# the repairs and before the last completer repair, are rebuilt at their own
# commits. Each level runs at the thread count its release
# was built with, so that a rebuild repeats the released layout. C0 runs
# alone on the machine's 15 cores. The SRAM
# views are made first. The summary names the release and its levels, and
# the target fails unless every line of it reads PASS.
RELEASE         ?= 1.4
B0_THREADS      ?= 7
C0_THREADS      ?= 14
SIGNOFF_C0_LOG   = build/signoff/make_signoff_c0.txt
SIGNOFF_SUMMARY  = build/signoff/make_signoff_release.txt

RELEASE_LEVELS_1.0 = rcb rcb_a1
RELEASE_LEVELS_1.1 = rcb_b0
RELEASE_LEVELS_1.4 = rcb_c0
RELEASE_LOGS_1.0   = $(SIGNOFF_LOG) $(SIGNOFF_A1_LOG)
RELEASE_LOGS_1.1   = $(SIGNOFF_B0_LOG)
RELEASE_LOGS_1.4   = $(SIGNOFF_C0_LOG)

.PHONY: signoff-release-1.0 signoff-release-1.1 signoff-release-1.4
signoff-release-1.0:
	$(MAKE) --no-print-directory signoff-a0 > build/signoff/stream_a0_a1.log 2>&1 || true
	$(MAKE) --no-print-directory -f flow/a1.mk signoff-a1 >> build/signoff/stream_a0_a1.log 2>&1 || true

signoff-release-1.1:
	$(MAKE) --no-print-directory -f flow/b0.mk signoff-b0 THREADS=$(B0_THREADS) > build/signoff/stream_b0.log 2>&1 || true

signoff-release-1.4:
	$(MAKE) --no-print-directory -f flow/c0.mk signoff-c0 THREADS=$(C0_THREADS) > build/signoff/stream_c0.log 2>&1 || true

signoff:
	@test -n "$(RELEASE_LEVELS_$(RELEASE))" || { echo "signoff: RELEASE is 1.0, 1.1 or 1.4, not '$(RELEASE)'"; exit 2; }
	mkdir -p build/signoff
	rm -f $(RELEASE_LOGS_$(RELEASE)) $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory sram-views
	$(MAKE) --no-print-directory signoff-release-$(RELEASE)
	{ echo "release $(RELEASE): levels $(RELEASE_LEVELS_$(RELEASE)), commit $$(git describe --always --dirty)"; \
	  for summary in $(RELEASE_LOGS_$(RELEASE)); do \
	    echo "== $$summary"; cat $$summary 2>/dev/null || echo "FAIL  no summary, see build/signoff/stream_*.log"; \
	  done; } | tee $(SIGNOFF_SUMMARY)
	test -z "$$(grep -v '^release \|^== ' $(SIGNOFF_SUMMARY) | grep -v '^PASS' || true)"
	test "$$(grep -c '^PASS' $(SIGNOFF_SUMMARY))" -gt 0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views of one revision's final layout, each read back once. Another
# revision passes its HANDOFF_VARIANT, its HANDOFF_RESULTS where they lie
# elsewhere, and always its HANDOFF_SIGNOFF, since the default is this one's.
HANDOFF_VARIANT ?= $(VARIANT)
HANDOFF_RESULTS ?= $(FLOW_DIR)/results/sky130hd/rcb/$(HANDOFF_VARIANT)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_DIR     ?= build/handoff/$(HANDOFF_VARIANT)
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# One session of flow/views.tcl, logged to its file. The console gets the
# closing lines, or the tail of the log on a failure.
views_step = VIEWS_DB=$(abspath $(HANDOFF_RESULTS))/6_final.odb VIEWS_DIR=$(abspath $(HANDOFF_DIR)) \
  VIEWS_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) VIEWS_SRAM_LIB=$(CURDIR)/$(VIEWS)/$(SRAM).lib FLOW_HOME=$(FLOW_HOME) \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(CURDIR)/flow/views.tcl > $(1) 2>&1 \
  || { tail -n 20 $(1); exit 1; }; grep '^views: ' $(1)

.PHONY: views handoff
views: handoff
handoff:
	@for file in 6_final.odb 6_final.gds; do \
	  test -f $(HANDOFF_RESULTS)/$$file || { echo "handoff: no $(HANDOFF_RESULTS)/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	VIEWS_STEP=spef $(call views_step,$(HANDOFF_DIR)/logs/spef.log)
	for mode in func shift; do \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode $(call views_step,$(HANDOFF_DIR)/logs/sdc_$$mode.log); \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  VIEWS_STEP=model VIEWS_CORNER=$$corner $(call views_step,$(HANDOFF_DIR)/logs/model_$$corner.log); \
	done
	VIEWS_STEP=physical $(call views_step,$(HANDOFF_DIR)/logs/physical.log)
	READ_VIEWS_THREADS=$(HANDOFF_THREADS) scripts/read_views.sh $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# Synthesis through global placement, then the flow's own checks. The flow's
# run target hides the tool's exit code behind a pipe, so each check passes
# only on its own closing line.
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks
	grep -q '^checks: PASS' $(LOGS)/3_checks.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan
	grep -q '^check_floorplan: \(PASS\|OPEN\)' $(LOGS)/3_check_floorplan.log

clean:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects \
	  $(FLOW_DIR)/stamps $(VIEWS) $(FLOW_DIR)/stage_times.txt $(FLOW_DIR)/.elapsed.*

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

PYTHON      ?= /usr/bin/python3
SIGNOFF_JOBS ?= 6

.PHONY: test ci model-test cases-check bench bench-b0 bench-c0 reset-sim apb-skew early

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# The committed cases must be what the generator writes, for the released
# set at the package's 48 gates and for revision C0's set at 64
cases-check:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --gates 64 --out tests/cases_c0
	git diff --exit-code --stat -- tests/cases tests/cases_c0
	test -z "$$(git status --porcelain -- tests/cases tests/cases_c0)"

# Lock, design.json, every bench run on the RTL, coverage and the mutants
bench:
	signoff run signoff/rcb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

# The same for revision B0, on a copy of its sources of its own, since the
# flow of flow/b0.mk reads build/b0
bench-b0:
	b0/apply.sh build/b0_bench
	signoff run b0/rcb_b0_bench.toml --only lock,design,bench,coverage,mutants -D b0=build/b0_bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_bench_b0

# The same for revision C0, at 64 gates with its own case set
bench-c0:
	c0/apply.sh build/c0_bench
	signoff run c0/rcb_c0_bench.toml --only lock,design,bench,coverage,mutants -D c0=build/c0_bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_bench_c0

reset-sim:
	scripts/reset_sim.sh rtl

# The completer against a core reset that reaches its registers at different
# times. A0's completer, which B0 shares, carries the fault that C0 repairs,
# so its run must end in the bench's failure verdict (status 1), never in an
# error of the bench itself (status 2).
apb-skew:
	c0/apply.sh build/apb_skew/c0
	status=0; tests/apb_skew/run.sh rtl || status=$$?; \
	  test $$status -eq 1 || { echo "apb-skew: A0's completer gave status $$status, not the failure it carries"; exit 1; }
	tests/apb_skew/run.sh build/apb_skew/c0/rtl

# One after the other: the case check rewrites the files that the bench reads
test:
	$(MAKE) --no-print-directory -j 1 model-test
	$(MAKE) --no-print-directory -j 1 cases-check
	$(MAKE) --no-print-directory -j 1 bench
	$(MAKE) --no-print-directory -j 1 bench-b0
	$(MAKE) --no-print-directory -j 1 bench-c0
	$(MAKE) --no-print-directory -j 1 reset-sim
	$(MAKE) --no-print-directory -j 1 apb-skew

# Constraints and taps on the database of the global placement
early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/rcb.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early

# The same two for revisions B0 and C0, whose floorplan misses are read from
# signoff/pending under their own levels
.PHONY: ci-flow-b0 early-b0 ci-flow-c0 early-c0
ci-flow-b0:
	$(MAKE) --no-print-directory -f flow/b0.mk b0-ci-flow THREADS=$(REV_CI_THREADS)

early-b0:
	$(MAKE) --no-print-directory -f flow/b0.mk b0-early THREADS=$(REV_CI_THREADS)

ci-flow-c0:
	$(MAKE) --no-print-directory -f flow/c0.mk c0-ci-flow THREADS=$(REV_CI_THREADS)

early-c0:
	$(MAKE) --no-print-directory -f flow/c0.mk c0-early THREADS=$(REV_CI_THREADS)

# The tests and the flows run side by side, and the three benches beside
# each other once the case check has rewritten the files that they read.
# Each step writes its outcome, and the summary counts those lines, so a
# step that never ran fails the count.
CI_SUMMARY = build/ci_summary.txt
CI_STEPS   = model-test cases-check bench bench-b0 bench-c0 reset-sim apb-skew ci-flow early ci-flow-b0 early-b0 \
  ci-flow-c0 early-c0
CI_THREADS     ?= 4
REV_CI_THREADS ?= 3
CI_JOBS        ?= 2
ci_step    = if $(MAKE) --no-print-directory $(1); then echo "PASS  $(1)" >> $(CI_SUMMARY); \
  else echo "FAIL  $(1)" >> $(CI_SUMMARY); fi
ci:
	mkdir -p build
	: > $(CI_SUMMARY)
	( $(call ci_step,model-test); $(call ci_step,cases-check); \
	  ( $(call ci_step,bench SIGNOFF_JOBS=$(CI_JOBS)) ) & ( $(call ci_step,bench-b0 SIGNOFF_JOBS=$(CI_JOBS)) ) & \
	  ( $(call ci_step,bench-c0 SIGNOFF_JOBS=$(CI_JOBS)) ) & wait; \
	  $(call ci_step,reset-sim) ) & \
	( $(call ci_step,apb-skew) ) & \
	( $(call ci_step,ci-flow THREADS=$(CI_THREADS)); $(call ci_step,early THREADS=$(CI_THREADS)) ) & \
	( $(call ci_step,ci-flow-b0); $(call ci_step,early-b0) ) & \
	( $(call ci_step,ci-flow-c0); $(call ci_step,early-c0) ) & \
	wait
	cat $(CI_SUMMARY)
	@echo "ci: $$(grep -c '^PASS' $(CI_SUMMARY)) passed, $$(grep -c '^FAIL' $(CI_SUMMARY)) failed of $(words $(CI_STEPS)) steps"
	! grep -q '^FAIL' $(CI_SUMMARY)
	test "$$(grep -c '^PASS' $(CI_SUMMARY))" -eq $(words $(CI_STEPS))
