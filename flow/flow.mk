# ============================================================================
# flow.mk
# Layout stages of the partition and the top
# ============================================================================

# Run from the repository root:
#   make -f flow/flow.mk reader-place          floorplan and placement
#   make -f flow/flow.mk reader-check          floorplan and scan check
#   make -f flow/flow.mk reader-handoff        routed DEF and GDS
#   make -f flow/flow.mk reader-views          timing views and abstract
# A stage whose own scripts or settings changed is run again with every
# stage after it; the rest are taken from the saved databases.

# Speed grade: empty for the 900 MHz grade. SPEED_GRADE=1ghz names the 1 GHz
# grade's constraints and limits; its runs use a build folder of their own
# (flow/grade.mk), so that every rule below serves both grades. Only a make
# command line sets it (flow/grade.mk does): a value in the environment is
# ignored, so that no 900 MHz run can take the grade's files.
SPEED_GRADE    :=
comma          := ,
GRADE_SUFFIX   := $(if $(SPEED_GRADE),_$(SPEED_GRADE))
SDC_NAME_reader      := reader$(GRADE_SUFFIX)
SDC_NAME_bourgeon_eq := bourgeon_eq$(GRADE_SUFFIX)
LIMITS_reader        := signoff/reader$(GRADE_SUFFIX).limits.toml
LIMITS_bourgeon_eq   := signoff/bourgeon_eq$(GRADE_SUFFIX).limits.toml

# The two-reader derivative (flow/dual.mk) takes the four-reader top's
# constraints at the 900 MHz grade, and limits of its own
SDC_NAME_bourgeon_eq_dual := bourgeon_eq
LIMITS_bourgeon_eq_dual   := signoff/bourgeon_eq_dual.limits.toml

include tools/flow.mk

PROJECT_DIR    := $(CURDIR)
LEVELS         := reader bourgeon_eq bourgeon_eq_dual
STAGES         := floorplan place cts route finish

# Work folder of a level, and the netlist and constraints it starts from
LAYOUT_WORK_reader       ?= $(LAYOUT_DIR)/reader
LAYOUT_WORK_bourgeon_eq  ?= $(LAYOUT_DIR)/bourgeon_eq
NETLIST_reader           ?= $(SYNTH_DIR)/reader/synth.v
NETLIST_bourgeon_eq      ?= $(SYNTH_DIR)/bourgeon_eq/synth.v
SDC_reader               ?= constraints/$(SDC_NAME_reader).func.sdc
SDC_bourgeon_eq          ?= constraints/$(SDC_NAME_bourgeon_eq).func.sdc
CONFIG_reader            := flow/reader/config.mk
CONFIG_bourgeon_eq       := flow/bourgeon_eq/config.mk
LAYOUT_WORK_bourgeon_eq_dual ?= $(LAYOUT_DIR)/bourgeon_eq_dual
NETLIST_bourgeon_eq_dual     ?= $(BUILD)/dual/syn/bourgeon_eq_dual/synth.v
SDC_bourgeon_eq_dual         ?= constraints/$(SDC_NAME_bourgeon_eq_dual).func.sdc
CONFIG_bourgeon_eq_dual      := flow/bourgeon_eq_dual/config.mk
LAYOUT_THREADS           ?= $(TOOL_THREADS)

# Partition outline from the placed partition, before hardening, and the
# abstract that the top places, from the hardened partition's hand-off
PARTITION_OUTLINE_LEF    ?= $(LAYOUT_WORK_reader)/results/asap7/reader/base/reader.lef
PARTITION_LEF            ?= $(BUILD)/handoff/reader/reader.lef

results_of = $(abspath $(LAYOUT_WORK_$(1)))/results/asap7/$(1)/base

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each step of the stock flow with the project files that it reads; a
# change to the content of one of them removes that step's database and
# all later ones. The netlist, the constraints and, at the top, the
# partition's views count as inputs of the first step, since the stock flow
# is told to take its copies of them as old.
# A speed grade's constraints $(1) source the 900 MHz grade's file
# constraints/$(2).sdc, which then counts as an input too
grade_sdc = $(1)$(if $(SPEED_GRADE),$(comma)constraints/$(2).sdc)
# A speed grade places the pins of level $(1) as the 900 MHz grade's layout
# in GRADE_PINS_FROM did (flow/scripts/grade_pins.tcl): the hook and that
# layout's pin placement count as inputs of the floorplan
grade_pins = $(if $(SPEED_GRADE),$(comma)$(SCRIPTS)/grade_pins.tcl$(comma)$(GRADE_PINS_FROM)/$(1)/results/asap7/$(1)/base/3_2_place_iop.tcl)
PARTITION_VIEWS := $(PARTITION_LEF),$(BUILD)/handoff/reader/reader_slow.lib,$(BUILD)/handoff/reader/reader_fast.lib
SCRIPTS := flow/scripts
STEP_INPUTS_reader := \
    1_synth:$(CONFIG_reader),$(NETLIST_reader),$(call grade_sdc,$(SDC_reader),reader.func),constraints/grade.tcl \
    2_1_floorplan:$(SCRIPTS)/reader_floorplan.tcl,$(SCRIPTS)/scan_swap.tcl,$(SCRIPTS)/scan_common.tcl,$(SCRIPTS)/reader_pins.tcl$(call grade_pins,reader) \
    2_2_floorplan_macro:$(SCRIPTS)/reader_macros.tcl \
    2_3_floorplan_tapcell:$(SCRIPTS)/tapcell.tcl \
    2_4_floorplan_pdn:$(SCRIPTS)/reader_pdn.tcl \
    3_3_place_gp:$(SCRIPTS)/scan_stitch.tcl \
    4_1_cts:$(SCRIPTS)/post_cts.tcl,$(SCRIPTS)/clock_slew.tcl,$(SCRIPTS)/scan_leaf_order.tcl,$(SCRIPTS)/clock_strap_clearance.tcl,$(SCRIPTS)/clock_trunk_nets.tcl \
    5_1_grt:$(SCRIPTS)/reader_clock_layers.tcl,tools/clock_trunk_routing.tcl \
    5_3_fillcell:$(SCRIPTS)/route_eco.tcl,$(SCRIPTS)/clock_trunk_nets.tcl,$(SCRIPTS)/clock_slew.tcl,$(SCRIPTS)/clock_trunk_landing.tcl
