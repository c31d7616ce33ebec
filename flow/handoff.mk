# ============================================================================
# handoff.mk  Slice views and stand-alone constraints of both levels
# ============================================================================

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# $(call kit_corner,CORNER) gives the kit's name of a corner.
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# ----------------------------------------------------------------------------
# Slice abstract and timing views
# ----------------------------------------------------------------------------
# Both come from the repaired database, the timing views with its SPEF, one
# session a corner and the pipes by their views of that corner.
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_LEF   := $(SLICE_VIEWS)/zt_slice.lef
SLICE_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/zt_slice_$(corner).lib)

.PHONY: slice-views
slice-views: $(SLICE_LEF) $(SLICE_LIBS)

$(SLICE_DIR)/abstract.sum: $(KIT_TCL) $(SLICE_ECO) FORCE
	$(call content_sum,flow/zt_slice/abstract.tcl $(KIT_TCL) $(SLICE_ECO),"$(PNR_VERSION)")

$(SLICE_DIR)/views.sum: $(KIT_TCL) $(SLICE_ECO) $(SLICE_SPEF) $(PIPE_LIBS) FORCE
	$(call content_sum,flow/zt_slice/views.tcl $(SLICE_SDC) $(KIT_TCL) $(SLICE_ECO) $(SLICE_SPEF) $(PIPE_LIBS),"$(SLICE_VT)" "$(PNR_VERSION)")

$(SLICE_LEF): $(SLICE_DIR)/abstract.sum
	@mkdir -p $(SLICE_VIEWS) $(SLICE_LOGS)
	@echo "slice: $(notdir $@)"
	@env $(SLICE_ENV) STAGE_IN=$(SLICE_ECO) VIEW_LEF=$@ \
	    $(call run_pnr,flow/zt_slice/abstract.tcl,$(SLICE_LOGS)/abstract.log)

$(SLICE_LIBS): $(SLICE_VIEWS)/zt_slice_%.lib: $(SLICE_DIR)/views.sum
	@mkdir -p $(SLICE_VIEWS) $(SLICE_LOGS)
	@echo "slice: $(notdir $@)"
	@env $(SLICE_ENV) STAGE_IN=$(SLICE_ECO) VIEW_SPEF=$(SLICE_SPEF) VIEW_CORNER=$(call kit_corner,$*) \
	    VIEW_PIPE_LIB=$(PIPE_VIEWS)/zt_pipe_$*.lib VIEW_LIB=$@ \
	    $(call run_pnr,flow/zt_slice/views.tcl,$(SLICE_LOGS)/views_$(call kit_corner,$*).log)

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------
# Each level's SDC of a mode is read on its routed database at one corner,
# and written again with every port budget as a plain number, so that it
# sources nothing. File names are LEVEL.MODE.CORNER.sdc.
PIPE_HANDOFF_DIR  := $(PIPE_DIR)/handoff
SLICE_HANDOFF_DIR := $(SLICE_DIR)/handoff
PIPE_HANDOFF_SDC  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(PIPE_HANDOFF_DIR)/zt_pipe.$(mode).$(corner).sdc))
SLICE_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_HANDOFF_DIR)/zt_slice.$(mode).$(corner).sdc))

# $(call handoff_mode,STEM) and $(call handoff_corner,STEM) split LEVEL.MODE.CORNER.
handoff_mode   = $(word 2,$(subst ., ,$(1)))
handoff_corner = $(word 3,$(subst ., ,$(1)))

.PHONY: handoff-sdc
handoff-sdc: $(PIPE_HANDOFF_SDC) $(SLICE_HANDOFF_SDC)

$(PIPE_DIR)/handoff.sum: $(KIT_TCL) $(PIPE_ROUTED) $(PIPE_SPEF) FORCE
	$(call content_sum,flow/handoff_sdc.tcl $(foreach mode,$(HANDOFF_MODES),sdc/zt_pipe.$(mode).sdc) \
	    $(KIT_TCL) $(PIPE_ROUTED) $(PIPE_SPEF),"$(PIPE_VT)" "$(PNR_VERSION)")

$(SLICE_DIR)/handoff.sum: $(KIT_TCL) $(SLICE_ECO) $(SLICE_SPEF) $(PIPE_LIBS) FORCE
	$(call content_sum,flow/handoff_sdc.tcl $(foreach mode,$(HANDOFF_MODES),sdc/zt_slice.$(mode).sdc) \
	    $(KIT_TCL) $(SLICE_ECO) $(SLICE_SPEF) $(PIPE_LIBS),"$(SLICE_VT)" "$(PNR_VERSION)")

$(PIPE_HANDOFF_SDC): $(PIPE_HANDOFF_DIR)/%.sdc: $(PIPE_DIR)/handoff.sum
	@mkdir -p $(@D) $(PIPE_LOGS)
	@echo "pipe: $(notdir $@)"
	@env KIT_TCL=$(KIT_TCL) THREADS=$(THREADS) VIEW_VT="$(PIPE_VT)" STAGE_IN=$(PIPE_ROUTED) \
	    VIEW_SPEF=$(PIPE_SPEF) VIEW_CORNER=$(call kit_corner,$(call handoff_corner,$*)) \
	    MODE_SDC=sdc/zt_pipe.$(call handoff_mode,$*).sdc HANDOFF_SDC=$@ \
	    $(call run_pnr,flow/handoff_sdc.tcl,$(PIPE_LOGS)/handoff_$*.log)

$(SLICE_HANDOFF_SDC): $(SLICE_HANDOFF_DIR)/%.sdc: $(SLICE_DIR)/handoff.sum
	@mkdir -p $(@D) $(SLICE_LOGS)
	@echo "slice: $(notdir $@)"
	@env KIT_TCL=$(KIT_TCL) THREADS=$(THREADS) VIEW_VT="$(SLICE_VT)" STAGE_IN=$(SLICE_ECO) \
	    VIEW_SPEF=$(SLICE_SPEF) VIEW_CORNER=$(call kit_corner,$(call handoff_corner,$*)) \
	    VIEW_BLOCK_LIB=$(PIPE_VIEWS)/zt_pipe_$(call handoff_corner,$*).lib \
	    MODE_SDC=sdc/zt_slice.$(call handoff_mode,$*).sdc HANDOFF_SDC=$@ \
	    $(call run_pnr,flow/handoff_sdc.tcl,$(SLICE_LOGS)/handoff_$*.log)
