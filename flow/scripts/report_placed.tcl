# ============================================================================
# report_placed.tcl
# Slow-corner timing and utilization of a placed level
# ============================================================================

# Environment: STAGE_DB (database), SDC (constraints), FLOW_HOME. The grade
# script takes the slow corner from CORNERS=slow.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(STAGE_DB)
source $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

puts "Slow corner, placement parasitics"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
}
puts [format "Utilization: %.2f%% (%.1f of %.1f um2, %d instances)" \
          [expr {100.0 * $used / $core_area}] $used $core_area $cells]
report_design_area

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route on the level's layers, with the platform's
# adjustment; nothing is written back
if {[info exists ::env(ROUTING_LAYERS)]} {
    set_routing_layers -signal $::env(ROUTING_LAYERS)
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
    global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Setup slack of every register data pin and output port, grouped by the
# unit that holds the end (the first part of the register's name, or
# "ports"), for the groups whose worst end is below PATH_GROUP_SLACK ps
# (default 0): ends below that figure, worst slack, and total negative
# slack. A run that times nothing stops here.
set group_limit 0.0
if {[info exists ::env(PATH_GROUP_SLACK)]} { set group_limit $::env(PATH_GROUP_SLACK) }
set ends [concat [all_registers -data_pins] [get_ports -quiet [all_outputs]]]
if {[llength $ends] == 0} { error "no timing ends to group" }
array set group_ends {}
array set group_worst {}
array set group_tns {}
array set group_count {}
foreach end $ends {
    set slack [get_property $end slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} { continue }
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
        set group ports
    } else {
        set group [lindex [split $name .] 0]
        if {$group eq $name} { set group top }
    }
    if {![info exists group_worst($group)] || $slack < $group_worst($group)} {
        set group_worst($group) $slack
    }
    if {![info exists group_count($group)]} {
        set group_count($group) 0; set group_ends($group) 0; set group_tns($group) 0.0
    }
    incr group_count($group)
    if {$slack < $group_limit} { incr group_ends($group) }
    if {$slack < 0} { set group_tns($group) [expr {$group_tns($group) + $slack}] }
}
puts [format "Path groups with an end below %.1f ps (slow corner, placement parasitics)" $group_limit]
puts [format "%-24s %8s %8s %10s %10s" group ends below worst_ps tns_ps]
foreach group [lsort -command {apply {{a b} {
        upvar group_worst worst
        expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}}}} [array names group_worst]] {
    if {$group_worst($group) >= $group_limit} { continue }
    puts [format "%-24s %8d %8d %10.1f %10.1f" $group $group_count($group) $group_ends($group) \
              $group_worst($group) $group_tns($group)]
}
