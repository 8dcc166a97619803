# ============================================================================
# final_tb.mk : final revision testbench and its runs
# ============================================================================

FINAL_TB_PATCH   := eco/final/tb.patch
FINAL_TB         := build/final/tb
FINAL_TB_RTL     := build/final/rtl
FINAL_TB_BUILD   := build/final/tb_bench
FINAL_TB_CORES   ?= 2
FINAL_TB_TIMEOUT ?= 120
FINAL_TB_PERIOD   = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# Base file list in the patched folder, then any module the patch adds
FINAL_TB_BASE_RTL = $(patsubst rtl/%,$(FINAL_TB_RTL)/%,$(RTL_FILES))
FINAL_TB_SOURCES  = $(FINAL_TB_BASE_RTL) $(filter-out $(FINAL_TB_BASE_RTL),$(sort $(wildcard $(FINAL_TB_RTL)/*.sv)))

# Every base run, which must still pass at the reset weight, then the runs
# of the final revision's own vectors
FINAL_TB_RUNS := \
  +test=workload \
  +test=geometry \
  +test=descriptors \
  +test=reset_clk \
  +test=reset_smp \
  +test=reset_both \
  +test=slow_consumer \
  +test=overrun \
  +test=reset_edge \
  +test=far_lists \
  +test=reset_smp_phases \
  +test=abort_config \
  +test=final_workload \
  +test=final_estimates \
  +test=final_resets \
  +test=final_blend \
  +test=final_writeback_resets \
  +test=final_amplitude \
  +test=final_company \
  +test=final_divider

.PHONY: final-tb final-bench final-design

# ============================================================================
# Patched testbench
# ============================================================================

final-tb:
	@test -f $(FINAL_TB_PATCH) || { echo "final-tb: $(FINAL_TB_PATCH) is missing"; exit 1; }
	rm -rf $(FINAL_TB) $(FINAL_TB)_tree
	mkdir -p $(FINAL_TB)_tree
	cp -r tb $(FINAL_TB)_tree/tb
	patch -p1 --forward --batch --no-backup-if-mismatch -d $(FINAL_TB)_tree < $(FINAL_TB_PATCH)
	@if find $(FINAL_TB)_tree -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "final-tb: rejected or fuzzy hunks"; exit 1; \
	fi
	mv $(FINAL_TB)_tree/tb $(FINAL_TB)
	rm -rf $(FINAL_TB)_tree

# ============================================================================
# Runs on the patched RTL
# ============================================================================

# The RTL folder is made by final-rtl and is not rebuilt here. A run passes
# only when it exits in time and its last line before Verilator's own
# report (lines starting with a dash) is BENCH PASS.
final-bench: final-tb
	@test -d $(FINAL_TB_RTL) || { echo "final-bench: $(FINAL_TB_RTL) is missing (make final-rtl)"; exit 1; }
	@for file in $(FINAL_TB_BASE_RTL); do \
	  test -f $$file || { echo "final-bench: $$file is missing"; exit 1; }; \
	done
	rm -rf $(FINAL_TB_BUILD)
	mkdir -p $(FINAL_TB_BUILD)
	@echo "final-bench: building the bench in $(FINAL_TB_BUILD)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -j $(FINAL_TB_CORES) --top-module alytus_pic_tb --Mdir $(FINAL_TB_BUILD)/obj \
	  -o bench $(BENCH_SIM) $(FINAL_TB_SOURCES) $(FINAL_TB)/alytus_pic_tb.sv \
	  > $(FINAL_TB_BUILD)/build.log 2>&1 || { tail -20 $(FINAL_TB_BUILD)/build.log; exit 1; }
	@failed=0; total=0; \
	for run in $(FINAL_TB_RUNS); do \
	  log=$(FINAL_TB_BUILD)/run.$${run#+}.log; \
	  start=$$(date +%s%N); \
	  timeout $(FINAL_TB_TIMEOUT) $(FINAL_TB_BUILD)/obj/bench $$run +period_ns=$(FINAL_TB_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + elapsed )); \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 124 ]; then \
	    result=TIMEOUT; \
	  elif [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  [ $$result = PASS ] || failed=$$(( failed + 1 )); \
	  printf "%-8s %-30s %6.1f s  %s\n" $$result $$run $$(awk "BEGIN { print $$elapsed / 1000 }") $$log; \
	  grep -h "^FIGURE\|has [0-9]* errors$$" $$log | sed 's/^/         /'; \
	done; \
	printf "final-bench: %d runs, %d failed, %.1f s of simulation\n" \
	  $(words $(FINAL_TB_RUNS)) $$failed $$(awk "BEGIN { print $$total / 1000 }"); \
	test $$failed -eq 0

# ============================================================================
# Design file for sign-off
# ============================================================================

# Sign-off takes twelve runs of a bench at most. Two of those left out
# exercise the output FIFO's back-pressure and the sample FIFO's overrun,
# which the patch does not change, and three more the base's far lists,
# reset phases and configuration write during an abort, which the base's
# sign-off runs on the same list and reset RTL. The data-amplitude and
# divider runs are left out to keep the signed-off run set; final-bench
# still runs all twenty.
FINAL_DESIGN        := build/final/design.json
FINAL_SIGNOFF_RUNS   = $(filter-out +test=slow_consumer +test=overrun +test=far_lists +test=reset_smp_phases \
                         +test=abort_config +test=final_amplitude +test=final_company +test=final_divider,$(FINAL_TB_RUNS))

final-design: final-rtl final-tb
	$(PYTHON) scripts/final_design.py design.json $(FINAL_RTL) $(FINAL_TB)/alytus_pic_tb.sv $(FINAL_DESIGN) \
	  --new $(FINAL_NEW_FILES) --runs $(FINAL_SIGNOFF_RUNS)
