# =============================================================================
# handoff.mk               Hand-off of both levels from their final databases
# =============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := rce_slice rce
HANDOFF_ITEMS    = $(HANDOFF_LEVELS)
HANDOFF_CORNERS := SS TT FF

# An item is a level or a variant of one (an ECO). Its design, the folder
# of its final database and its output folder default to the level's.
handoff_design = $(or $(HANDOFF_DESIGN.$1),$1)
handoff_source = $(or $(HANDOFF_SOURCE.$1),$(BUILD)/$1)
handoff_out    = $(or $(HANDOFF_OUT.$1),$(HANDOFF)/$1)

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

handoff_openroad = $(call openroad,$(call handoff_design,$1), \
  LEVEL_DIR=$(call handoff_source,$1) HANDOFF_DIR=$(call handoff_out,$1).partial $(HANDOFF_ENV.$1) $2,$3)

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
  echo "handoff $1: FAILED:$$failed, see $(HANDOFF)/logs/$1 and $(call handoff_out,$1).partial"; exit 1; fi;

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
# item is written even if the one before it failed.
handoff-only:
	@status=0; \
	for item in $(HANDOFF_ITEMS); do \
	  $(MAKE) --no-print-directory handoff-$$item || status=1; \
	done; \
	exit $$status

# An item is written to a folder of its own and moved into place only once
# every file and the manifest are written, so that a failed run leaves no
# folder that looks complete
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	$(call handoff_item,$*)

# handoff_item ITEM
define handoff_item
	@rm -rf $(call handoff_out,$1) $(call handoff_out,$1).partial $(HANDOFF)/logs/$1
	@mkdir -p $(call handoff_out,$1).partial $(HANDOFF)/logs/$1
	@failed=""; \
$(call handoff_step,$1,copy, \
  cp $(call handoff_source,$1)/final.gds $(call handoff_out,$1).partial/$(call handoff_design,$1).gds && \
  cp $(call handoff_source,$1)/final.odb $(call handoff_out,$1).partial/$(call handoff_design,$1).odb && \
  cp $(call handoff_source,$1)/final.spef $(call handoff_out,$1).partial/$(call handoff_design,$1).spef \
  $(if $(HANDOFF_VIEW_FILES.$1),&& cp $(HANDOFF_VIEW_FILES.$1) $(call handoff_out,$1).partial/)) \
$(call handoff_step,$1,netlists,$(call handoff_openroad,$1,,flow/handoff_netlists.tcl)) \
$(foreach corner,$(HANDOFF_MODEL_CORNERS.$1), \
  $(call handoff_step,$1,model_$(corner),$(call handoff_openroad,$1,CORNER=$(corner),flow/handoff_model.tcl))) \
$(foreach mode,$(HANDOFF_MODES.$(call handoff_design,$1)), \
  $(call handoff_step,$1,sdc_$(mode),$(call handoff_openroad,$1, \
    HANDOFF_MODE=$(mode) HANDOFF_SDC="$(call handoff_sdc,$(call handoff_design,$1),$(mode))",flow/handoff_sdc.tcl))) \
$(call handoff_stop,$1) \
$(call handoff_step,$1,manifest, \
  $(PYTHON) scripts/handoff_manifest.py --design $(call handoff_design,$1) --database $(call handoff_source,$1)/final.odb \
    $(foreach file,gds odb spef,--source $(call handoff_design,$1).$(file)=$(call handoff_source,$1)/final.$(file)) \
    $(foreach file,$(HANDOFF_VIEW_FILES.$1),--source $(notdir $(file))=$(file)) \
    $(foreach mode,$(HANDOFF_MODES.$(call handoff_design,$1)),--source "$(call handoff_design,$1)_$(mode).sdc=$(call handoff_sdc,$(call handoff_design,$1),$(mode))") \
    $(call handoff_out,$1).partial) \
$(call handoff_stop,$1) \
mkdir -p $(dir $(call handoff_out,$1)) && mv $(call handoff_out,$1).partial $(call handoff_out,$1) && \
echo "handoff $1: written to $(call handoff_out,$1)"
endef
