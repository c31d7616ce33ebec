# ============================================================================
# checks.mk  Scan shift and reset checks of the routed netlists
# ============================================================================

GATE_CHECK_DIR           ?= $(BUILD)/checks
GATE_CHECK_PIPE_NETLIST  ?= $(BUILD)/signoff/zt_pipe/layout/final.v
GATE_CHECK_SLICE_NETLIST ?= $(BUILD)/signoff/zt_slice/layout/final.v
GATE_CHECK_PIPE_CHAINS   ?= $(BUILD)/zt_pipe/reports/scan_chains.rpt
GATE_CHECK_SLICE_CHAINS  ?= $(BUILD)/zt_slice/reports/scan_chains.rpt
GATE_CHECK_SEED          ?= 1
GATE_CHECK_SECONDS       ?= 600

GATE_CHECK_PIPE_MACROS  := sim/fakeram7_128x64.sv
GATE_CHECK_SLICE_MACROS := sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv

.PHONY: check-scan-pipe check-scan-slice check-reset-pipe check-reset-slice

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has behavioural models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are renamed copies.
GATE_CHECK_CELLS_DIR  := $(GATE_CHECK_DIR)/cells
GATE_CHECK_CELLS      := $(foreach tag,R L SL,$(GATE_CHECK_CELLS_DIR)/asap7_cells_$(tag).v)
GATE_CHECK_KIT_MODELS = $(sort $(wildcard \
    $(shell sed -n 's/^KIT_PLATFORM := //p' $(KIT_DIR)/kit.mk)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

$(GATE_CHECK_CELLS_DIR)/asap7_cells_%.v: $(KIT_TCL)
	@mkdir -p $(@D)
	@test -n "$(GATE_CHECK_KIT_MODELS)" || { echo "check: the kit has no cell models"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(GATE_CHECK_KIT_MODELS) > $@

# ----------------------------------------------------------------------------
# Canned steps
# ----------------------------------------------------------------------------
# $(call gate_check_inputs,FILES) fails on the first file that is missing.
gate_check_inputs = @for file in $(1); do \
    test -s $$file || { echo "check: missing $$file"; exit 1; }; done

# $(call gate_check_run,DIR,FILES,TOP) writes the file list, runs the testbench
# and passes only on its PASS line.
define gate_check_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@$(call run_gatesim,$(1)/files.f,$(3),$(GATE_CHECK_SEED),$(1)/sim.log,$(GATE_CHECK_SECONDS))
	@grep -q ': PASS' $(1)/sim.log || { echo "$(3): no PASS line in $(1)/sim.log"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The chain table takes each chain's length from the chain report and its
# polarity from the netlist. The slice's chains 0 to 15 run through the pipes.
GATE_CHECK_SCAN_PIPE  := $(GATE_CHECK_DIR)/scan_pipe
GATE_CHECK_SCAN_SLICE := $(GATE_CHECK_DIR)/scan_slice

GATE_CHECK_SCAN_PIPE_FILES  = $(GATE_CHECK_CELLS) $(GATE_CHECK_PIPE_MACROS) \
    $(GATE_CHECK_PIPE_NETLIST) tb/scan_shift_checker.sv tb/scan_shift_pipe_tb.sv \
    +chains=$(GATE_CHECK_SCAN_PIPE)/chains.txt
GATE_CHECK_SCAN_SLICE_FILES = $(GATE_CHECK_CELLS) $(GATE_CHECK_SLICE_MACROS) \
    $(GATE_CHECK_PIPE_NETLIST) $(GATE_CHECK_SLICE_NETLIST) tb/scan_shift_checker.sv \
    tb/scan_shift_slice_tb.sv +chains=$(GATE_CHECK_SCAN_SLICE)/chains.txt

check-scan-pipe: $(GATE_CHECK_CELLS)
	$(call gate_check_inputs,$(GATE_CHECK_PIPE_NETLIST) $(GATE_CHECK_PIPE_CHAINS))
	@mkdir -p $(GATE_CHECK_SCAN_PIPE)
	@$(PYTHON) tb/scan_shift_chains.py --level zt_pipe --netlist $(GATE_CHECK_PIPE_NETLIST) \
	    --report $(GATE_CHECK_PIPE_CHAINS) --out $(GATE_CHECK_SCAN_PIPE)/chains.txt
	$(call gate_check_run,$(GATE_CHECK_SCAN_PIPE),$(GATE_CHECK_SCAN_PIPE_FILES),scan_shift_pipe_tb)

check-scan-slice: $(GATE_CHECK_CELLS)
	$(call gate_check_inputs,$(GATE_CHECK_SLICE_NETLIST) $(GATE_CHECK_PIPE_NETLIST) \
	    $(GATE_CHECK_SLICE_CHAINS) $(GATE_CHECK_PIPE_CHAINS))
	@mkdir -p $(GATE_CHECK_SCAN_SLICE)
	@$(PYTHON) tb/scan_shift_chains.py --level zt_slice --netlist $(GATE_CHECK_SLICE_NETLIST) \
	    --report $(GATE_CHECK_SLICE_CHAINS) --pipe-netlist $(GATE_CHECK_PIPE_NETLIST) \
	    --pipe-report $(GATE_CHECK_PIPE_CHAINS) --out $(GATE_CHECK_SCAN_SLICE)/chains.txt
	$(call gate_check_run,$(GATE_CHECK_SCAN_SLICE),$(GATE_CHECK_SCAN_SLICE_FILES),scan_shift_slice_tb)

# ----------------------------------------------------------------------------
# Reset from an unknown state
# ----------------------------------------------------------------------------
GATE_CHECK_RESET_PIPE  := $(GATE_CHECK_DIR)/reset_pipe
GATE_CHECK_RESET_SLICE := $(GATE_CHECK_DIR)/reset_slice

GATE_CHECK_RESET_PIPE_FILES  = $(GATE_CHECK_CELLS) $(GATE_CHECK_PIPE_MACROS) \
    $(GATE_CHECK_PIPE_NETLIST) tb/reset_check_monitor.sv tb/reset_check_pipe_tb.sv
GATE_CHECK_RESET_SLICE_FILES = $(GATE_CHECK_CELLS) $(GATE_CHECK_SLICE_MACROS) \
    $(GATE_CHECK_PIPE_NETLIST) $(GATE_CHECK_SLICE_NETLIST) tb/reset_check_monitor.sv \
    tb/reset_check_slice_tb.sv

check-reset-pipe: $(GATE_CHECK_CELLS)
	$(call gate_check_inputs,$(GATE_CHECK_PIPE_NETLIST))
	$(call gate_check_run,$(GATE_CHECK_RESET_PIPE),$(GATE_CHECK_RESET_PIPE_FILES),reset_check_pipe_tb)

check-reset-slice: $(GATE_CHECK_CELLS)
	$(call gate_check_inputs,$(GATE_CHECK_SLICE_NETLIST) $(GATE_CHECK_PIPE_NETLIST))
	$(call gate_check_run,$(GATE_CHECK_RESET_SLICE),$(GATE_CHECK_RESET_SLICE_FILES),reset_check_slice_tb)
