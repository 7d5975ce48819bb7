# =============================================================================
# flow.mk                  Layout of the maxnum ECO on the routed levels
# =============================================================================

MAXNUM       := $(BUILD)/maxnum
MAXNUM_SLICE := $(MAXNUM)/rce_slice
MAXNUM_TOP   := $(MAXNUM)/rce
MAXNUM_RUN   := $(MAXNUM)/run

# The ECO's stages run the frozen flow scripts from a folder of their own,
# in which the ECO's named fixes stand in for the partition's and build/
# leads to the ECO's levels. It is built anew and swapped in only where it
# differs, so that a run reading it is not disturbed.
.PHONY: maxnum-run
maxnum-run:
	@rm -rf $(MAXNUM_RUN).new
	@mkdir -p $(MAXNUM_RUN).new/build $(MAXNUM_SLICE) $(MAXNUM_TOP)
	@cp -r flow constraints scripts $(MAXNUM_RUN).new/
	@cp eco/maxnum/rce_slice_fixes.tcl $(MAXNUM_RUN).new/flow/rce_slice/eco.tcl
	@ln -s $(abspath $(MAXNUM_SLICE)) $(MAXNUM_RUN).new/build/rce_slice
	@ln -s $(abspath $(MAXNUM_TOP)) $(MAXNUM_RUN).new/build/rce
	@if diff -r -q --no-dereference $(MAXNUM_RUN).new $(MAXNUM_RUN) > /dev/null 2>&1; then \
	  rm -rf $(MAXNUM_RUN).new; \
	else \
	  rm -rf $(MAXNUM_RUN); mv $(MAXNUM_RUN).new $(MAXNUM_RUN); \
	fi

maxnum_env = $(call level_env,$1) LEVEL_DIR=$(abspath $(MAXNUM)/$1) REPORT_DIR=$(abspath $(MAXNUM)/$1/reports)
maxnum_openroad = cd $(MAXNUM_RUN) && env $(call maxnum_env,$1) $2 openroad -no_init -no_splash -threads $(THREADS) -exit $3

MAXNUM_RTL = $(addprefix $(MAXNUM_SRC)/,$(call rtl_files,rce_slice))

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: maxnum-slice-synth maxnum-slice-patch maxnum-slice-import maxnum-slice-eco maxnum-slice-gds \
  maxnum-views maxnum-top-db maxnum-top-gds maxnum-gds

# The patched RTL through the partition's own synthesis script
maxnum-slice-synth: maxnum-source
	$(call stage,maxnum/rce_slice,synth,$(MAXNUM_SLICE)/synth.v, \
	  flow/synth.tcl flow/rce_slice.mk $(MAXNUM_RTL), \
	  env $(call level_env,rce_slice) LEVEL_DIR=$(MAXNUM_SLICE) REPORT_DIR=$(MAXNUM_SLICE)/reports \
	    RTL_FILES="$(MAXNUM_RTL)" yosys -c flow/synth.tcl)

# Gates of the changed registers' new cones, down to nets of the routed
# partition that the solver proves equal
MAXNUM_PATCH_LIBS = $(SS_LIBS) $(MACRO_LIBS)

maxnum-slice-patch: maxnum-slice-synth slice-eco
	$(call stage,maxnum/rce_slice,patch,$(MAXNUM_SLICE)/patch.tcl, \
	  $(MAXNUM_SLICE)/synth.key $(BUILD)/rce_slice/eco.key eco/cone_patch.py, \
	  $(PYTHON) eco/cone_patch.py --liberty $(MAXNUM_PATCH_LIBS) \
	    --old $(BUILD)/rce_slice/final.v --old-synth $(BUILD)/rce_slice/synth.v --new $(MAXNUM_SLICE)/synth.v \
	    --hold scan_en=0 --hold test_mode=0 --ignore-port 'scan_out*' --prefix eco_maxnum \
	    --tcl $(MAXNUM_SLICE)/patch.tcl --report $(MAXNUM_SLICE)/reports/patch.txt)

