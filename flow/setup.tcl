# ==============================================================================
# setup.tcl    Libraries, constraints and parasitics for OpenROAD stages
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]

set_thread_count $::env(FLOW_THREADS)
set report_dir $build_dir/reports
set sdc_file   [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/waggan_rake_func.sdc"}]

# ------------------------------------------------------------------------------
# Timing views (slow corner)
# ------------------------------------------------------------------------------

# The kit's Liberty has output-pin timing groups that OpenSTA reports and ignores.
suppress_message STA 1212
foreach lib [concat [cell_libs SS {RVT LVT SLVT}] $macro_libs] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Stage entry
# ------------------------------------------------------------------------------

proc load_stage {odb} {
    global platform_dir sdc_file dont_use_cells
    read_db $odb
    read_sdc $sdc_file

    source $platform_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use [get_lib_cells $dont_use_cells]
}

# Worst paths, slack summary, and a failure on any unconstrained endpoint.
proc report_stage {stage} {
    global report_dir
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $report_dir/${stage}_max.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_min.rpt

    set handle [open $report_dir/${stage}_summary.rpt w]
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
        puts $handle [format "%-28s %-12s %8.1f ps  %s -> %s" "worst setup" $clock [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $handle [format "%-41s %8.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $handle [format "%-41s %8.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $handle [format "%-41s %8.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $handle
    puts [exec cat $report_dir/${stage}_summary.rpt]

    check_setup -verbose -unconstrained_endpoints > $report_dir/${stage}_unconstrained.rpt
    set handle [open $report_dir/${stage}_unconstrained.rpt]
    set text [read $handle]
    close $handle
    if {[regexp -nocase {unconstrained} $text]} {
        error "report_stage: unconstrained endpoints, see ${stage}_unconstrained.rpt"
    }
}

# Cell counts by kind, SLVT share and utilization.
proc report_cells {stage} {
    global report_dir
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set counts {macros 0 taps 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0}
    set areas  {macros 0.0 taps 0.0 cells 0.0}
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set areas macros [expr {[dict get $areas macros] + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
            dict set areas taps [expr {[dict get $areas taps] + $area}]
            continue
        }
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        if {[string match *_SL $name]} { incr slvt }
        switch -glob $name {
            SDF* - DFF*  { dict incr counts flops }
            ICG*         { dict incr counts clock_gates }
            BUF* - HB*   { dict incr counts buffers }
            INV*         { dict incr counts inverters }
            TIE*         { dict incr counts ties }
            default      { dict incr counts logic }
        }
    }
    set cells 0
    foreach kind {flops clock_gates buffers inverters ties logic} { incr cells [dict get $counts $kind] }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

    set handle [open $report_dir/${stage}_cells.rpt w]
    puts $handle [format "%-16s %8d" "cells" $cells]
    dict for {kind count} $counts { puts $handle [format "%-16s %8d" $kind $count] }
    puts $handle [format "%-16s %8.1f %%" "slvt share" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
    puts $handle [format "%-16s %8.0f um2" "cell area" [dict get $areas cells]]
    puts $handle [format "%-16s %8.0f um2" "tap area" [dict get $areas taps]]
    puts $handle [format "%-16s %8.0f um2" "macro area" [dict get $areas macros]]
    puts $handle [format "%-16s %8.0f um2" "core area" $core_area]
    puts $handle [format "%-16s %8.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
    close $handle
    puts [exec cat $report_dir/${stage}_cells.rpt]
}

# Every macro lies inside the core, on the manufacturing grid, FIRM or FIXED,
# and overlaps no other macro.
proc check_macros {} {
    set block  [ord::get_db_block]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    set core   [$block getCoreArea]
    set boxes  {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
        if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
            puts "ERROR: macro $name lies outside the core"; incr errors
        }
        if {$lx % $grid || $ly % $grid} {
            puts "ERROR: macro $name is off the manufacturing grid"; incr errors
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "ERROR: macro $name is [$inst getPlacementStatus]"; incr errors
        }
        foreach other $boxes {
            lassign $other other_name olx oly oux ouy
            if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
                puts "ERROR: macro $name overlaps $other_name"; incr errors
            }
        }
        lappend boxes [list $name $lx $ly $ux $uy]
    }
    if {$errors} { error "check_macros: $errors macro errors" }
    puts "check_macros: [llength $boxes] macros legal"
}

# Every supply pin of every instance is on VDD or VSS, and both grids hold.
proc check_supplies {{stage placed}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                incr open
            }
        }
    }
    if {$open} { error "check_supplies: $open supply pins open" }
    set scope [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    check_power_grid -net VDD {*}$scope
    check_power_grid -net VSS {*}$scope
    puts "check_supplies: every supply pin connected"
}

# After the clock tree is built, the SDC is read again so that port budgets
# count from the mean clock arrival of the registers.
proc reload_constraints {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
}
