# ============================================================================
# zt_slice_reports.mk  Cell classes and congestion map of the routed slice
# ============================================================================

SLICE_CELL_CLASSES := $(SLICE_REPORTS)/cell_classes.rpt
SLICE_CONGESTION   := $(SLICE_REPORTS)/zt_slice_congestion.png

.PHONY: cells-slice congestion-slice

# The routed slice needs the routed pipe's views, so the pipe is finished
# first in makes of its own, as for final-slice.
cells-slice:
	@$(MAKE) --no-print-directory final-pipe
	@$(MAKE) --no-print-directory pipe-views
	@$(MAKE) --no-print-directory $(SLICE_CELL_CLASSES)

congestion-slice:
	@$(MAKE) --no-print-directory final-pipe
	@$(MAKE) --no-print-directory pipe-views
	@$(MAKE) --no-print-directory $(SLICE_CONGESTION)

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Every instance of the database after the repair stage falls in one class,
# and the run fails on any that does not.
$(SLICE_DIR)/cell_classes.sum: $(KIT_TCL) $(PIPE_LIBS) $(PIPE_FIGURES) FORCE
	$(call content_sum,flow/zt_slice/cell_classes.tcl $(SLICE_LATE_INPUTS),"$(SLICE_VT)" "$(PNR_VERSION)")

$(SLICE_CELL_CLASSES): $(SLICE_ECO) $(SLICE_DIR)/cell_classes.sum
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	@echo "slice: $(notdir $@)"
	@env $(SLICE_LATE_ENV) STAGE_IN=$(SLICE_ECO) CELL_REPORT=$@ \
	    $(call run_pnr,flow/zt_slice/cell_classes.tcl,$(SLICE_LOGS)/cell_classes.log)

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------
# The overflow of the routing stage's last global route, from the router's
# own congestion report, drawn over the outline of the placed DEF
$(SLICE_DIR)/congestion.sum: $(KIT_TCL) FORCE
	$(call content_sum,flow/zt_slice/congestion.tcl $(KIT_TCL) $(PIPE_LEF),"$(SLICE_VT)")

$(SLICE_CONGESTION): $(SLICE_ROUTED) $(SLICE_DEF) $(SLICE_DIR)/congestion.sum
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	@echo "slice: $(notdir $@)"
	@env KIT_TCL=$(KIT_TCL) SLICE_VT="$(SLICE_VT)" PIPE_LEF=$(abspath $(PIPE_LEF)) \
	    PLACED_DEF=$(abspath $(SLICE_DEF)) ROUTE_REPORTS=$(abspath $(SLICE_REPORTS)) \
	    CONGESTION_REPORT=$(abspath $(SLICE_REPORTS)/congestion_map.rpt) PICTURE=$(abspath $@) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/zt_slice/congestion.tcl \
	    > $(SLICE_LOGS)/congestion.log 2>&1 || { tail -n 30 $(SLICE_LOGS)/congestion.log; exit 1; }
