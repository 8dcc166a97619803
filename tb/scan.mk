# ============================================================================
# scan.mk : scan shift and four-state simulations
# ============================================================================

PYTHON       ?= python3
SCAN_NETLIST ?= $(or $(FLOW_RESULTS),build/flow/base/results/ihp-sg13g2/alytus_pic/base)/6_final.v
SCAN_BAD     := build/scan_shift_bad
SCAN_SOURCE   = $(if $(SCAN_ODB),$(SCAN_BAD)/source.v,$(SCAN_NETLIST))
FOUR_BAD     := build/four_state_bad

.PHONY: scan-shift scan-shift-bad scan-mode-bad four-state four-state-bad

# ============================================================================
# Scan shift
# ============================================================================

scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_ODB=$(SCAN_ODB) scripts/scan_shift.sh

# A copy of the netlist loses the SCD connection of a flop in chain 2 and the
# scan enable of a flop in chain 5. The trace must fail chain 2, the
# simulation chain 5, and the other six chains must still pass.
scan-shift-bad:
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	$(if $(SCAN_ODB),printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_ODB) $(SCAN_SOURCE) > $(SCAN_BAD)/source.tcl)
	$(if $(SCAN_ODB),openroad -no_init -exit $(SCAN_BAD)/source.tcl > $(SCAN_BAD)/source.log)
	$(PYTHON) scripts/scan_shift.py trace $(SCAN_SOURCE) \
	  --plusargs $(SCAN_BAD)/source.plusargs --order $(SCAN_BAD)/source.order > /dev/null
	$(PYTHON) scripts/scan_shift.py break $(SCAN_SOURCE) --order $(SCAN_BAD)/source.order \
	  --open-chain 2 --tied-chain 5 --out $(SCAN_BAD)/netlist.v
	@if SCAN_NETLIST=$(SCAN_BAD)/netlist.v SCAN_ODB= SCAN_OUT=$(SCAN_BAD)/run \
	    scripts/scan_shift.sh > $(SCAN_BAD)/scan_shift.log 2>&1; then \
	  echo "scan-shift-bad: scan_shift.sh passed the broken netlist"; exit 1; \
	fi
	grep -E "^FAIL  chain 2 +no path" $(SCAN_BAD)/scan_shift.log
	grep -E "^FAIL  chain 5 +length [0-9]+, [0-9]+ of [0-9]+ bits wrong" $(SCAN_BAD)/scan_shift.log
	@passed=$$(grep -cE "^PASS  chain [013467] +length" $(SCAN_BAD)/scan_shift.log); \
	if [ $$passed -ne 6 ]; then \
	  echo "scan-shift-bad: $$passed of the six intact chains pass"; exit 1; \
	fi
	@echo "scan-shift-bad: chains 2 and 5 fail, the other six pass"

# Two more copies swap the test inputs. With the clock gates' test enable on
# scan_mode, the shift with both inputs high must pass and the capture edge
# must fail. With every user of scan_mode fed from scan_en, the shift with
# both high must pass and the shift with scan_mode low must fail.
scan-mode-bad: scan-shift-bad
	$(PYTHON) scripts/scan_shift.py break $(SCAN_SOURCE) --order $(SCAN_BAD)/source.order \
	  --gates-on-mode --out $(SCAN_BAD)/gates_on_mode.v > /dev/null
	$(PYTHON) scripts/scan_shift.py break $(SCAN_SOURCE) --order $(SCAN_BAD)/source.order \
	  --mode-on-enable --out $(SCAN_BAD)/mode_on_enable.v
	@for fault in gates_on_mode mode_on_enable; do \
	  if SCAN_NETLIST=$(SCAN_BAD)/$$fault.v SCAN_ODB= SCAN_OUT=$(SCAN_BAD)/$$fault \
	      scripts/scan_shift.sh > $(SCAN_BAD)/$$fault.log 2>&1; then \
	    echo "scan-mode-bad: scan_shift.sh passed $$fault.v"; exit 1; \
	  fi; \
	done
	grep -E "^scan shift: 0 of 8 chains failed" $(SCAN_BAD)/gates_on_mode.log
	grep -E "^FAIL  chain [0-6] capture .* changed" $(SCAN_BAD)/gates_on_mode.log
	grep -E "^scan shift: 0 of 8 chains failed" $(SCAN_BAD)/mode_on_enable.log
	grep -E "^FAIL  chain [0-7] low .* not 0 with scan_mode low" $(SCAN_BAD)/mode_on_enable.log
	@echo "scan-mode-bad: the capture edge finds the test enable on scan_mode, the shift with scan_mode low finds scan_mode on scan_en"

# ============================================================================
# Four-state simulation
# ============================================================================

four-state:
	scripts/four_state.sh

# The register behind sym_valid loses its reset in a copy of the RTL.
four-state-bad:
	rm -rf $(FOUR_BAD) && mkdir -p $(FOUR_BAD)
	cp -r rtl $(FOUR_BAD)/rtl
	patch -s -p1 --fuzz=0 -d $(FOUR_BAD) < tests/cases/four_state/sym_valid_no_reset.patch
	@if FOUR_STATE_RTL=$(FOUR_BAD)/rtl FOUR_STATE_OUT=$(FOUR_BAD)/run \
	    scripts/four_state.sh > $(FOUR_BAD)/four_state.log 2>&1; then \
	  echo "four-state-bad: four_state.sh passed RTL without the sym_valid reset"; exit 1; \
	fi
	grep -E "^  sym_valid +[1-9][0-9]* unknown" $(FOUR_BAD)/four_state.log
	grep -E "^FAIL  four state +control output unknown" $(FOUR_BAD)/four_state.log
