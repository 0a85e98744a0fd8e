# ============================================================================
# dual.mk
# Two-reader derivative of release 1.4's block
# ============================================================================

# Included by the Makefile after flow/grade.mk. The derivative's sources are
# release 1.4's patched copy with the derivative's patches after it
# (scripts/dual_source.py). The released partition's hand-off views are
# placed twice, and only the top is synthesized and laid out, as the level
# bourgeon_eq_dual of flow/flow.mk.

DUAL_PATCHES     := $(PULLIN_PATCHES) dual/rtl.patch dual/model.patch dual/bench.patch dual/checks.patch
DUAL_DIR         := $(BUILD)/dual
DUAL_SRC         := $(DUAL_DIR)/src
DUAL_DESIGN      := $(DUAL_SRC)/design.json
DUAL_TOP_SOURCES := $(patsubst rtl/%,$(DUAL_SRC)/rtl/%,$(filter-out rtl/top/bourgeon_eq.sv,$(TOP_SOURCES)) \
                        $(ECO_NEW_RTL) rtl/top/bourgeon_eq_dual.sv)
DUAL_TOP_V       := $(NETLIST_bourgeon_eq_dual)
DUAL_RESULTS      = $(call results_of,bourgeon_eq_dual)
DUAL_HANDOFF     := $(BUILD)/handoff/bourgeon_eq_dual
DUAL_SO_DIR      := $(DUAL_DIR)/so

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(DUAL_DESIGN): $(DUAL_PATCHES) $(FROZEN_SOURCES) scripts/eco_source.py scripts/dual_source.py
	python3 scripts/dual_source.py --out $(DUAL_SRC) --patches $(DUAL_PATCHES)

.PHONY: dual-source dual-check-vectors
dual-source: $(DUAL_DESIGN)

# The two-reader model's cases against the committed files and the case
# limits at two readers; every failure fails the target
DUAL_VECTORS_LOG := $(DUAL_DIR)/check_vectors.log
dual-check-vectors: $(DUAL_DESIGN)
	@python3 $(DUAL_SRC)/model/generate_cases.py --readers 2 --check > $(DUAL_VECTORS_LOG) 2>&1; status=$$?; \
	grep -E "^(FAIL|FAILED|PASSED)" $(DUAL_VECTORS_LOG); \
	grep -qE "^(FAILED|PASSED)" $(DUAL_VECTORS_LOG) || { echo "two-reader cases: the generator did not run to its end"; tail -n 5 $(DUAL_VECTORS_LOG); exit 1; }; \
	exit $$status

include tools/dual.mk

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The partition's views come from the 900 MHz layout, which make layout
# builds first
.PHONY: dual-layout dual-place dual-grt bourgeon_eq_dual-handoff bourgeon_eq_dual-timing \
        bourgeon_eq_dual-check bourgeon_eq_dual-images
dual-layout: dual-synth
	@$(call require_views,$(PARTITION_LEF) $(BUILD)/handoff/reader/reader_slow.lib $(BUILD)/handoff/reader/reader_fast.lib)
	$(MAKE) bourgeon_eq_dual-finish
	$(MAKE) bourgeon_eq_dual-handoff

# Through placement, with the floorplan check and the slow corner's report
# by path group
dual-place: dual-synth
	$(MAKE) bourgeon_eq_dual-place
	$(MAKE) -k bourgeon_eq_dual-check bourgeon_eq_dual-timing

dual-grt: $(DUAL_RESULTS)/1_2_yosys.v $(DUAL_RESULTS)/1_2_yosys.sdc
	$(call stale_steps,bourgeon_eq_dual)
	$(ORFS_bourgeon_eq_dual) grt

bourgeon_eq_dual-handoff: $(HANDOFF_DEF_bourgeon_eq_dual) $(DUAL_RESULTS)/6_final.gds
	mkdir -p $(DUAL_HANDOFF)
	cp -p $(DUAL_RESULTS)/6_final.gds $(DUAL_HANDOFF)/bourgeon_eq_dual.gds
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
	DEF=$(HANDOFF_DEF_bourgeon_eq_dual) IMAGE=$(DUAL_HANDOFF)/bourgeon_eq_dual.png \
	    openroad -exit -no_splash flow/scripts/routed_picture.tcl > $(DUAL_HANDOFF)/picture.log 2>&1 \
	    || { tail -n 5 $(DUAL_HANDOFF)/picture.log; exit 1; }

