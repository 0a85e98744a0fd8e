# ============================================================================
# checks.mk
# Project checks beside sign-off
# ============================================================================

# Included by the Makefile after flow/flow.mk. Every check prints one PASS or
# FAIL line an item and fails the target on any FAIL. Each check also has a
# -bad target that runs it on a broken copy of its input and succeeds only
# if the check fails there.

CHECKS_DIR        ?= $(BUILD)/checks
CHECK_THREADS     ?= 4
CHECK_FLOW_HOME   ?= $(FLOW_HOME)

# Final layouts of both levels from the flow. The DEF is the delivered one,
# with the routing obstructions, as sign-off reads it.
CHECK_READER      ?= $(call results_of,reader)
CHECK_TOP         ?= $(call results_of,bourgeon_eq)
READER_FINAL_V    ?= $(CHECK_READER)/6_final.v
READER_FINAL_DEF  ?= $(HANDOFF_DEF_reader)
TOP_FINAL_V       ?= $(CHECK_TOP)/6_final.v
TOP_FINAL_DEF     ?= $(HANDOFF_DEF_bourgeon_eq)
# Flat timing's parasitics (scripts/check_parasitics.tcl); one extraction
# of the partition serves every top of a build
READER_CHECK_SPEF ?= $(BUILD)/checks/parasitics/reader.spef
TOP_CHECK_SPEF    ?= $(CHECKS_DIR)/parasitics/bourgeon_eq.spef
CHECK_PARTITION_LEF ?= $(PARTITION_LEF)

# Prints the verdict lines of a log and keeps the check's exit status
show_verdicts = grep -E '^(PASS|FAIL|MISS) |check (passed|failed)|timing (passed|failed)' $(1)

# A -bad target succeeds only when its check exits non-zero with a FAIL line
expect_failure = if $(1) > $(2) 2>&1; then \
	    $(call show_verdicts,$(2)); echo "Check passed a bad input: $(2)"; exit 1; \
	fi; \
	$(call show_verdicts,$(2)); \
	grep -q '^FAIL ' $(2) && echo "Bad input failed as it must: $(2)"

.PHONY: checks checks-bad

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

FLAT_SESSIONS     := func.slow func.fast shift.slow shift.fast
FLAT_INSTANCES    := u_reader0 u_reader1 u_reader2 u_reader3
FLAT_ENV           = FLOW_HOME=$(CHECK_FLOW_HOME) CONSTRAINTS_DIR=$(CURDIR)/constraints

