# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================

VARIANT        ?= base
FLOW_WORK      ?= $(CURDIR)/build/flow/$(VARIANT)
FLOW_CORES     ?= 8
FLOW_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/alytus_pic/base
FLOW_REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/alytus_pic/base
FLOW_LOGS       = $(FLOW_WORK)/logs/ihp-sg13g2/alytus_pic/base
PIN_ORDER_FILE ?= $(CURDIR)/flow/pin_order.txt

# The final revision builds from the patched copy of the RTL (make final-rtl)
# with the base's configuration and scripts unchanged.
FLOW_SOURCES = $(if $(filter final,$(VARIANT)),VERILOG_FILES="$(abspath $(FINAL_FILES))")

# The final revision's placement caps the density of the regions that its
# free placement filled beyond their bounds (flow/scripts/place_density.tcl,
# doc/floorplan.rst section 4). The base's placement has no caps.
PLACE_DENSITY_CAPS = $(if $(filter final,$(VARIANT)),{channel sym1/sym0} 90 {strip rs5/rs1} 92 {strip rs7/rs3} 92 \
                       field 97 {top strip east} 97 {top strip west} 97 {channel smp1/smp0} 96 \
                       {strip rs4/rs0} 97 {strip rs6/rs2} 97)
PLACE_SETTINGS     = $(if $(PLACE_DENSITY_CAPS),PLACE_DENSITY_CAPS='$(PLACE_DENSITY_CAPS)')

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) $(FLOW_SOURCES) $(PLACE_SETTINGS)

OPENROAD = openroad -no_init -exit

