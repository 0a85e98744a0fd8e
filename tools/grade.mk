# ============================================================================
# grade.mk
# Tool command lines of the 1 GHz speed grade
# ============================================================================

# Included by flow/grade.mk, after the grade's folders are named.

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# A routed netlist of the grade against the grade's RTL as synthesis reads
# it, in functional mode with scan_en held at 0 and the scan outputs taken
# off both sides. Words: level, routed netlist, the reference's extra
# options (the top keeps the partitions as black boxes), clocks, RTL, and
# the check's folder.
define grade_equivalence
	rm -rf $(6)
	mkdir -p $(6)/in
	python3 scripts/drop_scan_outputs.py $(2) $(6)/in/synth.v
	$(GATESYN) ref --top $(1) $$(sed "s/^/--lib /" $(GRADE_BUILD)/syn/$(1)/libs.txt) $(3) --remove-port scan_out \
	    --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(5) > $(6)/ref.log 2>&1 \
	    || { tail -n 20 $(6)/ref.log; exit 1; }
	cp -r $(GRADE_BUILD)/syn/$(1)/stages $(6)/in/
	tclsh tools/eqcheck_job.tcl $(6)/$(1).yaml $(1) in $(4) scan_en=0 $$(cat $(GRADE_BUILD)/syn/$(1)/libs.txt)
	cd $$(realpath $(6)) && $(EQCHECK) --config $(1).yaml
endef

GRADE_EQ_DIR       := $(GRADE_BUILD)/eqcheck
GRADE_FINAL_reader  = $(abspath $(GRADE_BUILD))/pnr/reader/results/asap7/reader/base/6_final.v
GRADE_FINAL_top     = $(abspath $(GRADE_BUILD))/pnr/bourgeon_eq/results/asap7/bourgeon_eq/base/6_final.v

.PHONY: equivalence-grade-reader equivalence-grade-top equivalence-grade-bad
equivalence-grade-reader: $(GRADE_DESIGN)
	$(call grade_equivalence,reader,$(GRADE_FINAL_reader),,clk_core,$(GRADE_READER_SOURCES),$(GRADE_EQ_DIR)/reader)

equivalence-grade-top: $(GRADE_DESIGN)
	$(call grade_equivalence,bourgeon_eq,$(GRADE_FINAL_top),--blackbox reader,clk_core$(comma)clk_seq,$(GRADE_TOP_SOURCES),$(GRADE_EQ_DIR)/bourgeon_eq)

# Bad input: the grade's routed top against release 1.3's RTL, whose
# acquisition rule differs from release 1.4's in the gap condition, the
# pull-in length and the saved row alone, must not be proved equal
equivalence-grade-bad: $(GRADE_DESIGN) $(ECO_DESIGN)
	@if $(MAKE) --no-print-directory grade-equivalence-bad-run > $(GRADE_EQ_DIR)/bad.log 2>&1; then \
	    echo "equivalence-grade-top passed a bad input"; exit 1; \
	fi; grep "Verdict" $(GRADE_EQ_DIR)/bad.log | head -n 1; echo "Bad input failed as it must: $(GRADE_EQ_DIR)/bad.log"

.PHONY: grade-equivalence-bad-run
grade-equivalence-bad-run:
	$(call grade_equivalence,bourgeon_eq,$(GRADE_FINAL_top),--blackbox reader,clk_core$(comma)clk_seq,$(ECO_TOP_SOURCES),$(GRADE_EQ_DIR)/bad)
