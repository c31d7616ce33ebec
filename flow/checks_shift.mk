# ============================================================================
# checks_shift.mk  Recovery of the RTL slice after scan shift
# ============================================================================

SHIFT_CHECK_DIR      ?= $(BUILD)/checks/shift_slice
SHIFT_CHECK_SEED     ?= 1
SHIFT_CHECK_PLUSARGS ?=

# The RTL's clock gates are library cells, so the kit's RVT models are
# compiled with it.
SHIFT_CHECK_CELLS := $(GATE_CHECK_CELLS_DIR)/asap7_cells_R.v
SHIFT_CHECK_FILES  = $(SHIFT_CHECK_CELLS) $(GATE_CHECK_SLICE_MACROS) $(PIPE_RTL) \
    tb/zt_tb_pkg.sv tb/shift_recovery_slice_tb.sv

.PHONY: check-shift-slice

# ----------------------------------------------------------------------------
# Shift, resets and traffic against a slice that was never shifted
# ----------------------------------------------------------------------------
# SHIFT_CHECK_PLUSARGS=+skip_reset=core (or control) leaves that reset out
# after the shift, and the check must then fail.
check-shift-slice: $(SHIFT_CHECK_CELLS)
	$(call gate_check_inputs,$(SHIFT_CHECK_FILES))
	@mkdir -p $(SHIFT_CHECK_DIR)
	@printf '%s\n' $(SHIFT_CHECK_FILES) $(SHIFT_CHECK_PLUSARGS) > $(SHIFT_CHECK_DIR)/files.f
	@$(call run_sim_strict,$(SHIFT_CHECK_DIR)/files.f,shift_recovery_slice_tb,$(SHIFT_CHECK_SEED),$(SHIFT_CHECK_DIR)/sim.log)
	@grep -q ': PASS' $(SHIFT_CHECK_DIR)/sim.log \
	    || { echo "shift_recovery_slice_tb: no PASS line in $(SHIFT_CHECK_DIR)/sim.log"; exit 1; }
