# ============================================================================
# pullin_sim.mk
# Simulator runs of the pull-in length ECO
# ============================================================================

# Included by flow/pullin.mk, after the ECO's folders are named.

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The twice-patched RTL in the four-state runs: every bench run of release
# 1.4's design.json, and the reset check
PULLIN_SIM_DIR    := $(BUILD)/sim_pullin
PULLIN_XCHECK_DIR := $(BUILD)/xcheck_pullin

.PHONY: pullin-sim pullin-xcheck
pullin-sim: $(PULLIN_DESIGN)
	$(MAKE) sim TOP_SOURCES="$(PULLIN_TOP_SOURCES)" BENCH_SOURCES="$(patsubst tb/%,$(PULLIN_SRC)/tb/%,$(BENCH_SOURCES))" \
	    SIM_DESIGN=$(PULLIN_DESIGN) SIM_DIR=$(PULLIN_SIM_DIR) SIM_INCLUDE=$(PULLIN_SRC)/tb \
	    SIM_STATES="$(SIM_STATES) --threads $(TOOL_THREADS)"

# The copy's reset check also reads the acquisition rule's registers, whose
# reset no port shows
pullin-xcheck: $(PULLIN_DESIGN)
	mkdir -p $(PULLIN_XCHECK_DIR)
	$(POPPY) sim --threads $(TOOL_THREADS) $(PULLIN_TOP_SOURCES) $(MACRO_MODELS) $(PULLIN_SRC)/tb/xcheck/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb --seed 1 > $(PULLIN_XCHECK_DIR)/run.log 2>&1 \
	    || { tail -n 20 $(PULLIN_XCHECK_DIR)/run.log; exit 1; }
	grep -q "XCHECK PASS" $(PULLIN_XCHECK_DIR)/run.log || { tail -n 20 $(PULLIN_XCHECK_DIR)/run.log; exit 1; }
	grep "XCHECK" $(PULLIN_XCHECK_DIR)/run.log
