# ============================================================================
# tools.mk  Commands and options of the team's EDA tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs and versions
# ----------------------------------------------------------------------------
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# A new tool version redoes every stage that it runs.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null)
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synth,LEVEL,LOG) runs tools/synth_LEVEL.tcl with the SYNTH_*
# variables of the caller in its environment.
SYNTH_SCRIPT_zt_pipe  := tools/synth_zt_pipe.tcl
SYNTH_SCRIPT_zt_slice := tools/synth_zt_slice.tcl

run_synth = $(SYNTH) $(SYNTH_SCRIPT_$(1)) > $(2) 2>&1 \
    || { tail -n 30 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(call run_pnr,SCRIPT,LOG) runs one layout stage.
PNR_FLAGS = -exit -no_init -no_splash -threads $(THREADS)

run_pnr = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 \
    || { tail -n 30 $(2); exit 1; }

# Commands of the router that OpenROAD lacks, behind procedures that the
# layout scripts source from PNR_HOOKS.
PNR_HOOKS := tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
# $(call run_sim,FILELIST,TOP,SEED,LOG) compiles and runs a testbench in four
# states. $(call run_equiv,JOB,LOG) proves a netlist against its reference;
# only exit 0 is a pass.
run_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 \
    || { tail -n 30 $(4); exit 1; }

# $(call run_sim_strict,FILELIST,TOP,SEED,LOG) is run_sim on $(THREADS)
# threads, stopped by the first error or failed assertion, so that no line
# that the testbench prints after one, such as its PASS line, reaches the log.
run_sim_strict = $(SIM) sim --stop-after-errors 1 --threads $(THREADS) --build-threads $(THREADS) \
    -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }

# $(call run_gatesim,FILELIST,TOP,SEED,LOG,SECONDS) runs a testbench on a
# routed netlist in four states, every flop starting at X. The cells' specify
# blocks are left out, so the netlist runs at zero delay. A run still going
# after SECONDS of wall time is stopped and fails. The end of the log is
# printed whatever the result.
GATESIM_FLAGS = -nospecify --threads $(THREADS) --build-threads $(THREADS)

run_gatesim = status=0; \
    timeout --kill-after=30 $(5) $(SIM) sim $(GATESIM_FLAGS) -f $(1) --top $(2) --seed $(3) \
        > $(4) 2>&1 || status=$$?; \
    tail -n 120 $(4); \
    if [ $$status -eq 124 ]; then echo "simulation stopped after $(5) s"; fi; \
    exit $$status

run_equiv = $(EQUIV) --config $(1) > $(2) 2>&1 \
    || { tail -n 30 $(2); exit 1; }

# $(call run_prove,LOG) writes the reference of the RTL, fills the job file
# from equiv_job.yaml.in and runs the proof, with the PROVE_* variables of
# the caller in its environment.
PROVE_SCRIPT := tools/prove.sh

run_prove = $(PROVE_SCRIPT) > $(1) 2>&1; status=$$?; tail -n 4 $(1); exit $$status

# $(call run_pair,LOG) proves one netlist equal to another, register by
# register, with the PAIR_* variables of the caller in its environment.
PAIR_SCRIPT := tools/prove_pair.sh

run_pair = $(PAIR_SCRIPT) > $(1) 2>&1; status=$$?; tail -n 4 $(1); exit $$status
