# ============================================================================
# Makefile : Alytus-PIC build, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/alytus_pic.toml
VARIANT ?= base

export TMPDIR := /tmp

include tb/bench.mk
include tb/scan.mk
include flow/flow.mk
include flow/checks.mk
include eco/final.mk
include eco/final_tb.mk

.PHONY: help lint check-reset-paths check-reset-paths-bad model-test vectors check-vectors bench mutants ci signoff clean record-excerpts pin-table

help:
	@echo "make ci            checks run on every landing"
	@echo "make bench         testbench on the RTL through signoff"
	@echo "make place         flow through global placement"
	@echo "make signoff       full rebuild to GDS and sign-off"

# ============================================================================
# RTL
# ============================================================================

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SIM  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# The testbench takes the single-port macros from its own models, which
# check the read enable of every write
BENCH_SIM := $(filter-out %/RM_IHPSG13_1P_256x64_c2_bm_bist.v %/RM_IHPSG13_1P_512x64_c2_bm_bist.v,$(KIT_SIM)) \
             tb/sram_1p_256x64_model.sv tb/sram_1p_512x64_model.sv

lint:
	verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module alytus_pic \
	  scripts/lint.vlt $(RTL_FILES) $(KIT_SIM)

# ============================================================================
# Reset paths
# ============================================================================

# No register may take data from a register of its own clock that the other
# domain's reset clears asynchronously. Only port directions are read from
# the libraries.
RESET_PATHS_WORK  = build/reset_paths
RESET_PATHS_FILES = $(if $(filter final,$(VARIANT)),$(FINAL_FILES),$(RTL_FILES))
RESET_PATHS_LIBS  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
RESET_PATHS       = $(PYTHON) scripts/reset_paths.py --domain clk:rst_n --domain smp_clk:smp_rst_n \
                      --constant scan_mode=0 --constant scan_en=0 $(addprefix --liberty ,$(RESET_PATHS_LIBS))

# The sample FIFO's entries take no reset, so that an entry is never cleared
# while the clk side reads it. A write at the edge where rst_n clears the
# write pointer may land in a wrong entry, but rst_n resets the read side too,
# and every entry is written again before the synchronized pointer shows it.
RESET_PATHS_WAIVERS = --waive 'u_sample_input/u_fifo/storage=FIFO entries, rewritten before the read side reaches them after any rst_n'

check-reset-paths: $(if $(filter final,$(VARIANT)),final-rtl)
	$(RESET_PATHS) $(RESET_PATHS_WAIVERS) --top alytus_pic --work $(RESET_PATHS_WORK)/$(VARIANT) $(RESET_PATHS_FILES)

# The check must fail on a clk counter that is cleared through a flag that
# smp_rst_n clears; this target passes only when it does, on that counter.
check-reset-paths-bad:
	@mkdir -p $(RESET_PATHS_WORK)/bad
	@if $(RESET_PATHS) --top grid_count --work $(RESET_PATHS_WORK)/bad tests/cases/reset_paths/grid_count.sv \
	      > $(RESET_PATHS_WORK)/bad/check.log 2>&1; then \
	  echo "reset_paths passed a clk counter cleared through smp_rst_n"; exit 1; \
	fi
	grep -E "^  smp_rst_n -> clk +\(top\) +count +4$$" $(RESET_PATHS_WORK)/bad/check.log
	grep -E "^reset-paths: smp_rst_n -> clk: 4 registers$$" $(RESET_PATHS_WORK)/bad/check.log
	grep -E "^reset-paths: rst_n -> smp_clk: 0 registers$$" $(RESET_PATHS_WORK)/bad/check.log

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_CORES ?= 8

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# ============================================================================
# Full sign-off
# ============================================================================

# Both revisions are rebuilt to GDS, the base first, since the final
# revision's frozen items and floorplan comparison read the base's
# databases. Each own check and the signoff command run to their own logs,
# so that one failure does not hide the others. Only SIGNOFF PASS with every
# own check passing makes a revision's target pass.
SIGNOFF_CONFIG = $(if $(filter final,$(VARIANT)),signoff/alytus_pic_final.toml,$(CONFIG))
SIGNOFF_NAME   = $(if $(filter final,$(VARIANT)),alytus_pic-final,alytus_pic-$(VARIANT))
SIGNOFF_LOGS   = build/signoff/$(VARIANT)
OWN_CHECKS     = check-floorplan check-placed check-routed clock-insertion-final scan-shift four-state \
                 $(if $(filter final,$(VARIANT)),compare-floorplans compare-floorplans-bad)
OWN_REPORT     = $(SIGNOFF_LOGS)/own_checks.txt
FOUR_STATE_RTL = $(if $(filter final,$(VARIANT)),$(FINAL_RTL),rtl)

.PHONY: signoff signoff-base signoff-final signoff-variant release

# The two flows run side by side, PAIR_CORES threads each. The base's
# sign-off starts as soon as its flow ends, beside the final revision's
# longer flow, and the final revision's sign-off once both have ended, since
# it reads the base's routed database (frozen items, floorplan comparison).
# One sign-off run peaked at 15.0 GB (the base's, 7 threads) to 23.7 GB (the
# final revision's, 4 threads) and one flow at 6.4 GB (detailed route), so
# with at most one of each at a time the machine of 15 cores and 47 GB keeps
# about 17 GB free. Two
# sign-offs side by side peaked at about 40.5 GB and were once ended by the
# kernel's out-of-memory killer (runs/route_final_l8_recovery.rst). Each
# part logs to build/signoff/.
PAIR_CORES ?= 7

