# ============================================================================
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# ============================================================================

# Run in openroad: CHECK_LEVEL (reader or bourgeon_eq), CHECK_CONFIG (the
# level's layout settings), CHECK_DEF (a placed or routed DEF), CHECK_LIMITS
# (the level's sign-off limits) and, for the top, CHECK_PARTITION_LEF. Each
# item prints PASS or FAIL; any FAIL, or an item that cannot be judged,
# ends the run with exit code 1. With CHECK_PENDING (the open items, as
# continuous integration reads them), a failing item whose key stands there
# prints MISS and does not fail the run, and a passing one fails it, so that
# the list stays current.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization   52.0
set utilization_window   2.0
set scan_chains          4
set chain_spread         0.02
set channel_max          10.0
set keepout_share        0.10
set min_row_length       14.0
set scan_enable_fanout   32
set sync_patterns        {*first_stage* *second_stage*}

# Keys of the open items that stand for items of this check
set item_keys {
    "routed utilization"            partition_utilization
    "projected routed utilization"  partition_utilization
}

set failures 0
set misses   {}
proc report {result item detail} {
    global failures misses item_keys pending_keys
    set key [expr {[dict exists $item_keys $item] ? [dict get $item_keys $item] : ""}]
    set listed [expr {$key ne "" && $key in $pending_keys}]
    if {$result ne "PASS" && $listed} {
        set result MISS
        lappend misses $key
        append detail " (open item $key)"
    } elseif {$result ne "PASS"} {
        incr failures
        set result FAIL
    } elseif {$listed} {
        incr failures
        set result FAIL
        append detail " (passes, but stands as open item $key)"
    }
    puts [format "%-4s  %-34s %s" $result $item $detail]
}
proc verdict {ok item detail} {
    report [expr {$ok ? "PASS" : "FAIL"}] $item $detail
}
proc finish {} {
    global failures misses
    if {$failures > 0} {
        puts "Floorplan check failed: $failures items"
    } elseif {[llength $misses] > 0} {
        puts "Floorplan check passed with open items: [lsort -unique $misses]"
    } else {
        puts "Floorplan check passed"
    }
    exit [expr {$failures == 0 ? 0 : 1}]
}

# Open items: the first word of each row
set pending_keys {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
    if {![file readable $::env(CHECK_PENDING)]} {
        report FAIL inputs "$::env(CHECK_PENDING) cannot be read"
        finish
    }
    set pending_file [open $::env(CHECK_PENDING)]
    foreach row [split [read $pending_file] \n] {
        if {[regexp {^\s*([^#\s]\S*)} $row -> key]} { lappend pending_keys $key }
    }
    close $pending_file
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_LEVEL CHECK_CONFIG CHECK_DEF CHECK_LIMITS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL inputs "$name is not set"
        finish
    }
}
set level $::env(CHECK_LEVEL)
foreach name {CHECK_CONFIG CHECK_DEF CHECK_LIMITS} {
    if {![file readable $::env($name)]} {
        report FAIL inputs "$::env($name) cannot be read"
        finish
    }
}

# Settings of the form "export NAME = value" in the level's config
proc read_settings {path} {
    set settings {}
    set file [open $path]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value]} {
            regsub {\s*#.*$} $value {} value
            dict set settings $name $value
        }
    }
    return $settings
}
proc setting {settings name} {
    if {[dict exists $settings $name]} { return [dict get $settings $name] }
    return ""
}
set settings [read_settings $::env(CHECK_CONFIG)]

# Top layers from the sign-off limits
set limits_file [open $::env(CHECK_LIMITS)]
set limits_text [read $limits_file]
close $limits_file
regexp {top_layer\s*=\s*"(M[0-9])"} $limits_text -> limit_top_layer

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "bourgeon_eq"} {
    if {![info exists ::env(CHECK_PARTITION_LEF)] || ![file readable $::env(CHECK_PARTITION_LEF)]} {
        report FAIL inputs "the partition LEF cannot be read"
        finish
    }
    read_lef $::env(CHECK_PARTITION_LEF)
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    report FAIL inputs "DEF not read: $message"
    finish
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }

# A DEF carries no core, and the rows no longer span it once they are cut,
# so the core is the die less the margin of the settings
set margin [setting $settings FLOORPLAN_MARGIN]
if {$margin eq ""} {
    report FAIL inputs "FLOORPLAN_MARGIN is not set"
    finish
}
set die  [$block getDieArea]
set die_x0 [um [$die xMin]];  set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]];  set die_y1 [um [$die yMax]]
set core_x0 [expr {$die_x0 + $margin}]; set core_x1 [expr {$die_x1 - $margin}]
set core_y0 [expr {$die_y0 + $margin}]; set core_y1 [expr {$die_y1 - $margin}]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc insts_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set max_layer [setting $settings MAX_ROUTING_LAYER]
verdict [expr {$max_layer eq $limit_top_layer}] "MAX_ROUTING_LAYER" \
    "$max_layer, limit $limit_top_layer"
