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

include tools/flow.mk

PROJECT_DIR    := $(CURDIR)
LEVELS         := reader bourgeon_eq
STAGES         := floorplan place cts route finish

# Work folder of a level, and the netlist and constraints it starts from
LAYOUT_WORK_reader       ?= $(LAYOUT_DIR)/reader
LAYOUT_WORK_bourgeon_eq  ?= $(LAYOUT_DIR)/bourgeon_eq
NETLIST_reader           ?= $(SYNTH_DIR)/reader/synth.v
NETLIST_bourgeon_eq      ?= $(SYNTH_DIR)/bourgeon_eq/synth.v
SDC_reader               ?= constraints/reader.func.sdc
SDC_bourgeon_eq          ?= constraints/bourgeon_eq.func.sdc
CONFIG_reader            := flow/reader/config.mk
CONFIG_bourgeon_eq       := flow/bourgeon_eq/config.mk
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
# all later ones
SCRIPTS := flow/scripts
STEP_INPUTS_reader := \
    1_synth:$(CONFIG_reader) \
    2_1_floorplan:$(SCRIPTS)/reader_floorplan.tcl,$(SCRIPTS)/scan_swap.tcl,$(SCRIPTS)/scan_common.tcl,$(SCRIPTS)/reader_pins.tcl \
    2_2_floorplan_macro:$(SCRIPTS)/reader_macros.tcl \
    2_3_floorplan_tapcell:$(SCRIPTS)/tapcell.tcl \
    2_4_floorplan_pdn:$(SCRIPTS)/reader_pdn.tcl \
    3_3_place_gp:$(SCRIPTS)/scan_stitch.tcl \
    4_1_cts:$(SCRIPTS)/post_cts.tcl,$(SCRIPTS)/clock_strap_clearance.tcl \
    5_1_grt:$(SCRIPTS)/reader_clock_layers.tcl,tools/clock_trunk_routing.tcl
STEP_INPUTS_bourgeon_eq := \
    1_synth:$(CONFIG_bourgeon_eq) \
    2_1_floorplan:$(SCRIPTS)/top_floorplan.tcl,$(SCRIPTS)/scan_swap.tcl,$(SCRIPTS)/scan_common.tcl,$(SCRIPTS)/top_pins.tcl \
    2_2_floorplan_macro:$(SCRIPTS)/top_macros.tcl \
    2_3_floorplan_tapcell:$(SCRIPTS)/tapcell.tcl \
    2_4_floorplan_pdn:$(SCRIPTS)/top_pdn.tcl \
    3_3_place_gp:$(SCRIPTS)/scan_stitch.tcl,$(SCRIPTS)/top_scan.tcl,$(SCRIPTS)/top_scan_enable.tcl \
    4_1_cts:$(SCRIPTS)/post_cts.tcl,$(SCRIPTS)/top_clock_trunk.tcl,$(SCRIPTS)/top_scan_enable.tcl,$(SCRIPTS)/clock_strap_clearance.tcl \
    5_1_grt:$(SCRIPTS)/top_global_route.tcl,tools/clock_trunk_routing.tcl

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
comma      := ,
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
        -o $(call results_of,$(1))/1_2_yosys.sdc

.PHONY: $(addprefix $(1)-,$(STAGES))
$(addprefix $(1)-,$(STAGES)): $(1)-%: $(call results_of,$(1))/1_2_yosys.v $(call results_of,$(1))/1_2_yosys.sdc
	$$(call stale_steps,$(1))
	$$(ORFS_$(1)) $$*

# ----------------------------------------------------------------------------
# Views for the open tools
# ----------------------------------------------------------------------------

# The databases are read by the same tool that wrote them; DEF carries the
# layout to the check and the pictures
$(call results_of,$(1))/%.def: $(call results_of,$(1))/%.odb
	STAGE_DB=$$< DEF_OUT=$$@ $(LAYOUT_TOOL) -exit -no_splash -no_init flow/scripts/write_views.tcl \
	    > $$@.log 2>&1 || { tail -n 5 $$@.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Reports, pictures and checks
# ----------------------------------------------------------------------------

PLACE_ENV = CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints CORNERS=slow FLOW_HOME=$(FLOW_HOME)

.PHONY: reader-timing reader-check reader-images reader-abstract
reader-timing: $(call results_of,reader)/3_place.odb
	$(PLACE_ENV) STAGE_DB=$< SDC=$(SDC_reader) ROUTING_LAYERS=M2-M6 \
	CONGESTION_REPORT=$(call results_of,reader)/3_place.congestion.rpt \
	    $(LAYOUT_TOOL) -exit -no_splash flow/scripts/report_placed.tcl \
	    | tee $(call results_of,reader)/3_place.timing.txt

reader-check: $(call results_of,reader)/3_place.def
	CHECK_LEVEL=reader CHECK_CONFIG=$(CONFIG_reader) CHECK_DEF=$< \
	CHECK_LIMITS=signoff/reader.limits.toml FLOW_HOME=$(FLOW_HOME) \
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

# Global route alone, where the top's floorplan and placement are judged
.PHONY: bourgeon_eq-grt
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
reader-handoff: $(call results_of,reader)/6_final.def $(call results_of,reader)/6_final.gds
	mkdir -p $(HANDOFF_reader)
	cp $(call results_of,reader)/6_final.def $(HANDOFF_reader)/reader.def
	cp $(call results_of,reader)/6_final.gds $(HANDOFF_reader)/reader.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_RESOLUTION=0.23 \
	DEF=$(HANDOFF_reader)/reader.def IMAGE=$(HANDOFF_reader)/reader.png \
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
bourgeon_eq-handoff: $(call results_of,bourgeon_eq)/6_final.def $(call results_of,bourgeon_eq)/6_final.gds
	mkdir -p $(HANDOFF_bourgeon_eq)
	cp $(call results_of,bourgeon_eq)/6_final.def $(HANDOFF_bourgeon_eq)/bourgeon_eq.def
	cp $(call results_of,bourgeon_eq)/6_final.gds $(HANDOFF_bourgeon_eq)/bourgeon_eq.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	DEF=$(HANDOFF_bourgeon_eq)/bourgeon_eq.def IMAGE=$(HANDOFF_bourgeon_eq)/bourgeon_eq.png \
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
	CHECK_LIMITS=signoff/bourgeon_eq.limits.toml CHECK_PARTITION_LEF=$(PARTITION_LEF) \
	FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl

bourgeon_eq-images: $(call results_of,bourgeon_eq)/2_floorplan.def $(call results_of,bourgeon_eq)/3_place.def
	for def in $^; do \
	    QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$$def LEVEL=bourgeon_eq PARTITION_LEF=$(PARTITION_LEF) \
	        openroad -exit -no_splash flow/scripts/layout_image.tcl; \
	done