STEP_INPUTS_bourgeon_eq := \
    1_synth:$(CONFIG_bourgeon_eq),$(NETLIST_bourgeon_eq),$(call grade_sdc,$(SDC_bourgeon_eq),bourgeon_eq.func),constraints/grade.tcl,$(PARTITION_VIEWS) \
    2_1_floorplan:$(SCRIPTS)/top_floorplan.tcl,$(SCRIPTS)/top_geometry.tcl,$(SCRIPTS)/scan_swap.tcl,$(SCRIPTS)/scan_common.tcl,$(SCRIPTS)/top_pins.tcl$(call grade_pins,bourgeon_eq) \
    2_2_floorplan_macro:$(SCRIPTS)/top_macros.tcl \
    2_3_floorplan_tapcell:$(SCRIPTS)/tapcell.tcl \
    2_4_floorplan_pdn:$(SCRIPTS)/top_pdn.tcl \
    3_3_place_gp:$(SCRIPTS)/scan_stitch.tcl,$(SCRIPTS)/top_scan.tcl,$(SCRIPTS)/top_fanout_trees.tcl,$(SCRIPTS)/top_scan_enable.tcl,$(SCRIPTS)/repair_alone.tcl \
    4_1_cts:$(SCRIPTS)/post_cts.tcl,$(SCRIPTS)/clock_slew.tcl,$(SCRIPTS)/scan_leaf_order.tcl,$(SCRIPTS)/top_clock_trunk.tcl,$(SCRIPTS)/top_scan_enable.tcl,$(SCRIPTS)/repair_alone.tcl,$(SCRIPTS)/clock_strap_clearance.tcl,$(SCRIPTS)/clock_trunk_nets.tcl,tools/repair_focus.tcl \
    5_1_grt:$(SCRIPTS)/top_global_route.tcl,tools/clock_trunk_routing.tcl,tools/repair_focus.tcl \
    5_3_fillcell:$(SCRIPTS)/route_eco.tcl,$(SCRIPTS)/clock_trunk_nets.tcl,$(SCRIPTS)/clock_slew.tcl,$(SCRIPTS)/clock_trunk_landing.tcl
STEP_INPUTS_bourgeon_eq_dual := \
    1_synth:$(CONFIG_bourgeon_eq_dual),$(NETLIST_bourgeon_eq_dual),$(SDC_bourgeon_eq_dual),constraints/bourgeon_eq.crossings.sdc,constraints/grade.tcl,$(PARTITION_VIEWS) \
    2_1_floorplan:$(SCRIPTS)/top_floorplan.tcl,$(SCRIPTS)/top_geometry.tcl,$(SCRIPTS)/scan_swap.tcl,$(SCRIPTS)/scan_common.tcl,$(SCRIPTS)/top_pins.tcl \
    2_2_floorplan_macro:$(SCRIPTS)/top_macros.tcl \
    2_3_floorplan_tapcell:$(SCRIPTS)/tapcell.tcl \
    2_4_floorplan_pdn:$(SCRIPTS)/top_pdn.tcl \
    3_3_place_gp:$(SCRIPTS)/top_place_spares.tcl,$(SCRIPTS)/spare_cells.tcl,$(SCRIPTS)/scan_stitch.tcl,$(SCRIPTS)/top_scan.tcl,$(SCRIPTS)/top_fanout_trees.tcl,$(SCRIPTS)/top_scan_enable.tcl,$(SCRIPTS)/repair_alone.tcl \
    4_1_cts:$(SCRIPTS)/post_cts.tcl,$(SCRIPTS)/clock_slew.tcl,$(SCRIPTS)/scan_leaf_order.tcl,$(SCRIPTS)/top_clock_trunk.tcl,$(SCRIPTS)/top_scan_enable.tcl,$(SCRIPTS)/repair_alone.tcl,$(SCRIPTS)/clock_strap_clearance.tcl,$(SCRIPTS)/clock_trunk_nets.tcl,tools/repair_focus.tcl \
    5_1_grt:$(SCRIPTS)/top_global_route.tcl,tools/clock_trunk_routing.tcl,tools/repair_focus.tcl \
    5_3_fillcell:$(SCRIPTS)/route_eco.tcl,$(SCRIPTS)/clock_trunk_nets.tcl,$(SCRIPTS)/clock_slew.tcl,$(SCRIPTS)/clock_trunk_landing.tcl

