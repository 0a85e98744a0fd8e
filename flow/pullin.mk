# ============================================================================
# pullin.mk
# Pull-in length ECO of the routed top
# ============================================================================

# Included by the Makefile after flow/eco.mk. Release 1.4 starts from
# release 1.3's ECO'd routed top as make rebuilds it. Its RTL, model and
# bench changes are patches applied after release 1.3's, to a copy of the
# sources; the frozen files and release 1.3's patches stay as they are.

PULLIN_PATCHES   := $(ECO_PATCHES) eco/pullin/rtl.patch eco/pullin/model.patch eco/pullin/bench.patch
PULLIN_DIR       := $(BUILD)/pullin
PULLIN_SRC       := $(PULLIN_DIR)/src
PULLIN_DESIGN    := $(PULLIN_SRC)/design.json
PULLIN_TOP_SOURCES := $(patsubst rtl/%,$(PULLIN_SRC)/rtl/%,$(TOP_SOURCES) $(ECO_NEW_RTL))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(PULLIN_DESIGN): $(PULLIN_PATCHES) $(FROZEN_SOURCES) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(PULLIN_SRC) --patches $(PULLIN_PATCHES)

.PHONY: pullin-source pullin-check-vectors
pullin-source: $(PULLIN_DESIGN)

# The twice-patched model's cases against the committed files and the
# verification plan's limits; every failure fails the target
PULLIN_VECTORS_LOG := $(PULLIN_DIR)/check_vectors.log
pullin-check-vectors: $(PULLIN_DESIGN)
	@python3 $(PULLIN_SRC)/model/generate_cases.py --check > $(PULLIN_VECTORS_LOG) 2>&1; status=$$?; \
	grep -E "^(FAIL|FAILED|PASSED)" $(PULLIN_VECTORS_LOG); \
	grep -qE "^(FAILED|PASSED)" $(PULLIN_VECTORS_LOG) || { echo "release 1.4 cases: the generator did not run to its end"; tail -n 5 $(PULLIN_VECTORS_LOG); exit 1; }; \
	exit $$status


# ----------------------------------------------------------------------------
# Folders of the layout stage
# ----------------------------------------------------------------------------

PULLIN_TOP_V     := $(PULLIN_DIR)/syn/bourgeon_eq/synth.v
PULLIN_CELLS_V   := $(PULLIN_DIR)/syn/rule_cells/synth.v
PULLIN_RULE_SOURCES := $(PULLIN_SRC)/$(ECO_NEW_RTL) eco/pullin/rule_cells.sv
PULLIN_RESULTS    = $(abspath $(LAYOUT_WORK_bourgeon_eq))/results/asap7/bourgeon_eq/pullin
PULLIN_START      = $(ECO_FINAL)
PULLIN_HANDOFF   := $(BUILD)/handoff/bourgeon_eq_pullin
PULLIN_FINAL      = $(PULLIN_RESULTS)/6_final
PULLIN_MAP       := flow/bourgeon_eq/pullin_map.tcl

# ----------------------------------------------------------------------------
# Layout steps on the ECO'd routed top
# ----------------------------------------------------------------------------

# Each step's stamp holds the hash of its inputs' content, as for release
# 1.3's steps (eco_stamp). The start is release 1.3's final database, its
# extraction and the list of release 1.3's cells, which the change may
# rewire or remove.
PULLIN_START_SDC  = $(ECO_RESULTS)/6_1_fill.sdc
PULLIN_ECO_CELLS  = $(ECO_RESULTS)/eco_1_place.cells

PULLIN_FLOW = PULLIN_MAP=$(PROJECT_DIR)/$(PULLIN_MAP) ECO_START_SDC=../eco/6_1_fill.sdc \
	$(ORFS_bourgeon_eq) FLOW_VARIANT=pullin

$(PULLIN_ECO_CELLS): $(ECO_RESULTS)/eco_1_place.odb
$(PULLIN_START_SDC): $(ECO_RESULTS)/6_1_fill.odb

$(PULLIN_RESULTS)/pullin_1_place.inputs: $(PULLIN_START).odb $(PULLIN_START_SDC) $(PULLIN_START).spef $(PULLIN_ECO_CELLS) \
                                         $(PULLIN_CELLS_V) $(PULLIN_MAP) flow/scripts/pullin_cells.tcl \
                                         flow/scripts/scan_common.tcl flow/scripts/clock_slew.tcl \
                                         flow/scripts/top_layer_rc.tcl $(CONFIG_bourgeon_eq) FORCE
	@$(eco_stamp)

$(PULLIN_RESULTS)/pullin_2_route.inputs: $(PULLIN_RESULTS)/pullin_1_place.odb flow/scripts/eco_route.tcl FORCE
	@$(eco_stamp)

