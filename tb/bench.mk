# ============================================================================
# bench.mk : reference model self-test and testbench vectors
# ============================================================================

PYTHON      ?= python3
BENCH_LANES ?= 8
BENCH_CASES := tests/cases

.PHONY: model-test vectors check-vectors

model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/make_vectors.py --lanes $(BENCH_LANES) --out $(BENCH_CASES)

# Every file the model writes must match, and a case folder it no longer
# writes fails too. Other files in tests/cases belong to other checks.
check-vectors:
	@scratch=$$(mktemp -d /tmp/alytus_vectors.XXXXXX); status=0; \
	if ! $(PYTHON) model/make_vectors.py --lanes $(BENCH_LANES) --out $$scratch > /dev/null; then \
	  rm -rf $$scratch; echo "check-vectors: the model failed"; exit 1; \
	fi; \
	for item in $$(ls $$scratch); do \
	  diff -r $$scratch/$$item $(BENCH_CASES)/$$item > $$scratch.diff 2>&1 || status=1; \
	  head -10 $$scratch.diff; \
	done; \
	for folder in $(BENCH_CASES)/*/; do \
	  name=$$(basename $$folder); \
	  if [ -f $$folder/meta.hex ] && [ ! -d $$scratch/$$name ]; then \
	    echo "check-vectors: $$folder is not written by the model"; status=1; \
	  fi; \
	done; \
	rm -rf $$scratch $$scratch.diff; \
	if [ $$status -ne 0 ]; then \
	  echo "check-vectors: $(BENCH_CASES) differs from make vectors"; exit 1; \
	fi; \
	echo "check-vectors: $(BENCH_CASES) matches the model"