# ORFS rebuilds a stage only when its own inputs change, not when a hook
# script does, so a change to the project's floorplan inputs clears the stages
# from the floorplan on.
FLOORPLAN_INPUTS = flow/config.mk flow/pin_order.txt flow/constraints/func.sdc \
                   $(filter-out flow/scripts/cts_% flow/scripts/route_% flow/scripts/eco_%,$(wildcard flow/scripts/*.tcl))

.PHONY: synth floorplan place cts grt route eco final handoff clock-insertion clock-insertion-final clock-insertion-bad unit-report check-floorplan check-floorplan-bad check-floorplan-bad-region flow-clean \
        check-placed check-placed-bad check-placed-bad-unmatched check-placed-bad-input-delay \
        check-placed-bad-stage-log check-placed-bad-macro check-placed-bad-supply

# ============================================================================
# Stages
# ============================================================================

synth:
	$(ORFS) synth

$(FLOW_WORK)/floorplan.inputs: $(FLOORPLAN_INPUTS)
	mkdir -p $(FLOW_WORK)
	$(ORFS) clean_floorplan clean_place
	touch $@

floorplan: synth $(FLOW_WORK)/floorplan.inputs
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

flow-clean:
	rm -rf $(FLOW_WORK)

# ============================================================================
# Clock tree and routing
# ============================================================================

# ORFS rebuilds these stages only when the database before them changes, so a
# change to their settings or hooks clears them.
CTS_INPUTS   = flow/backend.mk flow/constraints/func.sdc $(wildcard flow/scripts/cts_*.tcl)
ROUTE_INPUTS = $(wildcard flow/scripts/route_*.tcl)

$(FLOW_WORK)/cts.inputs: $(CTS_INPUTS)
	mkdir -p $(FLOW_WORK)
	$(ORFS) clean_cts clean_route clean_finish
	touch $@

$(FLOW_WORK)/route.inputs: $(ROUTE_INPUTS)
	mkdir -p $(FLOW_WORK)
	$(ORFS) clean_route clean_finish
	touch $@

cts: place $(FLOW_WORK)/cts.inputs
	$(ORFS) cts

# The final revision's global route ended with one Metal5 gcell of the
# symbol channel over capacity (usage 25 of 24 at x 2,059 um, y 1,267 um,
# GRT-0116), so its flow reserves 0.03 of Metal5 in place of the base's 0.10
# (flow/scripts/route_capacity.tcl). The base's settings are unchanged.
ROUTE_SETTINGS = $(if $(filter final,$(VARIANT)),ROUTE_METAL5_ADJUSTMENT=0.03)

grt: cts $(FLOW_WORK)/route.inputs
	$(ORFS) $(ROUTE_SETTINGS) grt

route: cts $(FLOW_WORK)/route.inputs
	$(ORFS) $(ROUTE_SETTINGS) route

# Repair on the routed database, as a stage of its own between the route and
# the finish (flow/scripts/eco_extract.tcl, then eco_repair.tcl). It starts from the routed and
# filled database each time and writes 5_route.odb, which the finish reads:
# a copy of its input where the extracted database has nothing to repair,
# else the result of one repair round. The output is touched so that the
# finish is redone after it.
$(FLOW_WORK)/eco.done: $(wildcard flow/scripts/eco_*.tcl) flow/scripts/cts_balance.tcl $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $@
	ECO_INPUT=5_3_fillcell.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_route.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q 'FLW-050[34]' $(FLOW_LOGS)/5_4_eco.log
	touch $(FLOW_RESULTS)/5_route.odb
	touch $@

eco: route
	$(MAKE) --no-print-directory $(FLOW_WORK)/eco.done

final: eco
	$(ORFS) finish

# Clock arrival at every register and SRAM clock pin, at the slow corner only.
INSERTION_LIMIT_NS ?= 3.0
INSERTION_ODB      ?= $(FLOW_RESULTS)/4_cts.odb
INSERTION_SPEF     ?=
INSERTION_GLOBAL   ?=

# $(call clock_insertion,log name,limit)
clock_insertion = INSERTION_ODB=$(INSERTION_ODB) INSERTION_SDC=$(CURDIR)/flow/constraints/func.sdc \
  INSERTION_SPEF=$(INSERTION_SPEF) INSERTION_GLOBAL=$(INSERTION_GLOBAL) INSERTION_LIMIT_NS=$(2) \
  $(ORFS) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=$(1)

clock-insertion:
	$(call clock_insertion,clock_insertion,$(INSERTION_LIMIT_NS))

# On the final layout, with its extracted parasitics.
clock-insertion-final: final
	$(MAKE) --no-print-directory clock-insertion INSERTION_ODB=$(FLOW_RESULTS)/6_final.odb \
	  INSERTION_SPEF=$(FLOW_RESULTS)/6_final.spef

# The check must fail on a bound below the tree's insertion delay; this target
# passes only when it does.
clock-insertion-bad:
	@if $(call clock_insertion,clock_insertion_bad,1.0) > $(FLOW_REPORTS)/clock_insertion_bad.log 2>&1; then \
	  echo "clock_insertion passed a bound of 1.0 ns"; exit 1; \
	fi
	grep "^FAIL  clock insertion .*above 1.000 ns" $(FLOW_REPORTS)/clock_insertion_bad.log

# ============================================================================
# Reports and checks
# ============================================================================

unit-report: synth
	ODB_FILE=$(FLOW_RESULTS)/1_synth.odb REPORT_FILE=$(FLOW_REPORTS)/unit_report.txt \
	  $(OPENROAD) flow/scripts/unit_report.tcl
	ODB_FILE=$(FLOW_RESULTS)/1_synth.odb REPORT_FILE=$(FLOW_REPORTS)/unit_kinds.txt \
	  $(OPENROAD) flow/scripts/unit_kinds.tcl
	cat $(FLOW_REPORTS)/unit_report.txt $(FLOW_REPORTS)/unit_kinds.txt

# The specification puts the base at 44% and the final revision, in the same
# outline, at about 48%.
UTILIZATION_RANGE = $(if $(filter final,$(VARIANT)),0.47 0.49,0.43 0.45)
FLOORPLAN_CHECK   = PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
                    FLOW_CONFIG=flow/config.mk UTILIZATION_RANGE="$(UTILIZATION_RANGE)" $(OPENROAD) scripts/check_floorplan.tcl

# Regions of the final revision above the floorplan's 62.5% bound, each with
# the bound that its routed run of record supports (doc/floorplan.rst,
# section 4)
REGION_LIMITS = $(if $(filter final,$(VARIANT)),{strip rs7/rs3} 0.645 {top strip west} 0.670 \
                  {top strip east} 0.675 field 0.665)

check-floorplan: place
	PIN_ORDER_FILE=$(PIN_ORDER_FILE) REGION_LIMITS='$(REGION_LIMITS)' $(FLOORPLAN_CHECK)

# The check must fail where a region's density lies above its stated bound;
# this target passes only when it does, on that item.
check-floorplan-bad-region: place
	@if PIN_ORDER_FILE=$(PIN_ORDER_FILE) REGION_LIMITS='field 0.50' $(FLOORPLAN_CHECK) \
	      > $(FLOW_REPORTS)/check_floorplan_bad_region.log 2>&1; then \
	  echo "check_floorplan passed a field bound of 50%"; exit 1; \
	fi
	grep "^FAIL  density field .* 50.0%$$" $(FLOW_REPORTS)/check_floorplan_bad_region.log

# The check must fail on a pin order that moves the sample port to the east
# edge; this target passes only when it does, on that item.
check-floorplan-bad: place
	@if PIN_ORDER_FILE=tests/cases/pin_order_sample_east.txt $(FLOORPLAN_CHECK) \
	      > $(FLOW_REPORTS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a misplaced sample port"; exit 1; \
	fi
	grep "^FAIL  pin sides and order .*smp_clk on west, not east" $(FLOW_REPORTS)/check_floorplan_bad.log

# ============================================================================
# Placement checks
# ============================================================================

# Constraints are read fresh in each mode, next to macro legality, cell
# placement and the supply grid, with the flow's libraries and corners.
PLACED_MODES = func:$(CURDIR)/flow/constraints/func.sdc shift:$(CURDIR)/flow/constraints/shift.sdc
PLACED_LOGS  = $(addprefix $(FLOW_LOGS)/,1_synth.log 2_1_floorplan.log 2_2_floorplan_macro.log \
                 2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log 3_1_place_gp_skip_io.log \
                 3_2_place_iop.log 3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log)
PLACED_ODB   = $(FLOW_RESULTS)/3_place.odb
PLACED_BAD   = $(FLOW_WORK)/check_placed_bad
PLACED_CASES = $(CURDIR)/tests/cases/placement

# $(call placed_check,log name,database,modes,stage logs,report folder)
placed_check = CHECK_ODB=$(2) CHECK_MODES="$(3)" CHECK_LOGS="$(4)" CHECK_REPORT_DIR=$(5) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=$(1)

check-placed: place
	$(call placed_check,check_placed,$(PLACED_ODB),$(PLACED_MODES),$(PLACED_LOGS),$(FLOW_REPORTS))

# Each bad case passes only when the check fails, and fails on its item.
# $(call expect_failure,case,database,modes,stage logs,pattern)
define expect_failure
	@mkdir -p $(PLACED_BAD)
	@if $(call placed_check,check_placed_bad_$(1),$(2),$(3),$(4),$(PLACED_BAD)/$(1)) \
	      > $(PLACED_BAD)/$(1).log 2>&1; then \
	  echo "check_placed passed the bad case $(1)"; exit 1; \
	fi
	@grep -E "$(strip $(5))" $(PLACED_BAD)/$(1).log || { echo "check_placed did not fail on $(1)"; exit 1; }
endef

check-placed-bad: check-placed-bad-unmatched check-placed-bad-input-delay check-placed-bad-stage-log \
                  check-placed-bad-macro check-placed-bad-supply

check-placed-bad-unmatched: place
	$(call expect_failure,unmatched,$(PLACED_ODB),func:$(PLACED_CASES)/sdc_unmatched.sdc,$(PLACED_LOGS),\
	  ^FAIL +sdc func unmatched .*STA-0363 pin 'u_sample_input/u_fifo/storage_spare\*/D' not found)

check-placed-bad-input-delay: place
	$(call expect_failure,input_delay,$(PLACED_ODB),func:$(PLACED_CASES)/sdc_no_input_delay.sdc,$(PLACED_LOGS),\
	  ^FAIL +sdc func input delays +1 ports .*sym_ready)

check-placed-bad-stage-log: place
	$(call expect_failure,stage_log,$(PLACED_ODB),$(PLACED_MODES),$(PLACED_LOGS) $(PLACED_CASES)/stage_log_unmatched.txt,\
	  ^FAIL +stage logs unmatched .*stage_log_unmatched.txt: STA-0363)

# The bad databases are edits of the placed one.
$(PLACED_BAD)/%.odb: $(PLACED_CASES)/%.tcl $(PLACED_ODB)
	mkdir -p $(PLACED_BAD)
	CASE_INPUT=$(PLACED_ODB) CASE_OUTPUT=$@ $(OPENROAD) $<

check-placed-bad-macro: place $(PLACED_BAD)/macro_illegal.odb
	$(call expect_failure,macro,$(PLACED_BAD)/macro_illegal.odb,$(PLACED_MODES),$(PLACED_LOGS),\
	  ^FAIL +macro legal .*u_rs0/u_macro .*not fixed)
	@grep -E "^FAIL +macro legal .*u_desc/u_macro .*off the 5 nm grid" $(PLACED_BAD)/macro.log
	@grep -E "^FAIL +macro legal .*u_smp2/u_macro .*overlaps .*u_rs4/u_macro" $(PLACED_BAD)/macro.log
	@grep -E "^FAIL +macro legal .*u_sym0/u_macro .*outside the core" $(PLACED_BAD)/macro.log

check-placed-bad-supply: place $(PLACED_BAD)/supply_open.odb
	$(call expect_failure,supply,$(PLACED_BAD)/supply_open.odb,$(PLACED_MODES),$(PLACED_LOGS),\
	  ^FAIL +supply pins connected +2 open)
	@grep -E "^FAIL +grid VDD +not connected" $(PLACED_BAD)/supply.log

# ============================================================================
# Hand-off views
# ============================================================================

# The views are written from the routed database of FLOW_WORK, and every run
# writes all of them afresh, so that they come from one database. No flow
# stage is started: without 6_final.odb the target stops.
HANDOFF_DIR    ?= $(CURDIR)/build/handoff/$(VARIANT)
HANDOFF_ODB     = $(FLOW_RESULTS)/6_final.odb
HANDOFF_CORNERS = fast typ slow
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/alytus_pic_$(corner).spef)
HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/alytus_pic_$(corner).lib)
HANDOFF_SDCS    = $(HANDOFF_DIR)/alytus_pic_func.sdc $(HANDOFF_DIR)/alytus_pic_shift.sdc
HANDOFF_VIEWS   = $(HANDOFF_DIR)/alytus_pic.gds $(HANDOFF_DIR)/alytus_pic.lef $(HANDOFF_LIBS) \
                  $(HANDOFF_DIR)/alytus_pic_functional.v $(HANDOFF_DIR)/alytus_pic_scan.v \
                  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/pin_order.txt
