# ============================================================================
# eco.mk
# Acquisition-rule ECO of the routed top
# ============================================================================

# Included by the Makefile after flow/flow.mk. The ECO starts from release
# 1.2's routed top as make rebuilds it, and runs in the top's layout folder
# as the flow variant "eco". Its RTL, model and bench changes are patches
# applied to a copy of the sources; the frozen files stay as they are.
#   make eco                 sources, cells, layout and hand-off of the ECO
#   make eco-handoff-views   its hand-off views beside release 1.2's

ECO_PATCHES      := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_DIR          := $(BUILD)/eco
ECO_SRC          := $(ECO_DIR)/src
ECO_DESIGN       := $(ECO_SRC)/design.json
ECO_NEW_RTL      := rtl/top/top_acquisition_rule.sv
ECO_TOP_SOURCES  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES) $(ECO_NEW_RTL))
ECO_RULE_SOURCES := $(ECO_SRC)/$(ECO_NEW_RTL) eco/rule_cells.sv
ECO_TOP_V        := $(ECO_DIR)/syn/bourgeon_eq/synth.v
ECO_CELLS_V      := $(ECO_DIR)/syn/rule_cells/synth.v
ECO_RESULTS       = $(abspath $(LAYOUT_WORK_bourgeon_eq))/results/asap7/bourgeon_eq/eco
ECO_START         = $(call results_of,bourgeon_eq)/6_final
ECO_HANDOFF      := $(BUILD)/handoff/bourgeon_eq_eco
ECO_FINAL         = $(ECO_RESULTS)/6_final
ECO_MAP          := flow/bourgeon_eq/eco_map.tcl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

FROZEN_SOURCES := design.json $(shell find rtl tb model -type f -not -path '*__pycache__*' 2>/dev/null)

$(ECO_DESIGN): $(ECO_PATCHES) $(FROZEN_SOURCES) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(ECO_SRC) --patches $(ECO_PATCHES)

.PHONY: eco-source eco-check-vectors
eco-source: $(ECO_DESIGN)

# The patched model's cases against the committed files and the
# verification plan's limits. An error-rms judgment that fails stays a
# failure unless the open items list it as eco_vectors_CASE, where it
# prints MISS; any other failure fails the target.
ECO_VECTORS_LOG := $(ECO_DIR)/check_vectors.log
ECO_PENDING     ?= signoff/pending
eco-check-vectors: $(ECO_DESIGN)
	@python3 $(ECO_SRC)/model/generate_cases.py --check > $(ECO_VECTORS_LOG) 2>&1; status=$$?; \
	grep -E "^(FAIL|FAILED|PASSED)" $(ECO_VECTORS_LOG); \
	[ $$status -eq 0 ] && exit 0; \
	grep -q "^FAILED" $(ECO_VECTORS_LOG) || { echo "ECO cases: the generator did not run to its end"; tail -n 5 $(ECO_VECTORS_LOG); exit 1; }; \
	grep "^FAIL " $(ECO_VECTORS_LOG) | { unlisted=0; while read -r word case rest; do \
	    case=$${case%:}; \
	    if echo "$$rest" | grep -q "error rms" && grep -q "^eco_vectors_$$case " $(ECO_PENDING); then \
	        echo "MISS  $$case: $$rest (open item eco_vectors_$$case)"; \
	    else unlisted=1; fi; \
	done; exit $$unlisted; } || { echo "ECO cases: failures that are not open items"; exit 1; }

# ----------------------------------------------------------------------------
# Layout steps on the routed top
# ----------------------------------------------------------------------------

# Each step's stamp holds the hash of its inputs' content and changes its
# date only when that hash changes, so a step runs again when the content
# of an input changed, whatever the files' dates
eco_stamp = mkdir -p $(@D); \
	hash=$$(cat $(filter-out FORCE,$^) | sha1sum | cut -d' ' -f1); \
	[ "$$hash" = "$$(cat $@ 2>/dev/null)" ] || echo $$hash > $@

ECO_FLOW = ECO_MAP=$(PROJECT_DIR)/$(ECO_MAP) ECO_START_SDC=../base/6_final.sdc \
	$(ORFS_bourgeon_eq) FLOW_VARIANT=eco

.PHONY: FORCE
FORCE:

$(ECO_RESULTS)/eco_1_place.inputs: $(ECO_START).odb $(ECO_START).sdc $(ECO_CELLS_V) $(ECO_MAP) \
                                   flow/scripts/eco_cells.tcl flow/scripts/scan_common.tcl $(CONFIG_bourgeon_eq) FORCE
	@$(eco_stamp)

$(ECO_RESULTS)/eco_2_route.inputs: $(ECO_RESULTS)/eco_1_place.odb flow/scripts/eco_route.tcl FORCE
	@$(eco_stamp)

$(ECO_RESULTS)/6_1_fill.inputs: $(ECO_RESULTS)/eco_2_route.odb flow/scripts/eco_fill.tcl FORCE
	@$(eco_stamp)