set min_layer [setting $settings MIN_ROUTING_LAYER]
verdict [expr {$min_layer in {M1 M2}}] "MIN_ROUTING_LAYER" $min_layer

# Signal wires and pins above the top layer, if routed
set top_number [string range $limit_top_layer 1 end]
set high 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set step  [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[regexp {^M([0-9])$} $layer -> number] && $number > $top_number} { incr high }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} { continue }
                set layer [[$shape getTechLayer] getName]
                if {[regexp {^M([0-9])$} $layer -> number] && $number > $top_number} { incr high }
            }
        }
    }
}
verdict [expr {$high == 0}] "signal shapes above $limit_top_layer" "$high"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core; a placed layout is projected to
# routing with the growth allowance of its own settings
set cell_area 0.0
set fixed_area 0.0
set routed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} { continue }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] || [regexp {^TAPCELL} $name]} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set routed 1; break }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]

if {$level eq "reader"} {
    set planned [setting $settings FLOORPLAN_UTILIZATION]
    verdict [expr {$planned ne "" && abs($planned - $target_utilization) < 0.01}] \
        "planned utilization" "FLOORPLAN_UTILIZATION = $planned, target $target_utilization"
    set low  [expr {$target_utilization - $utilization_window}]
    set high [expr {$target_utilization + $utilization_window}]
    if {$routed} {
        verdict [expr {$utilization >= $low && $utilization <= $high}] "routed utilization" \
            [format "%.2f%%, target %.0f +- %.0f" $utilization $target_utilization $utilization_window]
    } else {
        set growth [setting $settings ROUTED_GROWTH]
        if {$growth eq ""} {
            report FAIL inputs "ROUTED_GROWTH is not set"
            set growth 0
        }
        report PASS "placed utilization" [format "%.2f%%" $utilization]
        set projected [expr {100.0 * ($cell_area * (1 + $growth / 100.0) + $fixed_area) / $core_area}]
        verdict [expr {$projected >= $low && $projected <= $high}] "projected routed utilization" \
            [format "%.2f%% with %s%% growth of the placed cells, target %.0f +- %.0f" \
                 $projected $growth $target_utilization $utilization_window]
    }
} else {
    report PASS "utilization" [format "%.2f%% (no target at the top)" $utilization]
}

# ----------------------------------------------------------------------------
# Rows beside macros
# ----------------------------------------------------------------------------

set short 0
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [expr {[$box xMax] - [$box xMin]}]] < $min_row_length} { incr short }
    incr rows
}
verdict [expr {$short == 0}] "rows of $min_row_length um or more" "$short short of $rows"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set site_w 0.054
set row_h  0.270
proc on_grid {value step} {
    set steps [expr {$value / $step}]
    return [expr {abs($steps - round($steps)) < 1e-3}]
}

# Side of the core that a macro's pins face: the master's pins are on its
# west edge, so R0 and MX face west, MY and R180 east
proc pin_side {orient} {
    if {$orient in {R0 MX}} { return west }
    if {$orient in {MY R180}} { return east }
    return none
}

