# ============================================================================
# top_place_spares.tcl
# Spare cells, then the top's scan chains and trees
# ============================================================================

# The spare flops stay free of dont_touch: the chains are stitched here and
# ordered again by clock leaf after the tree
set script_dir [file dirname [info script]]
source [file join $script_dir spare_cells.tcl]
source [file join $script_dir top_scan.tcl]
