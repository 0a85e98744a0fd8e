# ============================================================================
# check_parasitics.tcl
# Routed parasitics with every via's resistance
# ============================================================================

# Run in openroad: PARASITICS_DEF (a routed DEF), PARASITICS_SPEF (the file
# to write), FLOW_HOME and, for a top, PARASITICS_PARTITION_LEF. Exits 1
# when any input is missing or the extraction fails.

# The technology LEF gives the cut layers no resistance, so the flow's own
# extraction counts none for vias. The platform states each via's
# resistance for its estimates, and it is set on the cut layers here before
# extraction. Clock pins of the top read up to 10% slower so (run 043).

proc fail {message} {
    puts "FAIL  parasitics  $message"
    exit 1
}

foreach name {PARASITICS_DEF PARASITICS_SPEF FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
    }
    if {[info exists ::env(PARASITICS_PARTITION_LEF)] && $::env(PARASITICS_PARTITION_LEF) ne ""} {
        read_lef $::env(PARASITICS_PARTITION_LEF)
    }
    read_def $::env(PARASITICS_DEF)
} message]} {
    fail $message
}

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The platform's settings give kilohms a cut
set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
set settings [read $channel]
close $channel
set vias 0
foreach {line name kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "the platform's via layer $name is not in the technology" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "Via layer %-3s %6.2f ohm a cut" $name [expr {$kilohms * 1000.0}]]
    incr vias
}
if {$vias < 8} { fail "$vias via layers with a resistance in $platform/setRC.tcl, not V1 to V8" }

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(PARASITICS_SPEF)
} message]} {
    fail $message
}
puts "Parasitics written to $::env(PARASITICS_SPEF)"
