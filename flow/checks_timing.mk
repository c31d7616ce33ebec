# ============================================================================
# checks_timing.mk  Flat timing and cell figures across both levels
# ============================================================================

# Both checks read what the sign-off runs of the two levels left.
SIGNOFF_TOP_DIR  := $(BUILD)/signoff/zt_slice
SIGNOFF_PIPE_DIR := $(BUILD)/signoff/zt_pipe

.PHONY: check-flat-timing check-cell-figures

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner, as MODE:CORNER, and one at a time,
# because each holds the whole slice. Every session runs, and the target
# fails if any did.
FLAT_DIR      := $(BUILD)/checks/flat_timing
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF
FLAT_SDC_DIR  := sdc

check-flat-timing: $(KIT_TCL)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; name=$${mode}_$$corner; \
	    echo "flat timing: $$mode at $$corner"; \
	    ( env KIT_TCL=$(KIT_TCL) THREADS=$(THREADS) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	        FLAT_SDC=$(FLAT_SDC_DIR)/zt_slice.$$mode.sdc \
	        FLAT_TOP_NETLIST=$(SIGNOFF_TOP_DIR)/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_TOP_DIR)/parasitics/$$corner.spef \
	        FLAT_PIPE_NETLIST=$(SIGNOFF_PIPE_DIR)/layout/final.v FLAT_PIPE_SPEF=$(SIGNOFF_PIPE_DIR)/parasitics/$$corner.spef \
	        FLAT_FIGURES=$(FLAT_DIR)/$$name.figures FLAT_REPORT=$(FLAT_DIR)/$$name.paths.rpt \
	        $(call run_pnr,flow/checks/flat_timing.tcl,$(FLAT_DIR)/$$name.log) ) || status=1; \
	    grep -E '^(setup_wns_ps|hold_wns_ps|result|failure) ' $(FLAT_DIR)/$$name.figures 2>/dev/null; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share and pipe utilization
# ----------------------------------------------------------------------------
CELL_FIGURES      := $(BUILD)/checks/cell_figures.txt
CELL_FIGURES_LEFS  = $(shell sed -n 's/^KIT_TECH_LEF := //p; s/^KIT_CELL_LEF_[A-Z]* := //p; \
    s/^KIT_MACRO_LEF_[A-Za-z0-9_]* := //p' $(KIT_DIR)/kit.mk)

check-cell-figures: $(KIT_TCL)
	@$(PYTHON) scripts/cell_figures.py \
	    --top-netlist $(SIGNOFF_TOP_DIR)/layout/final.v --pipe-netlist $(SIGNOFF_PIPE_DIR)/layout/final.v \
	    --synth-netlist $(PIPE_NETLIST) --floorplan-log $(PIPE_LOGS)/2_1_floorplan.log \
	    --final-def $(SIGNOFF_PIPE_DIR)/layout/final.def --lef $(CELL_FIGURES_LEFS) --figures $(CELL_FIGURES)
