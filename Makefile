# =============================================================================
# Makefile                 Implementation flow of rce and rce_slice
# =============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 8
PYTHON  ?= python3

export THREADS
export TMPDIR ?= /tmp

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR             := $(PLATFORM_DIR)/lef

cell_libs = $(foreach vt,$2, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$1_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$1_nldm_211120.lib.gz)
seq_libs = $(foreach vt,$2,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$1_nldm_220123.lib)

export TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS      := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS     := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram7_64x256.lef
export MACRO_LIBS     := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib
export SS_LIBS        := $(call cell_libs,SS,R L SL) $(call seq_libs,SS,R L SL)
export FF_LIBS        := $(call cell_libs,FF,R L SL) $(call seq_libs,FF,R L SL)
export TT_LIBS        := $(call cell_libs,TT,R L SL) $(call seq_libs,TT,R L SL)
export MAP_LIBS       := $(call cell_libs,SS,L R)
export SEQ_LIBS       := $(call seq_libs,SS,R L)
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PLACE_SITE     := asap7sc7p5t
export TAP_CELL       := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE   := 25
export SYNTH_PERIOD_PS := 1111

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

include flow/rce_slice.mk flow/rce.mk

SETTINGS := SYNTH_BLACKBOXES SYNTH_KEEP_MODULES SYNTH_FLOP_VT CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
  MACRO_HALO MACRO_GAP MACRO_ROW_HALO_X MACRO_ROW_HALO_Y PIN_CORNER_KEEPOUT \
  SLICE_CHANNEL SLICE_SOUTH_MARGIN SLICE_SIDE_MARGIN STRIP_HEIGHT NOC_REGISTER_DEPTH QUEUE_WEST_GAP \
  PLACE_DENSITY SETUP_MARGIN_PS HOLD_MARGIN_PS SRAM_CLOCK_LEAD_PS SRAM_CLOCK_MAX_LEAD_PS SLICE_CLOCK_DEPTH BUMP_PITCH BUMP_PAD MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER \
  GATE_SKEW_PS GR_FULL_REROUTE POST_ROUTE_FULL_REROUTE

# The top is implemented against the placed partition's views with
# TOP_VIEWS=views_placed, which have the same abstract as the routed ones
TOP_VIEWS ?= views
VIEWS := $(BUILD)/rce_slice/$(TOP_VIEWS)
BLOCK_LEFS.rce    := $(VIEWS)/rce_slice.lef
BLOCK_SS_LIBS.rce := $(VIEWS)/rce_slice_SS.lib
BLOCK_FF_LIBS.rce := $(VIEWS)/rce_slice_FF.lib
BLOCK_TT_LIBS.rce := $(VIEWS)/rce_slice_TT.lib
# Timing views and clock arrivals of the partition, inputs of every timed stage
BLOCK_VIEWS.rce   := $(foreach corner,SS TT FF,$(VIEWS)/rce_slice_$(corner).lib $(VIEWS)/rce_slice_$(corner)_clock.txt)