proc check_macro {inst want_orient edges} {
    global core_x0 core_x1 core_y0 core_y1 site_w row_h
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set name [$inst getName]
    set orient [$inst getOrient]
    verdict [expr {$orient eq $want_orient}] "$name orientation" \
        "$orient, pins face [pin_side $orient]"
    verdict [expr {[on_grid [expr {$x0 - $core_x0}] $site_w] && [on_grid [expr {$y0 - $core_y0}] $row_h]}] \
        "$name on the placement grid" [format "origin %.3f %.3f" $x0 $y0]
    foreach edge $edges {
        switch $edge {
            west  { set gap [expr {$x0 - $core_x0}]; set limit $site_w }
            east  { set gap [expr {$core_x1 - $x1}]; set limit $site_w }
            south { set gap [expr {$y0 - $core_y0}]; set limit $row_h }
            north { set gap [expr {$core_y1 - $y1}]; set limit $row_h }
        }
        verdict [expr {$gap >= -1e-6 && $gap < $limit}] "$name flush $edge" [format "gap %.3f um" $gap]
    }
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed" [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    global die_x0 die_x1 die_y0 die_y1
    set box [$bterm getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {abs($y0 - $die_y0) < 1e-3} { return [list south [expr {($x0 + $x1) / 2}]] }
    if {abs($y1 - $die_y1) < 1e-3} { return [list north [expr {($x0 + $x1) / 2}]] }
    if {abs($x0 - $die_x0) < 1e-3} { return [list west  [expr {($y0 + $y1) / 2}]] }
    if {abs($x1 - $die_x1) < 1e-3} { return [list east  [expr {($y0 + $y1) / 2}]] }
    return [list none 0]
}

# Each rule: glob, edge, lowest and highest position along that edge
proc check_pins {rules} {
    global block
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        set name [$bterm getName]
        lassign [pin_edge $bterm] edge position
        foreach rule $rules {
            lassign $rule pattern want low high
            if {[string match $pattern $name]} {
                if {$want eq "skip"} { break }
                if {$edge ne $want || $position < $low - 1e-3 || $position > $high + 1e-3} {
                    lappend misplaced "$name ($edge [format %.2f $position])"
                }
                incr counted
                break
            }
        }
    }
    return [list $counted $misplaced]
}

proc pin_verdict {item rules} {
    lassign [check_pins $rules] counted misplaced
    verdict [expr {$counted > 0 && [llength $misplaced] == 0}] $item \
        "$counted pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_flop {inst} { return [regexp {^SDF} [[$inst getMaster] getName]] }
# Clock inverters (CKINV) stand in the built tree in pairs
proc passes_through {inst} { return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] }
proc other_iterm {inst input} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        if {[expr {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]} { return $iterm }
    }
    return ""
}

# The next flop's SI, or the scan output port, on a net and the buffers it
# drives; after routing, a long net to a scan output takes a string of slew
# buffers (eight from the last flop of chain 17 of the top in run 021)
proc next_link {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[passes_through $inst]} {
                    set output [other_iterm $inst 0]
                    if {$output ne "" && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                }
            }
        }
        set frontier $further
    }
    return [list none ""]
}

# Clock port of a register, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[passes_through $driver]} {
            set net [[other_iterm $driver 1] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc sync_flop {inst} {
    global sync_patterns
    foreach pattern $sync_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# A synchronizer flop is a first stage if its output reaches the D of
# another synchronizer flop of its own clock
proc first_stage_of {inst} {
    if {![sync_flop $inst]} { return "" }
    set domain [clock_root $inst]
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set further {}
        foreach net $frontier {
            if {$net eq "NULL"} { continue }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set load [$iterm getInst]
                if {[is_flop $load] && [[$iterm getMTerm] getName] eq "D" && [sync_flop $load] \
                        && [clock_root $load] eq $domain} { return $load }
                if {[passes_through $load]} { lappend further [[other_iterm $load 0] getNet] }
            }
        }
        set frontier $further
    }
    return ""
}

