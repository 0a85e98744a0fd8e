# ============================================================================
# config.mk
# Layout settings of the top
# ============================================================================

PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPT_DIR     := $(PROJECT_DIR)/flow/scripts
MACRO_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
MACRO_LEF_DIR   = $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = bourgeon_eq
export DESIGN_NICKNAME        = bourgeon_eq
export PLATFORM               = asap7

# Netlist from synthesis, with the partitions as black boxes
export SYNTH_NETLIST_FILES   ?= $(PROJECT_DIR)/build/syn/bourgeon_eq/synth.v

# Functional constraints; the flow loses SDC_FILE after synthesis, so the
# clock-tree step reads the same file under its own name
export SDC_FILE              ?= $(PROJECT_DIR)/constraints/bourgeon_eq.func.sdc
export FLOW_SDC_FILE          = $(SDC_FILE)
export CONSTRAINTS_DIR       ?= $(PROJECT_DIR)/constraints

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The 900 MHz grade's settings; the 1 GHz grade's runs set SPEED_GRADE=1ghz
# on the make command line with a build folder of their own (flow/grade.mk),
# and every setting in which the grades differ stands here. A value from the
# environment is not taken.
GRADE_BUILD_DIR               = build
GRADE_PARTITION_LATENCY       = 220.2
GRADE_CLOCK_DROP              = 30
ifeq ($(origin SPEED_GRADE) $(SPEED_GRADE),command line 1ghz)
GRADE_BUILD_DIR               = $(BUILD)
# The grade's routed partition (flow/scripts/partition_latency.tcl)
GRADE_PARTITION_LATENCY       = 223.1
GRADE_CLOCK_DROP              = 1
endif

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

# Hardened partition: abstract, GDS and one timing view a corner from its
# hand-off. Sign-off times the top with the typical view. A speed grade's
# runs take the partition of their own build folder (grade settings below).
PARTITION_DIR                 = $(PROJECT_DIR)/$(GRADE_BUILD_DIR)/handoff/reader
export PARTITION_LEF         ?= $(PARTITION_DIR)/reader.lef
export PARTITION_SLOW_LIB    ?= $(PARTITION_DIR)/reader_slow.lib
export PARTITION_FAST_LIB    ?= $(PARTITION_DIR)/reader_fast.lib
export ADDITIONAL_GDS        += $(PARTITION_DIR)/reader.gds

# Zone table macros: typical view only, derated by the grade script
TOP_MACROS                    = fakeram7_64x256
export ADDITIONAL_LEFS       += $(foreach macro,$(TOP_MACROS),$(MACRO_LEF_DIR)/$(macro).lef) \
                                $(PARTITION_LEF)
