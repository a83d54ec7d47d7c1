# Gokyo-CLIC flow settings

export DESIGN_NAME = gokyo_clic
export DESIGN_NICKNAME = gokyo_clic
export PLATFORM = asap7

GOKYO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(GOKYO_ROOT)/flow/tech/generated/setup.mk

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(GOKYO_ROOT)/rtl/*.sv))
export SDC_FILE = $(GOKYO_ROOT)/flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Memories
SRAM_NAME = fakeram_256x64
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib

# Corners: synthesis at the slow one, repair at both, the SRAM's typical view in each
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(GOKYO_ROOT)/flow/tech/generated/layer_rc.tcl

# Synthesis
export SYNTH_SCRIPT = $(GOKYO_ROOT)/flow/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_HIER_SEPARATOR = /
# Leave adders to ABC rather than the stock full-adder cells, which are slow at this size, and skip
# the generic ABC pass ahead of mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(GOKYO_ROOT)/flow/floorplan.tcl
export START_UTILIZATION = 52
export OUTLINE_ASPECT = 5
export CORE_SPACE = 2.16
# The die measured at RTL freeze (commit 72292f4), width and height in um
export FROZEN_DIE = 491.616 98.280

# Macros
# A row along the south core edge, pins facing west, slice 0 westmost
export MACRO_PLACEMENT_TCL = $(GOKYO_ROOT)/flow/macro_place.tcl
# Slice 0's SRAM starts 30 um in, behind the uplink FIFO and issue unit; the row then spreads
# evenly so that the last SRAM ends 40 um from the east core edge, room for the cleaned FIFO.
export MACRO_ROW_START = 30
export MACRO_ROW_EAST = 40
# Rows stop 2.16 um short of each side, which keeps cells off the pin edge and leaves the router room
# to reach all 139 pins, and 1.08 um above the top.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(GOKYO_ROOT)/flow/pdn.tcl

# Pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(GOKYO_ROOT)/flow/pins.tcl
export PLACE_PINS_ARGS = -exclude bottom:*
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TOP_SUPPLY_LAYER = M9

# Placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(GOKYO_ROOT)/flow/place_done.tcl

# Scan, clock tree, routing and finishing: kept apart so that their changes leave the stages
# up to placement as they are
include $(GOKYO_ROOT)/flow/layout.mk