proc check_chains {first count} {
    global block chain_spread scan_enable_fanout
    set lengths {}
    set seen {}
    set mixed {}
    set bad_ends {}
    set split_syncs {}
    set first_stages 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            report FAIL "chain $chain" "no scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set flops {}
        set domains {}
        set end ""
        while {1} {
            lassign [next_link $net] kind object
            if {$kind eq "port"} { set end $object; break }
            if {$kind ne "flop" || [dict exists $seen [$object getName]]} { break }
            dict set seen [$object getName] 1
            lappend flops $object
            dict set domains [clock_root $object] 1
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} { break }
        }
        set ok [expr {$end eq "scan_out\[$chain\]"}]
        verdict $ok "chain $chain" "[llength $flops] flops, [dict keys $domains], ends at [expr {$end eq {} ? {nothing} : $end}]"
        dict lappend lengths [lindex [dict keys $domains] 0] [llength $flops]
        if {[dict size $domains] != 1} { lappend mixed $chain }

        # No chain ends on a first stage, and a first stage leads to its own
        # second stage
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set second [first_stage_of [lindex $flops $index]]
            if {$second eq ""} { continue }
            incr first_stages
            if {$index == [llength $flops] - 1} {
                lappend bad_ends [[lindex $flops $index] getName]
            } elseif {[lindex $flops [expr {$index + 1}]] ne $second} {
                lappend split_syncs [[lindex $flops $index] getName]
            }
        }
    }
    return [list $lengths $seen $mixed $bad_ends $split_syncs $first_stages]
}

proc chain_verdicts {first count scope_flops} {
    global chain_spread
    lassign [check_chains $first $count] lengths seen mixed bad_ends split_syncs first_stages
    if {[dict size $lengths] == 0} { return }

    # Chains keep to one clock domain, so lengths are balanced within each
    dict for {domain counts} $lengths {
        set longest  [tcl::mathfunc::max {*}$counts]
        set shortest [tcl::mathfunc::min {*}$counts]
        verdict [expr {$longest - $shortest <= max(2, $chain_spread * $longest)}] \
            "$domain chain lengths balanced" "[llength $counts] chains, $shortest to $longest"
    }
    set unchained 0
    foreach flop $scope_flops {
        if {![dict exists $seen [$flop getName]]} { incr unchained }
    }
    verdict [expr {$unchained == 0}] "every scan flop chained" "$unchained left out of [llength $scope_flops]"
    verdict [expr {[llength $mixed] == 0}] "chains within one clock domain" "mixed: $mixed"
    verdict [expr {[llength $bad_ends] == 0}] "no chain ends on a first stage" \
        "$first_stages first stages, [llength $bad_ends] at a chain end $bad_ends"
    verdict [expr {[llength $split_syncs] == 0}] "synchronizer stages kept in order" \
        "[llength $split_syncs] apart $split_syncs"
}

proc scan_enable_verdict {} {
    global block scan_enable_fanout
    set net [[$block findBTerm scan_en] getNet]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    verdict [expr {$loads <= $scan_enable_fanout}] "scan_en buffer tree" "port drives $loads pins"
}

proc plain_flops {} {
    global block
    set plain 0
    set scan {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^SDF} $name]} { lappend scan $inst }
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} { incr plain }
    }
    verdict [expr {$plain == 0}] "every flop a scan flop" "$plain plain flops"
    return $scan
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

if {$level eq "reader"} {
    puts "Macros"
    set buffers [insts_of fakeregfile_32x46]
    verdict [expr {[llength $buffers] == 2}] "elastic-buffer macros" [llength $buffers]
    set index 0
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $buffers] {
        check_macro $inst MY [expr {$index == 0 ? {west south} : {west}}]
        incr index
    }
    set delays [insts_of fakeregfile_64x64]
    verdict [expr {[llength $delays] == 1}] "delay-line macro" [llength $delays]
    foreach inst $delays { check_macro $inst R0 {east north} }

    puts "Pins"
    set centre [expr {($die_x0 + $die_x1) / 2}]
    pin_verdict "clk_core at the north centre" [list [list clk_core north [expr {$centre - 1}] [expr {$centre + 1}]]]
    pin_verdict "adc_* on the south edge" [list [list adc_* south $die_x0 $die_x1]]
    pin_verdict "scan_* on the south edge" [list [list scan_* south $die_x0 $die_x1]]
    pin_verdict "other pins on the north edge" \
        [list {clk_core north -1e9 1e9} {adc_* skip 0 0} {scan_* skip 0 0} [list * north $die_x0 $die_x1]]

    puts "Scan"
    set scan_flops [plain_flops]
    chain_verdicts 0 $scan_chains $scan_flops
    scan_enable_verdict
    finish
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The partitions carry the chains below the top's first chain, four each,
# and each table macro holds the records of two readers
set top_first_chain [setting $settings SCAN_FIRST_CHAIN]
set top_chain_count [setting $settings SCAN_CHAIN_COUNT]
set partitions      [expr {$top_first_chain / $scan_chains}]
set table_count     [expr {$partitions / 2}]
set top_chains      {}
for {set chain $top_first_chain} {$chain < $top_first_chain + $top_chain_count} {incr chain} { lappend top_chains $chain }

