# ============================================================================
# grade.mk
# 1 GHz speed grade of release 1.4's block
# ============================================================================

# Included by the Makefile after flow/pullin.mk.
#
# The grade is release 1.4's RTL, the twice-patched copy of the sources,
# synthesized and laid out anew with clk_core at 1.000 ns, in the same
# outlines, pins, macro places and power grid as the 900 MHz grade. Every
# step runs the 900 MHz grade's own rule in a make of its own, with the
# grade's build folder and SPEED_GRADE=1ghz, which name the grade's
# constraints (constraints/*_1ghz.*.sdc), limits (signoff/*_1ghz.limits.toml)
# and the top's layout settings (flow/bourgeon_eq/config.mk, section Speed
# grade). The RTL, patches and databases of releases 1.2 to 1.4 are left as
# they are; the shared files that gained grade lines are listed in the
# plan (doc/grade_1ghz.rst, section 6.4), and make released-unchanged
# compares the released levels' views with a signed-off build.

GRADE             := 1ghz
GRADE_PERIOD_NS   := 1.0
GRADE_BUILD       := $(BUILD)/grade_$(GRADE)
GRADE_SRC         := $(GRADE_BUILD)/src
GRADE_DESIGN      := $(GRADE_SRC)/design.json
GRADE_SO_DIR      := $(GRADE_BUILD)/so
GRADE_READER_SOURCES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(READER_SOURCES))
GRADE_TOP_SOURCES    := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(TOP_SOURCES) $(ECO_NEW_RTL))

# A make of the grade: the same rules on the grade's folder and its copy of
# the RTL, whose top folder holds release 1.3's new acquisition rule too,
# with the pins of the 900 MHz grade's layout in this build
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SPEED_GRADE=$(GRADE) RTL_DIR=$(GRADE_SRC)/rtl \
             GRADE_PINS_FROM=$(LAYOUT_DIR)