# Beside each step's database, STEP.inputs.sha1 holds the hash of its
# inputs' content. From the first step whose hash differs, or that has no
# stamp, the databases are removed; every stamp is then written anew, and a
# removed database is made again by the stock flow.
define stale_steps
@cd $(call results_of,$(1)) 2>/dev/null || exit 0; \
	stale=; \
	for entry in $(STEP_INPUTS_$(1)); do \
	    step=$${entry%%:*}; \
	    sums=$$(cd $(PROJECT_DIR) && sha1sum $$(echo $${entry#*:} | tr , ' ')) || exit 1; \
	    hash=$$(echo "$$sums" | sha1sum | cut -d' ' -f1); \
	    if [ -z "$$stale" ] && [ -f $$step.odb ] && [ "$$hash" != "$$(cat $$step.inputs.sha1 2>/dev/null)" ]; then \
	        stale=$$step; \
	        echo "inputs of $$step changed: $(1) runs again from $$step"; \
	        for odb in *.odb; do \
	            if [ "$$odb" \> "$$step" ] || [ "$$odb" = "$$step.odb" ]; then rm -f $$odb; fi; \
	        done; \
	    fi; \
	    echo $$hash > $$step.inputs.sha1; \
	done
endef

# The stock flow also dates some steps by their hook scripts: those dates
# are left to the stamps, as files that the stock flow takes as old
step_files  = $(sort $(subst $(comma), ,$(foreach entry,$(STEP_INPUTS_$(1)),$(lastword $(subst :, ,$(entry))))))

# ----------------------------------------------------------------------------
# Stock flow
# ----------------------------------------------------------------------------

# The netlist and constraints are copied in as synthesis results, so the
# stock flow never runs synthesis itself
define level_rules
$(call results_of,$(1))/1_2_yosys.v: $(NETLIST_$(1))
	mkdir -p $$(@D)
	cp -p $$< $$@

$(call results_of,$(1))/1_2_yosys.sdc: $(SDC_$(1))
	mkdir -p $$(@D)
	cp -p $$< $$@

# check-klayout, a target with no file that the stock flow's GDS merge
# depends on, is taken as done, so that a call merges a GDS again only
# when its inputs changed
ORFS_$(1) = CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints \
    $(MAKE) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(PROJECT_DIR)/$(CONFIG_$(1)) \
        WORK_HOME=$(abspath $(LAYOUT_WORK_$(1))) \
        OPENROAD_EXE=$(LAYOUT_TOOL) \
        NUM_CORES=$(LAYOUT_THREADS) \
        SYNTH_NETLIST_FILES=$(abspath $(NETLIST_$(1))) \
        SDC_FILE=$(PROJECT_DIR)/$(SDC_$(1)) \
        PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
        $(foreach file,$(call step_files,$(1)),-o $(PROJECT_DIR)/$(file)) \
        -o $(call results_of,$(1))/1_2_yosys.v \
        -o $(call results_of,$(1))/1_2_yosys.sdc \
        -o check-klayout

.PHONY: $(addprefix $(1)-,$(STAGES))
$(addprefix $(1)-,$(STAGES)): $(1)-%: $(call results_of,$(1))/1_2_yosys.v $(call results_of,$(1))/1_2_yosys.sdc
	$$(call stale_steps,$(1))
	$$(ORFS_$(1)) $$*

# ----------------------------------------------------------------------------
# Views for the open tools
# ----------------------------------------------------------------------------

# The databases are read by the same tool that wrote them; DEF carries the
# layout to the checks, the pictures and chip integration
$(call results_of,$(1))/%.def: $(call results_of,$(1))/%.odb
	$$(call database_def,$$<,$$@)

# The delivered DEF is written from the final database, because the stock
# flow's 6_final.def leaves out the routing obstructions (the top's keep-out
# among them). Sign-off and the routed checks read this same file.
HANDOFF_DEF_$(1) := $(BUILD)/handoff/$(1)/$(1).def
$$(HANDOFF_DEF_$(1)): $(call results_of,$(1))/6_final.odb
	mkdir -p $$(@D)
	$$(call database_def,$$<,$$@)
endef

# DEF of database $(1) into $(2), with its log beside it
database_def = STAGE_DB=$(1) DEF_OUT=$(2) $(LAYOUT_TOOL) -exit -no_splash -no_init flow/scripts/write_views.tcl \
	    > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Reports, pictures and checks
# ----------------------------------------------------------------------------

PLACE_ENV = CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints CORNERS=slow FLOW_HOME=$(FLOW_HOME)

# Open items for the floorplan check: continuous integration passes
# signoff/pending, and sign-off leaves it empty so that every item counts
CHECK_PENDING ?=

.PHONY: reader-timing reader-check reader-images reader-abstract
reader-timing: $(call results_of,reader)/3_place.odb
	$(PLACE_ENV) STAGE_DB=$< SDC=$(SDC_reader) ROUTING_LAYERS=M2-M6 \
	CONGESTION_REPORT=$(call results_of,reader)/3_place.congestion.rpt \
	    $(LAYOUT_TOOL) -exit -no_splash flow/scripts/report_placed.tcl \
	    | tee $(call results_of,reader)/3_place.timing.txt

reader-check: $(call results_of,reader)/3_place.def
	CHECK_LEVEL=reader CHECK_CONFIG=$(CONFIG_reader) CHECK_DEF=$< \
	CHECK_LIMITS=$(LIMITS_reader) CHECK_PENDING=$(CHECK_PENDING) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl

reader-images: $(call results_of,reader)/2_floorplan.def $(call results_of,reader)/3_place.def
	for def in $^; do \
	    QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$$def LEVEL=reader \
	        openroad -exit -no_splash flow/scripts/layout_image.tcl; \
	done

# Outline view of the partition for the top's floorplan, until hardening;
# taken after placement, where the pins are first placed
reader-abstract: $(call results_of,reader)/3_place.odb
	STAGE_DB=$< LEF_OUT=$(abspath $(PARTITION_OUTLINE_LEF)) \
	    $(LAYOUT_TOOL) -exit -no_splash -no_init flow/scripts/write_views.tcl

# Global route alone, where floorplan and placement are judged
.PHONY: reader-grt bourgeon_eq-grt
reader-grt: $(call results_of,reader)/1_2_yosys.v $(call results_of,reader)/1_2_yosys.sdc
	$(call stale_steps,reader)
	$(ORFS_reader) grt

bourgeon_eq-grt: $(call results_of,bourgeon_eq)/1_2_yosys.v $(call results_of,bourgeon_eq)/1_2_yosys.sdc
	$(call stale_steps,bourgeon_eq)
	$(ORFS_bourgeon_eq) grt

# ----------------------------------------------------------------------------
# Hand-off of the partition
# ----------------------------------------------------------------------------

# The routed layout with a small picture, and a timing view for each corner
# with the abstract.
# Each view is written in a session of its own with that corner's cells and
# the macros alone: with several corners loaded, the fast view took the slow
# clock-to-output. The library lists come from the partition's settings.
HANDOFF_reader := $(BUILD)/handoff/reader
VIEW_CORNERS   := slow typical fast

.PHONY: reader-handoff reader-views
reader-handoff: $(HANDOFF_DEF_reader) $(call results_of,reader)/6_final.gds
	mkdir -p $(HANDOFF_reader)
	cp -p $(call results_of,reader)/6_final.gds $(HANDOFF_reader)/reader.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_RESOLUTION=0.23 \
	DEF=$(HANDOFF_DEF_reader) IMAGE=$(HANDOFF_reader)/reader.png \
	    openroad -exit -no_splash flow/scripts/routed_picture.tcl > $(HANDOFF_reader)/picture.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_reader)/picture.log; exit 1; }

reader-views: $(call results_of,reader)/6_final.odb $(call results_of,reader)/6_final.spef
	mkdir -p $(HANDOFF_reader)
	rm -f $(HANDOFF_reader)/reader.lef
	for corner in $(VIEW_CORNERS); do \
	    libs=$$($(ORFS_reader) -s print-VIEW_LIBS_$$corner | sed -n "s/^VIEW_LIBS_$$corner: //p"); \
	    [ -n "$$libs" ] || { echo "no libraries for the $$corner view"; exit 1; }; \
	    STAGE_DB=$(call results_of,reader)/6_final.odb SPEF=$(call results_of,reader)/6_final.spef \
	    LIBS="$$libs" CORNER_NAME=$$corner SDC=$(SDC_reader) VIEW_DIR=$(HANDOFF_reader) \
	        $(LAYOUT_TOOL) -exit -no_splash -no_init flow/scripts/partition_views.tcl \
	        > $(HANDOFF_reader)/reader_$$corner.log 2>&1 || { tail -n 5 $(HANDOFF_reader)/reader_$$corner.log; exit 1; }; \
	    [ -s $(HANDOFF_reader)/reader_$$corner.lib ] || { echo "no $$corner view written"; exit 1; }; \
	done
	[ -s $(HANDOFF_reader)/reader.lef ] || { echo "no abstract written"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off of the top
# ----------------------------------------------------------------------------

# The routed layout with the partitions' GDS merged, and a small picture
HANDOFF_bourgeon_eq := $(BUILD)/handoff/bourgeon_eq

.PHONY: bourgeon_eq-handoff
bourgeon_eq-handoff: $(HANDOFF_DEF_bourgeon_eq) $(call results_of,bourgeon_eq)/6_final.gds
	mkdir -p $(HANDOFF_bourgeon_eq)
	cp -p $(call results_of,bourgeon_eq)/6_final.gds $(HANDOFF_bourgeon_eq)/bourgeon_eq.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	DEF=$(HANDOFF_DEF_bourgeon_eq) IMAGE=$(HANDOFF_bourgeon_eq)/bourgeon_eq.png \
	    openroad -exit -no_splash flow/scripts/routed_picture.tcl > $(HANDOFF_bourgeon_eq)/picture.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_bourgeon_eq)/picture.log; exit 1; }