puts "Outline"
set ratio  [expr {$die_w / $die_h}]
set aspect [setting $settings FLOORPLAN_ASPECT]
if {$aspect ne ""} {
    verdict [expr {abs($ratio - $aspect) <= 0.1}] "outline about $aspect:1" [format "%.3f" $ratio]
}
if {[regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits_text -> area_goal]} {
    verdict [expr {$die_w * $die_h <= $area_goal}] "die area within the goal" \
        [format "%.1f um2, at most %.1f" [expr {$die_w * $die_h}] $area_goal]
} else {
    report FAIL "die area within the goal" "no die_area_um2 goal in $::env(CHECK_LIMITS)"
}

puts "Partitions"
set readers [insts_of reader]
verdict [expr {[llength $readers] == $partitions}] "$partitions partitions" [llength $readers]
set spans {}
set previous ""
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $readers] {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict set spans $name [list $x0 $x1 $y1]
    verdict [expr {[$inst getOrient] eq "R0"}] "$name unrotated" [$inst getOrient]
    # Up to eight rows under a partition hold the buffers of its south ports
    verdict [expr {$y0 - $core_y0 >= -1e-6 && $y0 - $core_y0 <= 8 * $row_h + 1e-6}] "$name on the south edge" \
        [format "gap %.3f um" [expr {$y0 - $core_y0}]]
    if {$previous ne ""} {
        set channel [expr {$x0 - [lindex [dict get $spans $previous] 1]}]
        verdict [expr {$channel >= 0 && $channel <= $channel_max}] "channel $previous to $name" \
            [format "%.2f um" $channel]
    }
    lappend order $name
    set previous $name
}
verdict [expr {$order eq [lsort $order]}] "reader order west to east" $order
set band_y0 [tcl::mathfunc::max {*}[lmap span [dict values $spans] { lindex $span 2 }]]

puts "Keep-out"
set side [expr {$keepout_share * $die_w}]
set keepout ""
foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {abs(($x1 - $x0) - ($y1 - $y0)) < 0.5 && abs(($x1 - $x0) - $side) < 0.02 * $side} {
        set keepout [list $x0 $y0 $x1 $y1]
    }
}
if {$keepout eq ""} {
    report FAIL "monitor keep-out" [format "no square placement blockage of %.2f um" $side]
} else {
    lassign $keepout kx0 ky0 kx1 ky1
    report PASS "monitor keep-out size" [format "%.2f um square, a tenth of %.2f" [expr {$kx1 - $kx0}] $die_w]
    lassign [dict get $spans u_reader0] rx0 rx1
    verdict [expr {$ky0 >= $band_y0 - 1e-6 && $kx0 >= $rx0 - 1e-6 && $kx1 <= $rx1 + 1e-6 && $kx1 < $die_x0 + 0.5 * $die_w}] \
        "keep-out north-west above u_reader0" [format "%.2f %.2f %.2f %.2f" $kx0 $ky0 $kx1 $ky1]
    set covered {}
    foreach obstruction [$block getObstructions] {
        lassign [box_um [$obstruction getBBox]] x0 y0 x1 y1
        if {$x0 <= $kx0 + 1e-3 && $y0 <= $ky0 + 1e-3 && $x1 >= $kx1 - 1e-3 && $y1 >= $ky1 - 1e-3} {
            lappend covered [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer ni $covered} { lappend missing $layer } }
    verdict [expr {[llength $missing] == 0}] "keep-out routing blockages M1-M7" "missing: $missing"
    set inside 0
    foreach inst [$block getInsts] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x1 > $kx0 + 1e-3 && $x0 < $kx1 - 1e-3 && $y1 > $ky0 + 1e-3 && $y0 < $ky1 - 1e-3} { incr inside }
    }
    verdict [expr {$inside == 0}] "no cell in the keep-out" $inside
    if {$routed} {
        # Signal wires on M1 to M7 that reach into the keep-out
        set crossing {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
            $paths begin [$net getWire]
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $step]} {
                    set shape [$step cget -shape]
                    if {[$shape isVia]} { continue }
                    if {![regexp {^M[1-7]$} [[$shape getTechLayer] getName]]} { continue }
                    lassign [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] x0 y0 x1 y1
                    if {$x1 > $kx0 + 1e-3 && $x0 < $kx1 - 1e-3 && $y1 > $ky0 + 1e-3 && $y0 < $ky1 - 1e-3} {
                        lappend crossing [$net getName]
                        break
                    }
                }
            }
        }
        set crossing [lsort -unique $crossing]
        verdict [expr {[llength $crossing] == 0}] "no signal wire in the keep-out" \
            "[llength $crossing] nets [lrange $crossing 0 3]"
    }
}

