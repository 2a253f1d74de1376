# ==============================================================================
# eco.tcl    Threshold voltage swaps on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
load_design $build_dir/5_2_route.odb
set block [ord::get_db_block]

rename_instance_nets
write_db $build_dir/5_2_route_named.odb

read_extraction $build_dir/5_2_route_named.odb $build_dir/5_2_route.spef
set before [eco_figures eco_before]

# ------------------------------------------------------------------------------
# Threshold voltage swaps
# ------------------------------------------------------------------------------

# The R, L and SL flavours of a cell share one layout, so a swap changes no
# pin, wire or parasitic, and the routing that sign-off reads is the routing
# judged here. What swaps cannot mend, the next stage (eco_route.tcl) buffers
# with the other cells locked and only the touched nets rerouted.
# Data cells on a path: registers, clock gates, the tree and macros stay.
proc path_instances {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
        if {[regexp {^clock_|^clkbuf|^clkload|^delaybuf} [$inst getName]]} continue
        lappend found $inst
    }
    return [lsort -unique $found]
}

proc worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

proc worst_hold {} {
    global corners
    set worst inf
    foreach corner $corners {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
    }
    return $worst
}

# Setup: every data cell on the paths under the margin at SS goes one step
# faster, R to L and L to SL, once a pass, while the worst slack improves.
# The margin is kept for the metal-only revision, whose route moves A0 wires
# beside its own: on run 039's A0 (+1.2 ps) that route alone left an A0 path
# at -1.1 ps (ECO_SETUP_MARGIN=0 closes to zero as before). On run 046's A0
# the stage reached +7.2 ps, the routed A0 +6.8 ps, and the B0 route left one
# A0 path at -0.1 ps, so 12 ps are kept.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 12.0}]
for {set pass 0} {$pass < 6} {incr pass} {
    set start [worst_setup]
    if {$start >= $setup_margin} break
    set chosen {}
    foreach path [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach inst [path_instances $path] {
            set vt [vt_of [[$inst getMaster] getName]]
            if {$vt eq ""} continue
            set next [dict get {R L L SL SL ""} $vt]
            if {$next eq ""} continue
            set master [flavour [[$inst getMaster] getName] $next]
            if {$master ne ""} { dict set chosen [$inst getName] [list $inst $master] }
        }
    }
    dict for {name entry} $chosen {
        lassign $entry inst master
        $inst swapMaster $master
    }
    set end [worst_setup]
    puts [format "eco: setup pass %d, %d cells faster, WNS %.1f to %.1f ps" $pass [dict size $chosen] $start $end]
    if {![dict size $chosen] || $end <= $start} break
}

# Slew: the driver of every pin over its slew limit goes one step faster,
# which strengthens it without changing its layout.
proc slew_drivers {} {
    global report_dir
    report_check_types -max_slew -violators > $report_dir/eco_slew.rpt
    set handle [open $report_dir/eco_slew.rpt]
    set lines [split [read $handle] \n]
    close $handle
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
        }
    }
    return $drivers
}

# The drivers of pins over ECO_SLEW_AIM (300 ps), not only over the 320 ps
# limit, are swapped, so that A0 leaves room for the metal-only revision's
# route, which moves A0 wires beside its own (run 046: an A0 net under 320 ps
# read 350.7 ps in B0). A swap changes no wire and no pin.
set slew_aim [expr {[info exists ::env(ECO_SLEW_AIM)] ? $::env(ECO_SLEW_AIM) : 300.0}]
set_max_transition $slew_aim [current_design]
for {set pass 0} {$pass < 3} {incr pass} {
    set start [sta::max_slew_violation_count]
    if {!$start} break
    set chosen 0
    dict for {name inst} [slew_drivers] {
        set vt [vt_of [[$inst getMaster] getName]]
        if {$vt eq "" || [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
        set next [dict get {R L L SL SL ""} $vt]
        if {$next eq ""} continue
        set master [flavour [[$inst getMaster] getName] $next]
        if {$master eq ""} continue
        $inst swapMaster $master
        incr chosen
    }
    set end [sta::max_slew_violation_count]
    puts "eco: slew pass $pass, $chosen drivers faster, $start to $end pins over $slew_aim ps"
    if {!$chosen || $end >= $start} break
}
# Back to the Liberty limit of 320 ps for the figures.
set_max_transition 320 [current_design]

# Hold: data cells on the failing paths at any corner go one step slower,
# SL to L and L to R, where their setup slack at SS keeps 40 ps.
proc setup_slack_of {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, [sta::time_sta_ui $slack])}] }
    }
    return $worst
}

# Candidates are gathered and judged on one timing state before any swap,
# because each query after a swap updates the timing again.
for {set pass 0} {$pass < 3} {incr pass} {
    set start [worst_hold]
    if {$start >= 0} break
    set candidates {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 500 \
                -endpoint_path_count 1 -slack_max 0] {
            foreach inst [path_instances $path] { dict set candidates [$inst getName] $inst }
        }
    }
    set chosen {}
    dict for {name inst} $candidates {
        set vt [vt_of [[$inst getMaster] getName]]
        if {$vt eq ""} continue
        set next [dict get {SL L L R R ""} $vt]
        if {$next eq "" || [setup_slack_of $inst] < 40.0} continue
        set master [flavour [[$inst getMaster] getName] $next]
        if {$master ne ""} { lappend chosen [list $inst $master] }
    }
    foreach entry $chosen {
        lassign $entry inst master
        $inst swapMaster $master
    }
    set end [worst_hold]
    puts [format "eco: hold pass %d, %d of %d cells slower, WNS %.1f to %.1f ps" $pass [llength $chosen] \
        [dict size $candidates] $start $end]
    if {![llength $chosen] || $end <= $start} break
}

# ------------------------------------------------------------------------------
# Figures and checkpoint
# ------------------------------------------------------------------------------

set after [eco_figures eco]
set handle [open $report_dir/eco_figures.rpt w]
puts $handle [format "%-24s %10s %10s" figure before after]
dict for {name value} $before {
    puts $handle [format "%-24s %10s %10s" $name $value [dict get $after $name]]
}
close $handle
puts [exec cat $report_dir/eco_figures.rpt]

set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    set vt [vt_of $master]
    if {$vt ne ""} { dict incr flavours $vt }
}
puts "eco: cells by threshold voltage $flavours"

write_db $build_dir/5_3_eco.odb
report_area eco