# RTL files of a level from its design description; RTL_<level> overrides
rtl_files = $(or $(RTL_$1),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$1.json'))['files']))"))

level_env = DESIGN=$1 LEVEL_DIR=$(BUILD)/$1 REPORT_DIR=$(BUILD)/$1/reports \
  SDC_FILE=constraints/$1_flow.sdc RTL_FILES="$(call rtl_files,$1)" \
  BLOCK_LEFS="$(BLOCK_LEFS.$1)" BLOCK_SS_LIBS="$(BLOCK_SS_LIBS.$1)" BLOCK_FF_LIBS="$(BLOCK_FF_LIBS.$1)" BLOCK_TT_LIBS="$(BLOCK_TT_LIBS.$1)" \
  $(foreach v,$(SETTINGS),$v="$($1.$v)")

openroad = env $(call level_env,$1) $2 openroad -no_init -no_splash -threads $(THREADS) -exit $3
yosys    = env $(call level_env,$1) yosys -c $2

# A stage runs when the hash of its inputs, the key of the stage before it
# among them, differs from the one it last ran with, or its output is gone.
# stage LEVEL NAME OUTPUT INPUTS COMMAND
define stage
	@mkdir -p $(BUILD)/$1/reports $(BUILD)/$1/logs
	@key=$$(cat $4 | sha1sum | cut -c1-40); \
	if [ -f $(BUILD)/$1/$2.key ] && [ -f $3 ] && [ "$$(cat $(BUILD)/$1/$2.key)" = "$$key" ]; then \
	  echo "$1 $2: up to date"; \
	else \
	  rm -f $(BUILD)/$1/$2.key; \
	  echo "$1 $2: running, log in $(BUILD)/$1/logs/$2.log"; \
	  start=$$(date +%s); \
	  if ! ( $5 ) > $(BUILD)/$1/logs/$2.log 2>&1; then \
	    tail -n 40 $(BUILD)/$1/logs/$2.log; echo "$1 $2: FAILED"; exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$1 $2: done in $$seconds s"; \
	  echo "$2 $$seconds" >> $(BUILD)/$1/reports/runtime.txt; \
	  echo "$$key" > $(BUILD)/$1/$2.key; \
	fi
endef

OPENROAD_COMMON := flow/common.tcl flow/facts.tcl
SDC_rce_slice   := $(wildcard constraints/rce_slice_*.sdc)
SDC_rce         := $(wildcard constraints/rce_*.sdc)

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-scan slice-cts \
  slice-global-route slice-route slice-post-route slice-eco slice-gds views views-placed

slice-synth:
	$(call stage,rce_slice,synth,$(BUILD)/rce_slice/synth.v, \
	  flow/synth.tcl flow/rce_slice.mk $(call rtl_files,rce_slice), \
	  $(call yosys,rce_slice,flow/synth.tcl))

slice-floorplan: slice-synth
	$(call stage,rce_slice,floorplan,$(BUILD)/rce_slice/floorplan.odb, \
	  $(BUILD)/rce_slice/synth.key flow/floorplan.tcl flow/rce_slice/floorplan.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/floorplan.tcl))

slice-pdn: slice-floorplan
	$(call stage,rce_slice,pdn,$(BUILD)/rce_slice/pdn.odb, \
	  $(BUILD)/rce_slice/floorplan.key flow/pdn.tcl flow/rce_slice/pdn.tcl $(OPENROAD_COMMON), \
	  $(call openroad,rce_slice,,flow/pdn.tcl))

slice-global-place: slice-pdn
	$(call stage,rce_slice,global_place,$(BUILD)/rce_slice/global_place.odb, \
	  $(BUILD)/rce_slice/pdn.key flow/global_place.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/global_place.tcl))

slice-place: slice-global-place
	$(call stage,rce_slice,place,$(BUILD)/rce_slice/place.odb, \
	  $(BUILD)/rce_slice/global_place.key flow/place.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/place.tcl))

slice-scan: slice-place
	$(call stage,rce_slice,scan,$(BUILD)/rce_slice/scan.odb, \
	  $(BUILD)/rce_slice/place.key flow/scan.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/scan.tcl))

slice-cts: slice-scan
	$(call stage,rce_slice,cts,$(BUILD)/rce_slice/cts.odb, \
	  $(BUILD)/rce_slice/scan.key flow/cts.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/cts.tcl))

slice-global-route: slice-cts
	$(call stage,rce_slice,global_route,$(BUILD)/rce_slice/global_route.odb, \
	  $(BUILD)/rce_slice/cts.key flow/global_route.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/global_route.tcl))

slice-route: slice-global-route
	$(call stage,rce_slice,route,$(BUILD)/rce_slice/route.odb, \
	  $(BUILD)/rce_slice/global_route.key flow/detail_route.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/detail_route.tcl))

slice-post-route: slice-route
	$(call stage,rce_slice,post_route,$(BUILD)/rce_slice/post_route.odb, \
	  $(BUILD)/rce_slice/route.key flow/post_route.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/post_route.tcl))

slice-eco: slice-post-route
	$(call stage,rce_slice,eco,$(BUILD)/rce_slice/final.odb, \
	  $(BUILD)/rce_slice/post_route.key flow/eco.tcl $(wildcard flow/rce_slice/eco.tcl) flow/rce/droute.tcl flow/rce_slice.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,,flow/eco.tcl))

slice-gds: slice-eco
	$(call stage,rce_slice,gds,$(BUILD)/rce_slice/final.gds, \
	  $(BUILD)/rce_slice/eco.key flow/gds.sh, \
	  bash flow/gds.sh rce_slice)