# Table A stands above the reader west of the die's centre (u_reader1 of
# four, u_reader0 of two), B above the two east of it
puts "Table macros"
set tables [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of fakeram7_64x256]]
verdict [expr {[llength $tables] == $table_count}] "table macros" [llength $tables]
if {[llength $tables] == $table_count && [dict size $spans] == $partitions} {
    set table_a [lindex $tables 0]
    check_macro $table_a MY {north}
    lassign [box_um [$table_a getBBox]] ax0 ay0 ax1 ay1
    set west_reader u_reader[expr {$partitions / 2 - 1}]
    lassign [dict get $spans $west_reader] r1x0 r1x1
    verdict [expr {$keepout ne "" && $ax0 >= [lindex $keepout 2] && $ax0 < $r1x1 && $ax1 > $r1x0}] \
        "table A east of the keep-out above $west_reader" [format "%.2f to %.2f" $ax0 $ax1]
    if {$table_count == 2} {
        set table_b [lindex $tables 1]
        check_macro $table_b R0 {north}
        lassign [box_um [$table_b getBBox]] bx0 by0 bx1 by1
        lassign [dict get $spans u_reader2] r2x0 r2x1
        lassign [dict get $spans u_reader3] r3x0 r3x1
        verdict [expr {$bx0 < $r3x1 && $bx1 > $r2x0 && $bx0 >= $r2x0 - $channel_max}] \
            "table B above u_reader2-3" [format "%.2f to %.2f" $bx0 $bx1]
    }
}

puts "Pins"
set pin_rules {}
foreach name [dict keys $spans] {
    regexp {([0-9])$} $name -> reader
    lassign [dict get $spans $name] x0 x1
    lappend pin_rules [list "adc${reader}_*" south $x0 $x1]
    foreach bit [list [expr {4 * $reader}] [expr {4 * $reader + 1}] [expr {4 * $reader + 2}] [expr {4 * $reader + 3}]] {
        lappend pin_rules [list "scan_in\\\[$bit\\\]" south [expr {$x0 - $channel_max}] [expr {$x1 + $channel_max}]]
        lappend pin_rules [list "scan_out\\\[$bit\\\]" south [expr {$x0 - $channel_max}] [expr {$x1 + $channel_max}]]
    }
}
pin_verdict "ADC and partition scan pins south" $pin_rules
set west_high [expr {$keepout eq "" ? $die_y1 : [lindex $keepout 1]}]
pin_verdict "top scan pins west below the keep-out" \
    [list [list scan_en west $die_y0 $west_high] {*}[lmap bit $top_chains {
        list "scan_\[io\]*\\\[$bit\\\]" west $die_y0 $west_high }]]
pin_verdict "detector pins east within the band" \
    [list [list eq_* east $band_y0 $die_y1] [list dec_* east $band_y0 $die_y1]]
pin_verdict "sequencer link north" \
    [list [list seq_* north $die_x0 $die_x1] [list clk_seq north $die_x0 $die_x1] [list rst_seq_n north $die_x0 $die_x1]]
set centre [expr {($die_x0 + $die_x1) / 2}]
set reach  [expr {0.1 * $die_w}]
pin_verdict "core clock and reset north centre" \
    [list [list clk_core north [expr {$centre - $reach}] [expr {$centre + $reach}]] \
          [list rst_core_n north [expr {$centre - $reach}] [expr {$centre + $reach}]]]

puts "Scan"
set scan_flops [plain_flops]
chain_verdicts $top_first_chain $top_chain_count $scan_flops
scan_enable_verdict
finish
