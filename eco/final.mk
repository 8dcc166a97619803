# ============================================================================
# final.mk : final revision RTL, lint and base testbench
# ============================================================================

FINAL_WORK    := build/final
FINAL_RTL     := $(FINAL_WORK)/rtl
FINAL_PATCHES  = $(sort $(wildcard eco/final/rtl*.patch))
FINAL_BENCH   := $(FINAL_WORK)/base_bench
FINAL_CORES   ?= 2
FINAL_COMMA   := ,
FINAL_PYTHON  := $(or $(PYTHON),python3)

# Base file list with the patch's new modules; the package stays first
FINAL_NEW_FILES = rtl/estimate_writeback.sv
FINAL_FILES     = $(patsubst rtl/%,$(FINAL_RTL)/%,$(RTL_FILES) $(FINAL_NEW_FILES))

FINAL_BENCH_TOP      := $(shell $(FINAL_PYTHON) -c "import json; print(json.load(open('design.json'))['bench']['top'])")
FINAL_BENCH_SOURCES  := $(shell $(FINAL_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
FINAL_BENCH_PERIOD   := $(shell $(FINAL_PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
FINAL_BENCH_RUNS     := $(shell $(FINAL_PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
FINAL_BENCH_NAMES    := $(sort $(patsubst test=%,%,$(filter test=%,$(subst $(FINAL_COMMA), ,$(subst +,,$(FINAL_BENCH_RUNS))))))

.PHONY: final-rtl final-lint final-base-bench

# ============================================================================
# Patched RTL
# ============================================================================

# The copy is made afresh and every hunk must match its context exactly, so
# a change to the base RTL under a hunk stops here. Only files whose content
# changed replace those in the RTL folder: the flow rebuilds synthesis on a
# newer source file, not on new content.
final-rtl:
	@test -n "$(FINAL_PATCHES)" || { echo "final-rtl: no RTL patch in eco/final"; exit 1; }
	rm -rf $(FINAL_WORK)/rtl_tree
	mkdir -p $(FINAL_WORK)/rtl_tree $(FINAL_RTL)
	cp -r rtl $(FINAL_WORK)/rtl_tree/rtl
	for patch in $(FINAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 -d $(FINAL_WORK)/rtl_tree < $$patch || exit 1; \
	done
	@if find $(FINAL_WORK)/rtl_tree -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "final-rtl: rejected hunks"; exit 1; \
	fi
	@for file in $(FINAL_WORK)/rtl_tree/rtl/*; do \
	  cmp -s $$file $(FINAL_RTL)/$${file##*/} || { cp $$file $(FINAL_RTL)/ && echo "final-rtl: $${file##*/} updated"; }; \
	done
	@for file in $(FINAL_RTL)/*; do \
	  test -e $(FINAL_WORK)/rtl_tree/rtl/$${file##*/} || { rm -f $$file && echo "final-rtl: $${file##*/} removed"; }; \
	done
	rm -rf $(FINAL_WORK)/rtl_tree

# ============================================================================
# Lint
# ============================================================================

final-lint: final-rtl
	verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module alytus_pic \
	  scripts/lint.vlt $(FINAL_FILES) $(KIT_SIM)

# ============================================================================
# Base testbench on the patched RTL
# ============================================================================

# The base vectors put random bits into [46:39] of their configuration
# writes, which the final revision reads as blend_weight. Each case is copied
# with those eight bits cleared, so every window runs at the reset weight of
# 0 and must give the base's words. The base ignores the field, so the
# expected words are unchanged.
FINAL_WEIGHT_ZERO = 'BEGIN { hex = "0123456789abcdef" } \
  /^[0-9a-f]+$$/ && substr($$0, 9, 2) == "01" && index("89ab", substr($$0, 17, 1)) > 0 { \
    high = index(hex, substr($$0, 21, 1)) - 1; low = index(hex, substr($$0, 23, 1)) - 1; \
    $$0 = substr($$0, 1, 20) sprintf("%x0%x", high >= 8 ? 8 : 0, low % 8) substr($$0, 24); changed++ } \
  { print } END { print FILENAME ": " changed + 0 " configuration writes at weight 0" > "/dev/stderr" }'

# Every run of the base bench, each with the clock period added last, from
# the folder that holds the weight-0 cases. Lines that Verilator adds after
# $finish start with a dash and are not read.
final-base-bench: final-rtl
	rm -rf $(FINAL_BENCH)
	mkdir -p $(FINAL_BENCH)/tests/cases
	for name in $(FINAL_BENCH_NAMES); do \
	  cp -r $(BENCH_CASES)/$$name $(FINAL_BENCH)/tests/cases/$$name || exit 1; \
	  awk $(FINAL_WEIGHT_ZERO) $(BENCH_CASES)/$$name/events.hex > $(FINAL_BENCH)/tests/cases/$$name/events.hex || exit 1; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -j $(FINAL_CORES) --top-module $(FINAL_BENCH_TOP) --Mdir $(FINAL_BENCH)/obj \
	  $(FINAL_FILES) $(BENCH_SIM) $(FINAL_BENCH_SOURCES) > $(FINAL_BENCH)/build.log 2>&1 \
	  || { tail -20 $(FINAL_BENCH)/build.log; exit 1; }
	@status=0; \
	for run in $(FINAL_BENCH_RUNS); do \
	  log=run.$${run#+}.log; \
	  (cd $(FINAL_BENCH) && obj/V$(FINAL_BENCH_TOP) $${run//,/ } +period_ns=$(FINAL_BENCH_PERIOD) > $$log 2>&1); \
	  verdict=$$(grep -v '^- ' $(FINAL_BENCH)/$$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(FINAL_BENCH)/$$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  echo "$$result  $$run  $(FINAL_BENCH)/$$log"; \
	  grep -h "^FIGURE" $(FINAL_BENCH)/$$log || true; \
	done; \
	exit $$status
