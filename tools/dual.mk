# ============================================================================
# dual.mk
# Tool command lines of the two-reader derivative
# ============================================================================

# Included by flow/dual.mk, after the derivative's folders are named.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The derivative's top, the partitions as black boxes
$(DUAL_TOP_V): tools/synth.tcl constraints/bourgeon_eq.func.sdc constraints/bourgeon_eq.crossings.sdc \
               constraints/grade.tcl $(DUAL_DESIGN)
	mkdir -p $(@D)
	$(SYNTH) bourgeon_eq_dual $(@D) constraints/bourgeon_eq.func.sdc $(DUAL_TOP_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|PROOF-001" $(@D)/synth.log

.PHONY: dual-synth
dual-synth: $(DUAL_TOP_V)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The derivative's RTL in the four-state runs: every bench run of its
# design.json, and the reset check
DUAL_SIM_DIR    := $(DUAL_DIR)/sim
DUAL_XCHECK_DIR := $(DUAL_DIR)/xcheck

.PHONY: dual-sim dual-xcheck dual-xcheck-bad
dual-sim: $(DUAL_DESIGN)
	$(MAKE) sim TOP_SOURCES="$(DUAL_TOP_SOURCES)" BENCH_SOURCES="$(patsubst tb/%,$(DUAL_SRC)/tb/%,$(BENCH_SOURCES))" \
	    SIM_DESIGN=$(DUAL_DESIGN) SIM_DIR=$(DUAL_SIM_DIR) SIM_INCLUDE=$(DUAL_SRC)/tb \
	    SIM_STATES="$(SIM_STATES) --threads $(TOOL_THREADS)"

dual_xcheck = mkdir -p $(2) && $(POPPY) sim --threads $(TOOL_THREADS) $(1) $(MACRO_MODELS) $(DUAL_SRC)/tb/xcheck/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb --seed 1 > $(2)/run.log 2>&1 && grep -q "XCHECK PASS" $(2)/run.log

dual-xcheck: $(DUAL_DESIGN)
	@$(call dual_xcheck,$(DUAL_TOP_SOURCES),$(DUAL_XCHECK_DIR)) || { tail -n 20 $(DUAL_XCHECK_DIR)/run.log; exit 1; }
	grep "XCHECK" $(DUAL_XCHECK_DIR)/run.log

# Bad input: the derivative's copy with the partition's fill count left
# without its reset (tests/faults/xcheck_fill_reset.patch)
DUAL_XCHECK_BAD := $(DUAL_DIR)/xcheck_bad
dual-xcheck-bad: $(DUAL_DESIGN)
	rm -rf $(DUAL_XCHECK_BAD) && mkdir -p $(DUAL_XCHECK_BAD) && cp -r $(DUAL_SRC)/rtl $(DUAL_XCHECK_BAD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(DUAL_XCHECK_BAD) -i $(CURDIR)/tests/faults/xcheck_fill_reset.patch
	@if $(call dual_xcheck,$(patsubst $(DUAL_SRC)/%,$(DUAL_XCHECK_BAD)/%,$(DUAL_TOP_SOURCES)),$(DUAL_XCHECK_BAD)/run); then \
	    echo "dual-xcheck passed a bad input"; exit 1; fi
	@grep -E "XCHECK (FAIL|unknown)" $(DUAL_XCHECK_BAD)/run/run.log | head -n 2; echo "Bad input failed as it must: $(DUAL_XCHECK_BAD)/run/run.log"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The routed netlist against the derivative's RTL, in functional mode with
# scan_en held at 0 and the scan outputs taken off both sides; the
# partitions are black boxes. The spare cells drive no functional net.
DUAL_EQ_DIR     ?= $(EQCHECK_DIR)/dual
DUAL_EQ_NETLIST ?= $(DUAL_RESULTS)/6_final.v
DUAL_EQ_SOURCES ?= $(DUAL_TOP_SOURCES)

.PHONY: equivalence-dual equivalence-dual-bad
equivalence-dual: $(DUAL_EQ_NETLIST) $(DUAL_TOP_V)
	rm -rf $(DUAL_EQ_DIR)
	mkdir -p $(DUAL_EQ_DIR)/in
	python3 scripts/drop_scan_outputs.py $(DUAL_EQ_NETLIST) $(DUAL_EQ_DIR)/in/synth.v
	$(GATESYN) ref --top bourgeon_eq_dual $$(sed "s/^/--lib /" $(DUAL_DIR)/syn/bourgeon_eq_dual/libs.txt) --blackbox reader \
	    --remove-port scan_out --findings $(DUAL_EQ_DIR)/in/ref.findings -o $(DUAL_EQ_DIR)/in/ref.v $(DUAL_EQ_SOURCES) \
	    > $(DUAL_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(DUAL_EQ_DIR)/ref.log; exit 1; }
	cp -r $(DUAL_DIR)/syn/bourgeon_eq_dual/stages $(DUAL_EQ_DIR)/in/
	tclsh tools/eqcheck_job.tcl $(DUAL_EQ_DIR)/dual.yaml bourgeon_eq_dual in $(EQCHECK_CLOCKS_bourgeon_eq) scan_en=0 \
	    $$(cat $(DUAL_DIR)/syn/bourgeon_eq_dual/libs.txt)
	cd $$(realpath $(DUAL_EQ_DIR)) && $(EQCHECK) --config dual.yaml

# Bad input: the routed netlist against the derivative's RTL with the
# summer's rounding bias of 1 taken out (tests/faults/dual_summer_bias.patch),
# which must not be proved equal
DUAL_EQ_BAD := $(EQCHECK_DIR)/dual_bad
equivalence-dual-bad: $(DUAL_EQ_NETLIST) $(DUAL_TOP_V)
	rm -rf $(DUAL_EQ_BAD) && mkdir -p $(DUAL_EQ_BAD) && cp -r $(DUAL_SRC)/rtl $(DUAL_EQ_BAD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(DUAL_EQ_BAD) -i $(CURDIR)/tests/faults/dual_summer_bias.patch
	@if $(MAKE) -o $(DUAL_EQ_NETLIST) -o $(DUAL_TOP_V) equivalence-dual DUAL_EQ_DIR=$(DUAL_EQ_BAD)/eq \
	    DUAL_EQ_SOURCES="$(patsubst $(DUAL_SRC)/%,$(DUAL_EQ_BAD)/%,$(DUAL_TOP_SOURCES))" > $(DUAL_EQ_BAD)/run.log 2>&1; then \
	    echo "equivalence-dual passed a bad input"; exit 1; \
	fi; grep "Verdict" $(DUAL_EQ_BAD)/run.log | head -n 1; echo "Bad input failed as it must: $(DUAL_EQ_BAD)/run.log"
