# =============================================================================
# checks_atpg.mk           Stuck-at and transition fault coverage
# =============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
ATPG_DIR  ?= $(BUILD)/stuck_at

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

STUCK_AT_SLICE_NETLIST ?= $(BUILD)/rce_slice/final.v
STUCK_AT_TOP_NETLIST   ?= $(BUILD)/rce/final.v
STUCK_AT_MIN           ?= 95
STUCK_AT_JOBS          ?= 4
STUCK_AT_TIMEOUT       ?= 10

ATPG_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_LEF := $(FLOW_HOME)/platforms/asap7/lef
ATPG_LIBS := $(foreach vt,R L SL, \
  $(ATPG_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ATPG_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ATPG_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ATPG_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ATPG_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(ATPG_LIB)/fakeregfile_128x64.lib $(ATPG_LIB)/fakeram7_64x256.lib
ATPG_LEFS := $(foreach vt,R L SL,$(ATPG_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# stuck_at NAME TOP NETLIST SDC [OPTIONS]
stuck_at = nice -n 10 $(PYTHON) scripts/stuck_at.py --build $(ATPG_DIR)/$1 --top $2 --netlist $3 --sdc $4 \
  --liberty $(ATPG_LIBS) --lef $(ATPG_LEFS) --min-test-coverage $(STUCK_AT_MIN) \
  --jobs $(STUCK_AT_JOBS) --timeout $(STUCK_AT_TIMEOUT) $5

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

.PHONY: check-stuck-at check-stuck-at-slice check-stuck-at-top check-stuck-at-bad

check-stuck-at-slice:
	$(call stuck_at,rce_slice,rce_slice,$(STUCK_AT_SLICE_NETLIST),constraints/rce_slice_capture.sdc)

# Each slice instance is a black box: the input bits that its scan flops
# capture are observed and the output bits that a scan flop drives are free
check-stuck-at-top:
	$(call stuck_at,rce,rce,$(STUCK_AT_TOP_NETLIST),constraints/rce_capture.sdc, \
	  --black-box rce_slice $(STUCK_AT_SLICE_NETLIST) constraints/rce_slice_capture.sdc)

check-stuck-at:
	@failed=""; \
	for level in slice top; do \
	  $(MAKE) --no-print-directory check-stuck-at-$$level || failed="$$failed $$level"; \
	done; \
	echo "check-stuck-at failed at:$${failed:- none}"; [ -z "$$failed" ]

# The check must fail on logic that test_mode holds and on logic that only
# a macro sees
check-stuck-at-bad:
	@mkdir -p $(ATPG_DIR)
	@if $(call stuck_at,bad,stuck_at_case,tests/cases/stuck_at_bad.v,tests/cases/stuck_at_bad.sdc) \
	    > $(ATPG_DIR)/bad.txt; then \
	  cat $(ATPG_DIR)/bad.txt; echo "stuck_at passed untestable logic"; exit 1; \
	fi
	@cat $(ATPG_DIR)/bad.txt
	@grep -q "^stuck_at: FAIL, test coverage [0-9.]* % under $(STUCK_AT_MIN) %" $(ATPG_DIR)/bad.txt && \
	  grep -q "^  held or blocked by case analysis  *13$$" $(ATPG_DIR)/bad.txt && \
	  grep -q "^  macro, non-scan or black box X  *44$$" $(ATPG_DIR)/bad.txt && \
	  grep -q "^model mismatches  *0$$" $(ATPG_DIR)/bad.txt
	@echo "stuck_at rejected the logic held by test_mode and the cone seen only by the macro, as it must"

# -----------------------------------------------------------------------------
# Transition faults
# -----------------------------------------------------------------------------

# Launch on capture with two clk_core pulses. The figure has no bar yet, so a
# level fails only when the check cannot run. Faults left when the solver
# budget runs out count as not detected.
TRANSITION_DIR      ?= $(BUILD)/transition
TRANSITION_CLOCKS   ?= clk_core
TRANSITION_JOBS     ?= 4
TRANSITION_TIMEOUT  ?= 5
TRANSITION_BUDGET   ?= 900
TRANSITION_PATTERNS ?= 131072

# transition NAME TOP NETLIST SDC [OPTIONS]
transition = nice -n 10 $(PYTHON) scripts/stuck_at.py --transition --build $(TRANSITION_DIR)/$1 --top $2 \
  --netlist $3 --sdc $4 --liberty $(ATPG_LIBS) --lef $(ATPG_LEFS) --pulse $(TRANSITION_CLOCKS) \
  --jobs $(TRANSITION_JOBS) --timeout $(TRANSITION_TIMEOUT) --budget $(TRANSITION_BUDGET) \
  --patterns $(TRANSITION_PATTERNS) --idle 8192 --batch 64 $5

.PHONY: check-transition check-transition-slice check-transition-top check-transition-bad

check-transition-slice:
	$(call transition,rce_slice,rce_slice,$(STUCK_AT_SLICE_NETLIST),constraints/rce_slice_capture.sdc)

check-transition-top:
	$(call transition,rce,rce,$(STUCK_AT_TOP_NETLIST),constraints/rce_capture.sdc, \
	  --black-box rce_slice $(STUCK_AT_SLICE_NETLIST) constraints/rce_slice_capture.sdc)

check-transition:
	@failed=""; \
	for level in slice top; do \
	  $(MAKE) --no-print-directory check-transition-$$level || failed="$$failed $$level"; \
	done; \
	echo "check-transition failed at:$${failed:- none}"; [ -z "$$failed" ]

# The figure of the bad case is known: only the clk_core pair a0 and a1
# launches and captures, the clk_reg flop neither launches nor captures and
# the flop behind the held clock gate never changes
check-transition-bad:
	@mkdir -p $(TRANSITION_DIR)
	@$(call transition,bad,transition_case,tests/cases/transition_bad.v,tests/cases/transition_bad.sdc) \
	  > $(TRANSITION_DIR)/bad.txt || { cat $(TRANSITION_DIR)/bad.txt; echo "transition did not run on the bad case"; exit 1; }
	@cat $(TRANSITION_DIR)/bad.txt
	@grep -q "^faults, total  *88$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^detected  *50$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^  chain test, implied  *32$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^  held or blocked by case analysis  *15$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^  no transition between the frames  *8$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^  seen only at outputs or held flops  *14$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^  untestable in two frames, solver  *1$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^not detected, not resolved  *0$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^model mismatches  *0$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^test coverage  *56.82 %$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^test coverage, launch and capture only  *20.45 %$$" $(TRANSITION_DIR)/bad.txt && \
	  grep -q "^transition: DONE, test coverage 56.82 %, no bar$$" $(TRANSITION_DIR)/bad.txt || \
	  { echo "transition misreported the cones that launch on capture cannot test"; exit 1; }
	@echo "transition reported the held clk_reg, input and clock gate cones of the bad case as untested, as it must"