# Abstract and timing views of the routed partition, one corner a session
views: slice-eco
	$(call stage,rce_slice,views,$(BUILD)/rce_slice/views/rce_slice_TT.lib, \
	  $(BUILD)/rce_slice/eco.key flow/views.tcl $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,CORNER=SS,flow/views.tcl) && $(call openroad,rce_slice,CORNER=FF,flow/views.tcl) && \
	  $(call openroad,rce_slice,CORNER=TT,flow/views.tcl))

# Views of the partition after its clock tree, so that the top can be placed
# before the partition is routed
views-placed: slice-cts
	$(call stage,rce_slice,views_placed,$(BUILD)/rce_slice/views_placed/rce_slice_TT.lib, \
	  $(BUILD)/rce_slice/cts.key flow/views.tcl $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call openroad,rce_slice,VIEW_STAGE=cts CORNER=SS,flow/views.tcl) && $(call openroad,rce_slice,VIEW_STAGE=cts CORNER=FF,flow/views.tcl) && \
	  $(call openroad,rce_slice,VIEW_STAGE=cts CORNER=TT,flow/views.tcl))

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-pdn top-global-place top-place top-scan top-cts top-global-route \
  top-route top-post-route top-eco top-hold top-gds

top-synth:
	$(call stage,rce,synth,$(BUILD)/rce/synth.v, \
	  flow/synth.tcl flow/rce.mk $(call rtl_files,rce), \
	  $(call yosys,rce,flow/synth.tcl))

top-floorplan: top-synth $(if $(filter views_placed,$(TOP_VIEWS)),views-placed,views)
	$(call stage,rce,floorplan,$(BUILD)/rce/floorplan.odb, \
	  $(BUILD)/rce/synth.key $(BLOCK_LEFS.rce) flow/floorplan.tcl flow/rce/floorplan.tcl flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/floorplan.tcl))

top-pdn: top-floorplan
	$(call stage,rce,pdn,$(BUILD)/rce/pdn.odb, \
	  $(BUILD)/rce/floorplan.key flow/pdn.tcl flow/rce/pdn.tcl flow/rce/pads.tcl flow/rce/bump_grid.tcl flow/rce.mk $(OPENROAD_COMMON), \
	  $(call openroad,rce,,flow/pdn.tcl))

top-global-place: top-pdn
	$(call stage,rce,global_place,$(BUILD)/rce/global_place.odb, \
	  $(BUILD)/rce/pdn.key flow/global_place.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/global_place.tcl))

top-place: top-global-place
	$(call stage,rce,place,$(BUILD)/rce/place.odb, \
	  $(BUILD)/rce/global_place.key flow/place.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/place.tcl))

top-scan: top-place slice-scan
	$(call stage,rce,scan,$(BUILD)/rce/scan.odb, \
	  $(BUILD)/rce/place.key $(BUILD)/rce_slice/reports/scan_chains.json flow/scan.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/scan.tcl))

top-cts: top-scan
	$(call stage,rce,cts,$(BUILD)/rce/cts.odb, \
	  $(BUILD)/rce/scan.key flow/cts.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/cts.tcl))

top-global-route: top-cts
	$(call stage,rce,global_route,$(BUILD)/rce/global_route.odb, \
	  $(BUILD)/rce/cts.key flow/global_route.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/global_route.tcl))

top-route: top-global-route
	$(call stage,rce,route,$(BUILD)/rce/route.odb, \
	  $(BUILD)/rce/global_route.key flow/detail_route.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/detail_route.tcl))

top-post-route: top-route
	$(call stage,rce,post_route,$(BUILD)/rce/post_route.odb, \
	  $(BUILD)/rce/route.key flow/post_route.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/post_route.tcl))

# The hold stage overwrites the final database, so it starts from a copy of
# the fixes' database and parasitics and can run again on its own
top-eco: top-post-route
	$(call stage,rce,eco,$(BUILD)/rce/eco.odb, \
	  $(BUILD)/rce/post_route.key flow/eco.tcl $(BLOCK_VIEWS.rce) $(wildcard flow/rce/eco.tcl) flow/rce/droute.tcl flow/rce/sizes.tcl flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/eco.tcl) && cp $(BUILD)/rce/final.odb $(BUILD)/rce/eco.odb && cp $(BUILD)/rce/final.spef $(BUILD)/rce/eco.spef)