.PHONY: bourgeon_eq-timing bourgeon_eq-check bourgeon_eq-images
bourgeon_eq-timing: $(call results_of,bourgeon_eq)/3_place.odb
	$(PLACE_ENV) STAGE_DB=$< SDC=$(SDC_bourgeon_eq) ROUTING_LAYERS=M2-M7 \
	CONGESTION_REPORT=$(call results_of,bourgeon_eq)/3_place.congestion.rpt \
	    $(LAYOUT_TOOL) -exit -no_splash flow/scripts/report_placed.tcl \
	    | tee $(call results_of,bourgeon_eq)/3_place.timing.txt

bourgeon_eq-check: $(call results_of,bourgeon_eq)/3_place.def
	CHECK_LEVEL=bourgeon_eq CHECK_CONFIG=$(CONFIG_bourgeon_eq) CHECK_DEF=$< \
	CHECK_LIMITS=$(LIMITS_bourgeon_eq) CHECK_PARTITION_LEF=$(PARTITION_LEF) \
	CHECK_PENDING=$(CHECK_PENDING) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl

bourgeon_eq-images: $(call results_of,bourgeon_eq)/2_floorplan.def $(call results_of,bourgeon_eq)/3_place.def
	for def in $^; do \
	    QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$$def LEVEL=bourgeon_eq PARTITION_LEF=$(PARTITION_LEF) \
	        openroad -exit -no_splash flow/scripts/layout_image.tcl; \
	done

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

