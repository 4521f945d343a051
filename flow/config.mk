# ==============================================================================
# config.mk                 Flow settings of the correlator bank
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR   := $(PROJECT_DIR)/build/flow/views
SRAM        := sky130_sram_1kbyte_1rw1r_32x256_8
KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = rcb
export DESIGN_NICKNAME = rcb
export PLATFORM        = sky130hd

export VERILOG_FILES   = $(foreach file,$(RTL_FILES),$(abspath $(PROJECT_DIR)/$(file)))
export SDC_FILE        = $(PROJECT_DIR)/constraints/rcb.sdc
export FLOW_SDC_FILE   = $(PROJECT_DIR)/constraints/rcb_func.sdc

export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM).lib

# The stock metric reports take minutes at each stage on 120,000 instances.
# report_place.tcl gives the placement figures instead.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/$(SRAM).lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_DIR)/$(SRAM).lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# ABC maps against the typical library. The slow corner is about 1.95 times
# slower, so the 12.1 ns cycle less uncertainty and margins leaves about 5 ns
# at typical for the delay target (the stock value from the SDC would be
# read as picoseconds).
export ABC_CLOCK_PERIOD_IN_PS = 5000

# The area script maps for delay against that target. Without ABC in the
# generic pass the adders keep their parallel prefix structure.
export ABC_AREA    ?= 1
export SYNTH_ARGS  ?= -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export TAPCELL_TCL          = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL         = $(PROJECT_DIR)/flow/supply_pins.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Timing repair before placement only sizes gates against wire load models,
# and the reset and enable trees wait for buffering after placement anyway.
# Synthesis buffers are removed instead.
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only once
# the tree is built. The stock repair after the tree is skipped, and the hook
# reads the functional SDC again before it repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl

# Routing took about 0.03 ns of the 0.05 ns hold margin on the last run, so
# the flow repairs to 0.1 ns to keep at least 0.05 ns at sign-off
export HOLD_SLACK_MARGIN      = 0.1

# Shift-mode hold is repaired in a session of its own, since the reference
# pins of the port delays can't be replaced in one
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/rcb_shift.sdc

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Design repair keeps headroom under the Liberty limits for the diodes that
# antenna repair adds later, up to a quarter of a driver's limit on the
# worst net of the last run
export CAP_MARGIN  = 30
export SLEW_MARGIN = 30

# Port buffers match the neighbours' drivers, where the stock choice is a
# delay cell
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4

# Timing-driven global placement spent over 20 minutes in its first repair
# pass at 114,000 instances without finishing, so placement is driven by
# wirelength and repair follows it.
#
# The cells fill about a quarter of the free core. At a fixed density of 0.5
# they gathered over the middle four SRAMs and left the end slices' SRAM
# pairs bare, so the target is set a little above the uniform density.
export PLACE_DENSITY_LB_ADDON = 0.15
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/global_place.tcl
export POST_RESIZE_TCL        = $(PROJECT_DIR)/flow/resize.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/detail_place.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export ADDITIONAL_GDS        = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antennas.tcl
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/detail_place.tcl

# The stock antenna repair after global routing has no margin, so the hook
# repairs in its place with one
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Clock pads after routing bring every early leaf within this spread (ns) of
# the latest clk pin at ss, on the extracted routes
export CLOCK_PAD_GOAL = 0.66
