# ============================================================================
# config.mk
# Layout settings of the two-reader derivative
# ============================================================================

# The four-reader top's scripts serve this top too: they count the
# partitions and table macros by query. Every setting of the derivative
# stands here, with the reason where it differs from flow/bourgeon_eq.

PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPT_DIR     := $(PROJECT_DIR)/flow/scripts
MACRO_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
MACRO_LEF_DIR   = $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = bourgeon_eq_dual
export DESIGN_NICKNAME        = bourgeon_eq_dual
export PLATFORM               = asap7

# Netlist from synthesis of the derivative's copy, the partitions as black
# boxes
export SYNTH_NETLIST_FILES   ?= $(PROJECT_DIR)/build/dual/syn/bourgeon_eq_dual/synth.v

# The four-reader top's functional constraints, which find the scan chains
# by the number of scan ports
export SDC_FILE              ?= $(PROJECT_DIR)/constraints/bourgeon_eq.func.sdc
export FLOW_SDC_FILE          = $(SDC_FILE)
export CONSTRAINTS_DIR       ?= $(PROJECT_DIR)/constraints

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

# Release 1.4's 900 MHz partition, as its hand-off holds it
PARTITION_DIR                 = $(PROJECT_DIR)/build/handoff/reader
export PARTITION_LEF         ?= $(PARTITION_DIR)/reader.lef
export PARTITION_SLOW_LIB    ?= $(PARTITION_DIR)/reader_slow.lib
export PARTITION_FAST_LIB    ?= $(PARTITION_DIR)/reader_fast.lib
export ADDITIONAL_GDS        += $(PARTITION_DIR)/reader.gds

# Zone table macro: typical view only, derated by the grade script
TOP_MACROS                    = fakeram7_64x256
export ADDITIONAL_LEFS       += $(foreach macro,$(TOP_MACROS),$(MACRO_LEF_DIR)/$(macro).lef) \
                                $(PARTITION_LEF)
export ADDITIONAL_LIBS       += $(foreach macro,$(TOP_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_FAST_LIB)

# As in the four-reader top: every sequential cell without a scan twin of
# the same polarity is barred, the rising-edge scan flops stay free for
# repair to size
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
                                 DFFASRHQNx1_ASAP7_75t_* DHL*_ASAP7_75t_* \
                                 DLL*_ASAP7_75t_*

export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die from two partitions and one channel; no aspect is set, so the band is
# the least that holds the table macro and the reserve under it: 5.4 um of
# rows for its hold buffers and a slot of six row steps (12.96 um) for
# reader 0's north-edge nets under the table (doc/dual.rst, section 3). With
# 6.48 um in all the first placement's global route ended with 336 tracks
# of overflow under the table, with 12.96 um with 10 and with 19.44 um with
# 1, which the incremental route after repair clears: 174.258 x 163.620 um
export PRE_FLOORPLAN_TCL      = $(SCRIPT_DIR)/top_floorplan.tcl
export FLOORPLAN_MARGIN       = 2.16
export FLOORPLAN_BAND_RESERVE = 18.36
export TAP_DISTANCE           = 25

export POST_FLOORPLAN_TCL     = $(SCRIPT_DIR)/scan_swap.tcl

export IO_CONSTRAINTS         = $(SCRIPT_DIR)/top_pins.tcl
export PRE_IO_PLACEMENT_TCL   = $(SCRIPT_DIR)/top_pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks

# Partitions, the table macro and the monitor keep-out
export MACRO_PLACEMENT_TCL    = $(SCRIPT_DIR)/top_macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 0.54
export TABLE_FACE_CLEARANCE   = 4.0

export TAPCELL_TCL            = $(SCRIPT_DIR)/tapcell.tcl
export PDN_TCL                = $(SCRIPT_DIR)/top_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW      = 0

# Spare cells, then scan chains 8 to 11 over the top's own flops (the spare
# flops among them) and the scan enable tree. One cluster a unit, by
# instance prefix; the mix is derived in doc/dual.rst, section 8.
export POST_GLOBAL_PLACE_TCL  = $(SCRIPT_DIR)/top_place_spares.tcl
export SPARE_UNITS            = u_sequencer:4 u_registers u_command u_summer
export SPARE_CELLS            = INVx2_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 6 NOR2x1_ASAP7_75t_R 6 \
                                XOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 2 \
                                AO21x1_ASAP7_75t_R 2 OA211x2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 2
export SPARE_FLOPS            = 4
export SPARE_FLOP_CELL        = SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELL         = TIELOx1_ASAP7_75t_R
export SPARE_TIE_LOADS        = 16
export SCAN_FIRST_CHAIN       = 8
export SCAN_CHAIN_COUNT       = 4
export SCAN_SYNC_PATTERN      = *first_stage* *second_stage*

export FANOUT_TREE_MIN_LOADS    = 50
export FANOUT_TREE_LEAF_LOADS   = 20
export FANOUT_TREE_DIAMETER     = 30
export FANOUT_TREE_LEAF_BUFFER  = BUFx4f_ASAP7_75t_L
export FANOUT_TREE_UPPER_BUFFER = BUFx6f_ASAP7_75t_L
export FANOUT_TREE_INVERTER     = INVx6_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPT_DIR)/top_clock_trunk.tcl
export CTS_CLUSTER_DIAMETER   = 20

# A T of placed buffers to the two partitions, its bar 30 um above them and
# each partition's driver just above its clock pin; the register tree is
# delayed to the partitions' own registers, 220.2 ps from the partition's
# clock pin at SS in the released partition
export TOP_CLOCK_BAR          = 30
export TOP_CLOCK_DROP         = 1
export TOP_CLOCK_BUFFER       = BUFx16f_ASAP7_75t_L
export TOP_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
export TOP_BALANCE_STEP       = 30
export PARTITION_CLOCK_LATENCY = 220.2

export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0
export CLOCK_TRANSITION_LIMIT = 50

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M6
export PRE_GLOBAL_ROUTE_TCL   = $(SCRIPT_DIR)/top_global_route.tcl

# ----------------------------------------------------------------------------
# Timing ECO and reports
# ----------------------------------------------------------------------------

export PRE_FILLCELL_TCL       = $(SCRIPT_DIR)/route_eco.tcl
export PRE_FINAL_REPORT_TCL   = $(SCRIPT_DIR)/top_layer_rc.tcl
export SKIP_REPORT_METRICS    = 1