# Everything that chip integration receives, written into each level's
# hand-off folder from its routed database; `make handoff` runs these rules
# after the layout. Every rule fails when one of its views is missing or
# empty. The clock-layer and flat-timing reports come from the project's
# checks, so these rules run from the Makefile:
#   make LEVEL-handoff-views   every view of one level
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_MODES   := func shift
SPEF_CORNERS    := SS TT FF
LIBERTY_CHECK    = python3 scripts/liberty_arcs.py

# Libraries of a corner, by the names of the layout settings that hold them.
# The top's include the partition's ungraded view of the same corner, to
# which the grade is applied as to any cell.
CORNER_LIBS_reader_slow          := VIEW_LIBS_slow
CORNER_LIBS_reader_typical       := VIEW_LIBS_typical
CORNER_LIBS_reader_fast          := VIEW_LIBS_fast
CORNER_LIBS_bourgeon_eq_slow     := SLOW_LIB_FILES
CORNER_LIBS_bourgeon_eq_typical  := TC_NLDM_LIB_FILES ADDITIONAL_LIBS
CORNER_LIBS_bourgeon_eq_fast     := FAST_LIB_FILES
EXTRA_LIBS_bourgeon_eq_typical    = $(abspath $(HANDOFF_reader))/reader_typical.lib
CORNER_LIBS_bourgeon_eq_dual_slow    := SLOW_LIB_FILES
CORNER_LIBS_bourgeon_eq_dual_typical := TC_NLDM_LIB_FILES ADDITIONAL_LIBS
CORNER_LIBS_bourgeon_eq_dual_fast    := FAST_LIB_FILES
EXTRA_LIBS_bourgeon_eq_dual_typical   = $(abspath $(HANDOFF_reader))/reader_typical.lib

# Port arcs of each level's timing views that are held against the routed
# level, and the top's abstract details
ARC_INPUT_reader         := adc_valid
ARC_OUTPUT_reader        := branch_valid
ARC_INPUT_bourgeon_eq    := dec_valid
ARC_OUTPUT_bourgeon_eq   := eq_valid
ABSTRACT_ENV_reader      :=
ABSTRACT_ENV_bourgeon_eq := KEEPOUT_LAYERS="M1 M2 M3 M4 M5 M6 M7" SUPPLY_LAYER=M9 \
                            LEF_OUT=$(abspath $(HANDOFF_bourgeon_eq))/bourgeon_eq.lef
ARC_INPUT_bourgeon_eq_dual    := dec_valid
ARC_OUTPUT_bourgeon_eq_dual   := eq_valid
ABSTRACT_ENV_bourgeon_eq_dual := KEEPOUT_LAYERS="M1 M2 M3 M4 M5 M6 M7" SUPPLY_LAYER=M9 \
                                 LEF_OUT=$(abspath $(BUILD)/handoff/bourgeon_eq_dual)/bourgeon_eq_dual.lef

# Slack table of level $(1) at SS under constraints $(2), written to $(3);
# the recipe sets the shell variable libs first
readback_session = STAGE_DB=$(FINAL_$(1)).odb SPEF=$(FINAL_$(1)).spef LIBS="$$libs" SDC=$(2) TABLE=$(3) \
	    CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints REPORT_WORK=$(HANDOFF_WORK)/$(1) \
	    $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) flow/scripts/sdc_readback.tcl \
	    > $(3).log 2>&1 || { tail -n 5 $(3).log; exit 1; }

