# ============================================================================
# partition_latency.tcl
# Mean register clock latency of the routed partition at the slow corner
# ============================================================================

# Environment: STAGE_DB (routed database), SPEF, SDC (functional
# constraints), FLOW_HOME; CORNERS=slow gives the grade's slow derates. The
# top's register tree is balanced to this figure (PARTITION_CLOCK_LATENCY
# in flow/bourgeon_eq/config.mk); it is the sign-off command's
# mean_clock_arrival, read with the extracted wires.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(STAGE_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)

# The routed tree's own delays
set_propagated_clock [all_clocks]
set latency [mean_clock_arrival clk_core]
if {$latency <= 0} { error "no register latency measured" }
puts [format "Partition mean register latency at SS: %.1f ps" $latency]