# Hold repair of the top on its routed fixes, with the constraints read anew
top-hold: top-eco
	$(call stage,rce,hold,$(BUILD)/rce/hold.odb, \
	  $(BUILD)/rce/eco.key flow/rce/hold.tcl flow/rce/droute.tcl flow/rce/sizes.tcl $(BLOCK_VIEWS.rce) flow/rce.mk $(OPENROAD_COMMON) $(SDC_rce), \
	  $(call openroad,rce,,flow/rce/hold.tcl))

top-gds: top-hold slice-gds
	$(call stage,rce,gds,$(BUILD)/rce/final.gds, \
	  $(BUILD)/rce/hold.key $(BUILD)/rce_slice/gds.key flow/gds.sh, \
	  bash flow/gds.sh rce)

# Both levels to GDS
.PHONY: gds
gds: slice-gds top-gds

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: ci-place check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad \
  early-slice early-top images check

# The partition through placement and scan stitching, as continuous integration runs it
ci-place: slice-scan

# FACTS_STAGE=global_place holds the unrepaired placement to the same targets
FACTS_STAGE ?= scan

check-floorplan-slice:
	$(PYTHON) scripts/check_floorplan.py --pending signoff/pending \
	  --start $(BUILD)/rce_slice/reports/global_place_facts.json \
	  $(BUILD)/rce_slice/reports/$(FACTS_STAGE)_facts.json

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --pending signoff/pending \
	  $(BUILD)/rce/reports/$(FACTS_STAGE)_facts.json

check-floorplan: check-floorplan-slice

# The floorplan check must fail on a partition with its macros turned outward
# and a start at 70.6%, and on a top with a raised slice and misplaced pins
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --start tests/cases/floorplan_bad_facts.json \
	  tests/cases/floorplan_bad_facts.json > $(BUILD)/rce_slice/reports/floorplan_bad.txt; then \
	  cat $(BUILD)/rce_slice/reports/floorplan_bad.txt; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@cat $(BUILD)/rce_slice/reports/floorplan_bad.txt
	@grep -q "^FAIL  *macros_west" $(BUILD)/rce_slice/reports/floorplan_bad.txt && grep -q "^FAIL  *macros_east" $(BUILD)/rce_slice/reports/floorplan_bad.txt && \
	  grep -q "^FAIL  *utilization  *70.6% at the" $(BUILD)/rce_slice/reports/floorplan_bad.txt
	@echo "check_floorplan rejected the outward-facing macros and the start at 70.6%, as it must"
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_top_bad_facts.json > $(BUILD)/rce_slice/reports/floorplan_top_bad.txt; then \
	  cat $(BUILD)/rce_slice/reports/floorplan_top_bad.txt; echo "check_floorplan passed a bad top floorplan"; exit 1; \
	fi
	@cat $(BUILD)/rce_slice/reports/floorplan_top_bad.txt
	@grep -q "^FAIL  *slice_row" $(BUILD)/rce_slice/reports/floorplan_top_bad.txt && grep -q "^FAIL  *noc_pins" $(BUILD)/rce_slice/reports/floorplan_top_bad.txt && \
	  grep -q "^FAIL  *l2_0_under_slice" $(BUILD)/rce_slice/reports/floorplan_top_bad.txt
	@echo "check_floorplan rejected the raised slice, the NoC pin on the south edge and the L2 pin off its slice, as it must"


SIGNOFF_SLICE ?= signoff/rce_slice.toml
SIGNOFF_TOP   ?= signoff/rce.toml

early-slice:
	signoff run $(SIGNOFF_SLICE) --early $(BUILD)/rce_slice/place.odb

early-top:
	signoff run $(SIGNOFF_TOP) --early $(lastword $(wildcard $(BUILD)/rce/synth.v $(BUILD)/rce/global_place.odb))

# Layout pictures for the run records
IMAGE_STAGE ?= final

