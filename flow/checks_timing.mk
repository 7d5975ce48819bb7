# =============================================================================
# checks_timing.mk         Flat timing and summed figures across the levels
# =============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
STA       ?= sta
THREADS   ?= 4
STA_JOBS  ?= 4
SHELL     := /bin/bash

CHECKS_TIMING_MK := $(lastword $(MAKEFILE_LIST))
STACHECKS        := $(BUILD)/stachecks

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TIMING_LIB   := $(PLATFORM_DIR)/lib/NLDM
TIMING_LEF   := $(PLATFORM_DIR)/lef

timing_cell_libs = $(foreach vt,R L SL, \
  $(TIMING_LIB)/asap7sc7p5t_AO_$(vt)VT_$1_nldm_211120.lib.gz \
  $(TIMING_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$1_nldm_220122.lib.gz \
  $(TIMING_LIB)/asap7sc7p5t_OA_$(vt)VT_$1_nldm_211120.lib.gz \
  $(TIMING_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$1_nldm_211120.lib.gz \
  $(TIMING_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$1_nldm_220123.lib)

SS_LIBS    ?= $(call timing_cell_libs,SS)
FF_LIBS    ?= $(call timing_cell_libs,FF)
MACRO_LIBS ?= $(TIMING_LIB)/fakeregfile_128x64.lib $(TIMING_LIB)/fakeram7_64x256.lib
TECH_LEF   ?= $(TIMING_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS  ?= $(foreach vt,R L SL,$(TIMING_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS ?= $(TIMING_LEF)/fakeregfile_128x64.lef $(TIMING_LEF)/fakeram7_64x256.lef

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# LAYOUT_ROOT=$(BUILD)/stachecks/dev/place times the placed levels instead
LAYOUT_ROOT   ?= $(BUILD)/signoff
TOP_NETLIST   ?= $(LAYOUT_ROOT)/rce/layout/final.v
SLICE_NETLIST ?= $(LAYOUT_ROOT)/rce_slice/layout/final.v
TOP_SPEF_SS   ?= $(LAYOUT_ROOT)/rce/parasitics/SS.spef
TOP_SPEF_FF   ?= $(LAYOUT_ROOT)/rce/parasitics/FF.spef
SLICE_SPEF_SS ?= $(LAYOUT_ROOT)/rce_slice/parasitics/SS.spef
SLICE_SPEF_FF ?= $(LAYOUT_ROOT)/rce_slice/parasitics/FF.spef

TOP_REPORT    ?= $(BUILD)/signoff/rce/report.json
SLICE_REPORT  ?= $(BUILD)/signoff/rce_slice/report.json
TOP_CHAINS    ?= $(BUILD)/rce/reports/scan_chains.json
SLICE_CHAINS  ?= $(BUILD)/rce_slice/reports/scan_chains.json

FLAT_MODES   ?= func shift capture bist tap
FLAT_CORNERS ?= SS FF
FLAT_DIR     := $(STACHECKS)/flat_timing
PORT_DIR     := $(STACHECKS)/port_clock

flat_env = MODE=$1 CORNER=$2 LIBS="$($2_LIBS) $(MACRO_LIBS)" \
  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
  TOP_SPEF=$(TOP_SPEF_$2) SLICE_SPEF=$(SLICE_SPEF_$2) SDC_FILE=$(or $(SDC_FILE),constraints/rce_$1.sdc)

# -----------------------------------------------------------------------------
# Development inputs from the placed databases
# -----------------------------------------------------------------------------

.PHONY: stachecks-dev

# DEV_STAGE=cts gives the levels with their clock trees, DEV_VIEWS the
# partition views that the top was built against
DEV_DIR    = $(STACHECKS)/dev/$(DEV_STAGE)
DEV_STAGE ?= place
DEV_VIEWS ?= views_placed

dev_env = DESIGN=$1 PLACED_DB=$(BUILD)/$1/$(DEV_STAGE).odb DEV_DIR=$(DEV_DIR) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  SS_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" BLOCK_LEFS="$2" BLOCK_LIBS="$3"

stachecks-dev:
	@mkdir -p $(DEV_DIR)
	@echo "rce_slice: netlist and placement parasitics"
	@env $(call dev_env,rce_slice,,) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing_dev.tcl \
	  > $(DEV_DIR)/rce_slice.log 2>&1 || { tail -n 20 $(DEV_DIR)/rce_slice.log; exit 1; }
	@echo "rce: netlist and placement parasitics"
	@env $(call dev_env,rce,$(BUILD)/rce_slice/$(DEV_VIEWS)/rce_slice.lef,$(BUILD)/rce_slice/$(DEV_VIEWS)/rce_slice_SS.lib) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing_dev.tcl \
	  > $(DEV_DIR)/rce.log 2>&1 || { tail -n 20 $(DEV_DIR)/rce.log; exit 1; }
	@echo "development inputs of the $(DEV_STAGE) stage in $(DEV_DIR), for LAYOUT_ROOT=$(DEV_DIR)"

# -----------------------------------------------------------------------------
# Flat timing, one session per mode and corner
# -----------------------------------------------------------------------------

# A session runs in one thread and takes about 4.5 GB, and STA_JOBS of them
# run at once

.PHONY: check-flat-timing check-flat-timing-bad flat-timing-sessions

FLAT_CLOCKS  ?= propagated
FLAT_TIMEOUT ?= 3600
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log))

# flat_session SCRIPT OUT_DIR MODE CORNER LOG
flat_session = env $(call flat_env,$3,$4) CLOCKS=$(FLAT_CLOCKS) OUT_DIR=$2 \
  timeout $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -exit $1 > $5 2>&1 || true

$(FLAT_DIR)/%.log: FORCE
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing $(subst _, ,$*): running, log in $@"
	@$(call flat_session,scripts/flat_timing.tcl,$(FLAT_DIR),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

flat-timing-sessions: $(FLAT_SESSIONS)

check-flat-timing:
	@rm -f $(FLAT_SESSIONS)
	@$(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) -j$(STA_JOBS) flat-timing-sessions
	@$(PYTHON) scripts/flat_timing_summary.py $(FLAT_SESSIONS) | tee $(FLAT_DIR).txt; exit $${PIPESTATUS[0]}

# The flat check must fail on a clock too short for a chain of inverters,
# and on func mode constraints that leave the link untimed
BAD_CASE := tests/cases/flat_bad
BAD_INPUTS = TOP_NETLIST=$(BAD_CASE)/rce.v SLICE_NETLIST=$(BAD_CASE)/rce_slice.v \
  TOP_SPEF_SS=$(STACHECKS)/bad/rce.spef SLICE_SPEF_SS=$(STACHECKS)/bad/rce_slice.spef SDC_FILE=$(BAD_CASE)/rce_func.sdc

# Parasitics of the test case, from a quick placement of each level. The top
# places the abstract that the slice run writes.
$(STACHECKS)/bad/rce_slice.spef: $(BAD_CASE)/rce_slice.v $(BAD_CASE)/parasitics.tcl
$(STACHECKS)/bad/rce.spef: $(BAD_CASE)/rce.v $(BAD_CASE)/parasitics.tcl $(STACHECKS)/bad/rce_slice.spef
$(STACHECKS)/bad/rce.spef: private BAD_BLOCK_LEFS = $(STACHECKS)/bad/rce_slice.lef

$(STACHECKS)/bad/%.spef:
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing test case: placing $* for its parasitics"
	@env DESIGN=$* NETLIST=$(BAD_CASE)/$*.v OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	  CELL_LEFS="$(CELL_LEFS)" BLOCK_LEFS="$(BAD_BLOCK_LEFS)" LIBS="$(SS_LIBS)" \
	  openroad -no_init -no_splash -threads 1 -exit $(BAD_CASE)/parasitics.tcl > $(@D)/$*_parasitics.log 2>&1 \
	  || { tail -n 20 $(@D)/$*_parasitics.log; rm -f $@; exit 1; }

check-flat-timing-bad: $(STACHECKS)/bad/rce.spef
	@mkdir -p $(STACHECKS)/bad
	@$(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) $(BAD_INPUTS) FLAT_DIR=$(STACHECKS)/bad \
	  $(STACHECKS)/bad/func_SS.log > /dev/null
	@if $(PYTHON) scripts/flat_timing_summary.py $(STACHECKS)/bad/func_SS.log > $(STACHECKS)/bad/flat_timing.txt; then \
	  cat $(STACHECKS)/bad/flat_timing.txt; echo "flat timing passed a bad input"; exit 1; \
	fi
	@cat $(STACHECKS)/bad/flat_timing.txt
	@grep -q "^FAIL  *setup/func/SS  *wns -" $(STACHECKS)/bad/flat_timing.txt
	@echo "flat timing rejected the short clock, as it must"
	@$(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) $(BAD_INPUTS) SDC_FILE=$(BAD_CASE)/rce_func_unlinked.sdc \
	  FLAT_DIR=$(STACHECKS)/bad/unlinked $(STACHECKS)/bad/unlinked/func_SS.log > /dev/null
	@if $(PYTHON) scripts/flat_timing_summary.py $(STACHECKS)/bad/unlinked/func_SS.log > $(STACHECKS)/bad/flat_timing_unlinked.txt; then \
	  cat $(STACHECKS)/bad/flat_timing_unlinked.txt; echo "flat timing passed an untimed link"; exit 1; \
	fi
	@cat $(STACHECKS)/bad/flat_timing_unlinked.txt
	@grep -q "^FAIL  *link/top_to_slice/func/SS  *no link path is timed" $(STACHECKS)/bad/flat_timing_unlinked.txt && \
	  grep -q "^FAIL  *link/slice_to_top/func/SS  *no link path is timed" $(STACHECKS)/bad/flat_timing_unlinked.txt
	@echo "flat timing rejected the untimed link in func mode, as it must"

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Clock arrival at the port registers, functional mode
# -----------------------------------------------------------------------------

.PHONY: check-port-clock check-port-clock-bad port-clock-sessions

PORT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(PORT_DIR)/func_$(corner).log)

$(PORT_DIR)/%.log: FORCE
	@mkdir -p $(PORT_DIR)
	@echo "port clock $(subst _, ,$*): running, log in $@"
	@$(call flat_session,scripts/port_clock.tcl,$(PORT_DIR),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

port-clock-sessions: $(PORT_SESSIONS)

check-port-clock:
	@rm -f $(PORT_SESSIONS)
	@$(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) -j$(STA_JOBS) port-clock-sessions
	@$(PYTHON) scripts/flat_timing_summary.py $(PORT_SESSIONS) | tee $(PORT_DIR).txt; exit $${PIPESTATUS[0]}

# The port clock check must fail on registers behind a chain of clock buffers
check-port-clock-bad: $(STACHECKS)/bad/rce.spef
	@mkdir -p $(STACHECKS)/bad
	@$(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) $(BAD_INPUTS) PORT_DIR=$(STACHECKS)/bad/port_clock \
	  PORT_GROUPS="noc l2_0" $(STACHECKS)/bad/port_clock/func_SS.log > /dev/null
	@if $(PYTHON) scripts/flat_timing_summary.py $(STACHECKS)/bad/port_clock/func_SS.log > $(STACHECKS)/bad/port_clock.txt; then \
	  cat $(STACHECKS)/bad/port_clock.txt; echo "port clock check passed a bad input"; exit 1; \
	fi
	@cat $(STACHECKS)/bad/port_clock.txt
	@grep -q "^FAIL  *port_clock/noc/SS .* registers, clk_core" $(STACHECKS)/bad/port_clock.txt
	@echo "port clock check rejected the late slice clock, as it must"

# -----------------------------------------------------------------------------
# Macro pins of the scan shift false path
# -----------------------------------------------------------------------------

.PHONY: check-shift-exception check-shift-exception-bad

SHIFT_EXCEPTION_NETLIST ?= $(BUILD)/rce/final.v
SHIFT_EXCEPTION_VIEW    ?= $(BUILD)/rce_slice/views/rce_slice_SS.lib
SHIFT_EXCEPTION_MACROS  ?= 9
SHIFT_EXCEPTION_DIR     := $(STACHECKS)/shift_exception

# shift_exception LOG [OVERRIDE]
shift_exception = mkdir -p $(SHIFT_EXCEPTION_DIR) && \
  env NETLIST=$(SHIFT_EXCEPTION_NETLIST) LIBS="$(SS_LIBS) $(MACRO_LIBS) $(SHIFT_EXCEPTION_VIEW)" \
  MACROS=$(SHIFT_EXCEPTION_MACROS) PIN_OVERRIDE=$2 $(STA) -no_init -no_splash -exit scripts/shift_exception.tcl \
  > $(SHIFT_EXCEPTION_DIR)/$1.log 2>&1

check-shift-exception:
	@$(call shift_exception,rce); status=$$?; cat $(SHIFT_EXCEPTION_DIR)/rce.log; exit $$status

# The check must fail on a collection that takes in the chip enable and
# drops a data pin of the queue macro, and on enables that scan_en leaves free
check-shift-exception-bad:
	@if $(call shift_exception,bad,tests/cases/shift_exception_wide.tcl); then \
	  cat $(SHIFT_EXCEPTION_DIR)/bad.log; echo "shift exception check passed a bad collection"; exit 1; \
	fi
	@cat $(SHIFT_EXCEPTION_DIR)/bad.log
	@grep -q "^FAIL  *matched/fakeram7_64x256/ce_in  *1 pin matched, a macro enable" $(SHIFT_EXCEPTION_DIR)/bad.log && \
	  grep -q "^FAIL  *unmatched/fakeram7_64x256/wd_in  *1 pin of 256 not matched" $(SHIFT_EXCEPTION_DIR)/bad.log && \
	  grep -q "^FAIL  *enables  *17 of 17 macro enables not held at 0" $(SHIFT_EXCEPTION_DIR)/bad.log && \
	  [ "$$(grep -c "^FAIL" $(SHIFT_EXCEPTION_DIR)/bad.log)" -eq 3 ]
	@echo "shift exception check rejected the chip enable, the dropped data pin and the free enables, as it must"

# -----------------------------------------------------------------------------
# Figures across the levels
# -----------------------------------------------------------------------------

.PHONY: check-slvt-share check-slvt-share-bad check-chain-balance check-chain-balance-bad \
  check-utilization check-utilization-bad check-ir-sum check-ir-sum-bad

# run_check NAME COMMAND
run_check = mkdir -p $(STACHECKS) && $2 | tee $(STACHECKS)/$1.txt; exit $${PIPESTATUS[0]}

# bad_check NAME COMMAND EXPECTED_LINE WHAT
define bad_check
	@mkdir -p $(STACHECKS)/bad
	@if $2 > $(STACHECKS)/bad/$1.txt; then \
	  cat $(STACHECKS)/bad/$1.txt; echo "$1 passed a bad input"; exit 1; \
	fi
	@cat $(STACHECKS)/bad/$1.txt
	@grep -q "$(strip $3)" $(STACHECKS)/bad/$1.txt
	@echo "$1 rejected $4, as it must"
endef

slvt_share = $(PYTHON) scripts/slvt_share.py --top $1 --slice $2

check-slvt-share:
	@$(call run_check,slvt_share,$(call slvt_share,$(TOP_NETLIST),$(SLICE_NETLIST)))

check-slvt-share-bad:
	$(call bad_check,slvt_share,$(call slvt_share,$(BAD_CASE)/rce.v,$(BAD_CASE)/rce_slice.v), \
	  ^FAIL  *slvt/rce_slice  *2 of 2,a slice of SLVT flops)

chain_balance = $(PYTHON) scripts/chain_balance.py --level rce_slice $1 $(if $2,--level rce $2)

check-chain-balance:
	@$(call run_check,chain_balance,$(call chain_balance,$(SLICE_CHAINS),$(TOP_CHAINS)))

check-chain-balance-bad:
	$(call bad_check,chain_balance,$(call chain_balance,tests/cases/chain_balance_bad.json,), \
	  ^FAIL  *balance/rce_slice,a chain 6% short)

# REPORT_VARIANT=maxnum reads the sign-off runs of an ECO's levels
utilization = $(PYTHON) scripts/utilization.py --slice $1 --top $2 $(if $(REPORT_VARIANT),--variant $(REPORT_VARIANT))
REPORT_CASE := tests/cases/signoff_report

check-utilization:
	@$(call run_check,utilization,$(call utilization,$(SLICE_REPORT),$(TOP_REPORT)))

check-utilization-bad:
	$(call bad_check,utilization,$(call utilization,$(REPORT_CASE)_rce_slice_bad.json,$(REPORT_CASE)_rce_bad.json), \
	  ^FAIL  *utilization/rce_slice  *71.2%,a slice at 71.2%)

ir_sum = $(PYTHON) scripts/ir_sum.py --slice $1 --top $2 $(if $(REPORT_VARIANT),--variant $(REPORT_VARIANT))

check-ir-sum:
	@$(call run_check,ir_sum,$(call ir_sum,$(SLICE_REPORT),$(TOP_REPORT)))

check-ir-sum-bad:
	$(call bad_check,ir_sum,$(call ir_sum,$(REPORT_CASE)_rce_slice_bad.json,$(REPORT_CASE)_rce_bad.json), \
	  ^FAIL  *ir_sum  *rce 1.700%,a drop of 2.6%)

# -----------------------------------------------------------------------------
# All of them
# -----------------------------------------------------------------------------

.PHONY: checks-timing checks-timing-bad

TIMING_CHECKS := flat-timing port-clock slvt-share chain-balance utilization ir-sum

# Every check runs, and the run fails if any of them failed
checks-timing:
	@failed=""; \
	for check in $(TIMING_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) check-$$check || failed="$$failed $$check"; \
	done; \
	echo "failed checks:$${failed:- none}"; [ -z "$$failed" ]

checks-timing-bad:
	@for check in $(TIMING_CHECKS); do \
	  echo "== $$check on a bad input"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) check-$$check-bad || exit 1; \
	done