# One corner and one mode a session; the sessions run in turn so that each
# may take every thread
define flat_sessions
	@mkdir -p $(2); failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%.*}; corner=$${session#*.}; \
	    echo "Flat timing, $(1), $$mode at $$corner"; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(2) $(3) \
	    FLAT_SDC=constraints/$(4)$(GRADE_SUFFIX).$$mode.sdc \
	        sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	        > $(2)/$$session.log 2>&1 || failed=1; \
	    $(call show_verdicts,$(2)/$$session.log); \
	done; exit $$failed
endef

# The flow's extraction counts no via resistance, which at the top's clock
# pins read up to 10% under sign-off's parasitics (run 043). Flat timing
# reads the routed DEFs extracted again with it.
define check_parasitics
	@mkdir -p $(dir $(2))
	PARASITICS_DEF=$(1) PARASITICS_SPEF=$(2) PARASITICS_PARTITION_LEF=$(3) FLOW_HOME=$(CHECK_FLOW_HOME) \
	    openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/check_parasitics.tcl > $(2).log 2>&1 \
	    || { rm -f $(2); tail -n 3 $(2).log; exit 1; }
endef

$(READER_CHECK_SPEF): $(READER_FINAL_DEF) scripts/check_parasitics.tcl
	$(call check_parasitics,$<,$@,)

$(TOP_CHECK_SPEF): $(TOP_FINAL_DEF) $(CHECK_PARTITION_LEF) scripts/check_parasitics.tcl
	$(call check_parasitics,$<,$@,$(CHECK_PARTITION_LEF))

FLAT_TOP_INPUTS = FLAT_DESIGN=bourgeon_eq FLAT_TOP_NETLIST=$(TOP_FINAL_V) FLAT_TOP_SPEF=$(TOP_CHECK_SPEF) \
    FLAT_PARTITION_NETLIST=$(READER_FINAL_V) FLAT_PARTITION_SPEF=$(READER_CHECK_SPEF) \
    FLAT_INSTANCES="$(FLAT_INSTANCES)"
FLAT_READER_INPUTS = FLAT_DESIGN=reader FLAT_TOP_NETLIST=$(READER_FINAL_V) FLAT_TOP_SPEF=$(READER_CHECK_SPEF) \
    FLAT_INSTANCES=none

.PHONY: flat-timing flat-timing-reader flat-timing-placed flat-timing-bad
flat-timing: $(TOP_CHECK_SPEF) $(READER_CHECK_SPEF)
	$(call flat_sessions,top,$(CHECKS_DIR)/flat_timing/top,$(FLAT_TOP_INPUTS),bourgeon_eq)

flat-timing-reader: $(READER_CHECK_SPEF)
	$(call flat_sessions,reader,$(CHECKS_DIR)/flat_timing/reader,$(FLAT_READER_INPUTS),reader)

# Until the top is routed: its placed netlist, without parasitics, with the
# routed partitions. The missing SPEF fails the run, as it must.
TOP_PLACED_DEF ?= $(CHECK_TOP)/3_place.def
$(CHECKS_DIR)/netlist/bourgeon_eq_placed.v: $(TOP_PLACED_DEF)
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST_OUT=$@ NETLIST_PARTITION_LEF=$(CHECK_PARTITION_LEF) FLOW_HOME=$(CHECK_FLOW_HOME) \
	    openroad -exit -no_splash scripts/def_netlist.tcl > $@.log 2>&1 || { tail -n 3 $@.log; exit 1; }

flat-timing-placed: $(CHECKS_DIR)/netlist/bourgeon_eq_placed.v $(READER_CHECK_SPEF)
	$(call flat_sessions,placed top,$(CHECKS_DIR)/flat_timing/placed,$(FLAT_TOP_INPUTS) \
	    FLAT_TOP_NETLIST=$< FLAT_TOP_SPEF=,bourgeon_eq)

# Bad input: the partition's functional constraints with the core clock at
# 800 ps in place of 1111
FLAT_BAD_DIR = $(CHECKS_DIR)/flat_timing/bad
flat-timing-bad: $(READER_CHECK_SPEF)
	@mkdir -p $(FLAT_BAD_DIR)
	sed 's/^set core_period .*/set core_period      800/' constraints/reader.func.sdc > $(FLAT_BAD_DIR)/reader.func.sdc
	@$(call expect_failure,$(FLAT_ENV) CONSTRAINTS_DIR=$(CURDIR)/constraints FLAT_MODE=func FLAT_CORNER=slow \
	    FLAT_WORK=$(FLAT_BAD_DIR) $(FLAT_READER_INPUTS) FLAT_SDC=$(FLAT_BAD_DIR)/reader.func.sdc \
	    sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/func.slow.log)

# Bad input for the interface items: the top's functional constraints with
# the core clock at 400 ps, shorter than every path of the error broadcast
# and the branch sums, each of which must then fail at setup
.PHONY: flat-timing-interfaces-bad
flat-timing-interfaces-bad: $(TOP_CHECK_SPEF) $(READER_CHECK_SPEF)
	@mkdir -p $(FLAT_BAD_DIR)/top
	sed 's/^set core_period .*/set core_period      400/' constraints/bourgeon_eq.func.sdc > $(FLAT_BAD_DIR)/top/bourgeon_eq.func.sdc
	@$(call expect_failure,$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=$(FLAT_BAD_DIR)/top \
	    $(FLAT_TOP_INPUTS) FLAT_SDC=$(FLAT_BAD_DIR)/top/bourgeon_eq.func.sdc \
	    sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/top/func.slow.log)
	@failed=$$(grep -cE '^FAIL  u_reader[0-3] (error broadcast|branch sums) setup' $(FLAT_BAD_DIR)/top/func.slow.log); \
	[ "$$failed" -eq 8 ] || { echo "only $$failed of 8 interface setup items failed"; exit 1; }; \
	echo "All 8 interface setup items failed as they must"

# ----------------------------------------------------------------------------
# Clock trunk and leaf layers
# ----------------------------------------------------------------------------

CLOCK_DIR = $(CHECKS_DIR)/clock_layers

.PHONY: clock-layers clock-layers-reader clock-layers-top clock-layers-bad
clock-layers: clock-layers-reader clock-layers-top

clock-layers-reader: $(READER_FINAL_DEF)
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_LEVEL=reader CLOCK_DEF=$(READER_FINAL_DEF) CLOCK_REPORT=$(CLOCK_DIR)/reader.txt FLOW_HOME=$(CHECK_FLOW_HOME) \
	    openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_layers.tcl > $(CLOCK_DIR)/reader.log 2>&1; \
	status=$$?; $(call show_verdicts,$(CLOCK_DIR)/reader.log); exit $$status

clock-layers-top: $(TOP_FINAL_DEF)
	@mkdir -p $(CLOCK_DIR)
	@CLOCK_LEVEL=bourgeon_eq CLOCK_DEF=$(TOP_FINAL_DEF) CLOCK_REPORT=$(CLOCK_DIR)/bourgeon_eq.txt \
	CLOCK_PARTITION_LEF=$(CHECK_PARTITION_LEF) FLOW_HOME=$(CHECK_FLOW_HOME) \
	    openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_layers.tcl > $(CLOCK_DIR)/bourgeon_eq.log 2>&1; \
	status=$$?; $(call show_verdicts,$(CLOCK_DIR)/bourgeon_eq.log); exit $$status

# Bad input: the partition's routed layout with one M4 wire planted on its
# clock root net, from the centre of the net's driver to 0.004 um past the
# landing allowance of 0.047 um. The check must fail, and the net's length
# below its layers must grow by the wire. The same wire ending 0.004 um
# inside the allowance must leave that length as it was.
CLOCK_BAD_NET     ?= clknet_0_clk_core
CLOCK_CELL_LEFS    = $(foreach vt,L R SL,$(CHECK_FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CLOCK_PLANT        = python3 scripts/plant_clock_segment.py --def $(READER_FINAL_DEF) --net $(CLOCK_BAD_NET) \
                         --layer M4 --width 0.024 $(addprefix --lef ,$(CLOCK_CELL_LEFS))
CLOCK_BAD_RUN      = CLOCK_LEVEL=reader FLOW_HOME=$(CHECK_FLOW_HOME) \
                         openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_layers.tcl
clock_low          = $$(awk '$$1 == "trunk" && $$2 == "$(CLOCK_BAD_NET)" { print $$7 }' $(1))

clock-layers-bad: $(READER_FINAL_DEF)
	@mkdir -p $(CLOCK_DIR)/bad
	@CLOCK_DEF=$(READER_FINAL_DEF) CLOCK_REPORT=$(CLOCK_DIR)/bad/reader_clean.txt $(CLOCK_BAD_RUN) \
	    > $(CLOCK_DIR)/bad/reader_clean.log 2>&1 || true
	$(CLOCK_PLANT) --beyond 0.043 --out $(CLOCK_DIR)/bad/reader_inside.def
	@CLOCK_DEF=$(CLOCK_DIR)/bad/reader_inside.def CLOCK_REPORT=$(CLOCK_DIR)/bad/reader_inside.txt $(CLOCK_BAD_RUN) \
	    > $(CLOCK_DIR)/bad/reader_inside.log 2>&1 || true
	$(CLOCK_PLANT) --beyond 0.051 --out $(CLOCK_DIR)/bad/reader.def
	@$(call expect_failure,CLOCK_DEF=$(CLOCK_DIR)/bad/reader.def CLOCK_REPORT=$(CLOCK_DIR)/bad/reader.txt \
	    $(CLOCK_BAD_RUN),$(CLOCK_DIR)/bad/reader.log)
	@clean=$(call clock_low,$(CLOCK_DIR)/bad/reader_clean.txt); \
	inside=$(call clock_low,$(CLOCK_DIR)/bad/reader_inside.txt); \
	bad=$(call clock_low,$(CLOCK_DIR)/bad/reader.txt); \
	echo "$(CLOCK_BAD_NET) below its layers: $$clean um as routed, $$inside um with the wire inside, $$bad um with it past"; \
	[ -n "$$clean" ] && [ "$$inside" = "$$clean" ] && awk -v a="$$bad" -v b="$$clean" 'BEGIN { exit !(a > b) }' \
	    || { echo "The planted wire was not judged by the allowance"; exit 1; }

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

SLVT_DIR = $(CHECKS_DIR)/slvt_share

.PHONY: slvt-share slvt-share-bad
slvt-share: $(READER_FINAL_DEF) $(TOP_FINAL_DEF)
	@mkdir -p $(SLVT_DIR)
	@python3 scripts/slvt_share.py --partition $(READER_FINAL_DEF) --top $(TOP_FINAL_DEF) > $(SLVT_DIR)/share.log 2>&1; \
	status=$$?; $(call show_verdicts,$(SLVT_DIR)/share.log); exit $$status

# Bad input: the partition with every RVT cell swapped for its SLVT twin
slvt-share-bad: $(READER_FINAL_DEF)
	@mkdir -p $(SLVT_DIR)/bad
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(READER_FINAL_DEF) > $(SLVT_DIR)/bad/reader.def
	@$(call expect_failure,python3 scripts/slvt_share.py --partition $(SLVT_DIR)/bad/reader.def,$(SLVT_DIR)/bad/share.log)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DIR = $(CHECKS_DIR)/scan_shift

.PHONY: scan-shift scan-shift-reader scan-shift-top scan-shift-bad
scan-shift: scan-shift-reader scan-shift-top

scan-shift-reader:
	@mkdir -p $(SCAN_DIR)/reader
	@python3 scripts/scan_shift.py --level reader --netlist $(READER_FINAL_V) --work $(SCAN_DIR)/reader \
	    --flow-home $(CHECK_FLOW_HOME) > $(SCAN_DIR)/reader.log 2>&1; \
	status=$$?; $(call show_verdicts,$(SCAN_DIR)/reader.log); exit $$status

scan-shift-top:
	@mkdir -p $(SCAN_DIR)/top
	@python3 scripts/scan_shift.py --level bourgeon_eq --netlist $(TOP_FINAL_V) --partition-netlist $(READER_FINAL_V) \
	    --work $(SCAN_DIR)/top --flow-home $(CHECK_FLOW_HOME) > $(SCAN_DIR)/top.log 2>&1; \
	status=$$?; $(call show_verdicts,$(SCAN_DIR)/top.log); exit $$status

# Bad input: the partition with the scan enable of its first scan flop tied
# low, so that flop loads its functional input in shift
scan-shift-bad:
	@mkdir -p $(SCAN_DIR)/bad
	awk '/^ *SDFH/ { flop = 1 } flop && /\.SE\(/ && !done { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
	    $(READER_FINAL_V) > $(SCAN_DIR)/bad/reader.v
	@$(call expect_failure,python3 scripts/scan_shift.py --level reader --netlist $(SCAN_DIR)/bad/reader.v \
	    --work $(SCAN_DIR)/bad --flow-home $(CHECK_FLOW_HOME),$(SCAN_DIR)/bad.log)

# ----------------------------------------------------------------------------
# Cells by class, stage by stage
# ----------------------------------------------------------------------------

# Not a pass or fail check: a table a level of the cells that each step of
# the flow added, from the saved databases. A cell of no known class stops
# it. Each stage's log lists the largest contributors of every class.
CLASSES_DIR    = $(CHECKS_DIR)/cell_classes
CLASS_STAGES  ?= 1_synth 2_floorplan 3_place 4_cts 5_1_grt 6_final
CLASS_TOP     ?= 10

define class_table
	@mkdir -p $(CLASSES_DIR)
	@rm -f $(CLASSES_DIR)/$(1).*.tsv
	@for stage in $(CLASS_STAGES); do \
	    [ -f $(2)/$$stage.odb ] || continue; \
	    CLASS_DB=$(2)/$$stage.odb CLASS_STAGE=$$stage CLASS_OUT=$(CLASSES_DIR)/$(1).$$stage.tsv CLASS_TOP=$(CLASS_TOP) \
	        $(LAYOUT_TOOL) -exit -no_splash scripts/cell_classes.tcl > $(CLASSES_DIR)/$(1).$$stage.log 2>&1 \
	        || { tail -n 12 $(CLASSES_DIR)/$(1).$$stage.log; exit 1; }; \
	done
	@tclsh scripts/cell_table.tcl $$(for stage in $(CLASS_STAGES); do \
	    [ ! -f $(CLASSES_DIR)/$(1).$$stage.tsv ] || echo $(CLASSES_DIR)/$(1).$$stage.tsv; done) \
	    > $(CLASSES_DIR)/$(1).txt && cat $(CLASSES_DIR)/$(1).txt
endef

.PHONY: cell-classes cell-classes-bad
cell-classes:
	$(call class_table,reader,$(CHECK_READER))
	$(call class_table,bourgeon_eq,$(CHECK_TOP))

# Bad input: the partition's synthesized database with one cell added under
# a name that no step of the flow gives
CLASS_BAD_DIR = $(CLASSES_DIR)/bad
define plant_unnamed_cell
	printf '%s\n' 'read_db $(CHECK_READER)/1_synth.odb' \
	    'set block [ord::get_db_block]' \
	    'set inst [odb::dbInst_create $$block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buffer_1]' \
	    'write_db $(1)/reader.odb' > $(1)/make_bad.tcl
	$(LAYOUT_TOOL) -exit -no_splash $(1)/make_bad.tcl > $(1)/make_bad.log 2>&1
endef
cell-classes-bad:
	@mkdir -p $(CLASS_BAD_DIR)
	$(call plant_unnamed_cell,$(CLASS_BAD_DIR))
	@if CLASS_DB=$(CLASS_BAD_DIR)/reader.odb CLASS_STAGE=bad CLASS_OUT=$(CLASS_BAD_DIR)/reader.tsv \
	        $(LAYOUT_TOOL) -exit -no_splash scripts/cell_classes.tcl > $(CLASS_BAD_DIR)/reader.log 2>&1; then \
	    echo "Cell classes passed a bad input: $(CLASS_BAD_DIR)/reader.log"; exit 1; \
	fi; grep -E 'Unknown class|FLW-0930' $(CLASS_BAD_DIR)/reader.log && echo "Bad input failed as it must"

# ----------------------------------------------------------------------------
# Repair and hold buffers by net
# ----------------------------------------------------------------------------

# Not a pass or fail check either: the timing buffers and the slew repair
# of each stage by root net, the functional hold buffers by end register and
# the buffer trees of high-fanout nets. A cell of no known class or a
# missing database stops it.
REPAIR_DIR     = $(CHECKS_DIR)/repair_report
REPAIR_STAGES ?= 3_place 4_cts 5_1_grt 6_final

define repair_report
	@mkdir -p $(REPAIR_DIR)
	@for stage in $(REPAIR_STAGES); do \
	    [ -f $(2)/$$stage.odb ] || continue; \
	    REPORT_DB=$(2)/$$stage.odb REPORT_OUT=$(REPAIR_DIR)/$(1).$$stage.txt \
	        $(LAYOUT_TOOL) -exit -no_splash scripts/repair_report.tcl > $(REPAIR_DIR)/$(1).$$stage.log 2>&1 \
	        || { tail -n 12 $(REPAIR_DIR)/$(1).$$stage.log; exit 1; }; \
	    echo "$(REPAIR_DIR)/$(1).$$stage.txt"; \
	done
endef

.PHONY: repair-report repair-report-bad
repair-report:
	$(call repair_report,reader,$(CHECK_READER))
	$(call repair_report,bourgeon_eq,$(CHECK_TOP))

# Bad inputs: a database that does not exist, and the partition's
# synthesized database with the unnamed cell of cell-classes-bad
REPAIR_BAD_DIR = $(REPAIR_DIR)/bad
repair_bad_run = REPORT_DB=$(1) REPORT_OUT=$(REPAIR_BAD_DIR)/$(2).txt \
    $(LAYOUT_TOOL) -exit -no_splash scripts/repair_report.tcl > $(REPAIR_BAD_DIR)/$(2).log 2>&1
repair-report-bad:
	@mkdir -p $(REPAIR_BAD_DIR)
	@rm -f $(REPAIR_BAD_DIR)/missing.odb
	$(call plant_unnamed_cell,$(REPAIR_BAD_DIR))
	@for case in missing reader; do \
	    if $(call repair_bad_run,$(REPAIR_BAD_DIR)/$$case.odb,$$case); then \
	        echo "Repair report passed a bad input: $(REPAIR_BAD_DIR)/$$case.log"; exit 1; \
	    fi; grep -E 'FLW-094[03]' $(REPAIR_BAD_DIR)/$$case.log || exit 1; \
	done; echo "Both bad inputs failed as they must"

# ----------------------------------------------------------------------------
# Floorplan and scan check against its open items
# ----------------------------------------------------------------------------

FLOORPLAN_BAD_DIR = $(CHECKS_DIR)/floorplan/bad

# Bad input: the placed partition with its delay-line macro flipped, checked
# with the open items as continuous integration reads them, which must not
# hide an item that is not listed
.PHONY: floorplan-bad
floorplan-bad: $(call results_of,reader)/3_place.def
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	sed 's/^\( *- u_delay_line\.u_memory\.u_macro fakeregfile_64x64 .*\) N ;$$/\1 FN ;/' $< \
	    > $(FLOORPLAN_BAD_DIR)/reader.def
	@$(call expect_failure,CHECK_LEVEL=reader CHECK_CONFIG=$(CONFIG_reader) \
	    CHECK_DEF=$(FLOORPLAN_BAD_DIR)/reader.def CHECK_LIMITS=signoff/reader.limits.toml \
	    CHECK_PENDING=signoff/pending FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl,$(FLOORPLAN_BAD_DIR)/reader.log)

# The floorplan and scan targets of each routed level: at the partition the
# routed utilization against 52 +- 2 in place of the placed projection, and
# the macros, pins and chains of both levels as routed. Sign-off reads no
# open items, so every item counts.
.PHONY: floorplan-routed floorplan-routed-reader floorplan-routed-top
floorplan-routed: floorplan-routed-reader floorplan-routed-top

# The check's inputs by level, and its command line on a DEF ($(2))
FLOORPLAN_CHECK_reader      = CHECK_LEVEL=reader CHECK_CONFIG=$(CONFIG_reader) \
                              CHECK_LIMITS=$(LIMITS_reader) FLOW_HOME=$(FLOW_HOME)
FLOORPLAN_CHECK_bourgeon_eq = CHECK_LEVEL=bourgeon_eq CHECK_CONFIG=$(CONFIG_bourgeon_eq) \
                              CHECK_LIMITS=$(LIMITS_bourgeon_eq) \
                              CHECK_PARTITION_LEF=$(CHECK_PARTITION_LEF) FLOW_HOME=$(FLOW_HOME)
floorplan_check = $(FLOORPLAN_CHECK_$(1)) CHECK_DEF=$(2) CHECK_PENDING= \
    openroad -exit -no_splash scripts/check_floorplan.tcl

floorplan-routed-reader: $(READER_FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/floorplan
	@$(call floorplan_check,reader,$<) > $(CHECKS_DIR)/floorplan/reader_routed.log 2>&1; \
	status=$$?; $(call show_verdicts,$(CHECKS_DIR)/floorplan/reader_routed.log); exit $$status

floorplan-routed-top: $(TOP_FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/floorplan
	@$(call floorplan_check,bourgeon_eq,$<) > $(CHECKS_DIR)/floorplan/bourgeon_eq_routed.log 2>&1; \
	status=$$?; $(call show_verdicts,$(CHECKS_DIR)/floorplan/bourgeon_eq_routed.log); exit $$status

# Bad input: the routed top with one M4 wire planted inside the keep-out,
# 10 um east and 10 um north of its lower left corner
.PHONY: floorplan-routed-bad
floorplan-routed-bad: $(TOP_FINAL_DEF)
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	python3 scripts/plant_keepout_wire.py --def $< --out $(FLOORPLAN_BAD_DIR)/bourgeon_eq.def --x 12160 --y 170623
	@$(call expect_failure,$(call floorplan_check,bourgeon_eq,$(FLOORPLAN_BAD_DIR)/bourgeon_eq.def),$(FLOORPLAN_BAD_DIR)/bourgeon_eq.log)
	@grep -q '^FAIL  no signal wire in the keep-out' $(FLOORPLAN_BAD_DIR)/bourgeon_eq.log \
	    && echo "The planted wire failed the keep-out item"

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# The channel width between partitions is held by the floorplan check
checks: flat-timing clock-layers slvt-share scan-shift bourgeon_eq-check floorplan-routed
checks-bad: flat-timing-bad flat-timing-interfaces-bad clock-layers-bad slvt-share-bad scan-shift-bad floorplan-bad floorplan-routed-bad
