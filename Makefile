# ============================================================================
# Makefile  Build of the Palermo-ZT slice and its pipe partition
# ============================================================================

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

.DEFAULT_GOAL := place-pipe

include tools/tools.mk

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------
# A stage's sum file holds the hashes of its input files and settings, and is
# rewritten only when they change. Stages depend on sums, not on the inputs'
# times, so a fresh checkout or an unchanged regeneration redoes nothing.
define content_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT_DIR := $(BUILD)/kit
KIT_TCL := $(KIT_DIR)/kit.tcl

$(KIT_TCL): FORCE
	@$(PYTHON) flow/setup_kit.py --out $(KIT_DIR)

# ----------------------------------------------------------------------------
# Pipe partition
# ----------------------------------------------------------------------------
PIPE_DIR     := $(BUILD)/zt_pipe
PIPE_RTL     := $(sort $(wildcard rtl/*.sv))
PIPE_SDC     := sdc/zt_pipe.func.sdc
PIPE_VT      := R L
PIPE_NETLIST := $(PIPE_DIR)/synth/zt_pipe.v
PIPE_LAYOUT  := $(PIPE_DIR)/layout
PIPE_REPORTS := $(PIPE_DIR)/reports
PIPE_LOGS    := $(PIPE_DIR)/logs
PIPE_DEF     := $(PIPE_LAYOUT)/zt_pipe.placed.def
PIPE_PICTURE := $(PIPE_REPORTS)/zt_pipe.placed.png
PIPE_PLACED  := $(PIPE_LAYOUT)/zt_pipe.placed.v
PIPE_NOSCAN  := $(PIPE_LAYOUT)/zt_pipe.placed.noscan.v
PIPE_EQUIV   := $(PIPE_DIR)/equiv

PIPE_ENV = KIT_TCL=$(KIT_TCL) THREADS=$(THREADS) PIPE_VT="$(PIPE_VT)" \
    PIPE_SDC=$(PIPE_SDC) PIPE_NETLIST=$(PIPE_NETLIST) REPORT_DIR=$(PIPE_REPORTS)

.PHONY: synth-pipe floorplan-pipe place-pipe netlist-pipe equiv-pipe check-floorplan-pipe

synth-pipe: $(PIPE_NETLIST)
floorplan-pipe: $(PIPE_LAYOUT)/2_4_scan_swap.odb
place-pipe: $(PIPE_DEF) $(PIPE_PICTURE)

# Synthesis
$(PIPE_DIR)/synth.sum: $(KIT_TCL) FORCE
	$(call content_sum,$(PIPE_RTL) $(PIPE_SDC) $(SYNTH_SCRIPT_zt_pipe) $(KIT_TCL),"$(PIPE_VT)" "$(SYNTH_VERSION)")

$(PIPE_NETLIST): $(PIPE_DIR)/synth.sum
	@mkdir -p $(PIPE_LOGS)
	@echo "pipe: $(notdir $@)"
	@env $(PIPE_ENV) SYNTH_OUT=$(@D) SYNTH_SDC=$(PIPE_SDC) SYNTH_VT="$(PIPE_VT)" \
	    SYNTH_RTL="$(PIPE_RTL)" $(call run_synth,zt_pipe,$(PIPE_LOGS)/synth.log)

# Layout stages: each reads the database of the one before and writes its own.
# A stage's sum covers its script, the shared set-up and its input database.
PIPE_STAGE_INPUTS := flow/zt_pipe/load.tcl $(PIPE_SDC) $(KIT_TCL)

$(PIPE_DIR)/%.sum: $(KIT_TCL) FORCE
	$(call content_sum,$(PIPE_STAGE_INPUTS) $(filter-out $(KIT_TCL) FORCE,$^),"$(PIPE_VT)" "$(PNR_VERSION)")

$(PIPE_DIR)/floorplan.sum:    flow/zt_pipe/floorplan.tcl    $(PIPE_NETLIST)
$(PIPE_DIR)/tapcell.sum:      flow/zt_pipe/tapcell.tcl      $(PIPE_LAYOUT)/2_1_floorplan.odb
$(PIPE_DIR)/pdn.sum:          flow/zt_pipe/pdn.tcl          $(PIPE_LAYOUT)/2_2_tapcell.odb
$(PIPE_DIR)/scan_swap.sum:    flow/zt_pipe/scan_swap.tcl    $(PIPE_LAYOUT)/2_3_pdn.odb
$(PIPE_DIR)/place_first.sum:  flow/zt_pipe/global_place.tcl $(PIPE_LAYOUT)/2_4_scan_swap.odb
$(PIPE_DIR)/scan_stitch.sum:  flow/zt_pipe/scan_stitch.tcl  $(PIPE_LAYOUT)/3_1_place_first.odb
$(PIPE_DIR)/place.sum:        flow/zt_pipe/global_place.tcl $(PIPE_LAYOUT)/3_2_scan_stitch.odb
$(PIPE_DIR)/report.sum:       flow/zt_pipe/report.tcl       $(PIPE_LAYOUT)/3_3_place.odb
$(PIPE_DIR)/picture.sum:      flow/zt_pipe/picture.tcl      $(PIPE_DEF)
$(PIPE_DIR)/netlist.sum:      flow/zt_pipe/netlist.tcl      $(PIPE_LAYOUT)/3_3_place.odb

# $(call pipe_stage,SCRIPT,INPUT_DATABASE) runs one stage into the target.
pipe_stage = @mkdir -p $(PIPE_LAYOUT) $(PIPE_REPORTS) $(PIPE_LOGS); \
    echo "pipe: $(notdir $@)"; \
    env $(PIPE_ENV) $(if $(2),STAGE_IN=$(2)) STAGE_OUT=$@ \
    $(call run_pnr,flow/zt_pipe/$(1).tcl,$(PIPE_LOGS)/$(basename $(notdir $@)).log)

$(PIPE_LAYOUT)/2_1_floorplan.odb: $(PIPE_DIR)/floorplan.sum
	$(call pipe_stage,floorplan,)

$(PIPE_LAYOUT)/2_2_tapcell.odb: $(PIPE_DIR)/tapcell.sum
	$(call pipe_stage,tapcell,$(PIPE_LAYOUT)/2_1_floorplan.odb)

$(PIPE_LAYOUT)/2_3_pdn.odb: $(PIPE_DIR)/pdn.sum
	$(call pipe_stage,pdn,$(PIPE_LAYOUT)/2_2_tapcell.odb)

$(PIPE_LAYOUT)/2_4_scan_swap.odb: $(PIPE_DIR)/scan_swap.sum
	$(call pipe_stage,scan_swap,$(PIPE_LAYOUT)/2_3_pdn.odb)

$(PIPE_LAYOUT)/3_1_place_first.odb: $(PIPE_DIR)/place_first.sum
	$(call pipe_stage,global_place,$(PIPE_LAYOUT)/2_4_scan_swap.odb)

$(PIPE_LAYOUT)/3_2_scan_stitch.odb: $(PIPE_DIR)/scan_stitch.sum
	$(call pipe_stage,scan_stitch,$(PIPE_LAYOUT)/3_1_place_first.odb)

$(PIPE_LAYOUT)/3_3_place.odb: $(PIPE_DIR)/place.sum
	$(call pipe_stage,global_place,$(PIPE_LAYOUT)/3_2_scan_stitch.odb)

# Placed DEF, slow-corner timing and cell figures
$(PIPE_DEF): $(PIPE_DIR)/report.sum
	@mkdir -p $(PIPE_REPORTS) $(PIPE_LOGS)
	@echo "pipe: $(notdir $@)"
	@env $(PIPE_ENV) STAGE_IN=$(PIPE_LAYOUT)/3_3_place.odb PLACED_DEF=$@ \
	    $(call run_pnr,flow/zt_pipe/report.tcl,$(PIPE_LOGS)/report.log)

# Placed netlist, and a copy without the scan outputs for the proof
netlist-pipe: $(PIPE_PLACED)

$(PIPE_PLACED) $(PIPE_NOSCAN) &: $(PIPE_DIR)/netlist.sum
	@mkdir -p $(PIPE_LOGS)
	@echo "pipe: $(notdir $(PIPE_PLACED))"
	@env $(PIPE_ENV) STAGE_IN=$(PIPE_LAYOUT)/3_3_place.odb NETLIST_OUT=$(PIPE_PLACED) \
	    NETLIST_NOSCAN_OUT=$(PIPE_NOSCAN) \
	    $(call run_pnr,flow/zt_pipe/netlist.tcl,$(PIPE_LOGS)/netlist.log)

# Placed netlist, after scan swap and stitching, against the RTL with scan_en
# held low. The scan outputs, which the RTL ties low, are left out of both.
PIPE_PROVE_LIBS = $(foreach tag,$(PIPE_VT),$(shell sed -n 's/^KIT_LIBS_SS_$(tag) := //p' $(KIT_DIR)/kit.mk)) \
    $(shell sed -n 's/^KIT_MACRO_LIB_fakeram7_128x64 := //p' $(KIT_DIR)/kit.mk)

equiv-pipe: $(PIPE_NOSCAN) $(PIPE_NETLIST)
	@echo "pipe: equivalence of $(notdir $(PIPE_PLACED))"
	@env THREADS=$(THREADS) PROVE_TOP=zt_pipe PROVE_RTL="$(PIPE_RTL)" PROVE_NETLIST=$(PIPE_NOSCAN) \
	    PROVE_WORK=$(PIPE_EQUIV) PROVE_HINTS=$(PIPE_DIR)/synth/stages PROVE_LIBS="$(PIPE_PROVE_LIBS)" \
	    PROVE_CLOCKS=clk PROVE_CONSTANTS="scan_en: 0" PROVE_REMOVE_PORTS=scan_out PROVE_BUDGET=1800 \
	    $(call run_prove,$(PIPE_LOGS)/equiv.log)

# Floorplan and scan targets of the placed pipe
PIPE_CHECK_LEFS = $(shell sed -n 's/^KIT_TECH_LEF := //p; s/^KIT_CELL_LEF_[A-Z]* := //p; s/^KIT_MACRO_LEF_fakeram7_128x64 := //p' $(KIT_DIR)/kit.mk)

check-floorplan-pipe: $(PIPE_DEF)
	$(PYTHON) scripts/check_floorplan.py --level zt_pipe --def $(PIPE_DEF) --lef $(PIPE_CHECK_LEFS) \
	    --floorplan-log $(PIPE_LOGS)/2_1_floorplan.log

# The router draws no pictures, so OpenROAD draws the placement from the DEF.
$(PIPE_PICTURE): $(PIPE_DIR)/picture.sum
	@echo "pipe: $(notdir $@)"
	@env KIT_TCL=$(KIT_TCL) PIPE_VT="$(PIPE_VT)" PLACED_DEF=$(abspath $(PIPE_DEF)) PICTURE=$(abspath $@) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit \
	    flow/zt_pipe/picture.tcl > $(PIPE_LOGS)/picture.log 2>&1 \
	    || { tail -n 30 $(PIPE_LOGS)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Pipe clock tree, routing and final views
# ----------------------------------------------------------------------------
# These stages load the slow and fast corners together, so their sums cover
# the corner set-up in place of the placement's.
PIPE_FINAL     := $(PIPE_DIR)/final
PIPE_ROUTED    := $(PIPE_LAYOUT)/5_route.odb
PIPE_FINAL_DEF := $(PIPE_FINAL)/zt_pipe.def
PIPE_SPEF      := $(PIPE_FINAL)/zt_pipe.spef
PIPE_FINAL_NETLIST := $(PIPE_FINAL)/zt_pipe.v
PIPE_FIGURES   := $(PIPE_REPORTS)/final_figures.rpt
PIPE_GDS       := $(PIPE_FINAL)/zt_pipe.gds
PIPE_ROUTED_PICTURE := $(PIPE_REPORTS)/zt_pipe.routed.png

PIPE_LATE_INPUTS := flow/zt_pipe/corners.tcl flow/zt_pipe/figures.tcl flow/extract.tcl $(PIPE_SDC) $(KIT_TCL)
PIPE_LATE_SUMS   := $(addprefix $(PIPE_DIR)/,cts.sum route.sum final.sum)

.PHONY: cts-pipe route-pipe final-pipe signoff-pipe

cts-pipe: $(PIPE_LAYOUT)/4_cts.odb
route-pipe: $(PIPE_ROUTED)
final-pipe: $(PIPE_FINAL_DEF) $(PIPE_GDS) $(PIPE_ROUTED_PICTURE)

$(PIPE_LATE_SUMS): $(PIPE_DIR)/%.sum: $(KIT_TCL) FORCE
	$(call content_sum,$(PIPE_LATE_INPUTS) $(filter-out $(KIT_TCL) FORCE,$^),"$(PIPE_VT)" "$(PNR_VERSION)")

$(PIPE_DIR)/cts.sum:   flow/zt_pipe/cts.tcl   $(PIPE_LAYOUT)/3_3_place.odb
$(PIPE_DIR)/route.sum: flow/zt_pipe/route.tcl $(PIPE_LAYOUT)/4_cts.odb
$(PIPE_DIR)/final.sum: flow/zt_pipe/final.tcl $(PIPE_ROUTED)

$(PIPE_LAYOUT)/4_cts.odb: $(PIPE_DIR)/cts.sum
	$(call pipe_stage,cts,$(PIPE_LAYOUT)/3_3_place.odb)

# The routing stage also writes the routed DEF.
$(PIPE_ROUTED): $(PIPE_DIR)/route.sum
	$(call pipe_stage,route,$(PIPE_LAYOUT)/4_cts.odb)

# Extraction, timing at both corners, and the DEF that sign-off reads
$(PIPE_FINAL_DEF) $(PIPE_SPEF) $(PIPE_FINAL_NETLIST) $(PIPE_FIGURES) &: $(PIPE_DIR)/final.sum
	@mkdir -p $(PIPE_FINAL) $(PIPE_REPORTS) $(PIPE_LOGS)
	@echo "pipe: $(notdir $(PIPE_FINAL_DEF))"
	@env $(PIPE_ENV) STAGE_IN=$(PIPE_ROUTED) FINAL_DEF=$(PIPE_FINAL_DEF) FINAL_SPEF=$(PIPE_SPEF) \
	    FINAL_NETLIST=$(PIPE_FINAL_NETLIST) \
	    $(call run_pnr,flow/zt_pipe/final.tcl,$(PIPE_LOGS)/6_final.log)

# The GDS is streamed from the final DEF with the kit's layer map and merged
# with the cells' GDS. The depth macros have no GDS in the kit and stay empty.
PIPE_KIT_PLATFORM = $(shell sed -n 's/^KIT_PLATFORM := //p' $(KIT_DIR)/kit.mk)
PIPE_CELL_GDS     = $(foreach tag,$(PIPE_VT),$(PIPE_KIT_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(PIPE_DIR)/stream.sum: $(KIT_TCL) $(PIPE_FINAL_DEF) FORCE
	$(call content_sum,flow/zt_pipe/stream.py $(KIT_TCL) $(PIPE_FINAL_DEF),"$(PIPE_VT)")

$(PIPE_GDS): $(PIPE_DIR)/stream.sum
	@echo "pipe: $(notdir $@)"
	@klayout -zz -r flow/zt_pipe/stream.py -rd design=zt_pipe -rd def_file=$(PIPE_FINAL_DEF) \
	    -rd tech_file=$(PIPE_KIT_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(PIPE_CHECK_LEFS)" \
	    -rd gds="$(PIPE_CELL_GDS)" -rd allow_empty='fakeram.*' -rd out=$@ \
	    > $(PIPE_LOGS)/6_stream.log 2>&1 || { tail -n 30 $(PIPE_LOGS)/6_stream.log; exit 1; }

$(PIPE_DIR)/routed_picture.sum: $(KIT_TCL) $(PIPE_FINAL_DEF) FORCE
	$(call content_sum,flow/zt_pipe/picture.tcl $(KIT_TCL) $(PIPE_FINAL_DEF),"$(PIPE_VT)")

$(PIPE_ROUTED_PICTURE): $(PIPE_DIR)/routed_picture.sum
	@echo "pipe: $(notdir $@)"
	@env KIT_TCL=$(KIT_TCL) PIPE_VT="$(PIPE_VT)" PLACED_DEF=$(abspath $(PIPE_FINAL_DEF)) PICTURE=$(abspath $@) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit \
	    flow/zt_pipe/picture.tcl > $(PIPE_LOGS)/routed_picture.log 2>&1 \
	    || { tail -n 30 $(PIPE_LOGS)/routed_picture.log; exit 1; }

# Sign-off of the routed pipe. It reads the final DEF and GDS and extracts
# the parasitics itself. Only one whole run at a time fits the machine.
signoff-pipe: $(PIPE_FINAL_DEF) $(PIPE_GDS)
	$(SIGNOFF) run signoff/zt_pipe.toml --out $(BUILD)/signoff/zt_pipe -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
-include flow/zt_slice.mk
-include flow/zt_slice_reports.mk
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Own checks of the routed levels
# ----------------------------------------------------------------------------
include flow/checks.mk
include flow/checks_timing.mk
include flow/checks_shift.mk


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's GDS, abstract, timing views, netlist, parasitics and
# stand-alone constraints, gathered in one folder a level and listed with
# the stage that wrote each and the commit. The views need the routed
# layouts, so they are made in a make of their own once both stand.
HANDOFF          := $(BUILD)/handoff
HANDOFF_MANIFEST := $(HANDOFF)/MANIFEST.txt

.PHONY: handoff handoff-views
handoff: final-slice
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(PIPE_GDS) $(PIPE_LEF) $(PIPE_LIBS) $(PIPE_FINAL_NETLIST) $(PIPE_SPEF) $(PIPE_HANDOFF_SDC) \
    $(SLICE_GDS) $(SLICE_LEF) $(SLICE_LIBS) $(SLICE_FINAL_NETLIST) $(SLICE_SPEF) $(SLICE_HANDOFF_SDC)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/zt_pipe $(HANDOFF)/zt_slice
	@commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit (dirty tree)"; fi; \
	view() { \
	    cp $$1 $(HANDOFF)/$$2/$$3 || exit 1; \
	    printf '%-36s %-7s %-38s %s\n' $$2/$$3 "$$4" "$$5" "$$commit" >> $(HANDOFF_MANIFEST); \
	}; \
	{ echo "Hand-off views of zt_pipe and zt_slice"; echo; \
	  echo "ASAP7 has one set of extraction rules, so the three SPEF files of a level are"; \
	  echo "one extraction. The slice's SPEF holds the top's own nets, and each pipe"; \
	  echo "instance takes the pipe's SPEF. An SDC holds one mode at one corner, and its"; \
	  echo "budgets count from the clock edge at the port plus the clock's mean insertion"; \
	  echo "delay there, late for -max and early for -min, as given in the file."; \
	  echo; printf '%-36s %-7s %-38s %s\n' View Corner Stage Commit; } > $(HANDOFF_MANIFEST); \
	for level in zt_pipe zt_slice; do \
	    if [ $$level = zt_pipe ]; then \
	        gds=$(PIPE_GDS); lef=$(PIPE_LEF); libs=$(PIPE_VIEWS); netlist=$(PIPE_FINAL_NETLIST); \
	        spef=$(PIPE_SPEF); sdc=$(PIPE_HANDOFF_DIR); \
	    else \
	        gds=$(SLICE_GDS); lef=$(SLICE_LEF); libs=$(SLICE_VIEWS); netlist=$(SLICE_FINAL_NETLIST); \
	        spef=$(SLICE_SPEF); sdc=$(SLICE_HANDOFF_DIR); \
	    fi; \
	    view $$gds     $$level $$level.gds  --  "GDS merge, flow/$$level/stream.py"; \
	    view $$lef     $$level $$level.lef  --  "abstract, flow/$$level/abstract.tcl"; \
	    view $$netlist $$level $$level.v    --  "final, flow/$$level/final.tcl"; \
	    for corner in $(HANDOFF_CORNERS); do \
	        case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	        view $$libs/$${level}_$$corner.lib $$level $${level}_$$corner.lib $$tag "views, flow/$$level/views.tcl"; \
	        view $$spef $$level $${level}_$$corner.spef $$tag "final, flow/$$level/final.tcl"; \
	        for mode in $(HANDOFF_MODES); do \
	            view $$sdc/$$level.$$mode.$$corner.sdc $$level $$level.$$mode.$$corner.sdc $$tag \
	                "constraints, flow/handoff_sdc.tcl"; \
	        done; \
	    done; \
	done
	@cat $(HANDOFF_MANIFEST)

# ----------------------------------------------------------------------------
# Sign-off of every level, outside CI
# ----------------------------------------------------------------------------
# Both levels are rebuilt to GDS and signed off, and the project's own checks
# follow. A step that a later one needs stops the run when it fails. Every
# other step runs whatever came before, and the summary lists each with its
# time. RECORD=1 renews runs/signoff.csv from these runs. RELEASE=1 applies
# the release bars, under which nothing may stay open and the figures are
# compared with that record, so a release run follows a recorded one.
SIGNOFF_JOBS    ?= 8
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt
SIGNOFF_RECORD   = $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_CHECKS  := check-power-sources check-floorplan-pipe check-floorplan-slice \
    check-scan-pipe check-scan-slice check-reset-pipe check-reset-slice \
    check-shift-slice check-flat-timing check-cell-figures

.PHONY: signoff check-power-sources
signoff:
	$(if $(filter 11,$(RECORD)$(RELEASE)),$(error RECORD=1 and RELEASE=1 need runs of their own))
	@mkdir -p $(BUILD)/signoff
	@: > $(SIGNOFF_SUMMARY); status=0; \
	step() { \
	    start=$$(date +%s); echo "== $$1"; \
	    if $(MAKE) --no-print-directory $$1; then result=pass; else result=FAIL; status=1; fi; \
	    printf '%-4s  %-24s %6d s\n' $$result $$1 $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); \
	    [ $$result = pass ]; \
	}; \
	finish() { cat $(SIGNOFF_SUMMARY); exit $$status; }; \
	step final-pipe || finish; \
	step signoff-pipe; \
	step pipe-views || finish; \
	step final-slice || finish; \
	step signoff-slice; \
	for check in $(SIGNOFF_CHECKS); do step $$check; done; \
	step handoff; \
	finish

# The committed feed points must be those of the grid just built.
check-power-sources: $(SLICE_LAYOUT)/2_2_pdn.odb
	@cmp $(SLICE_REPORTS)/power_sources.toml signoff/zt_slice.power.toml \
	    || { echo "signoff/zt_slice.power.toml differs from the grid's feed points in $(SLICE_REPORTS)"; exit 1; }

# ----------------------------------------------------------------------------
# Netlists against another build, outside CI
# ----------------------------------------------------------------------------
# A change that must leave the gates alone, such as one to simulation-only
# code, is shown to do so by proving each level's synthesized and routed
# netlists equal, register by register, to those of another build folder.
BASE_BUILD ?=
EQUIV_BASE_DIR := $(BUILD)/equiv_base
EQUIV_BASE_LIBS = $(foreach tag,R L SL,$(shell sed -n 's/^KIT_LIBS_SS_$(tag) := //p' $(KIT_DIR)/kit.mk)) \
    $(foreach name,fakeram7_128x64 fakeram_256x64 fakeram7_256x32, \
        $(shell sed -n 's/^KIT_MACRO_LIB_$(name) := //p' $(KIT_DIR)/kit.mk))
EQUIV_BASE_PAIRS := zt_pipe:zt_pipe/synth/zt_pipe.v zt_pipe:zt_pipe/final/zt_pipe.v \
    zt_slice:zt_slice/synth/zt_slice.v zt_slice:zt_slice/final/zt_slice.v

.PHONY: equiv-base
equiv-base: $(KIT_TCL)
	@test -n "$(BASE_BUILD)" || { echo "equiv-base: set BASE_BUILD to the other build folder"; exit 1; }
	@status=0; \
	for pair in $(EQUIV_BASE_PAIRS); do \
	    top=$${pair%%:*}; file=$${pair#*:}; name=$$(echo $$file | tr / _); \
	    for netlist in $(BASE_BUILD)/$$file $(BUILD)/$$file; do \
	        test -s $$netlist || { echo "equiv-base: missing $$netlist"; exit 1; }; \
	    done; \
	    clocks=clk; libs="$(EQUIV_BASE_LIBS)"; \
	    if [ $$top = zt_slice ]; then clocks="clk ctl_clk"; libs="$$libs $(PIPE_LIB_SLOW)"; fi; \
	    echo "equiv-base: $$file"; mkdir -p $(EQUIV_BASE_DIR); \
	    ( env THREADS=$(THREADS) PAIR_TOP=$$top PAIR_GOLDEN=$(BASE_BUILD)/$$file PAIR_CANDIDATE=$(BUILD)/$$file \
	        PAIR_LIBS="$$libs" PAIR_CLOCKS="$$clocks" PAIR_WORK=$(EQUIV_BASE_DIR)/$$name \
	        PAIR_BUDGET=1800 $(call run_pair,$(EQUIV_BASE_DIR)/$$name.log) ) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Ordering models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) --no-print-directory -C model/murphi BUILD_DIR=$(abspath $(BUILD))/model
	$(PYTHON) model/zt_model.py --check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Steps run in this order and the first failure stops the run. The top is
# synthesized against the pipe's views, so those are built before it.
SIGNOFF := signoff
CI_DIR  := $(BUILD)/ci

.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

# Function checks of both levels on eight cores: mutants, and coverage since
# the RTL freeze. The slice's recovery from scan shift runs on the RTL too.
CI_CORES := 8

ci-function:
	$(SIGNOFF) run signoff/zt_pipe.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(CI_DIR)/zt_pipe.function
	$(SIGNOFF) run signoff/zt_slice.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out $(CI_DIR)/zt_slice.function
	$(MAKE) --no-print-directory check-shift-slice

# The pipe through global placement, its checks, and both levels' early runs
ci-flow:
	$(MAKE) --no-print-directory place-pipe
	$(MAKE) --no-print-directory check-floorplan-pipe
	$(MAKE) --no-print-directory equiv-pipe
	$(SIGNOFF) run signoff/zt_pipe.toml --early $(PIPE_DEF) --out $(CI_DIR)/zt_pipe.early
	$(MAKE) --no-print-directory pipe-views
	$(MAKE) --no-print-directory synth-slice
	$(SIGNOFF) run signoff/zt_slice.toml --early $(SLICE_NETLIST) --out $(CI_DIR)/zt_slice.early