signoff:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory final-design
	@( $(MAKE) --no-print-directory VARIANT=base FLOW_CORES=$(PAIR_CORES) final > build/signoff/flow_base.log 2>&1 || exit 2; \
	   $(MAKE) --no-print-directory SIGNOFF_CORES=$(PAIR_CORES) FLOW_CORES=2 signoff-base > build/signoff/signoff_base.log 2>&1 ) & base=$$!; \
	 $(MAKE) --no-print-directory VARIANT=final FLOW_CORES=$(PAIR_CORES) final > build/signoff/flow_final.log 2>&1; final=$$?; \
	 wait $$base; base=$$?; \
	 echo "make signoff: flow base $$( [ $$base -ne 2 ] && echo ended || echo FAILED ), final $$( [ $$final -eq 0 ] && echo ended || echo FAILED )"; \
	 if [ $$final -eq 0 ]; then \
	   $(MAKE) --no-print-directory SIGNOFF_CORES=$(PAIR_CORES) FLOW_CORES=2 signoff-final > build/signoff/signoff_final.log 2>&1; final=$$?; \
	 fi; \
	 tail -n 1 build/signoff/base/signoff.log build/signoff/final/signoff.log; \
	 cat build/signoff/base/own_checks.txt build/signoff/final/own_checks.txt; \
	 echo "make signoff: base $$( [ $$base -eq 0 ] && echo PASS || echo FAIL ), final $$( [ $$final -eq 0 ] && echo PASS || echo FAIL )"; \
	 [ $$base -eq 0 ] && [ $$final -eq 0 ]

signoff-base:
	$(MAKE) --no-print-directory VARIANT=base signoff-variant

signoff-final:
	$(MAKE) --no-print-directory final-design
	$(MAKE) --no-print-directory VARIANT=final signoff-variant

signoff-variant: final
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(OWN_REPORT)
	@for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target FOUR_STATE_RTL=$(FOUR_STATE_RTL) \
	       SCAN_OUT=build/scan_shift_$(VARIANT) FOUR_STATE_OUT=build/four_state_$(VARIANT) \
	       > $(SIGNOFF_LOGS)/$$target.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result  $$target  $(SIGNOFF_LOGS)/$$target.log" | tee -a $(OWN_REPORT); \
	done
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_CORES) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log
	@! grep -q "^FAIL" $(OWN_REPORT)
	@tail -1 $(SIGNOFF_LOGS)/signoff.log | grep -q "^SIGNOFF PASS"

# The release bars of both revisions, on the sign-off runs' databases, one
# after the other for the memory that a sign-off takes (see signoff above)
release:
	@mkdir -p build/signoff
	@signoff run $(CONFIG) --release -D variant=base --out build/signoff/release-base -j $(PAIR_CORES) \
	   > build/signoff/release-base.log 2>&1; base=$$?; \
	 signoff run signoff/alytus_pic_final.toml --release --out build/signoff/release-final -j $(PAIR_CORES) \
	   > build/signoff/release-final.log 2>&1; final=$$?; \
	 tail -n 1 build/signoff/release-base.log build/signoff/release-final.log; \
	 [ $$base -eq 0 ] && [ $$final -eq 0 ]

# Excerpts of a run for runs/RUN/: the flow's own pictures of the final
# layout, and the worst paths of the full sign-off run.
RUN ?=
SIGNOFF_TIMING = build/signoff/$(SIGNOFF_NAME)/timing

record-excerpts:
	@test -n "$(RUN)" || { echo "record-excerpts: give RUN=name"; exit 1; }
	mkdir -p runs/$(RUN)
	convert $(FLOW_REPORTS)/final_all.webp.png -resize 1000x1000 -colors 128 PNG8:runs/$(RUN)/layout.png
	convert $(FLOW_REPORTS)/final_congestion.webp.png -resize 1000x1000 -colors 128 PNG8:runs/$(RUN)/congestion.png
	convert $(FLOW_REPORTS)/cts_clk.webp.png -resize 1000x1000 -colors 128 PNG8:runs/$(RUN)/clock_tree.png
	for mode in func shift; do \
	  $(PYTHON) scripts/path_excerpt.py $(SIGNOFF_TIMING)/$$mode/slow_1p08V_125C/setup.rpt 10 \
	    runs/$(RUN)/setup_$${mode}_slow.txt --title "Setup, $$mode mode, slow corner" || exit 1; \
	  $(PYTHON) scripts/path_excerpt.py $(SIGNOFF_TIMING)/$$mode/fast_1p32V_m40C/hold.rpt 5 \
	    runs/$(RUN)/hold_$${mode}_fast.txt --title "Hold, $$mode mode, fast corner" || exit 1; \
	done

# Pin groups of the routed database for doc/integration.rst.
pin-table:
	PIN_ODB=$(FLOW_RESULTS)/6_final.odb PIN_ORDER_FILE=flow/pin_order.txt PIN_OUT=doc/pin_table.inc \
	  openroad -no_init -exit scripts/pin_table.tcl

# ============================================================================
# Landing checks
# ============================================================================

ci: lint check-reset-paths check-reset-paths-bad model-test check-vectors function place check-floorplan check-placed early compare-floorplans-bad handoff-bad