export ADDITIONAL_LIBS       += $(foreach macro,$(TOP_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_FAST_LIB)

# The platform sets this list itself, so it is overridden here. Added to the
# platform's bars: every sequential cell without a scan twin of the same
# polarity, the set and reset flop, latches and the falling-edge scan
# flops. The rising-edge scan flops stay free, so that repair can size a
# swapped flop: barred, 461 repair buffers stood on flop outputs at global
# route; free, 193, and repair sized 1,610 flops up.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                                 DFFASRHQNx1_ASAP7_75t_* DHL*_ASAP7_75t_* \
                                 DLL*_ASAP7_75t_*

# The table macros have no layout of their own
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die from the partition outline: four partitions, 10 um channels at most,
# about 1.8:1, and a band above them of at least a table macro and the
# reserve for its hold buffers
export PRE_FLOORPLAN_TCL      = $(SCRIPT_DIR)/top_floorplan.tcl
export FLOORPLAN_ASPECT       = 1.8
export FLOORPLAN_MARGIN       = 2.16
export FLOORPLAN_BAND_RESERVE = 5.4
export TAP_DISTANCE           = 25

# Scan flops in place of plain ones
export POST_FLOORPLAN_TCL     = $(SCRIPT_DIR)/scan_swap.tcl

# Pins by interface
export IO_CONSTRAINTS         = $(SCRIPT_DIR)/top_pins.tcl
export PRE_IO_PLACEMENT_TCL   = $(SCRIPT_DIR)/top_pins.tcl

# The 1 GHz grade places its pins where the 900 MHz grade's layout put them,
# from that layout's pin placement in the 900 MHz build (GRADE_PINS_FROM,
# its layout folder, given by flow/grade.mk); SPEED_GRADE from the make
# command line alone
ifeq ($(origin SPEED_GRADE) $(SPEED_GRADE),command line 1ghz)
export PRE_IO_PLACEMENT_TCL   = $(SCRIPT_DIR)/grade_pins.tcl
export GRADE_PIN_SCRIPT       = $(SCRIPT_DIR)/top_pins.tcl
export GRADE_PIN_PLACEMENT    = $(PROJECT_DIR)/$(GRADE_PINS_FROM)/bourgeon_eq/results/asap7/bourgeon_eq/base/3_2_place_iop.tcl
endif
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks

# Partitions, table macros and the monitor keep-out
export MACRO_PLACEMENT_TCL    = $(SCRIPT_DIR)/top_macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 0.54

# Room in front of each table's pin face kept clear by global placement,
# and the distance between the two faces. With the faces 81 um apart the
# tables' read data took 1,327 repair buffers on 368 nets of 102 um; at
# 40 um, 437 on 127 nets.
export TABLE_FACE_CLEARANCE   = 4.0
export TABLE_FACE_GAP         = 40

# Taps and power grid
export TAPCELL_TCL            = $(SCRIPT_DIR)/tapcell.tcl
export PDN_TCL                = $(SCRIPT_DIR)/top_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's own cells fill about 6% of the band, and at the stock density
# they gathered between the tables and over the partitions' pins; a lower
# density and two sites of padding leave tracks between them
export PLACE_DENSITY          = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement keeps its net weights and none of its repair,
# which ran on overlapping cells and left 7,430 buffers; slew and load are
# repaired on the finished placement and setup after the tree
export GPL_KEEP_OVERFLOW      = 0

# Scan chains 16 to 19 over the top's own flops, and the scan enable tree
export POST_GLOBAL_PLACE_TCL  = $(SCRIPT_DIR)/top_scan.tcl
export SCAN_FIRST_CHAIN       = 16
export SCAN_CHAIN_COUNT       = 4

# Flops of the synchronizer wrappers, by register name
export SCAN_SYNC_PATTERN      = *first_stage* *second_stage*

# Resets and selects of over 50 loads through synthesized inverters and
# buffers get a placed tree a polarity instead: leaves of 20 loads within
# 30 um, upper levels of 20
export FANOUT_TREE_MIN_LOADS    = 50
export FANOUT_TREE_LEAF_LOADS   = 20
export FANOUT_TREE_DIAMETER     = 30
export FANOUT_TREE_LEAF_BUFFER  = BUFx4f_ASAP7_75t_L
export FANOUT_TREE_UPPER_BUFFER = BUFx6f_ASAP7_75t_L
export FANOUT_TREE_INVERTER     = INVx6_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival: the hook reads the SDC
# again on the built tree and repairs
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPT_DIR)/top_clock_trunk.tcl

# Leaf clusters of at most 20 um keep the leaves short enough for M2-M4;
# the gated delay-line groups spread over 80 um and took M5-M7 with one leaf
export CTS_CLUSTER_DIAMETER   = 20

# The partitions leave the built tree for an H of placed buffers, whose bar
# stands 30 um above them, under the keep-out, so that each drop to a
# partition's clock pin keeps its length whatever the partition's height.
# At 900 MHz each partition's driver sits on the bar, so that an arm is
# only its 45 um run across; with the 29 um run down to drivers at the pins
# as well, their inputs lie over the 50 ps clock limit at SS once the vias'
# resistance is counted. The 1 GHz grade keeps its drivers at the pins.
# The register tree is then delayed to the partitions' own registers,
# 220.2 ps from the partition's clock pin at SS in the routed partition of
# run 021 (219.6 ps in the sign-off run of the frozen outline); one BUFx4
# step there is about 30 ps.
export TOP_CLOCK_BAR          = 30
export TOP_CLOCK_DROP         = $(GRADE_CLOCK_DROP)
export TOP_CLOCK_BUFFER       = BUFx16f_ASAP7_75t_L
export TOP_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
export TOP_BALANCE_STEP       = 30
export PARTITION_CLOCK_LATENCY = $(GRADE_PARTITION_LATENCY)

# Hold repair keeps 5 ps beyond the 8 ps of uncertainty; the scan shift
# paths take most of the hold buffers
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# The grade's clock transition at SS, in ps; the hooks size clock drivers to
# it after the tree and on the routed database
export CLOCK_TRANSITION_LIMIT = 50

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals up to M7; M8 and M9 carry the mesh alone
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M6
export PRE_GLOBAL_ROUTE_TCL   = $(SCRIPT_DIR)/top_global_route.tcl

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# Repairs on the routed database what the extracted layout misses
export PRE_FILLCELL_TCL       = $(SCRIPT_DIR)/route_eco.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
export PRE_FINAL_REPORT_TCL   = $(SCRIPT_DIR)/top_layer_rc.tcl
export SKIP_REPORT_METRICS    = 1
