# ============================================================================
# config.mk : ORFS design configuration for alytus_pic
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

export DESIGN_NAME     = alytus_pic
export DESIGN_NICKNAME = alytus_pic
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Sources and constraints
# ============================================================================

# The package must come first, so slang sees it before its users.
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/alytus_pkg.sv \
                        $(filter-out %/alytus_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          ?= $(FLOW_DIR)/constraints/func.sdc

# ORFS unsets SDC_FILE after the floorplan; the clock-tree hooks read both
# modes again under these names.
export FLOW_SDC_FILE      = $(SDC_FILE)
export SHIFT_SDC_FILE     = $(FLOW_DIR)/constraints/shift.sdc

# ============================================================================
# SRAM macros
# ============================================================================

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners in every OpenROAD step; synthesis maps against the slow one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

# Lane hierarchy stays, so equal registers of different lanes are not merged.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# The lane count is the RTL's own default; LANES=N on the command line
# overrides it for a trial synthesis.
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# Cells and area by unit, without buffers and ties: make unit-report.

# ============================================================================
# Floorplan
# ============================================================================

# The core is counted in sites (0.48 um) and rows (3.78 um): 5,500 by 464
# gives 2,640.00 x 1,753.92 um. A margin of ten sites and one row around it
# keeps the pins clear of the cells.
export CORE_SITES ?= 5500
export CORE_ROWS  ?= 464
CORE_WIDTH  := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SITES) * 0.48 }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_ROWS) * 3.78 }')
export CORE_AREA := 4.8 3.78 $(shell awk 'BEGIN { printf "%.2f %.2f", 4.8 + $(CORE_WIDTH), 3.78 + $(CORE_HEIGHT) }')
export DIE_AREA  := 0 0 $(shell awk 'BEGIN { printf "%.2f %.2f", 9.6 + $(CORE_WIDTH), 7.56 + $(CORE_HEIGHT) }')

export MAKE_TRACKS       = $(FLOW_DIR)/scripts/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/wire_rc.tcl
export FASTROUTE_TCL     = $(FLOW_DIR)/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan replacement runs before the power grid, where the kit's cells allow it.
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pin_placement.tcl
export PIN_ORDER_FILE     ?= $(FLOW_DIR)/pin_order.txt
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_density.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_wells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supply_connect.tcl

# ============================================================================
# Clock tree and routing
# ============================================================================

# Their settings live in a file of their own, so that a change to them
# clears the stages from the clock tree on and keeps the placement.
include $(FLOW_DIR)/backend.mk
