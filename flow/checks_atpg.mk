# =============================================================================
# checks_atpg.mk           Stuck-at fault coverage in capture mode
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