images:
	$(call openroad,rce_slice,STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen,flow/image.tcl)
	$(call openroad,rce,STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen,flow/image.tcl)
	mkdir -p runs
	cp $(BUILD)/rce_slice/reports/$(IMAGE_STAGE).png runs/rce_slice_$(IMAGE_STAGE).png
	cp $(BUILD)/rce/reports/$(IMAGE_STAGE).png runs/rce_$(IMAGE_STAGE).png

# Landing checks, as continuous integration runs them
check:
	bash scripts/ci_check.sh

# An own OpenROAD script on a level, e.g. make tcl LEVEL=rce_slice SCRIPT=x.tcl
.PHONY: tcl
tcl:
	$(call openroad,$(LEVEL),,$(SCRIPT))

# Cell counts per module, from a mapping that keeps the hierarchy
.PHONY: slice-modules top-modules
slice-modules:
	@mkdir -p $(BUILD)/rce_slice/reports
	$(call yosys,rce_slice,flow/synth_modules.tcl) > $(BUILD)/rce_slice/logs/synth_modules.log 2>&1
	@grep -A3 "^=== \|design hierarchy" $(BUILD)/rce_slice/reports/synth_modules.txt | grep -E "===|cells" 

top-modules:
	@mkdir -p $(BUILD)/rce/reports
	$(call yosys,rce,flow/synth_modules.tcl) > $(BUILD)/rce/logs/synth_modules.log 2>&1
	@grep -A3 "^=== \|design hierarchy" $(BUILD)/rce/reports/synth_modules.txt | grep -E "===|cells"

# Protocol models, outside continuous integration
.PHONY: model
model:
	formal/run.sh --build $(BUILD)/formal

# The bench run +test=fill_gap, a known miss outside the sign-off bench list
# (rce Specification, section 4.3)
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/rce.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: bench-fill-gap
bench-fill-gap:
	@mkdir -p $(BUILD)/bench
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Itb --top-module rce_tb \
	  -j 4 -Mdir $(BUILD)/bench/fill_gap $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(BENCH_FILES) > $(BUILD)/bench/fill_gap.log 2>&1
	$(BUILD)/bench/fill_gap/Vrce_tb +test=fill_gap

# Bump feed points of the top for the sign-off IR analysis (generated file)
.PHONY: bumps
bumps: top-pdn
	$(call openroad,rce,,flow/bumps.tcl)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

include flow/checks_sim.mk flow/checks_timing.mk flow/checks_atpg.mk

# The project's own checks on the final netlists and the sign-off reports,
# and each of them on its bad input. Each check runs even if one before it
# failed.
OWN_CHECKS := four-state scan-shift checks-timing check-shift-exception check-floorplan-slice check-floorplan-top \
  check-stuck-at
OWN_CHECKS_BAD := four-state-bad scan-shift-bad checks-timing-bad check-floorplan-bad check-shift-exception-bad \
  check-stuck-at-bad check-transition-bad

OWN_SLICE_FINAL ?= $(BUILD)/rce_slice/final.v
OWN_TOP_FINAL   ?= $(BUILD)/rce/final.v

.PHONY: own-checks own-checks-bad
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_SLICE_NETLIST=$(OWN_SLICE_FINAL) \
	    SCAN_TOP_NETLIST=$(OWN_TOP_FINAL) STUCK_AT_SLICE_NETLIST=$(OWN_SLICE_FINAL) \
	    STUCK_AT_TOP_NETLIST=$(OWN_TOP_FINAL) || failed="$$failed $$check"; \
	done; \
	echo "failed own checks:$${failed:- none}"; [ -z "$$failed" ]

own-checks-bad:
	@for check in $(OWN_CHECKS_BAD); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || exit 1; \
	done

# Every level from a clean checkout to GDS, the ECO levels included, the
# sign-off command at each level, and the project's own checks on the base
# and the ECO netlists. The partition's sign-off and the ECO's layout run
# beside the top's flow. Each step runs even if one before it failed, and the
# target fails at the end if any did.
SIGNOFF_JOBS ?= 6

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the build, after a
# change that moves the recorded figures
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-rce_slice signoff-rce
signoff-rce_slice: slice-gds views
	signoff run signoff/rce_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-rce: top-gds
	signoff run signoff/rce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j3 -k signoff-rce_slice signoff-rce signoff-maxnum || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-maxnum || status=1; \
	exit $$status
include flow/handoff.mk
include eco/maxnum/source.mk eco/maxnum/flow.mk
