# =============================================================================
# checks_sim.mk            Four-state reset and scan shift simulations
# =============================================================================

BUILD       ?= build
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
SIM_THREADS ?= 4
SIM_DIR     ?= $(BUILD)/simchecks

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

FOUR_STATE_TOP   ?= $(BUILD)/signoff/rce/layout/final.v
FOUR_STATE_SLICE ?= $(BUILD)/signoff/rce_slice/layout/final.v

four_state = $(PYTHON) scripts/four_state.py --flow-home $(FLOW_HOME) --build $(SIM_DIR)/four_state/$1 $2

.PHONY: four-state four-state-bad

four-state:
	$(call four_state,final,--netlist $(FOUR_STATE_TOP) --netlist $(FOUR_STATE_SLICE))

# The check must fail on TAP mode and TDO flops that need TCK to clear
four-state-bad:
	@mkdir -p $(SIM_DIR)/four_state
	@if $(call four_state,bad,--netlist tests/cases/four_state_bad.v) > $(SIM_DIR)/four_state/bad.txt; then \
	  cat $(SIM_DIR)/four_state/bad.txt; echo "four_state passed TAP modes that TRST does not clear"; exit 1; \
	fi
	@cat $(SIM_DIR)/four_state/bad.txt
	@grep -q "^FAIL  *reset  *tap_test_mode  *x " $(SIM_DIR)/four_state/bad.txt && \
	  grep -q "^FAIL  *released  *tdo  *x " $(SIM_DIR)/four_state/bad.txt
	@echo "four_state rejected the TAP modes that TRST does not clear, as it must"

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

SCAN_SLICE_NETLIST ?= $(BUILD)/rce_slice/scan.v
SCAN_TOP_NETLIST   ?= $(BUILD)/rce/scan.v
SCAN_SLICE_CHAINS  ?= $(BUILD)/rce_slice/reports/scan_chains.json
SCAN_TOP_CHAINS    ?= $(BUILD)/rce/reports/scan_chains.json

scan_shift = $(PYTHON) scripts/scan_shift.py --flow-home $(FLOW_HOME) --threads $(SIM_THREADS) \
  --build $(SIM_DIR)/scan_shift/$1 $2

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-case scan-shift-bad scan-shift-macro-bad

scan-shift-slice:
	$(call scan_shift,rce_slice,--top rce_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --require-macros)

# test_mode comes from the TAP, and the slices show it on their own port
scan-shift-top:
	$(call scan_shift,rce,--top rce --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --test-mode-probe u_slice0.test_mode --require-macros)

scan-shift: scan-shift-slice scan-shift-top

scan-shift-case:
	$(call scan_shift,case,--top scan_case --netlist tests/cases/scan_shift_small.v \
	  --chains tests/cases/scan_shift_small.json)

# The check must fail on a chain broken in the middle, and on that chain alone
scan-shift-bad: scan-shift-macro-bad
	@mkdir -p $(SIM_DIR)/scan_shift
	@if $(call scan_shift,bad,--top scan_case --netlist tests/cases/scan_shift_break.v \
	  --chains tests/cases/scan_shift_small.json) > $(SIM_DIR)/scan_shift/bad.txt; then \
	  cat $(SIM_DIR)/scan_shift/bad.txt; echo "scan_shift passed a broken chain"; exit 1; \
	fi
	@cat $(SIM_DIR)/scan_shift/bad.txt
	@grep -q "^5  .*FAIL no marker at scan_out" $(SIM_DIR)/scan_shift/bad.txt && \
	  [ "$$(grep -c "  PASS$$" $(SIM_DIR)/scan_shift/bad.txt)" -eq 7 ]
	@echo "scan_shift rejected the broken chain 5, as it must"

# The check must fail on the chip enable that shifts with a chain, and on
# that enable alone, while every chain still passes
scan-shift-macro-bad:
	@mkdir -p $(SIM_DIR)/scan_shift
	@if $(call scan_shift,macro_bad,--top scan_case --netlist tests/cases/scan_shift_macro.v \
	  --chains tests/cases/scan_shift_small.json --require-macros) > $(SIM_DIR)/scan_shift/macro_bad.txt; then \
	  cat $(SIM_DIR)/scan_shift/macro_bad.txt; echo "scan_shift passed a macro enabled in shift"; exit 1; \
	fi
	@cat $(SIM_DIR)/scan_shift/macro_bad.txt
	@grep -q "^scan_shift: 3 macro enables on 2 macros" $(SIM_DIR)/scan_shift/macro_bad.txt && \
	  grep -q "^FAIL  macro enable u_queue.u_macro/ce_in (fakeram7_64x256) active" $(SIM_DIR)/scan_shift/macro_bad.txt && \
	  [ "$$(grep -c "^FAIL" $(SIM_DIR)/scan_shift/macro_bad.txt)" -eq 1 ] && \
	  [ "$$(grep -c "  PASS$$" $(SIM_DIR)/scan_shift/macro_bad.txt)" -eq 8 ]
	@echo "scan_shift rejected the chip enable of u_queue.u_macro, as it must"
