# ============================================================================
# eco_fill.tcl
# Filler cells back into the ECO's window
# ============================================================================

# Environment: ECO_DB_IN (routed ECO, relative to RESULTS_DIR), ECO_START_SDC,
# ECO_DB_OUT, ECO_SDC_OUT. Only the sites that the ECO left free are filled.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB_IN) $::env(ECO_START_SDC)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DB_OUT)
file copy -force [file join $::env(RESULTS_DIR) $::env(ECO_START_SDC)] $::env(ECO_SDC_OUT)
