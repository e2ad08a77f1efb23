# ============================================================================
# config.mk
# Flow settings of lens_warper on ASAP7
# ============================================================================

# Flow settings for lens_warper on ASAP7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(FLOW_DIR)..)
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME     = lens_warper
export DESIGN_NICKNAME = lens_warper
export PLATFORM        = asap7

# LVT first, SLVT as the fast twin. The threshold swap's variant adds RVT, which shares
# footprint and pins with both, so that only that stage and those after it can use it.
ifeq ($(FLOW_VARIANT),vt)
export ASAP7_USE_VT = LVT SLVT RVT
else
export ASAP7_USE_VT = LVT SLVT
endif
export CORNER       = WC

export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)

# The SRAMs have a typical view only, so both corners read the same one.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform assigns this list after the design's settings, so it is overridden here.
# Flops with a Q output have no scan twin, and scan flops come only from the swap.
# The weak xp cells are barred family by family, so that hold repair may use the kit's
# delay cells HB1xp67 to HB4xp67.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
                                 O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# Netlist from synthesis, taken in as 1_2_yosys.v, and its synchronizer instances
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/lens_warper.v
export SYNCHRONIZER_LIST   = $(SYNTH_DIR)/synchronizers.txt
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# Floorplan
# Outline fixed at RTL freeze from 54% starting utilization in a 4:1 strip. Each cache bank is two
# 256x128 macros, and each half of a bank faces the same half of its partner bank in the other
# set across a cache channel (plan section 16.3).
export CORE_WIDTH         = 502.416
export CORE_HEIGHT        = 125.280
export CORE_MARGIN        = 2.16
export COORD_CHANNEL      = 12
export CACHE_CHANNEL      = 8
export BACK_GAP           = 0.1
export EAST_END           = 4
export MACRO_HALO         = 2
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# Placement guide of the Newton step over the west logic, through global placement only
# (flow/newton_region.tcl); 0 leaves the placer free (plan section 15.6)
export NEWTON_REGION     ?= 0

export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# Spare cell groups after global placement, one for every SPARE_SHARE placed cells, and more
# until every placed cell lies within SPARE_PITCH um of one, 10 um under the reach that make
# spare-grid holds, for the legalization of the groups and the repair buffers (plan section 15.6)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_finish.tcl
export SPARE_SHARE           = 2750
export SPARE_PITCH           = 60

# Density limit of global placement over the south band where the filter rows' sums meet the
# filter column, as x y x y percent in um (flow/global_place_density.tcl, plan section 16.5)
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_density.tcl
export GPL_DENSITY_REGIONS  = 250 2.16 370 23.76 50

# Register copies and scan, after the first global placement
export SCAN_CHAINS   = 20
export CLONE_RADIUS  = 15
export CLONE_FANOUT  = 12
export CLONE_SLACK   = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/global_place_skip_io.tcl

# Pins of release 1.4, placed in the floorplan, and routing layers
export FOOTPRINT_TCL        = $(PROJECT_ROOT)/flow/pins.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement repairs on virtual copies alone. Kept, its buffers made up 7,656 of
# release 1.1's 10,606 setup buffers, bought against a placement without a clock tree.
export GPL_KEEP_OVERFLOW      = 0
export PLACE_DENSITY          = 0.80
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/report_place.tcl

export SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth
export NUM_CORES ?= 4

include $(FLOW_DIR)backend.mk