# The patch on the routed partition: new cells placed with the others
# locked, the nets that changed routed again. The detailed route can stop at
# a pin without an access point (DRT-1231), also on a net that the patch
# leaves alone. The stage then runs again in a new session, with the nets
# of the pins that the log names routed again too.
maxnum-slice-import: maxnum-slice-patch
	$(call stage,maxnum/rce_slice,import,$(MAXNUM_SLICE)/post_route.odb, \
	  $(MAXNUM_SLICE)/patch.key eco/import.tcl eco/maxnum/flow.mk $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  pins="$(MAXNUM_ROUTE_PINS)"; \
	  for attempt in 1 2 3 4; do \
	    log=$(MAXNUM_SLICE)/logs/import_$$attempt.log; \
	    echo "import attempt $$attempt with the nets at $$pins"; \
	    env $(call level_env,rce_slice) LEVEL_DIR=$(MAXNUM_SLICE) REPORT_DIR=$(MAXNUM_SLICE)/reports \
	      ECO_START_ODB=$(BUILD)/rce_slice/final.odb ECO_START_SPEF=$(BUILD)/rce_slice/final.spef \
	      ECO_PATCH=$(MAXNUM_SLICE)/patch.tcl ECO_PREFIX=eco_maxnum ECO_ROUTE_PINS="$$pins" \
	      openroad -no_init -no_splash -threads $(THREADS) -exit eco/import.tcl > $$log 2>&1 && break; \
	    found=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	    if [ -z "$$found" ] || [ $$attempt -eq 4 ]; then tail -n 40 $$log; exit 1; fi; \
	    pins="$$pins $$found"; \
	  done; \
	  cat $$log)

# Pins of the base layout without an access point for the patch's detailed
# route, found so in run 026
MAXNUM_ROUTE_PINS := g_lane\[6\].u_lane.sum_value\[7\]_reg/SE g_lane\[1\].u_lane.swap_small\[9\]_reg/D

# Named fixes of what the patch broke, by the base flow's fix stage
maxnum-slice-eco: maxnum-slice-import maxnum-run
	$(call stage,maxnum/rce_slice,eco,$(MAXNUM_SLICE)/final.odb, \
	  $(MAXNUM_SLICE)/import.key eco/maxnum/rce_slice_fixes.tcl flow/eco.tcl $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  $(call maxnum_openroad,rce_slice,,flow/eco.tcl))

maxnum-slice-gds: maxnum-slice-eco
	$(call stage,maxnum/rce_slice,gds,$(MAXNUM_SLICE)/final.gds, \
	  $(MAXNUM_SLICE)/eco.key flow/gds.sh, \
	  cd $(MAXNUM_RUN) && bash flow/gds.sh rce_slice)

maxnum-views: maxnum-slice-eco
	$(call stage,maxnum/rce_slice,views,$(MAXNUM_SLICE)/views/rce_slice_TT.lib, \
	  $(MAXNUM_SLICE)/eco.key flow/views.tcl $(OPENROAD_COMMON) $(SDC_rce_slice), \
	  ( $(call maxnum_openroad,rce_slice,CORNER=SS,flow/views.tcl) ) && \
	  ( $(call maxnum_openroad,rce_slice,CORNER=FF,flow/views.tcl) ) && \
	  ( $(call maxnum_openroad,rce_slice,CORNER=TT,flow/views.tcl) ))

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# The top's own layout is the released one, written as the ECO top's
# database with the released wiring's parasitics; its GDS takes the ECO
# partition's layout
maxnum-top-db: maxnum-views top-hold
	$(call stage,maxnum/rce,db,$(MAXNUM_TOP)/final.odb, \
	  $(BUILD)/rce/hold.key $(MAXNUM_SLICE)/views.key eco/top_db.tcl $(OPENROAD_COMMON), \
	  env $(call level_env,rce) LEVEL_DIR=$(MAXNUM_TOP) REPORT_DIR=$(MAXNUM_TOP)/reports \
	    BLOCK_LEFS=$(MAXNUM_SLICE)/views/rce_slice.lef ECO_START_ODB=$(BUILD)/rce/final.odb \
	    openroad -no_init -no_splash -threads $(THREADS) -exit eco/top_db.tcl && \
	  cp $(BUILD)/rce/final.spef $(MAXNUM_TOP)/final.spef)

maxnum-top-gds: maxnum-slice-gds maxnum-top-db maxnum-run
	$(call stage,maxnum/rce,gds,$(MAXNUM_TOP)/final.gds, \
	  $(MAXNUM_TOP)/db.key $(MAXNUM_SLICE)/gds.key flow/gds.sh, \
	  cd $(MAXNUM_RUN) && bash flow/gds.sh rce)

maxnum-gds: maxnum-slice-gds maxnum-top-gds

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff-maxnum signoff-maxnum-slice signoff-maxnum-top own-checks-maxnum

signoff-maxnum-slice: maxnum-slice-gds maxnum-views
	signoff run signoff/rce_slice_maxnum.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The top's levels check reads the ECO partition's whole run
