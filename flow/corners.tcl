# ==============================================================================
# corners.tcl    Slow and fast corners for stages after placement
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]

set_thread_count $::env(FLOW_THREADS)
set report_dir $build_dir/reports
set sdc_file   [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/waggan_rake_func.sdc"}]
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, in one session. A stage can ask for
# one corner alone through FLOW_CORNERS, as the timing views need.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]

# The kit's Liberty has output-pin timing groups that OpenSTA reports and ignores.
suppress_message STA 1212
# Its FF view has XOR arcs that the SS view lacks, reported once for each cell.
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [cell_libs [string toupper $corner] {RVT LVT SLVT}] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Physical cells of every threshold voltage, by base name.
proc physical_cells {bases} {
    set names {}
    foreach base $bases {
        foreach vt {R L SL} { lappend names ${base}_ASAP7_75t_$vt }
    }
    return $names
}

# Longest wire between repeaters, as in resize.tcl: 0 leaves repair unbounded
set max_wire_um 0
proc wire_bound {um} {
    if {$um > 0} { return [list -max_wire_length $um] }
    return {}
}

# ------------------------------------------------------------------------------
# Stage entry
# ------------------------------------------------------------------------------

proc set_parasitic_layers {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
    # The tree is routed on M4 to M7, whose mean is close to M5, not the
    # platform's 51 ohm/um.
    set_wire_rc -clock -layer M5
}

# After the tree the SDC is read with clock_tree_built set, so that port
# budgets count from the mean clock arrival of the registers.
proc load_design {odb {tree_built 1}} {
    global sdc_file dont_use_cells
    read_db $odb
    set ::clock_tree_built $tree_built
    read_sdc $sdc_file
    set_parasitic_layers
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use [get_lib_cells $dont_use_cells]
}

# In shift, scan_en is a core_clk input with a minimum delay of 0 from the
# mean clock arrival (constraints/waggan_rake_shift.sdc). The flow times with
# the func SDC, which holds scan_en at 0, so while the ECO route stage repairs
# hold the port is freed and given that minimum delay (no maximum, so no
# setup path), and the paths from it to every SE pin get hold repair like the
# shift paths. Run 046's final block, timed so, missed hold by 14.6 ps at FF
# from scan_en to the SE pin of the core reset synchronizer. The tree and
# global route stages free the port without the delay, as before: with it,
# run 047's global-route hold repair put in 430 buffers where run 046's put
# in 16, and the detailed route read -149.1 ps of setup against -47.6 ps.
proc free_scan_en {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
}

proc hold_scan_en {} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc slack_ps {value} {
    return [format %.1f [sta::time_sta_ui $value]]
}

# WNS, TNS and hold per corner, as one line each, and the worst paths.
proc report_corners {stage} {
    global report_dir corners
    set handle [open $report_dir/${stage}_corners.rpt w]
    puts $handle [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts $handle [format "%-6s %10s %10s %10s %10s" $corner \
            [slack_ps [sta::worst_slack_scene $scene max]] \
            [slack_ps [sta::total_negative_slack_scene_cmd $scene max]] \
            [slack_ps [sta::worst_slack_scene $scene min]] \
            [slack_ps [sta::total_negative_slack_scene_cmd $scene min]]]
        report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $report_dir/${stage}_${corner}_max.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 \
            > $report_dir/${stage}_${corner}_min.rpt
    }
    close $handle
    puts [exec cat $report_dir/${stage}_corners.rpt]

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
    puts "$stage: [exec wc -l < $report_dir/${stage}_electrical.rpt] lines of slew, capacitance and fanout violations"
}

# Cell counts, cell area and utilization, as signoff counts them.
proc report_area {stage} {
    global report_dir
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area  0.0
    set other_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set other_area [expr {$other_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set handle [open $report_dir/${stage}_area.rpt w]
    puts $handle [format "%-16s %8d" cells $cells]
    puts $handle [format "%-16s %8.0f um2" "cell area" $cell_area]
    puts $handle [format "%-16s %8.1f %%" utilization [expr {100.0 * ($cell_area + $other_area) / $core_area}]]
    close $handle
    puts [exec cat $report_dir/${stage}_area.rpt]
}

# Insertion delay of the rising edge at every register clock pin, by clock and
# corner: {clock {corner {min max sum count}}}. Macros and clock gates are left
# out, as sign-off counts skew over the registers.
proc register_latencies {} {
    # Arrivals exist only once the timing is updated.
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[$pin instance] cell]
        if {![string match SDF* [$cell name]]} continue
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $clock $corner]} {
                lassign [dict get $found $clock $corner] low high sum count
                dict set found $clock $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}] \
                    [expr {$sum + $time}] [incr count]]
            } else {
                dict set found $clock $corner [list $time $time $time 1]
            }
        }
        $paths finish
    }
    return $found
}

# Skew and insertion delay of every clock at every corner.
proc report_tree {stage} {
    global report_dir corners
    set handle [open $report_dir/${stage}_tree.rpt w]
    puts $handle [format "%-11s %-6s %9s %9s %9s %9s %7s" clock corner min max mean spread registers]
    dict for {clock by_corner} [register_latencies] {
        dict for {corner figures} $by_corner {
            lassign $figures low high sum count
            puts $handle [format "%-11s %-6s %9.1f %9.1f %9.1f %9.1f %7d" $clock $corner $low $high \
                [expr {$sum / $count}] [expr {$high - $low}] $count]
        }
    }
    close $handle
    foreach corner $corners {
        report_clock_skew -scenes $corner -digits 1 >> $report_dir/${stage}_tree.rpt
        report_clock_skew -hold -scenes $corner -digits 1 >> $report_dir/${stage}_tree.rpt
        report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $report_dir/${stage}_tree.rpt
    }
    puts [exec cat $report_dir/${stage}_tree.rpt]
}
