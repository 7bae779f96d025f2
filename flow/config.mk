# Salinas-HJE flow settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = hje_top
export DESIGN_NICKNAME = hje_top
export HJE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HJE_RTL_DIR ?= $(HJE_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(HJE_RTL_DIR)/*.sv))
export SDC_FILE = $(HJE_ROOT)/constraints/func.sdc
export HJE_SDC_FUNC = $(HJE_ROOT)/constraints/func.sdc
export HJE_SDC_SHIFT = $(HJE_ROOT)/constraints/shift.sdc

# Macros, read in place from the platform
export HJE_MACROS = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(HJE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(HJE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Threads and seed
export NUM_CORES ?= 8
export OR_SEED = 17

# Synthesis at the slow corner
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Threshold voltages: LVT first (flops, clock buffers, taps), SLVT last so that the mapper and the
# repair only reach for it on critical paths; the share is held to 32% by scripts/check_floorplan.py
export ASAP7_USE_VT = LVT RVT SLVT

# Corners for analysis and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 0.02

# Floorplan: flow/floorplan.tcl replaces this first outline by the exact 1.6:1 one
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16
export HJE_UTILIZATION = 45
export HJE_ASPECT = 1.6
export HJE_OUTLINE ?=
export FOOTPRINT_TCL = $(HJE_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HJE_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(HJE_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(HJE_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HJE_ROOT)/flow/pdn.tcl

# Signals on M1 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HJE_ROOT)/flow/scan_stitch.tcl
export HJE_CHECK_PLACED = $(HJE_ROOT)/scripts/check_placed.tcl
export HJE_CLOCK_CHAINS = 49
export HJE_CHAIN_LIMIT = 500
export HJE_CHAIN_BRANCH_UM = 15
export LAYER_PARASITICS_FILE = $(HJE_ROOT)/flow/layer_rc.tcl