HANDOFF_CASES   = $(CURDIR)/tests/cases/handoff
HANDOFF_BAD_LOG = $(CURDIR)/build/handoff/handoff_bad.log

.PHONY: handoff-bad

handoff:
	@test -s $(HANDOFF_ODB) || { echo "handoff: no routed database $(HANDOFF_ODB) (make final)"; exit 1; }
	rm -f $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS)
	scripts/check_handoff.sh $(HANDOFF_VIEWS)

# Layout, netlists and pin order
# The flow writes 6_final.v without fill, decap and antenna diodes, which
# makes it the scan netlist as delivered.
$(HANDOFF_DIR)/alytus_pic.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/alytus_pic_functional.v: $(FLOW_RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/alytus_pic_scan.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(CURDIR)/flow/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

# Parasitics, one session a corner, with the kit's maximum RC at the slow
# corner and its minimum RC at the fast one
HANDOFF_RULES_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
HANDOFF_RULES_slow = $(HANDOFF_RULES_DIR)/ihp-sg13g2.max.magic.rules
HANDOFF_RULES_typ  = $(HANDOFF_RULES_DIR)/ihp-sg13g2.nom.magic.rules
HANDOFF_RULES_fast = $(HANDOFF_RULES_DIR)/ihp-sg13g2.min.magic.rules

$(HANDOFF_DIR)/alytus_pic_%.spef: $(HANDOFF_ODB) scripts/handoff_spef.tcl
	mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ HANDOFF_RULES=$(HANDOFF_RULES_$*) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef_$*

# Constraints, one session a mode, with the flow's corners
$(HANDOFF_DIR)/alytus_pic_%.sdc: $(CURDIR)/flow/constraints/%.sdc $(HANDOFF_SPEFS) scripts/handoff_sdc.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$*

# Timing models and abstract, one session a corner
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output. The flow's generate_abstract is not used, because it reads
# the final stage's SDC with its driving cells (see handoff_abstract.tcl).
$(HANDOFF_LIBS) $(HANDOFF_DIR)/alytus_pic.lef &: $(HANDOFF_DIR)/alytus_pic_func.sdc $(HANDOFF_SPEFS) \
                                                 scripts/handoff_abstract.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/alytus_pic_func.sdc \
	  HANDOFF_LIB=$(HANDOFF_DIR)/alytus_pic_$$corner.lib HANDOFF_LEF=$(HANDOFF_DIR)/alytus_pic.lef \
	    $(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/handoff_abstract.tcl \
	      RUN_LOG_NAME_STEM=handoff_abstract_$$corner || exit 1; \
	done

# The check must fail on an SDC that sources a file; this target passes only
# when it does, on that item.
handoff-bad:
	@mkdir -p $(dir $(HANDOFF_BAD_LOG))
	@if scripts/check_handoff.sh $(HANDOFF_CASES)/func_source.sdc > $(HANDOFF_BAD_LOG) 2>&1; then \
	  echo "check_handoff passed an SDC with a source line"; exit 1; \
	fi
	grep "^FAIL  hand-off SDC .*func_source.sdc sources another file" $(HANDOFF_BAD_LOG)
