# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================

VARIANT        ?= base
FLOW_WORK      ?= $(CURDIR)/build/flow/$(VARIANT)
FLOW_CORES     ?= 8
FLOW_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/alytus_pic/base
FLOW_REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/alytus_pic/base
PIN_ORDER_FILE ?= $(CURDIR)/flow/pin_order.txt

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

OPENROAD = openroad -no_init -exit

# ORFS rebuilds a stage only when its own inputs change, not when a hook
# script does, so a change to the project's floorplan inputs clears the stages
# from the floorplan on.
FLOORPLAN_INPUTS = flow/config.mk flow/pin_order.txt flow/constraints/func.sdc \
                   $(wildcard flow/scripts/*.tcl)

.PHONY: synth floorplan place unit-report check-floorplan check-floorplan-bad flow-clean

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
# Reports and checks
# ============================================================================

unit-report: synth
	ODB_FILE=$(FLOW_RESULTS)/1_synth.odb REPORT_FILE=$(FLOW_REPORTS)/unit_report.txt \
	  $(OPENROAD) flow/scripts/unit_report.tcl
	cat $(FLOW_REPORTS)/unit_report.txt

FLOORPLAN_CHECK = PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
                  FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: place
	PIN_ORDER_FILE=$(PIN_ORDER_FILE) $(FLOORPLAN_CHECK)

# The check must fail on a pin order that moves the sample port to the east
# edge; this target passes only when it does, on that item.
check-floorplan-bad: place
	@if PIN_ORDER_FILE=tests/cases/pin_order_sample_east.txt $(FLOORPLAN_CHECK) \
	      > $(FLOW_REPORTS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a misplaced sample port"; exit 1; \
	fi
	grep "^FAIL  pin sides and order .*smp_clk on west, not east" $(FLOW_REPORTS)/check_floorplan_bad.log
