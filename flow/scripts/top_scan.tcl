# ============================================================================
# top_scan.tcl
# Top scan chains, fanout trees, then the scan enable tree's slew
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir scan_stitch.tcl]
source [file join $script_dir top_fanout_trees.tcl]
source [file join $script_dir top_scan_enable.tcl]