# The 900 MHz grade's pin placement of level $(1), which the grade's pins
# take (flow/scripts/grade_pins.tcl); its absence stops the grade's layout
grade_pins_file    = $(call results_of,$(1))/3_2_place_iop.tcl
require_grade_pins = [ -s $(call grade_pins_file,$(1)) ] || \
	{ echo "the 900 MHz grade's pin placement of $(1) is missing: $(call grade_pins_file,$(1)); make layout builds it"; exit 1; }

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 1.4's patched copy with the grade's clock in its design files
$(GRADE_DESIGN): $(PULLIN_PATCHES) $(FROZEN_SOURCES) designs/reader.json scripts/eco_source.py scripts/grade_source.py \
                 $(wildcard constraints/*_$(GRADE).*.sdc)
	python3 scripts/grade_source.py --out $(GRADE_SRC) --patches $(PULLIN_PATCHES) \
	    --clock clk_core=$(GRADE_PERIOD_NS) --partition-design designs/reader.json --grade $(GRADE)

.PHONY: grade-source grade-synth grade-reader-place grade-layout grade-handoff-views grade-checks \
        early-grade-reader signoff-grade-reader signoff-grade-top signoff-grade grade-lock function-grade
grade-source: $(GRADE_DESIGN)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

# The partition through placement, with its floorplan check and the slow
# corner's report by path group (PATH_GROUP_SLACK ps, default 0), after the
# 900 MHz grade's partition placement, whose pins it takes
grade-reader-place: $(GRADE_DESIGN)
	$(MAKE) reader-place
	@$(call require_grade_pins,reader)
	$(GRADE_MAKE) synth-reader
	$(GRADE_MAKE) reader-place
	$(GRADE_MAKE) -k reader-check reader-timing

# The partition first: its routed views are the top's macro. Both levels
# take their pins from the 900 MHz grade's layout, which make layout builds
# first.
grade-layout: $(GRADE_DESIGN)
	@$(call require_grade_pins,reader)
	@$(call require_grade_pins,bourgeon_eq)
	$(GRADE_MAKE) synth
	$(GRADE_MAKE) reader-finish
	$(GRADE_MAKE) reader-handoff reader-views
	$(GRADE_MAKE) bourgeon_eq-finish
	$(GRADE_MAKE) bourgeon_eq-handoff

# Every hand-off view of both levels, in the grade's own folders
# ($(GRADE_BUILD)/handoff/reader and bourgeon_eq)
grade-handoff-views: $(GRADE_DESIGN)
	$(GRADE_MAKE) reader-handoff-views bourgeon_eq-handoff-views handoff-flat-timing

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# The same checks as the 900 MHz grade's on the grade's layouts: flat timing
# with the clock-transition item, clock layers, SLVT share, scan shift, the
# floorplan targets placed and routed; then the four-state reset check and
# the equivalence tool on both routed netlists against the grade's RTL
GRADE_CHECKS := checks reader-check

.PHONY: grade-level-checks
grade-level-checks: $(GRADE_DESIGN)
	$(GRADE_MAKE) -k $(GRADE_CHECKS)

grade-checks: grade-level-checks grade-pins grade-xcheck equivalence-grade-reader equivalence-grade-top

# Both levels' pins against the 900 MHz grade's delivered DEFs in this
# build, pin by pin (scripts/grade_pins_check.py)
GRADE_PINS_DIR := $(GRADE_BUILD)/checks/pins
grade_pins_check = python3 scripts/grade_pins_check.py --level $(1) --def $(2) --reference $(BUILD)/handoff/$(1)/$(1).def

.PHONY: grade-pins grade-pins-bad
grade-pins:
	@mkdir -p $(GRADE_PINS_DIR); status=0; \
	for level in reader bourgeon_eq; do \
	    $(call grade_pins_check,$$level,$(GRADE_BUILD)/handoff/$$level/$$level.def) > $(GRADE_PINS_DIR)/$$level.log 2>&1 || status=1; \
	    $(call show_verdicts,$(GRADE_PINS_DIR)/$$level.log); \
	done; exit $$status

# Bad input: the grade's partition with its first ADC data pin moved by one
# track of M5 (0.048 um) along its edge
grade-pins-bad:
	@mkdir -p $(GRADE_PINS_DIR)/bad
	awk '/^PINS/ { pins = 1 } pins && /^ *- adc_data/ { adc = 1 } \
	    adc && !done && /\+ (FIXED|PLACED) \(/ { match($$0, /\( -?[0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3) + 48; sub(/\( -?[0-9]+ /, "( " x " "); done = 1 } { print }' \
	    $(GRADE_BUILD)/handoff/reader/reader.def > $(GRADE_PINS_DIR)/bad/reader.def
	@$(call expect_failure,$(call grade_pins_check,reader,$(GRADE_PINS_DIR)/bad/reader.def),$(GRADE_PINS_DIR)/bad/reader.log)

# Release 1.4's reset check on the grade's copy, which is the same RTL
# (-o: the copy is the grade's, made above, never remade by that rule)
.PHONY: grade-xcheck
grade-xcheck: $(GRADE_DESIGN)
	$(MAKE) -o $(GRADE_DESIGN) pullin-xcheck PULLIN_DESIGN=$(GRADE_DESIGN) PULLIN_SRC=$(GRADE_SRC) \
	    PULLIN_TOP_SOURCES="$(GRADE_TOP_SOURCES)" PULLIN_XCHECK_DIR=$(GRADE_BUILD)/xcheck

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The lock check of both configurations
grade-lock: $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/reader_$(GRADE).toml --only lock --out $(GRADE_SO_DIR)/lock_reader
	$(SIGNOFF) run signoff/bourgeon_eq_$(GRADE).toml --only lock --out $(GRADE_SO_DIR)/lock_top

# Function checks on the grade's sources (lock, design, bench, mutants,
# coverage by default)
function-grade: $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/reader_$(GRADE).toml --only $(FUNCTION_CHECKS) --out $(GRADE_SO_DIR)/function_reader
	$(SIGNOFF) run signoff/bourgeon_eq_$(GRADE).toml --only $(FUNCTION_CHECKS) --out $(GRADE_SO_DIR)/function_top

GRADE_READER_PLACED_DEF = $(abspath $(GRADE_BUILD))/pnr/reader/results/asap7/reader/base/3_place.def

early-grade-reader: grade-reader-place
	$(GRADE_MAKE) $(GRADE_READER_PLACED_DEF)
	$(SIGNOFF) run signoff/reader_$(GRADE).toml --early $(GRADE_READER_PLACED_DEF) --out $(GRADE_SO_DIR)/early_reader

signoff-grade-reader:
	$(SIGNOFF) run signoff/reader_$(GRADE).toml $(SIGNOFF_FLAGS) --out $(GRADE_SO_DIR)/reader
	@$(call signoff_passed,$(GRADE_SO_DIR)/reader)

signoff-grade-top:
	$(SIGNOFF) run signoff/bourgeon_eq_$(GRADE).toml $(SIGNOFF_FLAGS) --out $(GRADE_SO_DIR)/bourgeon_eq
	@$(call signoff_passed,$(GRADE_SO_DIR)/bourgeon_eq)

signoff-grade: signoff-grade-reader
	$(MAKE) signoff-grade-top

include tools/grade.mk

# ----------------------------------------------------------------------------
# Released builds
# ----------------------------------------------------------------------------

# The grade and the two-reader derivative share the 900 MHz grade's rules,
# constraints and top scripts, which gained the lines that let a grade name
# its figures and a top count its partitions and tables. The released
# levels' delivered views are therefore compared, byte for byte, with those
# of a signed-off build named by REFERENCE (its build folder): the
# synthesized and routed netlists, the delivered DEFs and the delivered
# constraints of the partition, release 1.2's top, the ECO'd tops of
# releases 1.3 and 1.4 and both levels of the 1 GHz grade, and the
# partition's abstract and timing views, which the derivative places. A
# missing file fails.
RELEASED_VIEWS := syn/reader/synth.v syn/bourgeon_eq/synth.v \
                  $(foreach level,reader bourgeon_eq,$(addprefix handoff/$(level)/$(level),.def .v .func.sdc .shift.sdc)) \
                  $(foreach eco,bourgeon_eq_eco bourgeon_eq_pullin,$(addprefix handoff/$(eco)/bourgeon_eq,.def .v .func.sdc .shift.sdc)) \
                  $(addprefix handoff/reader/reader,.lef _slow.lib _typical.lib _fast.lib) \
                  $(addprefix grade_1ghz/,syn/reader/synth.v syn/bourgeon_eq/synth.v \
                      $(foreach level,reader bourgeon_eq,$(addprefix handoff/$(level)/$(level),.def .v .func.sdc .shift.sdc)))

.PHONY: released-unchanged released-unchanged-bad
released-unchanged:
	@[ -n "$(REFERENCE)" ] || { echo "FAIL  no REFERENCE build named"; exit 1; }
	@failed=0; for view in $(RELEASED_VIEWS); do \
	    if [ ! -s $(BUILD)/$$view ] || [ ! -s $(REFERENCE)/$$view ]; then \
	        echo "FAIL  missing     $$view"; failed=1; \
	    elif cmp -s $(BUILD)/$$view $(REFERENCE)/$$view; then \
	        echo "PASS  same        $$view"; \
	    else \
	        echo "FAIL  differs     $$view"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "Released views unchanged against $(REFERENCE)"; \
	else echo "Released views changed against $(REFERENCE)"; exit 1; fi

# Bad input: the grade's own build as the reference, whose partition and top
# differ from the 900 MHz grade's
released-unchanged-bad:
	@mkdir -p $(GRADE_BUILD)
	@$(call expect_failure,$(MAKE) --no-print-directory released-unchanged REFERENCE=$(GRADE_BUILD),$(GRADE_BUILD)/released_unchanged_bad.log)