# Fails naming each listed file that is missing or empty
require_views = for required in $(1); do \
	    [ -s $$required ] || { echo "hand-off view missing or empty: $$required"; exit 1; }; \
	done

# Sets the shell variable libs to the libraries of level $(1) at the corner
# that the shell variable corner names
define corner_libs
case $$$$corner in \
	    slow)    names="$(CORNER_LIBS_$(1)_slow)";    libs="$(EXTRA_LIBS_$(1)_slow)";; \
	    typical) names="$(CORNER_LIBS_$(1)_typical)"; libs="$(EXTRA_LIBS_$(1)_typical)";; \
	    fast)    names="$(CORNER_LIBS_$(1)_fast)";    libs="$(EXTRA_LIBS_$(1)_fast)";; \
	esac; \
	for name in $$$$names; do \
	    libs="$$$$libs $$$$($(ORFS_$(1)) -s print-$$$$name | sed -n "s/^$$$$name: //p")"; \
	done; \
	[ -n "$$$$(echo $$$$libs)" ] || { echo "no libraries for $(1) at $$$$corner"; exit 1; }
endef

CLOCK_LAYERS_RULE_reader           := clock-layers-reader
CLOCK_LAYERS_RULE_bourgeon_eq      := clock-layers-top
CLOCK_LAYERS_RULE_bourgeon_eq_dual := dual-clock-layers

define handoff_rules
HANDOFF_FOLDER_$(1) := $(BUILD)/handoff/$(1)
FINAL_$(1)           = $(call results_of,$(1))/6_final

.PHONY: $(1)-handoff-views $(1)-handoff-abstract $(1)-handoff-netlists $(1)-handoff-spef \
        $(1)-handoff-liberty $(1)-handoff-sdc $(1)-handoff-timing $(1)-handoff-clock-layers

# Abstract (the partition's comes from its views rule), pin map by edge and
# the netlist with physical cells and supplies for LVS
$(1)-handoff-abstract: $$(FINAL_$(1)).odb
	mkdir -p $$(HANDOFF_FOLDER_$(1))
	rm -f $$(HANDOFF_FOLDER_$(1))/$(1)_pins.txt $$(HANDOFF_FOLDER_$(1))/$(1)_lvs.v
	STAGE_DB=$$< $(ABSTRACT_ENV_$(1)) PINS_OUT=$$(HANDOFF_FOLDER_$(1))/$(1)_pins.txt \
	LVS_OUT=$$(HANDOFF_FOLDER_$(1))/$(1)_lvs.v \
	    $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) flow/scripts/block_abstract.tcl \
	    > $$(HANDOFF_FOLDER_$(1))/abstract.log 2>&1 || { tail -n 5 $$(HANDOFF_FOLDER_$(1))/abstract.log; exit 1; }
	grep -E "^keep-out" $$(HANDOFF_FOLDER_$(1))/abstract.log || true
	@$$(call require_views,$$(addprefix $$(HANDOFF_FOLDER_$(1))/$(1),.lef _pins.txt _lvs.v))

# Routed netlist for simulation and equivalence, the one that sign-off and
# flat timing read
$(1)-handoff-netlists: $$(FINAL_$(1)).v $(1)-handoff-abstract
	cp $$(FINAL_$(1)).v $$(HANDOFF_FOLDER_$(1))/$(1).v
	@$$(call require_views,$$(addprefix $$(HANDOFF_FOLDER_$(1))/$(1),.v _lvs.v))

# The kit's extraction rules hold one corner, which sign-off reads as SS, TT
# and FF alike, so each corner's file is a link to the one extraction. It is
# the layout tool's, which flat timing and the level reports read.
$(1)-handoff-spef: $$(FINAL_$(1)).spef
	mkdir -p $$(HANDOFF_FOLDER_$(1))
	rm -f $$(foreach corner,$(SPEF_CORNERS),$$(HANDOFF_FOLDER_$(1))/$(1)_$$(corner).spef)
	cp $$< $$(HANDOFF_FOLDER_$(1))/$(1)_$(firstword $(SPEF_CORNERS)).spef
	for corner in $(wordlist 2,9,$(SPEF_CORNERS)); do \
	    ln $$(HANDOFF_FOLDER_$(1))/$(1)_$(firstword $(SPEF_CORNERS)).spef $$(HANDOFF_FOLDER_$(1))/$(1)_$$$$corner.spef; \
	done
	@$$(call require_views,$$(foreach corner,$(SPEF_CORNERS),$$(HANDOFF_FOLDER_$(1))/$(1)_$$(corner).spef))

