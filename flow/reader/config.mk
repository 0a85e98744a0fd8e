# ============================================================================
# config.mk
# Layout settings of the reader partition
# ============================================================================

PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPT_DIR     := $(PROJECT_DIR)/flow/scripts
MACRO_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
MACRO_LEF_DIR   = $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = reader
export DESIGN_NICKNAME        = reader
export PLATFORM               = asap7

# Netlist from synthesis
export SYNTH_NETLIST_FILES   ?= $(PROJECT_DIR)/build/syn/reader/synth.v

# Functional constraints; the flow loses SDC_FILE after synthesis, so the
# clock-tree step reads the same file under its own name
export SDC_FILE              ?= $(PROJECT_DIR)/constraints/reader.func.sdc
export FLOW_SDC_FILE          = $(SDC_FILE)
export CONSTRAINTS_DIR       ?= $(PROJECT_DIR)/constraints

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The synthesized flops are LVT; RVT and SLVT stay open to repair
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

# Macros: typical views only, derated by the grade script
READER_MACROS                 = fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS       += $(foreach macro,$(READER_MACROS),$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS       += $(foreach macro,$(READER_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# One corner's cells and the macros for each timing view of the hand-off
VIEW_LIBS_slow                = $(SLOW_LIB_FILES)
VIEW_LIBS_typical             = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
VIEW_LIBS_fast                = $(FAST_LIB_FILES)

# The platform sets this list itself, so it is overridden here. Added to the
# platform's bars: every sequential cell without a scan twin of the same
# polarity (DFFHQx4 and DFFLQx4 have Q, the scan flops QN only), the set and
# reset flop, and latches.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                                 DFFASRHQNx1_ASAP7_75t_* DHL*_ASAP7_75t_* \
                                 DLL*_ASAP7_75t_*

# The register files have no layout of their own
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized from the netlist by the floorplan hook. Growth is the
# cell area that the clock tree and repair add, in percent: from the scan
# netlist to routing (FLOORPLAN_GROWTH), and from placement to routing
# (ROUTED_GROWTH, with which the floorplan check projects a placed layout).
# The flow of run 010 grew the scan netlist by 26%; the flow of runs 012 to
# 020 places about 6,900 fewer buffers: run 020 routed 2,952.0 um2 of
# cells against 2,600.2 um2 of scan netlist (2,417.5 synthesized and 182.7
# of scan swap), 13.5% more, and placed 4.7% below its routed area; run
# 015, with the same netlist, routed 2,944.7 um2 (13.2%).
# The width stays that of the freeze, 75.762 um: the north edge keeps its
# room for the 414 pins and the top its partition pitch and channels. The
# height is the nearest whole number of macro steps of 2.16 um: 40 steps
# (86.40 um) for a sized height of 87.2 um.
export PRE_FLOORPLAN_TCL      = $(SCRIPT_DIR)/reader_floorplan.tcl

# Core fixed for the top's floorplan (die 80.082 x 90.720 um with the
# margins); it replaced the freeze's 75.762 x 95.040 um core, which the
# flow of run 012 filled to 47.5% only (specification, section 13.2)
export FLOORPLAN_CORE         = 75.762 86.400
export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_GROWTH       = 14
export ROUTED_GROWTH          = 6
export FLOORPLAN_MARGIN       = 2.16
export TAP_DISTANCE           = 25

# Scan flops in place of plain ones
export POST_FLOORPLAN_TCL     = $(SCRIPT_DIR)/scan_swap.tcl

# Pins by edge
export IO_CONSTRAINTS         = $(SCRIPT_DIR)/reader_pins.tcl
export PRE_IO_PLACEMENT_TCL   = $(SCRIPT_DIR)/reader_pins.tcl

# The 1 GHz grade places its pins where the 900 MHz grade's layout put them,
# from that layout's pin placement in the 900 MHz build (GRADE_PINS_FROM,
# its layout folder, given by flow/grade.mk); SPEED_GRADE from the make
# command line alone
ifeq ($(origin SPEED_GRADE) $(SPEED_GRADE),command line 1ghz)
export PRE_IO_PLACEMENT_TCL   = $(SCRIPT_DIR)/grade_pins.tcl
export GRADE_PIN_SCRIPT       = $(SCRIPT_DIR)/reader_pins.tcl
export GRADE_PIN_PLACEMENT    = $(PROJECT_DIR)/$(GRADE_PINS_FROM)/reader/results/asap7/reader/base/3_2_place_iop.tcl
endif
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks

# Macros by master and data flow
export MACRO_PLACEMENT_TCL    = $(SCRIPT_DIR)/reader_macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 0.54

# Taps and power grid
export TAPCELL_TCL            = $(SCRIPT_DIR)/tapcell.tcl
export PDN_TCL                = $(SCRIPT_DIR)/reader_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven placement weights nets but keeps none of its own repair.
# Its passes buffered a placement whose cells still overlapped and left an
# inverter pair behind two thirds of the full-adder outputs, 8,509 buffers
# in all, where repair on the finished placement needs about 1,800 for the
# same slew limit.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW      = 0

# Scan chains by location, and the scan enable tree
export POST_GLOBAL_PLACE_TCL  = $(SCRIPT_DIR)/scan_stitch.tcl
export SCAN_FIRST_CHAIN       = 0
export SCAN_CHAIN_COUNT       = 4
# Flops of the synchronizer wrappers, by register name
export SCAN_SYNC_PATTERN      = *first_stage* *second_stage*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built: the hook reads the SDC again and repairs
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPT_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# The grade's clock transition at SS, in ps; the hooks size clock drivers to
# it after the tree and on the routed database
export CLOCK_TRANSITION_LIMIT = 50

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# Clock trunk on M5-M6, leaves on the signal layers
export MIN_CLK_ROUTING_LAYER  = M5
export PRE_GLOBAL_ROUTE_TCL   = $(SCRIPT_DIR)/reader_clock_layers.tcl

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# Repairs on the routed database what the extracted layout misses
export PRE_FILLCELL_TCL       = $(SCRIPT_DIR)/route_eco.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1
