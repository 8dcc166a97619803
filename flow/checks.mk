# ============================================================================
# checks.mk : routed layer check and IR-drop feed points
# ============================================================================

ROUTED_ODB   ?= $(FLOW_RESULTS)/6_final.odb
UNROUTED_ODB ?= $(FLOW_RESULTS)/4_cts.odb
SOURCES_ODB  ?= $(FLOW_RESULTS)/2_floorplan.odb
SOURCES_FILE  = signoff/alytus_pic.sources.toml
ROUTED_BAD    = $(FLOW_WORK)/check_routed_bad
ROUTED_CASES  = $(CURDIR)/tests/cases/check_routed

.PHONY: check-routed check-routed-bad check-routed-bad-chip-layer check-routed-bad-grid \
        check-routed-bad-unrouted power-sources compare-floorplans compare-floorplans-bad

# ============================================================================
# Routed layers
# ============================================================================

check-routed: final
	ROUTED_ODB=$(ROUTED_ODB) $(OPENROAD) scripts/check_routed.tcl

# The bad databases are edits of the routed one.
$(ROUTED_BAD)/%.odb: $(ROUTED_CASES)/%.tcl $(ROUTED_ODB)
	mkdir -p $(ROUTED_BAD)
	CASE_INPUT=$(ROUTED_ODB) CASE_OUTPUT=$@ $(OPENROAD) $<

# Each bad case passes only when the check fails, and fails on its item.
# $(call routed_failure,case,database,pattern)
define routed_failure
	@mkdir -p $(ROUTED_BAD)
	@if ROUTED_ODB=$(2) $(OPENROAD) scripts/check_routed.tcl > $(ROUTED_BAD)/$(1).log 2>&1; then \
	  echo "check_routed passed the bad case $(1)"; exit 1; \
	fi
	@grep -E "$(strip $(3))" $(ROUTED_BAD)/$(1).log || { echo "check_routed did not fail on $(1)"; exit 1; }
endef

check-routed-bad: check-routed-bad-chip-layer check-routed-bad-grid check-routed-bad-unrouted

check-routed-bad-chip-layer: final $(ROUTED_BAD)/topmetal2_wire.odb
	$(call routed_failure,chip_layer,$(ROUTED_BAD)/topmetal2_wire.odb,^FAIL +chip layer +1 on TopMetal2 wire of )
	@grep -E "^FAIL +signal layers +1 above Metal5 .* on TopMetal2" $(ROUTED_BAD)/chip_layer.log

check-routed-bad-grid: final $(ROUTED_BAD)/grid_open.odb
	$(call routed_failure,grid,$(ROUTED_BAD)/grid_open.odb,^FAIL +grid layers .*VDD wire on Metal3)
	@grep -E "^FAIL +signal routing .* 1 unrouted" $(ROUTED_BAD)/grid.log

# The database before routing has no signal wire at all.
check-routed-bad-unrouted: cts
	$(call routed_failure,unrouted,$(UNROUTED_ODB),^FAIL +signal routing +0 nets routed)

# ============================================================================
# IR-drop feed points
# ============================================================================

# Run by hand after a change to the grid or the chip straps; the sources file
# is committed.
power-sources:
	SOURCES_ODB=$(SOURCES_ODB) SOURCES_FILE=$(SOURCES_FILE) $(OPENROAD) scripts/power_sources.tcl

# ============================================================================
# Floorplan of the final revision against the base
# ============================================================================

# Both revisions must hold the same SRAM placement and the same supply
# shapes on Metal5 and TopMetal1, compared on their placed databases.
BASE_PLACED_ODB  ?= $(CURDIR)/build/flow/base/results/ihp-sg13g2/alytus_pic/base/3_place.odb
FINAL_PLACED_ODB ?= $(CURDIR)/build/flow/final/results/ihp-sg13g2/alytus_pic/base/3_place.odb
COMPARE_BAD       = $(CURDIR)/build/compare_floorplans_bad

compare-floorplans:
	BASE_ODB=$(BASE_PLACED_ODB) OTHER_ODB=$(FINAL_PLACED_ODB) $(OPENROAD) scripts/compare_floorplans.tcl

# The comparison must fail on a copy of the base with rs3 moved by one site.
compare-floorplans-bad:
	mkdir -p $(COMPARE_BAD)
	CASE_INPUT=$(BASE_PLACED_ODB) CASE_OUTPUT=$(COMPARE_BAD)/macro_moved.odb \
	  $(OPENROAD) tests/cases/floorplan_compare/macro_moved.tcl
	@if BASE_ODB=$(BASE_PLACED_ODB) OTHER_ODB=$(COMPARE_BAD)/macro_moved.odb $(OPENROAD) scripts/compare_floorplans.tcl \
	      > $(COMPARE_BAD)/compare.log 2>&1; then \
	  echo "compare_floorplans passed a moved SRAM"; exit 1; \
	fi
	grep -E "^FAIL +SRAM +u_datapath/u_rs3/u_macro .*origin \(1959.360, 826.870\), not \(1958.880, 826.870\)" $(COMPARE_BAD)/compare.log