signoff-maxnum-top: maxnum-top-gds signoff-maxnum-slice
	signoff run signoff/rce_maxnum.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-maxnum: signoff-maxnum-top

# The project's own checks on the ECO's final netlists and sign-off reports
MAXNUM_SIGNOFF := $(BUILD)/signoff
MAXNUM_OWN_CHECKS = STACHECKS=$(MAXNUM)/stachecks SIM_DIR=$(MAXNUM)/simchecks \
  TOP_NETLIST=$(MAXNUM_SIGNOFF)/rce_maxnum/layout/final.v SLICE_NETLIST=$(MAXNUM_SIGNOFF)/rce_slice_maxnum/layout/final.v \
  TOP_SPEF_SS=$(MAXNUM_SIGNOFF)/rce_maxnum/parasitics/SS.spef TOP_SPEF_FF=$(MAXNUM_SIGNOFF)/rce_maxnum/parasitics/FF.spef \
  SLICE_SPEF_SS=$(MAXNUM_SIGNOFF)/rce_slice_maxnum/parasitics/SS.spef SLICE_SPEF_FF=$(MAXNUM_SIGNOFF)/rce_slice_maxnum/parasitics/FF.spef \
  TOP_REPORT=$(MAXNUM_SIGNOFF)/rce_maxnum/report.json SLICE_REPORT=$(MAXNUM_SIGNOFF)/rce_slice_maxnum/report.json \
  FOUR_STATE_TOP=$(MAXNUM_SIGNOFF)/rce_maxnum/layout/final.v FOUR_STATE_SLICE=$(MAXNUM_SIGNOFF)/rce_slice_maxnum/layout/final.v \
  SHIFT_EXCEPTION_VIEW=$(MAXNUM_SLICE)/views/rce_slice_SS.lib \
  OWN_SLICE_FINAL=$(MAXNUM_SLICE)/final.v OWN_TOP_FINAL=$(BUILD)/rce/final.v REPORT_VARIANT=maxnum \
  ATPG_DIR=$(MAXNUM)/stuck_at

own-checks-maxnum:
	@$(MAKE) --no-print-directory own-checks $(MAXNUM_OWN_CHECKS)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The ECO slice with its patch cells and repair buffers highlighted
.PHONY: maxnum-image
maxnum-image:
	$(call openroad,rce_slice,LEVEL_DIR=$(MAXNUM_SLICE) REPORT_DIR=$(MAXNUM_SLICE)/reports \
	  ECO_CELLS="eco_*" QT_QPA_PLATFORM=offscreen,eco/image.tcl)
	cp $(MAXNUM_SLICE)/reports/eco.png runs/rce_slice_maxnum_eco.png

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Both ECO levels beside the base ones, in handoff/maxnum. The ECO top is
# modelled with the ECO partition's views.
MAXNUM_VIEWS := $(MAXNUM_SLICE)/views
HANDOFF_ITEMS += maxnum-rce_slice maxnum-rce

HANDOFF_DESIGN.maxnum-rce_slice := rce_slice
HANDOFF_SOURCE.maxnum-rce_slice := $(MAXNUM_SLICE)
HANDOFF_OUT.maxnum-rce_slice    := $(HANDOFF)/maxnum/rce_slice
HANDOFF_VIEW_FILES.maxnum-rce_slice := $(MAXNUM_VIEWS)/rce_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(MAXNUM_VIEWS)/rce_slice_$(corner).lib $(MAXNUM_VIEWS)/rce_slice_$(corner)_clock.txt)

HANDOFF_DESIGN.maxnum-rce        := rce
HANDOFF_SOURCE.maxnum-rce        := $(MAXNUM_TOP)
HANDOFF_OUT.maxnum-rce           := $(HANDOFF)/maxnum/rce
HANDOFF_MODEL_CORNERS.maxnum-rce := $(HANDOFF_CORNERS)
HANDOFF_ENV.maxnum-rce := BLOCK_LEFS=$(MAXNUM_VIEWS)/rce_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),BLOCK_$(corner)_LIBS=$(MAXNUM_VIEWS)/rce_slice_$(corner).lib)

.PHONY: handoff-maxnum handoff-maxnum-rce_slice handoff-maxnum-rce
handoff: maxnum-gds maxnum-views

handoff-maxnum-rce_slice handoff-maxnum-rce: handoff-maxnum-%:
	$(call handoff_item,maxnum-$*)

handoff-maxnum:
	@status=0; \
	$(MAKE) --no-print-directory handoff-maxnum-rce_slice || status=1; \
	$(MAKE) --no-print-directory handoff-maxnum-rce || status=1; \
	exit $$status
