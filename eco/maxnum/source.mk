# =============================================================================
# source.mk                Patched sources and tests of ECO maxnum
# =============================================================================

MAXNUM_DIR     := eco/maxnum
MAXNUM_SRC     := $(BUILD)/maxnum/src
MAXNUM_PATCHES := $(MAXNUM_DIR)/rtl.patch $(MAXNUM_DIR)/model.patch $(MAXNUM_DIR)/bench.patch
MAXNUM_JOBS    ?= 2

.PHONY: maxnum-source maxnum-vectors maxnum-bench maxnum-old-rule-fails maxnum-lane-mutants

# Built anew each time and swapped in only where it differs, so that a run
# that reads the copy is not disturbed. A hunk that does not apply exactly
# (no fuzz) fails the target and leaves no new copy behind.
maxnum-source:
	@rm -rf $(MAXNUM_SRC).new
	@mkdir -p $(MAXNUM_SRC).new
	@cp -r rtl tb model $(MAXNUM_SRC).new/
	@rm -rf $(MAXNUM_SRC).new/model/__pycache__
	@set -e; for p in $(MAXNUM_PATCHES); do \
	  echo "maxnum-source: patch -p1 < $$p"; \
	  if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(MAXNUM_SRC).new < $$p; then \
	    rm -rf $(MAXNUM_SRC).new; echo "maxnum-source: $$p does not apply"; exit 1; \
	  fi; \
	done
	@if diff -r -q $(MAXNUM_SRC).new $(MAXNUM_SRC) > /dev/null 2>&1; then \
	  rm -rf $(MAXNUM_SRC).new; \
	else \
	  rm -rf $(MAXNUM_SRC); mv $(MAXNUM_SRC).new $(MAXNUM_SRC); \
	fi
@echo "maxnum-source: $(MAXNUM_SRC) holds rtl, tb and model with the ECO"

# The random vectors come from the patched model's generator, as the base
# file comes from the base model's; the directed ones from directed.py,
# checked against the patched model
maxnum-vectors: maxnum-source
	$(PYTHON) $(MAXNUM_SRC)/model/rce_fp.py --self-test
	$(PYTHON) $(MAXNUM_SRC)/model/rce_model.py --self-test
	$(PYTHON) $(MAXNUM_SRC)/model/rce_model.py vectors --output tests/cases/arith_vectors_maxnum.hex \
	  --generator "model/rce_model.py patched by eco/maxnum" --rebuild "make maxnum-vectors"
	$(PYTHON) $(MAXNUM_DIR)/directed.py --model $(MAXNUM_SRC)/model --output-dir tests/cases

maxnum-bench: maxnum-source
	signoff run signoff/rce_slice_maxnum.toml --only lock,design,bench -j $(MAXNUM_JOBS) --out $(BUILD)/signoff_maxnum_slice_bench
	signoff run signoff/rce_maxnum.toml --only lock,design,bench -j $(MAXNUM_JOBS) --out $(BUILD)/signoff_maxnum_top_bench

# The ECO's directed tests against the unpatched rtl/rce_alu_lane.sv, with
# the patched bench. The target passes only when every run fails, on max
# writebacks of the canonical NaN where maxNum gives a number.
maxnum-old-rule-fails: maxnum-source
	$(PYTHON) $(MAXNUM_DIR)/old_rule.py --out $(BUILD)/maxnum/old_rule -j $(MAXNUM_JOBS)

# signoff's draw of mutants seldom falls into the few changed lines, so these
# are planted there, one at a time; every one must fail a new test
maxnum-lane-mutants: maxnum-source
	$(PYTHON) $(MAXNUM_DIR)/lane_mutants.py --out $(BUILD)/maxnum/lane_mutants -j $(MAXNUM_JOBS)
