# ============================================================================
# flow.mk
# Tool command lines: synthesis, layout, simulation, equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# The machine's flow scripts; exported, since the synthesis script and the
# layout hooks read it from the environment
export FLOW_HOME ?= /opt/orfs/flow
GATESYN        ?= gatesyn
LAYOUT_TOOL    ?= /usr/local/bin/laypnr
POPPY          ?= poppy
EQCHECK        ?= eqcheck

# Synthesis and layout repeat exactly only at one thread count; run 015 and
# the recorded sign-off figures were made at four
TOOL_THREADS   ?= 4

# Layout hook with the layout tool's own command that holds the clock trunk
# nets to their layers; the global-route hooks source it where it is set
export CLOCK_TRUNK_ROUTING_TCL ?= $(CURDIR)/tools/clock_trunk_routing.tcl

# Layout hook with the layout tool's own repair options, which hold timing
# repair at the top to the ends that miss; the top's hooks source it
export REPAIR_FOCUS_TCL ?= $(CURDIR)/tools/repair_focus.tcl

BUILD          ?= build
SYNTH_DIR      := $(BUILD)/syn
EQCHECK_DIR    := $(BUILD)/eqcheck
LAYOUT_DIR     := $(BUILD)/pnr

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Macro simulation models stay out: synthesis takes the macros from Liberty.
# The partition reads only the wrappers that it instantiates.
# RTL_DIR names another copy of the RTL: a speed grade's runs take release
# 1.4's patched copy (flow/grade.mk)
RTL_DIR        ?= rtl
PACKAGE_RTL    := $(RTL_DIR)/eq_pkg.sv
COMMON_RTL     := $(sort $(wildcard $(RTL_DIR)/common/*.sv))
READER_COMMON  := $(addprefix $(RTL_DIR)/common/,clock_gate.sv sram_32x46.sv sram_64x64.sv)
READER_RTL     := $(sort $(wildcard $(RTL_DIR)/reader/*.sv))
TOP_RTL        := $(sort $(wildcard $(RTL_DIR)/top/*.sv))

READER_SOURCES := $(PACKAGE_RTL) $(READER_COMMON) $(READER_RTL)
TOP_SOURCES    := $(PACKAGE_RTL) $(COMMON_RTL) $(READER_RTL) $(TOP_RTL)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH          := SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) tools/synth.tcl

# The constraints of the speed grade that SPEED_GRADE names (flow/flow.mk),
# which source the 900 MHz grade's own
$(SYNTH_DIR)/reader/synth.v: tools/synth.tcl $(sort constraints/$(SDC_NAME_reader).func.sdc constraints/reader.func.sdc) \
                             constraints/grade.tcl $(READER_SOURCES)
	mkdir -p $(@D)
	$(SYNTH) reader $(@D) constraints/$(SDC_NAME_reader).func.sdc $(READER_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|PROOF-001" $(@D)/synth.log

$(SYNTH_DIR)/bourgeon_eq/synth.v: tools/synth.tcl $(sort constraints/$(SDC_NAME_bourgeon_eq).func.sdc constraints/bourgeon_eq.func.sdc) \
                              constraints/bourgeon_eq.crossings.sdc constraints/grade.tcl $(TOP_SOURCES)
	mkdir -p $(@D)
	$(SYNTH) bourgeon_eq $(@D) constraints/$(SDC_NAME_bourgeon_eq).func.sdc $(TOP_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]|PROOF-001" $(@D)/synth.log

.PHONY: synth synth-reader synth-top
synth-reader: $(SYNTH_DIR)/reader/synth.v
synth-top: $(SYNTH_DIR)/bourgeon_eq/synth.v
synth: synth-reader synth-top

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through the build link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
# The top is compared with the partitions as black boxes.
EQCHECK_CLOCKS_reader      := clk_core
EQCHECK_CLOCKS_bourgeon_eq := clk_core,clk_seq

.PHONY: equivalence-reader equivalence-top
equivalence-reader: $(SYNTH_DIR)/reader/synth.v
equivalence-top: $(SYNTH_DIR)/bourgeon_eq/synth.v
equivalence-reader equivalence-top:
	rm -rf $(EQCHECK_DIR)/$(LEVEL)
	mkdir -p $(EQCHECK_DIR)/$(LEVEL)
	cp -r $(addprefix $(SYNTH_DIR)/$(LEVEL)/,synth.v ref.v ref.v.boxes ref.findings stages) $(EQCHECK_DIR)/$(LEVEL)/
	tclsh tools/eqcheck_job.tcl $(EQCHECK_DIR)/$(LEVEL).yaml $(LEVEL) $(LEVEL) $(EQCHECK_CLOCKS_$(LEVEL)) - \
	    $$(cat $(SYNTH_DIR)/$(LEVEL)/libs.txt)
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config $(LEVEL).yaml
equivalence-reader: LEVEL := reader
equivalence-top: LEVEL := bourgeon_eq

# The placed partition, scan stitched: compared in functional mode with
# scan_en held at 0 and the scan outputs taken off both sides. The stage
# database is named by the layout's make rules (PLACED_DB_reader).
PLACED_EQ_DIR  := $(EQCHECK_DIR)/placed_reader

.PHONY: equivalence-placed-reader
equivalence-placed-reader: $(SYNTH_DIR)/reader/synth.v
	rm -rf $(PLACED_EQ_DIR)
	mkdir -p $(PLACED_EQ_DIR)/in
	STAGE_DB=$(PLACED_DB_reader) NETLIST_OUT=$(PLACED_EQ_DIR)/in/placed.v \
	    $(LAYOUT_TOOL) -exit -no_splash -no_init flow/scripts/write_views.tcl > $(PLACED_EQ_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(PLACED_EQ_DIR)/netlist.log; exit 1; }
	python3 scripts/drop_scan_outputs.py $(PLACED_EQ_DIR)/in/placed.v $(PLACED_EQ_DIR)/in/synth.v
	$(GATESYN) ref --top reader $$(sed "s/^/--lib /" $(SYNTH_DIR)/reader/libs.txt) --remove-port scan_out \
	    --findings $(PLACED_EQ_DIR)/in/ref.findings -o $(PLACED_EQ_DIR)/in/ref.v $(READER_SOURCES) \
	    > $(PLACED_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(PLACED_EQ_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/reader/stages $(PLACED_EQ_DIR)/in/
	tclsh tools/eqcheck_job.tcl $(PLACED_EQ_DIR)/placed.yaml reader in clk_core scan_en=0 \
	    $$(cat $(SYNTH_DIR)/reader/libs.txt)
	cd $$(realpath $(PLACED_EQ_DIR)) && $(EQCHECK) --config placed.yaml

# ----------------------------------------------------------------------------
# Layout: stock OpenROAD-flow-scripts on laypnr
# ----------------------------------------------------------------------------

# Once the flow has copied the netlist in, the -o words keep later calls
# from copying it again and redoing every stage. The functional constraints leave scan_en free in the flow, so
# that shift paths get hold repair too.
LAYOUT_CONFIG_reader      := flow/reader/config.mk
LAYOUT_CONFIG_bourgeon_eq := flow/bourgeon_eq/config.mk
LAYOUT_TARGET             ?= finish

layout_results = $(CURDIR)/$(LAYOUT_DIR)/$(1)/results/asap7/$(1)/base
layout_kept    = $(foreach file,1_2_yosys.v 1_2_yosys.sdc,\
                     $(if $(wildcard $(call layout_results,$(1))/$(file)),-o $(call layout_results,$(1))/$(file)))

.PHONY: layout-reader layout-top
layout-reader: $(SYNTH_DIR)/reader/synth.v
layout-top: $(SYNTH_DIR)/bourgeon_eq/synth.v
layout-reader layout-top:
	mkdir -p $(LAYOUT_DIR)/$(LEVEL)
	CONSTRAINTS_DIR=$(CURDIR)/constraints SCAN_EN_FREE=1 \
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG_$(LEVEL)) \
	    WORK_HOME=$(CURDIR)/$(LAYOUT_DIR)/$(LEVEL) \
	    OPENROAD_EXE=$(LAYOUT_TOOL) \
	    NUM_CORES=$(TOOL_THREADS) \
	    SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/$(LEVEL)/synth.v \
	    $(call layout_kept,$(LEVEL)) \
	    $(LAYOUT_TARGET)
layout-reader: LEVEL := reader
layout-top: LEVEL := bourgeon_eq

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state runs of the top-level bench on the RTL and the macro models
MACRO_MODELS   := $(sort $(wildcard rtl/macros/*.v))
BENCH_SOURCES  := $(sort $(wildcard tb/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv)))
SIM_TOP        ?= bourgeon_eq_tb
SIM_SEED       ?= 1
SIM_DIR        ?= $(BUILD)/sim
SIM_DESIGN     ?= design.json
SIM_INCLUDE    ?= tb
# The table macro powers up with unknown contents, and a TABLE_READ of a
# word never written returns them (specification 5.5), which the resets run
# does. Its model's array starts from random two-state bits, as a real
# macro holds defined ones; every other state starts unknown.
SIM_STATES     ?= --two-state=random:$(SIM_SEED) --two-state-module fakeram7_64x256
SIM_PERIOD_NS   = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

# Every run of the bench that design.json lists, or the one in SIM_ARGS. A
# run passes when poppy exits 0, its last line is BENCH PASS and no line
# says BENCH FAIL; a list that can't be read fails.
.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR); rm -f $(SIM_DIR)/*.log
	@if [ -n "$(SIM_ARGS)" ]; then echo "$(SIM_ARGS)"; else \
	    python3 -c 'import json; [print(run) for run in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]'; \
	fi > $(SIM_DIR)/runs.txt || { echo "SIM FAIL: no list of runs"; exit 1; }
	@[ -s $(SIM_DIR)/runs.txt ] || { echo "SIM FAIL: no list of runs"; exit 1; }
	@failed=0; runs=0; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g; s|/|_|g'); runs=$$((runs + 1)); \
	    $(POPPY) sim -I $(SIM_INCLUDE) $(TOP_SOURCES) $(MACRO_MODELS) $(BENCH_SOURCES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_STATES) \
	        $$plusargs +period_ns=$(SIM_PERIOD_NS) < /dev/null > $(SIM_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; then \
	        echo "pass  $$name"; \
	    else \
	        echo "FAIL  $$name (exit $$status)"; tail -n 5 $(SIM_DIR)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "SIM FAIL: $$failed of $$runs runs"; exit 1; fi; \
	echo "SIM PASS: $$runs runs"

# Four-state reset check: no control output of the top unknown after reset,
# with memories and registers starting unknown
XCHECK_DIR     := $(BUILD)/xcheck

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(POPPY) sim $(TOP_SOURCES) $(MACRO_MODELS) tb/xcheck/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb --seed 1 > $(XCHECK_DIR)/run.log 2>&1 \
	    || { tail -n 20 $(XCHECK_DIR)/run.log; exit 1; }
	grep -q "XCHECK PASS" $(XCHECK_DIR)/run.log || { tail -n 20 $(XCHECK_DIR)/run.log; exit 1; }
	grep "XCHECK" $(XCHECK_DIR)/run.log

# Delay and read pointer update of one reader against the rule of the
# specification, sections 4.3 and 4.4, with loads and re-centres that reach
# both ends of D's range. Bad input: the update as it was before release
# 1.7 (tests/faults/reader_phase_clamp.patch), whose run must end in the
# bench's own mismatch verdict.
PHASE_DIR      := $(BUILD)/phase

phase_run = mkdir -p $(2) && $(POPPY) sim $(1) tb/phase/reader_phase_tb.sv --top reader_phase_tb --seed 1 \
	    > $(2)/run.log 2>&1

.PHONY: phase-check phase-check-bad
phase-check:
	@$(call phase_run,rtl/reader/reader_phase.sv,$(PHASE_DIR)) && [ "$$(tail -n 1 $(PHASE_DIR)/run.log)" = "PHASE PASS" ] \
	    || { tail -n 20 $(PHASE_DIR)/run.log; echo "PHASE CHECK FAIL"; exit 1; }
	@grep "^PHASE" $(PHASE_DIR)/run.log

phase-check-bad:
	@rm -rf $(PHASE_DIR)/bad && mkdir -p $(PHASE_DIR)/bad/rtl/reader && cp rtl/reader/reader_phase.sv $(PHASE_DIR)/bad/rtl/reader/
	@patch -p1 --no-backup-if-mismatch -s -d $(PHASE_DIR)/bad -i $(CURDIR)/tests/faults/reader_phase_clamp.patch
	@$(call phase_run,$(PHASE_DIR)/bad/rtl/reader/reader_phase.sv,$(PHASE_DIR)/bad); \
	    grep -q "^PHASE FAIL: [0-9]* mismatches$$" $(PHASE_DIR)/bad/run.log \
	    || { tail -n 20 $(PHASE_DIR)/bad/run.log; echo "PHASE CHECK FAIL: the planted fault did not fail"; exit 1; }
	@grep -m 2 "^PHASE FAIL" $(PHASE_DIR)/bad/run.log; echo "phase check: the planted fault fails"

# The team's tools must be on the machine; a missing one fails the build
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYOUT_TOOL) $(POPPY) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
