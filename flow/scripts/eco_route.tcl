# ============================================================================
# eco_route.tcl
# Detailed routing of the ECO's nets
# ============================================================================

# Environment: ECO_DB_IN (placed ECO, relative to RESULTS_DIR), ECO_START_SDC,
# ECO_DB_OUT. The router keeps every sound wire of the start database and
# routes what the ECO's global route left open.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB_IN) $::env(ECO_START_SDC)

set route_args [list -output_drc [file join $::env(REPORTS_DIR) eco_2_route_drc.rpt] -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

if {![design_is_routed]} {
    utl::error FLW 967 "ECO: nets left unrouted"
}

write_db $::env(ECO_DB_OUT)