# Graded timing view of each corner, each in a session of its own, then the
# two port arcs of each view against the routed level at that corner
$(1)-handoff-liberty: $$(FINAL_$(1)).odb $$(FINAL_$(1)).spef
	mkdir -p $$(HANDOFF_FOLDER_$(1)) $(HANDOFF_WORK)/$(1)
	@for corner in $(VIEW_CORNERS); do \
	    echo "Graded timing view of $(1) at $$$$corner"; \
	    view=$$(HANDOFF_FOLDER_$(1))/$(1)_$$$${corner}_graded; \
	    rm -f $$$$view.lib $$$$view.txt $$$$view.arcs; \
	    $(call corner_libs,$(1)); \
	    STAGE_DB=$$(FINAL_$(1)).odb SPEF=$$(FINAL_$(1)).spef LIBS="$$$$libs" LEVEL=$(1) CORNER_NAME=$$$$corner \
	    SDC=$(SDC_$(1)) CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints VIEW_DIR=$$(HANDOFF_FOLDER_$(1)) \
	    VIEW_WORK=$(HANDOFF_WORK)/$(1) SCALE_LIBERTY=$(PROJECT_DIR)/scripts/scale_liberty.py \
	        $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) flow/scripts/block_liberty.tcl \
	        > $(HANDOFF_WORK)/$(1)/$$$$corner.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(1)/$$$$corner.log; exit 1; }; \
	    STAGE_DB=$$(FINAL_$(1)).odb SPEF=$$(FINAL_$(1)).spef LIBS="$$$$libs" LEVEL=$(1) CORNER_NAME=$$$$corner \
	    SDC=$(SDC_$(1)) CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints ARCS_OUT=$$$$view.arcs \
	    ARC_INPUT=$(ARC_INPUT_$(1)) ARC_OUTPUT=$(ARC_OUTPUT_$(1)) \
	        $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) flow/scripts/block_arcs.tcl \
	        > $(HANDOFF_WORK)/$(1)/$$$$corner.arcs.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(1)/$$$$corner.arcs.log; exit 1; }; \
	    $$(call require_views,$$$$view.lib $$$$view.txt $$$$view.arcs); \
	done
	@failed=0; for corner in $(VIEW_CORNERS); do \
	    view=$$(HANDOFF_FOLDER_$(1))/$(1)_$$$${corner}_graded; \
	    $(LIBERTY_CHECK) --liberty $$$$view.lib --arcs $$$$view.arcs || failed=1; \
	done > $$(HANDOFF_FOLDER_$(1))/$(1)_liberty_check.txt; \
	cat $$(HANDOFF_FOLDER_$(1))/$(1)_liberty_check.txt; exit $$$$failed

# Constraints by mode as the chip team reads them, beside the grade script
$(1)-handoff-sdc: $$(FINAL_$(1)).odb $$(FINAL_$(1)).spef
	mkdir -p $$(HANDOFF_FOLDER_$(1)) $(HANDOFF_WORK)/$(1)
	cp constraints/grade.tcl $$(HANDOFF_FOLDER_$(1))/grade.tcl
	@corner=slow; $(call corner_libs,$(1)); \
	for mode in $(HANDOFF_MODES); do \
	    echo "Constraints of $(1), mode $$$$mode"; \
	    rm -f $$(HANDOFF_FOLDER_$(1))/$(1).$$$$mode.sdc; \
	    STAGE_DB=$$(FINAL_$(1)).odb SPEF=$$(FINAL_$(1)).spef LIBS="$$$$libs" SDC=constraints/$(SDC_NAME_$(1)).$$$$mode.sdc \
	    CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints SDC_OUT=$$(HANDOFF_FOLDER_$(1))/$(1).$$$$mode.sdc \
	        $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) flow/scripts/block_sdc.tcl \
	        > $(HANDOFF_WORK)/$(1)/$$$$mode.sdc.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(1)/$$$$mode.sdc.log; exit 1; }; \
	done
	@$$(call require_views,$$(HANDOFF_FOLDER_$(1))/grade.tcl $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_FOLDER_$(1))/$(1).$$(mode).sdc))

# Setup at SS, hold at SS and FF, in each mode, at this level alone
$(1)-handoff-timing: $$(FINAL_$(1)).odb $$(FINAL_$(1)).spef
	mkdir -p $$(HANDOFF_FOLDER_$(1))/timing $(HANDOFF_WORK)/$(1)
	@for session in func.slow func.fast shift.slow shift.fast; do \
	    mode=$$$${session%.*}; corner=$$$${session#*.}; \
	    echo "Timing report of $(1), mode $$$$mode at $$$$corner"; \
	    sides=$$$$([ $$$$corner = slow ] && echo "max min" || echo min); \
	    report=$$(HANDOFF_FOLDER_$(1))/timing/$(1).$$$$session.rpt; rm -f $$$$report; \
	    $(call corner_libs,$(1)); \
	    STAGE_DB=$$(FINAL_$(1)).odb SPEF=$$(FINAL_$(1)).spef LIBS="$$$$libs" LEVEL=$(1) MODE=$$$$mode \
	    CORNER_NAME=$$$$corner SDC=constraints/$(SDC_NAME_$(1)).$$$$mode.sdc SIDES="$$$$sides" REPORT=$$$$report \
	    REPORT_WORK=$(HANDOFF_WORK)/$(1) CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints \
	        $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) flow/scripts/block_timing.tcl \
	        > $(HANDOFF_WORK)/$(1)/$$$$session.timing.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(1)/$$$$session.timing.log; exit 1; }; \
	    $$(call require_views,$$$$report); \
	done