$(PULLIN_RESULTS)/6_1_fill.inputs: $(PULLIN_RESULTS)/pullin_2_route.odb flow/scripts/eco_fill.tcl FORCE
	@$(eco_stamp)

# Cells, removals, places, clock leaves, scan and the repair of the
# change's nets, with their global routes
$(PULLIN_RESULTS)/pullin_1_place.odb: $(PULLIN_RESULTS)/pullin_1_place.inputs
	PULLIN_START_DB=../eco/6_final.odb PULLIN_START_SDC=../eco/6_1_fill.sdc PULLIN_START_SPEF=$(PULLIN_START).spef \
	PULLIN_NETLIST=$(abspath $(PULLIN_CELLS_V)) PULLIN_ECO_CELLS=$(PULLIN_ECO_CELLS) PULLIN_DB_OUT=$@ \
	    $(PULLIN_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/pullin_cells.tcl RUN_LOG_NAME_STEM=pullin_1_place \
	    > $(PULLIN_RESULTS)/pullin_1_place.log 2>&1 || { rm -f $@; tail -n 20 $(PULLIN_RESULTS)/pullin_1_place.log; exit 1; }
	grep -E "^PULLIN" $(PULLIN_RESULTS)/pullin_1_place.log

# Detailed routing of what the edits left open, by release 1.3's script
$(PULLIN_RESULTS)/pullin_2_route.odb: $(PULLIN_RESULTS)/pullin_2_route.inputs
	ECO_DB_IN=pullin_1_place.odb ECO_DB_OUT=$@ \
	    $(PULLIN_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=pullin_2_route \
	    > $(PULLIN_RESULTS)/pullin_2_route.log 2>&1 || { rm -f $@; tail -n 20 $(PULLIN_RESULTS)/pullin_2_route.log; exit 1; }
	grep -E "violations are left|DRT-9910" $(PULLIN_RESULTS)/pullin_2_route.log || true

# Filler cells back, by release 1.3's script, then the stock flow's final
# report and GDS merge
$(PULLIN_RESULTS)/6_1_fill.odb: $(PULLIN_RESULTS)/6_1_fill.inputs
	ECO_DB_IN=pullin_2_route.odb ECO_DB_OUT=$@ ECO_SDC_OUT=$(PULLIN_RESULTS)/6_1_fill.sdc \
	    $(PULLIN_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=pullin_3_fill \
	    > $(PULLIN_RESULTS)/pullin_3_fill.log 2>&1 || { rm -f $@; tail -n 20 $(PULLIN_RESULTS)/pullin_3_fill.log; exit 1; }

$(PULLIN_FINAL).odb: $(PULLIN_RESULTS)/6_1_fill.odb
	rm -f $(PULLIN_FINAL).*
	$(PULLIN_FLOW) do-6_report do-gds > $(PULLIN_RESULTS)/pullin_4_final.log 2>&1 \
	    || { tail -n 20 $(PULLIN_RESULTS)/pullin_4_final.log; exit 1; }
	@$(call require_views,$(addprefix $(PULLIN_FINAL),.odb .v .spef .gds))

$(PULLIN_FINAL).v $(PULLIN_FINAL).spef $(PULLIN_FINAL).gds: $(PULLIN_FINAL).odb

.PHONY: pullin-layout
pullin-layout: $(PULLIN_FINAL).odb

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

$(PULLIN_HANDOFF)/bourgeon_eq.def: $(PULLIN_FINAL).odb
	mkdir -p $(@D)
	$(call database_def,$<,$@)

# The routed picture, and a close-up of the window with the change's cells
.PHONY: pullin-handoff
pullin-handoff: $(PULLIN_HANDOFF)/bourgeon_eq.def $(PULLIN_FINAL).gds
	cp -p $(PULLIN_FINAL).gds $(PULLIN_HANDOFF)/bourgeon_eq.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	DEF=$(PULLIN_HANDOFF)/bourgeon_eq.def IMAGE=$(PULLIN_HANDOFF)/bourgeon_eq.png \
	    openroad -exit -no_splash flow/scripts/routed_picture.tcl > $(PULLIN_HANDOFF)/picture.log 2>&1 \
	    || { tail -n 5 $(PULLIN_HANDOFF)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	DEF=$(PULLIN_HANDOFF)/bourgeon_eq.def IMAGE=$(PULLIN_HANDOFF)/bourgeon_eq_pullin_window.png \
	ECO_CELL_LIST=$(PULLIN_RESULTS)/pullin_1_place.cells \
	    openroad -exit -no_splash flow/scripts/eco_picture.tcl > $(PULLIN_HANDOFF)/pullin_picture.log 2>&1 \
	    || { tail -n 5 $(PULLIN_HANDOFF)/pullin_picture.log; exit 1; }

.PHONY: pullin
pullin: pullin-handoff

# The top's views, timing reports and flat timing, written from the ECO's
# database into its own hand-off folder by the top's rules. The check
# variables also reach the clock-layer report that the views rule makes.
PULLIN_VIEW_VARIABLES = FINAL_bourgeon_eq=$(PULLIN_FINAL) HANDOFF_FOLDER_bourgeon_eq=$(PULLIN_HANDOFF) \
	HANDOFF_bourgeon_eq=$(PULLIN_HANDOFF) HANDOFF_WORK=$(BUILD)/handoff_work_pullin
PULLIN_CHECKS_DIR     := $(BUILD)/checks_pullin
PULLIN_CHECK_VARIABLES = CHECK_TOP=$(PULLIN_RESULTS) TOP_FINAL_DEF=$(PULLIN_HANDOFF)/bourgeon_eq.def \
	CHECKS_DIR=$(PULLIN_CHECKS_DIR) FLAT_REPORT_DIR=$(PULLIN_HANDOFF)/timing

# A sub-make takes no -o from its caller. The caller has brought the ECO's
# database and hand-off DEF up to date, so each sub-make gets them as old
# files and never walks back through the layout steps and release 1.3.
PULLIN_MADE = $(addprefix -o ,$(addprefix $(PULLIN_FINAL),.odb .v .spef .gds) $(PULLIN_HANDOFF)/bourgeon_eq.def)

.PHONY: pullin-handoff-views pullin-checks pullin-clock-pins
pullin-handoff-views: pullin
	$(MAKE) $(PULLIN_MADE) bourgeon_eq-handoff-views $(PULLIN_VIEW_VARIABLES) $(PULLIN_CHECK_VARIABLES)
	$(MAKE) $(PULLIN_MADE) handoff-flat-timing $(PULLIN_VIEW_VARIABLES) $(PULLIN_CHECK_VARIABLES)

# The project's checks on the ECO'd top with release 1.2's partition, then
# the clock pins of the new top
pullin-checks: pullin
	@status=0; \
	$(MAKE) $(PULLIN_MADE) -k flat-timing clock-layers-top slvt-share scan-shift floorplan-routed-top \
	    $(PULLIN_CHECK_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory pullin-clock-pins || status=1; \
	exit $$status

# Every clock pin of the new top at SS, read from flat timing's clock
# transition item of each mode, is held to release 1.2's worst clock pin in
# the same build, read from release 1.2's flat timing (make checks). A log
# without that item fails.
PULLIN_BASE_FLAT_DIR   ?= $(BUILD)/checks/flat_timing/top
PULLIN_FLAT_DIR        ?= $(PULLIN_CHECKS_DIR)/flat_timing/top
flat_clock_pin = sed -n 's/^[A-Z]*  *clock transition .* worst \([0-9.]*\) ps at \([^ ]*\).*/\1 \2/p' $(1) 2>/dev/null
pullin-clock-pins:
	@base=$$(for session in func.slow shift.slow; do $(call flat_clock_pin,$(PULLIN_BASE_FLAT_DIR)/$$session.log); done); \
	if [ "$$(echo "$$base" | grep -c .)" -ne 2 ]; then \
	    echo "FAIL  clock pins  no clock transition item of both modes in $(PULLIN_BASE_FLAT_DIR)"; exit 1; fi; \
	limit=$$(echo "$$base" | sort -g | tail -n 1 | cut -d' ' -f1); \
	echo "release 1.2's worst clock pin: $$(echo "$$base" | sort -g | tail -n 1)"; \
	failed=0; for session in func.slow shift.slow; do \
	    worst=$$($(call flat_clock_pin,$(PULLIN_FLAT_DIR)/$$session.log)); \
	    if [ -z "$$worst" ]; then \
	        echo "FAIL  clock pins $$session  no clock transition item in $(PULLIN_FLAT_DIR)/$$session.log"; failed=1; \
	    elif awk -v worst=$${worst%% *} -v limit=$$limit 'BEGIN { exit !(worst <= limit) }'; then \
	        echo "PASS  clock pins $$session  worst $${worst%% *} ps at $${worst#* }, limit $$limit ps"; \
	    else \
	        echo "FAIL  clock pins $$session  worst $${worst%% *} ps at $${worst#* }, limit $$limit ps"; failed=1; \
	    fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

.PHONY: early-pullin
early-pullin: $(PULLIN_TOP_V)
	$(SIGNOFF) run signoff/bourgeon_eq_pullin.toml --early $(PULLIN_TOP_V) --out $(SO_DIR)/early_pullin

include tools/pullin.mk
include tools/pullin_sim.mk