# Cells, places, scan, clock and the repair of the change's nets, with
# their global routes
$(ECO_RESULTS)/eco_1_place.odb: $(ECO_RESULTS)/eco_1_place.inputs
	ECO_START_DB=../base/6_final.odb ECO_NETLIST=$(abspath $(ECO_CELLS_V)) ECO_DB_OUT=$@ \
	    $(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_cells.tcl RUN_LOG_NAME_STEM=eco_1_place \
	    > $(ECO_RESULTS)/eco_1_place.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_RESULTS)/eco_1_place.log; exit 1; }
	grep -E "^ECO" $(ECO_RESULTS)/eco_1_place.log | grep -v "clocked by"

# Detailed routing of what the edits left open
$(ECO_RESULTS)/eco_2_route.odb: $(ECO_RESULTS)/eco_2_route.inputs
	ECO_DB_IN=eco_1_place.odb ECO_DB_OUT=$@ \
	    $(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	    > $(ECO_RESULTS)/eco_2_route.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_RESULTS)/eco_2_route.log; exit 1; }
	grep -E "violations are left|DRT-9910" $(ECO_RESULTS)/eco_2_route.log || true

# Filler cells back, then the stock flow's final report and GDS merge
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_1_fill.inputs
	ECO_DB_IN=eco_2_route.odb ECO_DB_OUT=$@ ECO_SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc \
	    $(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=eco_3_fill \
	    > $(ECO_RESULTS)/eco_3_fill.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_RESULTS)/eco_3_fill.log; exit 1; }

$(ECO_FINAL).odb: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_FINAL).*
	$(ECO_FLOW) do-6_report do-gds > $(ECO_RESULTS)/eco_4_final.log 2>&1 \
	    || { tail -n 20 $(ECO_RESULTS)/eco_4_final.log; exit 1; }
	@$(call require_views,$(addprefix $(ECO_FINAL),.odb .v .spef .gds))

$(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_FINAL).gds: $(ECO_FINAL).odb

.PHONY: eco-layout
eco-layout: $(ECO_FINAL).odb

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

$(ECO_HANDOFF)/bourgeon_eq.def: $(ECO_FINAL).odb
	mkdir -p $(@D)
	$(call database_def,$<,$@)

# The routed picture, and a close-up of the window with the change's cells
.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/bourgeon_eq.def $(ECO_FINAL).gds
	cp -p $(ECO_FINAL).gds $(ECO_HANDOFF)/bourgeon_eq.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	DEF=$(ECO_HANDOFF)/bourgeon_eq.def IMAGE=$(ECO_HANDOFF)/bourgeon_eq.png \
	    openroad -exit -no_splash flow/scripts/routed_picture.tcl > $(ECO_HANDOFF)/picture.log 2>&1 \
	    || { tail -n 5 $(ECO_HANDOFF)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	DEF=$(ECO_HANDOFF)/bourgeon_eq.def IMAGE=$(ECO_HANDOFF)/bourgeon_eq_eco_window.png \
	ECO_CELL_LIST=$(ECO_RESULTS)/eco_1_place.cells \
	    openroad -exit -no_splash flow/scripts/eco_picture.tcl > $(ECO_HANDOFF)/eco_picture.log 2>&1 \
	    || { tail -n 5 $(ECO_HANDOFF)/eco_picture.log; exit 1; }

.PHONY: eco
eco: eco-handoff

# The top's views, timing reports and flat timing, written from the ECO's
# database into its own hand-off folder by the top's rules. The check
# variables go to the views too, so that the clock-layer report is read
# from the ECO's own DEF (release 1.4 and earlier read release 1.2's here);
# the ECO's database is not touched by either.
ECO_VIEW_VARIABLES = FINAL_bourgeon_eq=$(ECO_FINAL) HANDOFF_FOLDER_bourgeon_eq=$(ECO_HANDOFF) \
	HANDOFF_bourgeon_eq=$(ECO_HANDOFF) HANDOFF_WORK=$(BUILD)/handoff_work_eco
ECO_CHECK_VARIABLES = CHECK_TOP=$(ECO_RESULTS) TOP_FINAL_DEF=$(ECO_HANDOFF)/bourgeon_eq.def \
	CHECKS_DIR=$(BUILD)/checks_eco FLAT_REPORT_DIR=$(ECO_HANDOFF)/timing

.PHONY: eco-handoff-views eco-checks
eco-handoff-views: eco
	$(MAKE) bourgeon_eq-handoff-views $(ECO_VIEW_VARIABLES) $(ECO_CHECK_VARIABLES)
	$(MAKE) handoff-flat-timing $(ECO_VIEW_VARIABLES) $(ECO_CHECK_VARIABLES)

# The project's checks on the ECO'd top with release 1.2's partition
eco-checks: eco
	$(MAKE) -k flat-timing clock-layers-top slvt-share scan-shift floorplan-routed-top $(ECO_CHECK_VARIABLES)
include tools/eco.mk
