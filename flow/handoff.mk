# =============================================================================
# handoff.mk               Hand-off of both levels from their final databases
# =============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := rce_slice rce
HANDOFF_CORNERS := SS TT FF

# Sign-off modes of each level
HANDOFF_MODES.rce_slice := func shift capture bist
HANDOFF_MODES.rce       := func shift capture bist tap

# The top is written as a block of its own, one corner a session
HANDOFF_MODEL_CORNERS.rce := $(HANDOFF_CORNERS)

# -----------------------------------------------------------------------------
# Views of the partition
# -----------------------------------------------------------------------------

# The partition is handed off with the routed views that the top reads, and
# the top's sessions read those too, whatever TOP_VIEWS it was placed with
HANDOFF_VIEWS := $(BUILD)/rce_slice/views
HANDOFF_VIEW_FILES.rce_slice := $(HANDOFF_VIEWS)/rce_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/rce_slice_$(corner).lib $(HANDOFF_VIEWS)/rce_slice_$(corner)_clock.txt)
HANDOFF_ENV.rce := BLOCK_LEFS=$(HANDOFF_VIEWS)/rce_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),BLOCK_$(corner)_LIBS=$(HANDOFF_VIEWS)/rce_slice_$(corner).lib)

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

handoff_openroad = $(call openroad,$1,HANDOFF_DIR=$(HANDOFF)/$1.partial $(HANDOFF_ENV.$1) $2,$3)

# A mode reads constraints/<level>_<mode>.sdc, or the files that
# HANDOFF_SDC.<level>.<mode> names, as a sign-off mode may list several
handoff_sdc = $(or $(HANDOFF_SDC.$1.$2),constraints/$1_$2.sdc)

# handoff_step LEVEL NAME COMMAND runs, logs and times one step as a single
# shell statement. A failed step joins the shell's list of failures and the
# next one runs, so that one pass reports every file that cannot be written.
handoff_step = log=$(HANDOFF)/logs/$1/$2.log; start=$$(date +%s); \
  echo "handoff $1 $2: running, log in $$log"; \
  if ( $3 ) > $$log 2>&1; then \
    seconds=$$(( $$(date +%s) - start )); \
    echo "handoff $1 $2: done in $$seconds s"; \
    echo "$2 $$seconds" >> $(HANDOFF)/logs/$1/runtime.txt; \
  else \
    tail -n 20 $$log; echo "handoff $1 $2: FAILED"; failed="$$failed $2"; \
  fi;

# Failures end a level ahead of its manifest
handoff_stop = if [ -n "$$failed" ]; then \
  echo "handoff $1: FAILED:$$failed, see $(HANDOFF)/logs/$1 and $(HANDOFF)/$1.partial"; exit 1; fi;

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: handoff handoff-only $(addprefix handoff-,$(HANDOFF_LEVELS))

# Both levels through GDS and views, then the hand-off. flow/gds.sh streams
# into build/ whatever BUILD is, so the flow is run only there, and finals
# elsewhere are handed off with handoff-only.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build)
$(error make handoff runs the flow, whose GDS stage writes build/ for any BUILD; use make handoff-only BUILD=$(BUILD))
endif
endif

handoff: slice-gds views top-gds
	@$(MAKE) --no-print-directory handoff-only

# The hand-off from the finals as they stand, without running the flow. Each
# level is written even if the one before it failed.
handoff-only:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-$$level || status=1; \
	done; \
	exit $$status

# A level is written to a folder of its own and moved into place only once
# every file and the manifest are written, so that a failed run leaves no
# folder that looks complete
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@rm -rf $(HANDOFF)/$* $(HANDOFF)/$*.partial $(HANDOFF)/logs/$*
	@mkdir -p $(HANDOFF)/$*.partial $(HANDOFF)/logs/$*
	@failed=""; \
	$(call handoff_step,$*,copy, \
	  cp $(BUILD)/$*/final.gds $(HANDOFF)/$*.partial/$*.gds && \
	  cp $(BUILD)/$*/final.odb $(HANDOFF)/$*.partial/$*.odb && \
	  cp $(BUILD)/$*/final.spef $(HANDOFF)/$*.partial/$*.spef \
	  $(if $(HANDOFF_VIEW_FILES.$*),&& cp $(HANDOFF_VIEW_FILES.$*) $(HANDOFF)/$*.partial/)) \
	$(call handoff_step,$*,netlists,$(call handoff_openroad,$*,,flow/handoff_netlists.tcl)) \
	$(foreach corner,$(HANDOFF_MODEL_CORNERS.$*), \
	  $(call handoff_step,$*,model_$(corner),$(call handoff_openroad,$*,CORNER=$(corner),flow/handoff_model.tcl))) \
	$(foreach mode,$(HANDOFF_MODES.$*), \
	  $(call handoff_step,$*,sdc_$(mode),$(call handoff_openroad,$*, \
	    HANDOFF_MODE=$(mode) HANDOFF_SDC="$(call handoff_sdc,$*,$(mode))",flow/handoff_sdc.tcl))) \
	$(call handoff_stop,$*) \
	$(call handoff_step,$*,manifest, \
	  $(PYTHON) scripts/handoff_manifest.py --design $* --database $(BUILD)/$*/final.odb \
	    $(foreach file,gds odb spef,--source $*.$(file)=$(BUILD)/$*/final.$(file)) \
	    $(foreach file,$(HANDOFF_VIEW_FILES.$*),--source $(notdir $(file))=$(file)) \
	    $(foreach mode,$(HANDOFF_MODES.$*),--source "$*_$(mode).sdc=$(call handoff_sdc,$*,$(mode))") \
	    $(HANDOFF)/$*.partial) \
	$(call handoff_stop,$*) \
	mv $(HANDOFF)/$*.partial $(HANDOFF)/$* && \
	echo "handoff $*: written to $(HANDOFF)/$*"
