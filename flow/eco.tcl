# ==============================================================================
# eco.tcl    Timing repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
load_design $build_dir/5_2_route.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Global-route parasitics missed the detours of the routed wires by up to
# 80 ps on the bank enables, so repair starts from the extracted layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
report_corners eco_before
report_port_skew eco_before ss core_clk 43.4

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# Every instance with its master, place and nets, to find what repair changes.
proc instance_state {} {
    global block
    set state {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

remove_fillers
set before [instance_state]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# With extracted parasitics, a port register beyond 25 ps of the mean latency
# moves to a leaf net of the same clock gate, or of none, whose driver stands
# within 25 um and whose registers arrive closest to the mean, at most four
# onto one net. Its new latency is about that of the registers already on the
# net, which stand within a few micrometres of it.
proc clock_domain {net} {
    global domain_of
    set name [$net getName]
    if {[dict exists $domain_of $name]} { return [dict get $domain_of $name] }
    set domain ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set domain [$inst getName]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set domain [clock_domain [$input getNet]]
                }
            }
        }
    }
    dict set domain_of $name $domain
    return $domain
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc swap_port_leaves {window reach limit} {
    global block domain_of
    set dbu [$block getDbUnitsPerMicron]
    set domain_of {}
    lassign [register_latency_table core_clk ss] latency mean
    set ports [port_register_pins core_clk $latency]

    # Leaf nets: clock nets that drive registers, with their registers' mean.
    set leaf_pins {}
    dict for {pin time} $latency {
        set net [[$block findITerm $pin] getNet]
        dict lappend leaf_pins [$net getName] $time
    }
    set leaves {}
    dict for {name times} $leaf_pins {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        lappend leaves [list $net [iterm_center $driver] $leaf_mean [clock_domain $net]]
    }

    set added {}
    set moved 0
    set left 0
    foreach pin $ports {
        set offset [expr {[dict get $latency $pin] - $mean}]
        if {abs($offset) <= $window} continue
        set iterm [$block findITerm $pin]
        set current [$iterm getNet]
        set domain [clock_domain $current]
        lassign [iterm_center $iterm] x y
        set best ""
        set best_error [expr {abs($offset) - 10.0}]
        foreach leaf $leaves {
            lassign $leaf net point leaf_mean leaf_domain
            if {$leaf_domain ne $domain || [$net getName] eq [$current getName]} continue
            if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $limit} continue
            lassign $point dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach * $dbu} continue
            set error [expr {abs($leaf_mean - $mean)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
        if {$best eq ""} { incr left; continue }
        $iterm disconnect
        $iterm connect $best
        dict incr added [$best getName]
        incr moved
    }
    puts [format "eco: mean latency %.1f ps; %d port registers beyond %.1f ps moved to another leaf net, %d without a better one" \
        $mean $moved $window $left]
}

swap_port_leaves 25.0 25.0 4
report_port_skew eco_swapped ss core_clk 43.4

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70

# Case analysis is lifted so that the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# Row fill goes back before routing, as in the detailed route stage.
filler_placement -prefix FILL_ [physical_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

# A net loses its wires when any instance on it was added, removed, resized,
# moved or reconnected, and global route then routes it again.
set after [instance_state]
set touched {}
dict for {name data} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $data} continue
    foreach net [lindex $data 3] { dict set touched $net 1 }
    if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
    }
}
dict for {name data} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $data 3] { dict set touched $net 1 }
    }
}
puts "eco: [dict size $touched] nets touched"

# Removing the wires of the touched nets alone left the router with 1.6
# million markers in its first iteration, so every signal wire is removed
# and the nets keep their guides.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $rerouted wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $report_dir/eco_drt_violations.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter 30

write_db $build_dir/5_3_eco.odb

set markers 0
if {[file exists $report_dir/eco_drt_violations.rpt]} {
    set handle [open $report_dir/eco_drt_violations.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $markers violations left by the router"
report_area eco