bourgeon_eq_dual-timing: $(DUAL_RESULTS)/3_place.odb
	$(PLACE_ENV) STAGE_DB=$< SDC=$(SDC_bourgeon_eq_dual) ROUTING_LAYERS=M2-M7 \
	CONGESTION_REPORT=$(DUAL_RESULTS)/3_place.congestion.rpt \
	    $(LAYOUT_TOOL) -exit -no_splash flow/scripts/report_placed.tcl \
	    | tee $(DUAL_RESULTS)/3_place.timing.txt

bourgeon_eq_dual-check: $(DUAL_RESULTS)/3_place.def
	CHECK_LEVEL=bourgeon_eq CHECK_CONFIG=$(CONFIG_bourgeon_eq_dual) CHECK_DEF=$< \
	CHECK_LIMITS=$(LIMITS_bourgeon_eq_dual) CHECK_PARTITION_LEF=$(PARTITION_LEF) \
	CHECK_PENDING=$(CHECK_PENDING) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl

bourgeon_eq_dual-images: $(DUAL_RESULTS)/2_floorplan.def $(DUAL_RESULTS)/3_place.def
	for def in $^; do \
	    QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$$def LEVEL=bourgeon_eq PARTITION_LEF=$(PARTITION_LEF) \
	        openroad -exit -no_splash flow/scripts/layout_image.tcl; \
	done

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# The four-reader top's checks on the derivative's layout, with the released
# partition's routed views: flat timing with the clock-transition item,
# clock layers, SLVT share, scan shift, the floorplan targets placed and
# routed. The top's rules of each check serve it; the partition count, the
# chains and the names come from here.
DUAL_CHECKS_DIR   := $(DUAL_DIR)/checks
DUAL_FINAL         = $(DUAL_RESULTS)/6_final
DUAL_CHECK_SPEF    = $(DUAL_CHECKS_DIR)/parasitics/bourgeon_eq_dual.spef
DUAL_FLAT_INPUTS   = FLAT_DESIGN=bourgeon_eq_dual FLAT_TOP_NETLIST=$(DUAL_FINAL).v FLAT_TOP_SPEF=$(DUAL_CHECK_SPEF) \
    FLAT_PARTITION_NETLIST=$(READER_FINAL_V) FLAT_PARTITION_SPEF=$(READER_CHECK_SPEF) \
    FLAT_INSTANCES="u_reader0 u_reader1"
DUAL_FLOORPLAN_CHECK = CHECK_LEVEL=bourgeon_eq CHECK_CONFIG=$(CONFIG_bourgeon_eq_dual) CHECK_LIMITS=$(LIMITS_bourgeon_eq_dual) \
    CHECK_PARTITION_LEF=$(CHECK_PARTITION_LEF) FLOW_HOME=$(FLOW_HOME) CHECK_PENDING=

.PHONY: dual-checks dual-flat-timing dual-clock-layers dual-slvt-share dual-scan-shift dual-floorplan-routed
dual-checks: dual-flat-timing dual-clock-layers dual-slvt-share dual-scan-shift bourgeon_eq_dual-check dual-floorplan-routed

$(DUAL_CHECK_SPEF): $(HANDOFF_DEF_bourgeon_eq_dual) $(CHECK_PARTITION_LEF) scripts/check_parasitics.tcl
	$(call check_parasitics,$<,$@,$(CHECK_PARTITION_LEF))

dual-flat-timing: $(DUAL_CHECK_SPEF) $(READER_CHECK_SPEF)
	$(call flat_sessions,derivative,$(DUAL_CHECKS_DIR)/flat_timing,$(DUAL_FLAT_INPUTS),bourgeon_eq)

dual-clock-layers: $(HANDOFF_DEF_bourgeon_eq_dual)
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_LEVEL=bourgeon_eq CLOCK_DEF=$< CLOCK_REPORT=$(CLOCK_DIR)/bourgeon_eq_dual.txt \
	CLOCK_PARTITION_LEF=$(CHECK_PARTITION_LEF) FLOW_HOME=$(CHECK_FLOW_HOME) \
	    openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_layers.tcl > $(CLOCK_DIR)/bourgeon_eq_dual.log 2>&1; \
	status=$$?; $(call show_verdicts,$(CLOCK_DIR)/bourgeon_eq_dual.log); exit $$status

dual-slvt-share: $(READER_FINAL_DEF) $(HANDOFF_DEF_bourgeon_eq_dual)
	@mkdir -p $(DUAL_CHECKS_DIR)/slvt_share
	@python3 scripts/slvt_share.py --partition $(READER_FINAL_DEF) --top $(HANDOFF_DEF_bourgeon_eq_dual) --partitions 2 \
	    > $(DUAL_CHECKS_DIR)/slvt_share/share.log 2>&1; \
	status=$$?; $(call show_verdicts,$(DUAL_CHECKS_DIR)/slvt_share/share.log); exit $$status

