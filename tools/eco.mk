# ============================================================================
# eco.mk
# Tool command lines of the acquisition-rule ECO
# ============================================================================

# Included by flow/eco.mk, after the ECO's folders are named.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The changed RTL as a whole, sign-off's reference for the ECO's netlist
$(ECO_TOP_V): tools/synth.tcl constraints/bourgeon_eq.func.sdc constraints/bourgeon_eq.crossings.sdc \
              constraints/grade.tcl $(ECO_DESIGN)
	mkdir -p $(@D)
	$(SYNTH) bourgeon_eq $(@D) constraints/bourgeon_eq.func.sdc $(ECO_TOP_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|PROOF-001" $(@D)/synth.log

# The change's cells: the rule and its ORs, from the sequencer registers'
# outputs to the acquisition-length flops' inputs
$(ECO_CELLS_V): tools/synth.tcl eco/rule_cells.sdc eco/rule_cells.sv $(ECO_DESIGN)
	mkdir -p $(@D)
	$(SYNTH) rule_cells $(@D) eco/rule_cells.sdc $(ECO_RULE_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|PROOF-001" $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_TOP_V) $(ECO_CELLS_V)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The ECO's routed netlist against the changed RTL, in functional mode with
# scan_en held at 0 and the scan outputs taken off both sides; the
# partitions are black boxes
ECO_EQ_DIR     ?= $(EQCHECK_DIR)/eco
ECO_EQ_NETLIST ?= $(ECO_FINAL).v

.PHONY: equivalence-eco equivalence-eco-bad
equivalence-eco: $(ECO_EQ_NETLIST) $(ECO_TOP_V)
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	python3 scripts/drop_scan_outputs.py $(ECO_EQ_NETLIST) $(ECO_EQ_DIR)/in/synth.v
	$(GATESYN) ref --top bourgeon_eq $$(sed "s/^/--lib /" $(ECO_DIR)/syn/bourgeon_eq/libs.txt) --blackbox reader \
	    --remove-port scan_out --findings $(ECO_EQ_DIR)/in/ref.findings -o $(ECO_EQ_DIR)/in/ref.v $(ECO_TOP_SOURCES) \
	    > $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO_EQ_DIR)/ref.log; exit 1; }
	cp -r $(ECO_DIR)/syn/bourgeon_eq/stages $(ECO_EQ_DIR)/in/
	tclsh tools/eqcheck_job.tcl $(ECO_EQ_DIR)/eco.yaml bourgeon_eq in $(EQCHECK_CLOCKS_bourgeon_eq) scan_en=0 \
	    $$(cat $(ECO_DIR)/syn/bourgeon_eq/libs.txt)
	cd $$(realpath $(ECO_EQ_DIR)) && $(EQCHECK) --config eco.yaml

# Bad input: release 1.2's routed top, which lacks the rule, against the
# changed RTL must not be proved equal
equivalence-eco-bad: $(ECO_START).v $(ECO_TOP_V)
	@if $(MAKE) equivalence-eco ECO_EQ_NETLIST=$(ECO_START).v ECO_EQ_DIR=$(EQCHECK_DIR)/eco_bad \
	    > $(EQCHECK_DIR)/eco_bad.log 2>&1; then \
	    echo "equivalence-eco passed a bad input"; exit 1; \
	fi; grep "Verdict" $(EQCHECK_DIR)/eco_bad.log | head -n 1; echo "Bad input failed as it must: $(EQCHECK_DIR)/eco_bad.log"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The changed RTL in the four-state runs: every bench run of the ECO's
# design.json, and the reset check
.PHONY: eco-sim eco-xcheck
eco-sim: $(ECO_DESIGN)
	$(MAKE) sim TOP_SOURCES="$(ECO_TOP_SOURCES)" BENCH_SOURCES="$(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_SOURCES))" \
	    SIM_DESIGN=$(ECO_DESIGN) SIM_DIR=$(BUILD)/sim_eco SIM_INCLUDE=$(ECO_SRC)/tb

eco-xcheck: $(ECO_DESIGN)
	$(MAKE) xcheck TOP_SOURCES="$(ECO_TOP_SOURCES)" XCHECK_DIR=$(BUILD)/xcheck_eco