# The clock-layer report in full, by the check's rule of each level. A
# failing report is a pending item of sign-off and still delivered; a
# report that did not run to its end fails.
$(1)-handoff-clock-layers:
	mkdir -p $$(HANDOFF_FOLDER_$(1))
	rm -f $$(CHECKS_DIR)/clock_layers/$(1).txt $$(CHECKS_DIR)/clock_layers/$(1).log
	-$$(MAKE) $(CLOCK_LAYERS_RULE_$(1))
	grep -qE "^(PASS|FAIL)  no clock wire above its layers" $$(CHECKS_DIR)/clock_layers/$(1).log \
	    || { echo "clock-layer report of $(1) did not run to its end"; exit 1; }
	cp $$(CHECKS_DIR)/clock_layers/$(1).txt $$(HANDOFF_FOLDER_$(1))/$(1)_clock_layers.txt
	cp $$(CHECKS_DIR)/clock_layers/$(1).log $$(HANDOFF_FOLDER_$(1))/$(1)_clock_layers.log
	@$$(call require_views,$$(HANDOFF_FOLDER_$(1))/$(1)_clock_layers.txt $$(HANDOFF_FOLDER_$(1))/$(1)_clock_layers.log)

# The delivered functional constraints read back into the routed level in
# place of the project's, at SS with the grade. The worst slacks, the 20
# worst paths of each check and the worst slack at each port must agree
# within 0.1 ps. The project's table is kept until its inputs change.
READBACK_TABLE_$(1) := $(HANDOFF_WORK)/readback/$(1)/project.txt
READBACK_DIR_$(1)   ?= $(HANDOFF_WORK)/readback/$(1)
READBACK_SDC_$(1)   ?= $$(HANDOFF_FOLDER_$(1))/$(1).func.sdc

.PHONY: $(1)-sdc-readback
$$(READBACK_TABLE_$(1)): $$(FINAL_$(1)).odb $$(FINAL_$(1)).spef $(wildcard constraints/$(1).*.sdc constraints/$(SDC_NAME_$(1)).*.sdc) \
                         constraints/grade.tcl flow/scripts/sdc_readback.tcl
	mkdir -p $$(@D)
	@echo "Slacks of $(1) under the project's functional constraints"
	@corner=slow; $(call corner_libs,$(1)); \
	$$(call readback_session,$(1),$(SDC_$(1)),$$@)

$(1)-sdc-readback: $$(READBACK_TABLE_$(1))
	mkdir -p $$(READBACK_DIR_$(1))
	@echo "Slacks of $(1) under $$(READBACK_SDC_$(1))"
	@corner=slow; $(call corner_libs,$(1)); \
	$$(call readback_session,$(1),$$(READBACK_SDC_$(1)),$$(READBACK_DIR_$(1))/delivered.txt)
	@tclsh scripts/compare_slacks.tcl $(1) $$< $$(READBACK_DIR_$(1))/delivered.txt \
	    > $$(READBACK_DIR_$(1))/compare.log 2>&1; \
	status=$$$$?; $$(call show_verdicts,$$(READBACK_DIR_$(1))/compare.log); exit $$$$status

# The read-back runs once the constraints and the timing reports are written
$(1)-handoff-views: $(1)-handoff-abstract $(1)-handoff-netlists $(1)-handoff-spef $(1)-handoff-liberty \
                    $(1)-handoff-sdc $(1)-handoff-timing $(1)-handoff-clock-layers
	@$$(call require_views,$$(addprefix $$(HANDOFF_FOLDER_$(1))/$(1),.gds .def .lef))
	$(MAKE) $(1)-sdc-readback
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Read-back at both levels of the four-reader block
.PHONY: sdc-readback sdc-readback-bad
sdc-readback: reader-sdc-readback bourgeon_eq-sdc-readback

# Bad input: the top's delivered functional constraints with the decisions'
# input budget at 600 ps in place of 445, which must fail the read-back
READBACK_BAD_DIR = $(HANDOFF_WORK)/readback/bad
READBACK_BAD_RUN = $(MAKE) --no-print-directory bourgeon_eq-sdc-readback READBACK_DIR_bourgeon_eq=$(READBACK_BAD_DIR) \
                   READBACK_SDC_bourgeon_eq=$(READBACK_BAD_DIR)/bourgeon_eq.func.sdc
sdc-readback-bad:
	@mkdir -p $(READBACK_BAD_DIR)
	cp $(HANDOFF_FOLDER_bourgeon_eq)/grade.tcl $(READBACK_BAD_DIR)/grade.tcl
	sed '/ -max .*get_ports {dec_/s/^set_input_delay 445\.000 /set_input_delay 600.000 /' \
	    $(READBACK_SDC_bourgeon_eq) > $(READBACK_BAD_DIR)/bourgeon_eq.func.sdc
	@changed=$$(grep -c '^set_input_delay 600\.000 .*get_ports {dec_' $(READBACK_BAD_DIR)/bourgeon_eq.func.sdc); \
	[ "$$changed" -eq 3 ] || { echo "$$changed decision budgets changed, not 3"; exit 1; }
	@$(call expect_failure,$(READBACK_BAD_RUN),$(READBACK_BAD_DIR)/readback.log)
