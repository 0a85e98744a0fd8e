# ============================================================================
# pullin.mk
# Tool command lines of the pull-in length ECO
# ============================================================================

# Included by flow/pullin.mk, after the ECO's folders are named.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The twice-patched RTL as a whole, sign-off's reference for the ECO's netlist
$(PULLIN_TOP_V): tools/synth.tcl constraints/bourgeon_eq.func.sdc constraints/bourgeon_eq.crossings.sdc \
                 constraints/grade.tcl $(PULLIN_DESIGN)
	mkdir -p $(@D)
	$(SYNTH) bourgeon_eq $(@D) constraints/bourgeon_eq.func.sdc $(PULLIN_TOP_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|PROOF-001" $(@D)/synth.log

# The change's cells: the twice-patched acquisition rule with its registers
# and the pull-in length, between the start database's nets
$(PULLIN_CELLS_V): tools/synth.tcl eco/pullin/rule_cells.sdc eco/pullin/rule_cells.sv $(PULLIN_DESIGN)
	mkdir -p $(@D)
	$(SYNTH) rule_cells $(@D) eco/pullin/rule_cells.sdc $(PULLIN_RULE_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|PROOF-001" $(@D)/synth.log

.PHONY: pullin-synth
pullin-synth: $(PULLIN_TOP_V) $(PULLIN_CELLS_V)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The ECO's routed netlist against the twice-patched RTL, in functional mode
# with scan_en held at 0 and the scan outputs taken off both sides; the
# partitions are black boxes
PULLIN_EQ_DIR     ?= $(EQCHECK_DIR)/pullin
PULLIN_EQ_NETLIST ?= $(PULLIN_FINAL).v

.PHONY: equivalence-pullin equivalence-pullin-bad
equivalence-pullin: $(PULLIN_EQ_NETLIST) $(PULLIN_TOP_V)
	rm -rf $(PULLIN_EQ_DIR)
	mkdir -p $(PULLIN_EQ_DIR)/in
	python3 scripts/drop_scan_outputs.py $(PULLIN_EQ_NETLIST) $(PULLIN_EQ_DIR)/in/synth.v
	$(GATESYN) ref --top bourgeon_eq $$(sed "s/^/--lib /" $(PULLIN_DIR)/syn/bourgeon_eq/libs.txt) --blackbox reader \
	    --remove-port scan_out --findings $(PULLIN_EQ_DIR)/in/ref.findings -o $(PULLIN_EQ_DIR)/in/ref.v $(PULLIN_TOP_SOURCES) \
	    > $(PULLIN_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(PULLIN_EQ_DIR)/ref.log; exit 1; }
	cp -r $(PULLIN_DIR)/syn/bourgeon_eq/stages $(PULLIN_EQ_DIR)/in/
	tclsh tools/eqcheck_job.tcl $(PULLIN_EQ_DIR)/pullin.yaml bourgeon_eq in $(EQCHECK_CLOCKS_bourgeon_eq) scan_en=0 \
	    $$(cat $(PULLIN_DIR)/syn/bourgeon_eq/libs.txt)
	cd $$(realpath $(PULLIN_EQ_DIR)) && $(EQCHECK) --config pullin.yaml

# Bad input: release 1.3's routed top, which forces 65,535, compares the gap
# with 2,499 and sets the rule on every load, against the twice-patched RTL
# must not be proved equal. The sub-make gets both inputs as old files, so
# that it never walks back through release 1.3's layout and sources.
equivalence-pullin-bad: $(PULLIN_START).v $(PULLIN_TOP_V)
	@if $(MAKE) -o $(PULLIN_START).v -o $(PULLIN_TOP_V) equivalence-pullin \
	    PULLIN_EQ_NETLIST=$(PULLIN_START).v PULLIN_EQ_DIR=$(EQCHECK_DIR)/pullin_bad \
	    > $(EQCHECK_DIR)/pullin_bad.log 2>&1; then \
	    echo "equivalence-pullin passed a bad input"; exit 1; \
	fi; grep "Verdict" $(EQCHECK_DIR)/pullin_bad.log | head -n 1; echo "Bad input failed as it must: $(EQCHECK_DIR)/pullin_bad.log"