dual-scan-shift: $(DUAL_DESIGN)
	@mkdir -p $(DUAL_CHECKS_DIR)/scan_shift
	@python3 scripts/scan_shift.py --level bourgeon_eq_dual --netlist $(DUAL_FINAL).v --partition-netlist $(READER_FINAL_V) \
	    --partitions 2 --top-chains 8:4 --testbench $(DUAL_SRC)/tb/scan/scan_shift_tb.sv \
	    --work $(DUAL_CHECKS_DIR)/scan_shift --flow-home $(CHECK_FLOW_HOME) > $(DUAL_CHECKS_DIR)/scan_shift.log 2>&1; \
	status=$$?; $(call show_verdicts,$(DUAL_CHECKS_DIR)/scan_shift.log); exit $$status

dual-floorplan-routed: $(HANDOFF_DEF_bourgeon_eq_dual)
	@mkdir -p $(DUAL_CHECKS_DIR)/floorplan
	@$(DUAL_FLOORPLAN_CHECK) CHECK_DEF=$< openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(DUAL_CHECKS_DIR)/floorplan/routed.log 2>&1; \
	status=$$?; $(call show_verdicts,$(DUAL_CHECKS_DIR)/floorplan/routed.log); exit $$status

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

.PHONY: function-dual early-dual signoff-dual dual-handoff-views dual-handoff-flat-timing ci-dual dual-lock
function-dual: $(DUAL_DESIGN)
	$(SIGNOFF) run signoff/bourgeon_eq_dual.toml --only $(FUNCTION_CHECKS) --out $(DUAL_SO_DIR)/function

# On the synthesized netlist: the top's placement needs the routed
# partition's views, which continuous integration does not build
early-dual: $(DUAL_TOP_V)
	$(SIGNOFF) run signoff/bourgeon_eq_dual.toml --early $(DUAL_TOP_V) --out $(DUAL_SO_DIR)/early

# Continuous integration's share: the lock check, the sources, synthesis and
# the early sign-off on the synthesized netlist
ci-dual:
	$(MAKE) dual-lock
	$(MAKE) early-dual

dual-lock:
	$(SIGNOFF) run signoff/bourgeon_eq_dual.toml --only lock --out $(DUAL_SO_DIR)/lock

# The top's levels check reads the partition's run of this build
signoff-dual: $(DUAL_DESIGN)
	$(SIGNOFF) run signoff/bourgeon_eq_dual.toml $(SIGNOFF_FLAGS) --out $(DUAL_SO_DIR)/bourgeon_eq_dual
	@$(call signoff_passed,$(DUAL_SO_DIR)/bourgeon_eq_dual)

# Every hand-off view of the derivative in its own folder, with the flat
# reports across its hierarchy
dual-handoff-views: bourgeon_eq_dual-handoff-views dual-handoff-flat-timing

DUAL_FLAT_REPORT_DIR = $(DUAL_HANDOFF)/timing
dual-handoff-flat-timing:
	mkdir -p $(DUAL_FLAT_REPORT_DIR)
	rm -f $(foreach session,$(FLAT_SESSIONS),$(DUAL_CHECKS_DIR)/flat_timing/$(session).groups.rpt \
	      $(DUAL_CHECKS_DIR)/flat_timing/$(session).log)
	-$(MAKE) dual-flat-timing
	for session in $(FLAT_SESSIONS); do \
	    grep -qE "^Flat timing (passed|failed)" $(DUAL_CHECKS_DIR)/flat_timing/$$session.log \
	        || { echo "flat timing $$session did not run to its end"; exit 1; }; \
	    cp $(DUAL_CHECKS_DIR)/flat_timing/$$session.groups.rpt $(DUAL_FLAT_REPORT_DIR)/flat.$$session.rpt; \
	    cp $(DUAL_CHECKS_DIR)/flat_timing/$$session.paths.rpt $(DUAL_FLAT_REPORT_DIR)/flat.$$session.boundary.rpt; \
	    cp $(DUAL_CHECKS_DIR)/flat_timing/$$session.log $(DUAL_FLAT_REPORT_DIR)/flat.$$session.log; \
	done
	@$(call require_views,$(foreach session,$(FLAT_SESSIONS),$(DUAL_FLAT_REPORT_DIR)/flat.$(session).rpt))

# Cells by class of the derivative's top, stage by stage, spare cells on
# their own line (scripts/cell_classes.tcl)
.PHONY: dual-cell-classes
dual-cell-classes:
	$(call class_table,bourgeon_eq_dual,$(DUAL_RESULTS))
