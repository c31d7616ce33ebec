# ============================================================================
# zt_slice.mk  Top-level build through global placement
# ============================================================================

SLICE_DIR     := $(BUILD)/zt_slice
SLICE_RTL     := $(sort $(wildcard rtl/*.sv))
SLICE_SDC     := sdc/zt_slice.func.sdc
SLICE_VT      := R L
SLICE_REGS    := u_regs u_ctl_core
SLICE_NETLIST := $(SLICE_DIR)/synth/zt_slice.v
SLICE_LAYOUT  := $(SLICE_DIR)/layout
SLICE_REPORTS := $(SLICE_DIR)/reports
SLICE_LOGS    := $(SLICE_DIR)/logs
SLICE_DEF     := $(SLICE_LAYOUT)/zt_slice.placed.def
SLICE_PICTURE := $(SLICE_REPORTS)/zt_slice.placed.png

SYNTH_SCRIPT_zt_slice := tools/synth_zt_slice.tcl

# ----------------------------------------------------------------------------
# Hardened pipe views
# ----------------------------------------------------------------------------
# The abstract and the timing views are written from the pipe's placed
# database, the timing views one session a corner, because a session with
# several corners gives every view the slow clock-to-output.
PIPE_VIEWS    := $(PIPE_DIR)/views
PIPE_LEF      := $(PIPE_VIEWS)/zt_pipe.lef
PIPE_LIB_SLOW := $(PIPE_VIEWS)/zt_pipe_slow.lib
PIPE_LIBS     := $(PIPE_VIEWS)/zt_pipe_slow.lib $(PIPE_VIEWS)/zt_pipe_typical.lib \
                 $(PIPE_VIEWS)/zt_pipe_fast.lib

.PHONY: pipe-views
pipe-views: $(PIPE_LEF) $(PIPE_LIBS)

$(PIPE_DIR)/views.sum: $(KIT_TCL) $(PIPE_LAYOUT)/3_3_place.odb FORCE
	$(call content_sum,flow/zt_pipe/views.tcl $(PIPE_SDC) $(KIT_TCL) $(PIPE_LAYOUT)/3_3_place.odb,"$(PIPE_VT)" "$(PNR_VERSION)")

$(PIPE_DIR)/abstract.sum: $(KIT_TCL) $(PIPE_LAYOUT)/3_3_place.odb FORCE
	$(call content_sum,flow/zt_pipe/abstract.tcl $(KIT_TCL) $(PIPE_LAYOUT)/3_3_place.odb,"$(PNR_VERSION)")

$(PIPE_LEF): $(PIPE_DIR)/abstract.sum
	@mkdir -p $(PIPE_VIEWS) $(PIPE_LOGS)
	@echo "pipe: $(notdir $@)"
	@env $(PIPE_ENV) STAGE_IN=$(PIPE_LAYOUT)/3_3_place.odb VIEW_LEF=$@ \
	    $(call run_pnr,flow/zt_pipe/abstract.tcl,$(PIPE_LOGS)/abstract.log)

$(PIPE_VIEWS)/zt_pipe_slow.lib:    VIEW_CORNER := SS
$(PIPE_VIEWS)/zt_pipe_typical.lib: VIEW_CORNER := TT
$(PIPE_VIEWS)/zt_pipe_fast.lib:    VIEW_CORNER := FF

$(PIPE_LIBS): $(PIPE_DIR)/views.sum
	@mkdir -p $(PIPE_VIEWS) $(PIPE_LOGS)
	@echo "pipe: $(notdir $@)"
	@env $(PIPE_ENV) STAGE_IN=$(PIPE_LAYOUT)/3_3_place.odb VIEW_CORNER=$(VIEW_CORNER) VIEW_LIB=$@ \
	    $(call run_pnr,flow/zt_pipe/views.tcl,$(PIPE_LOGS)/views_$(VIEW_CORNER).log)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
SLICE_ENV = KIT_TCL=$(KIT_TCL) THREADS=$(THREADS) SLICE_VT="$(SLICE_VT)" \
    SLICE_SDC=$(SLICE_SDC) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_REGS="$(SLICE_REGS)" \
    PIPE_LEF=$(PIPE_LEF) PIPE_LIB=$(PIPE_LIB_SLOW) REPORT_DIR=$(SLICE_REPORTS)

.PHONY: synth-slice floorplan-slice place-slice

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_LAYOUT)/2_2_pdn.odb
place-slice: $(SLICE_DEF) $(SLICE_PICTURE)

# Synthesis, with each pipe read as its hardened view
$(SLICE_DIR)/synth.sum: $(KIT_TCL) $(PIPE_LEF) $(PIPE_LIB_SLOW) FORCE
	$(call content_sum,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT_zt_slice) $(KIT_TCL) $(PIPE_LEF) $(PIPE_LIB_SLOW),"$(SLICE_VT)" "$(SYNTH_VERSION)")

$(SLICE_NETLIST): $(SLICE_DIR)/synth.sum
	@mkdir -p $(SLICE_LOGS)
	@echo "slice: $(notdir $@)"
	@env $(SLICE_ENV) SYNTH_OUT=$(@D) SYNTH_SDC=$(SLICE_SDC) SYNTH_VT="$(SLICE_VT)" \
	    SYNTH_RTL="$(SLICE_RTL)" $(call run_synth,zt_slice,$(SLICE_LOGS)/synth.log)

# Layout stages: each reads the database of the one before and writes its own.
SLICE_STAGE_INPUTS := flow/zt_slice/libraries.tcl $(SLICE_SDC) $(KIT_TCL) $(PIPE_LEF) $(PIPE_LIB_SLOW)

$(SLICE_DIR)/%.sum: $(KIT_TCL) FORCE
	$(call content_sum,$(SLICE_STAGE_INPUTS) $(filter-out $(KIT_TCL) FORCE,$^),"$(SLICE_VT)" "$(SLICE_REGS)" "$(PNR_VERSION)")

$(SLICE_DIR)/floorplan.sum: flow/zt_slice/floorplan.tcl
$(SLICE_DIR)/pdn.sum:       flow/zt_slice/pdn.tcl
$(SLICE_DIR)/place.sum:     flow/zt_slice/place.tcl
$(SLICE_DIR)/picture.sum:   flow/zt_slice/picture.tcl

# $(call slice_stage,SCRIPT,INPUT_DATABASE,OUTPUT_DATABASE) runs one stage.
slice_stage = @mkdir -p $(SLICE_LAYOUT) $(SLICE_REPORTS) $(SLICE_LOGS); \
    echo "slice: $(notdir $(3))"; \
    env $(SLICE_ENV) $(if $(2),STAGE_IN=$(2)) STAGE_OUT=$(3) PLACED_DEF=$(SLICE_DEF) \
    $(call run_pnr,flow/zt_slice/$(1).tcl,$(SLICE_LOGS)/$(basename $(notdir $(3))).log)

$(SLICE_LAYOUT)/2_1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_DIR)/floorplan.sum
	$(call slice_stage,floorplan,,$@)

$(SLICE_LAYOUT)/2_2_pdn.odb: $(SLICE_LAYOUT)/2_1_floorplan.odb $(SLICE_DIR)/pdn.sum
	$(call slice_stage,pdn,$<,$@)

# The placement stage writes the database and the DEF together.
$(SLICE_LAYOUT)/3_1_place.odb $(SLICE_DEF) &: $(SLICE_LAYOUT)/2_2_pdn.odb $(SLICE_DIR)/place.sum
	$(call slice_stage,place,$<,$(SLICE_LAYOUT)/3_1_place.odb)

# The router draws no pictures, so OpenROAD draws the placement from the DEF.
$(SLICE_PICTURE): $(SLICE_DEF) $(SLICE_DIR)/picture.sum
	@echo "slice: $(notdir $@)"
	@env KIT_TCL=$(KIT_TCL) SLICE_VT="$(SLICE_VT)" PIPE_LEF=$(abspath $(PIPE_LEF)) \
	    PLACED_DEF=$(abspath $<) PICTURE=$(abspath $@) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit \
	    flow/zt_slice/picture.tcl > $(SLICE_LOGS)/picture.log 2>&1 \
	    || { tail -n 30 $(SLICE_LOGS)/picture.log; exit 1; }
