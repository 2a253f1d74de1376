# ==============================================================================
# cts.tcl    Clock trees, SRAM clock taps and timing repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
load_design $build_dir/5_0_spares.odb 0
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Spare scan links
# ------------------------------------------------------------------------------

# Spares lengthen some scan links. Case analysis hides scan_en from
# repair_design, so it is lifted while the links are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far from the registers around them, so their clock pins leave the net now
# and join the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "cts: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        lappend sram_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# ODB-0445 stops repair_timing on tree nets with a non-default rule.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock taps
# ------------------------------------------------------------------------------

proc pin_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Ungated core_clk tree nets with their drivers, and every register clock pin
# under core_clk with the clock gate above it, if any.
set tree_nets {}
set register_pins {}
set frontier [list [list [[$block findBTerm core_clk] getNet] ""]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net gate
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && $gate eq "" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend tree_nets [list $net $iterm]
            }
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend register_pins [list $iterm $gate]
            } elseif {[regexp {^BUF} $master]} {
                lappend next [list [[$inst findITerm Y] getNet] $gate]
            } elseif {[string match ICG* $master]} {
                lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            }
        }
    }
    set frontier $next
}
puts "cts: [llength $tree_nets] ungated tree nets, [llength $register_pins] register clock pins on core_clk"

# For an SRAM a net is within reach when any of its pins is, because the
# drivers of the nets that pass the banks stand far from them. A clock gate
# drives port registers, so it keeps to nets whose driver is near.
proc within_reach {net driver x y span any_pin} {
    set iterms [expr {$any_pin ? [$net getITerms] : [list $driver]}]
    foreach iterm $iterms {
        lassign [iterm_point $iterm] px py
        if {abs($px - $x) + abs($py - $y) <= $span} { return 1 }
    }
    return 0
}

proc nearest_tree_net {x y arrival span any_pin {exclude {}}} {
    global tree_nets
    set best ""
    set best_error inf
    foreach tree $tree_nets {
        lassign $tree net driver
        if {[$net getName] in $exclude} continue
        if {![within_reach $net $driver $x $y $span $any_pin]} continue
        set error [expr {abs([pin_arrival [iterm_name $driver]] - $arrival)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    if {$best eq "" && ![llength $exclude]} { error "cts: no tree net within reach of $x $y" }
    return $best
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_arrival [iterm_name $iterm]] }
    }
    error "cts: [$net getName] has no driver"
}

# A tap is a buffer beside some clock pins, fed from the ungated tree net that
# brings the pins it measures closest to their target arrival.
proc add_tap {name pins measured target span any_pin {kind max}} {
    global taps dbu
    set tap_index [dict size $taps]
    lassign [iterm_point [lindex $pins 0]] x y
    set net [[lindex $pins 0] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -load_pins [lmap iterm $pins { iterm_name $iterm }] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_tap_$tap_index -net_name clock_tap_$tap_index

    # insert_buffer appends a number to the names, so the buffer is found as
    # the new driver of the pins.
    set buffer ""
    foreach iterm [[[lindex $pins 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match clock_tap_* [$buffer getName]]} { error "cts: no tap buffer on $name" }
    dict set taps $name [list $buffer $measured $target $x $y $span $any_pin $kind]
}

# A tap measured on registers ("mid") uses their latency as the port budgets
# take it, midway between early and late at SS; an SRAM tap ("max") uses the
# late arrival, as its target does.
proc measured_arrival {pins {kind max}} {
    global latency
    if {$kind eq "mid"} {
        set times {}
        foreach pin $pins {
            if {[dict exists $latency $pin]} { lappend times [dict get $latency $pin] }
        }
        if {![llength $times]} { error "cts: no latency for [lindex $pins 0]" }
        return [mean $times]
    }
    return [mean [lmap pin $pins { pin_arrival $pin }]]
}

proc update_latency {} {
    global latency latency_mean
    lassign [register_latency_table core_clk ss] latency latency_mean
}

set taps {}
set ungated {}
set gated {}
foreach entry $register_pins {
    lassign $entry iterm gate
    if {$gate eq ""} {
        lappend ungated [pin_arrival [iterm_name $iterm]]
    } else {
        dict lappend gated $gate [iterm_name $iterm]
    }
}
set tree_mean [mean $ungated]
puts [format "cts: ungated core_clk registers arrive from %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated] $tree_mean]

# Port budgets count from the mean latency of all core_clk registers, gated
# ones included, and every register on a port path must be clocked within 5%
# of the period (43.4 ps) of it. The taps below aim at that mean.
update_latency
set port_pins [port_register_pins core_clk $latency]
puts [format "cts: core_clk mean latency %.1f ps at SS, %d port registers" $latency_mean [llength $port_pins]]

# Clock gates far from the root get too short a branch, and their registers
# are port registers of the through-bus, so each gate is moved to a tree net
# that brings its registers to the mean latency.
# The mean moves as taps are added, so every gate of port registers gets one.
set port_lookup {}
foreach pin $port_pins { dict set port_lookup $pin 1 }
dict for {gate pins} $gated {
    set offset [expr {$latency_mean - [measured_arrival $pins mid]}]
    set ports 0
    foreach pin $pins { if {[dict exists $port_lookup $pin]} { incr ports } }
    puts [format "cts: %s registers %.1f ps from the mean, %d of %d on port paths" $gate [expr {-$offset}] $ports [llength $pins]]
    if {!$ports && abs($offset) <= 10.0} continue
    add_tap $gate [list [[$block findInst $gate] findITerm CLK]] $pins $latency_mean [expr {150.0 * $dbu}] 0 mid
}

# A tree buffer whose registers all moved to taps drives nothing now, and it
# goes, with the buffers above it that drive nothing else.
proc net_has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}
proc remove_idle_tree_buffers {} {
    global tree_nets
    set removed 0
    set found 1
    while {$found} {
        set found 0
        set kept {}
        foreach tree $tree_nets {
            lassign $tree net driver
            if {[net_has_loads $net]} { lappend kept $tree; continue }
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] { $iterm disconnect }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
        set tree_nets $kept
    }
    puts "cts: $removed tree buffers left without loads removed"
}

# Each SRAM is clocked about 30 ps ahead of the registers within 30 um. That
# covers most of its 50 ps input hold, and the bank read path gains the same.
set lead   30.0
set around [expr {30.0 * $dbu}]
set sram_groups {}
foreach entry $sram_pins {
    set iterm [lindex $entry 0]
    dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {name pins} $sram_groups {
    lassign [iterm_point [lindex $pins 0]] x y
    set times {}
    foreach reach [list $around [expr {2 * $around}]] {
        foreach entry $register_pins {
            set pin [lindex $entry 0]
            lassign [iterm_point $pin] px py
            if {abs($px - $x) + abs($py - $y) <= $reach} { lappend times [pin_arrival [iterm_name $pin]] }
        }
        if {[llength $times]} break
    }
    if {![llength $times]} { error "cts: no register near $name" }
    set registers [mean $times]

    # First guess: the tap buffer and its wire take about 25 ps.
    set net [nearest_tree_net $x $y [expr {$registers - $lead - 25.0}] [expr {60.0 * $dbu}] 1]
    foreach iterm $pins { $iterm connect $net }
    add_tap $name $pins [list [iterm_name [lindex $pins 0]]] [expr {$registers - $lead}] [expr {60.0 * $dbu}] 1
}

# Taps are measured and moved to another net up to five times. The wire to a
# new net changes the arrival too, so a tap never goes back to a net that it
# has tried, and ends on the net where it measured best.
set history {}
proc settle_taps {passes} {
    global taps history latency_mean block
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        update_latency
        set moved 0
        dict for {name tap} $taps {
            lassign $tap buffer measured target x y span any_pin kind
            if {$kind eq "mid"} { set target $latency_mean }
            set offset [expr {$target - [measured_arrival $measured $kind]}]
            set input [$buffer findITerm A]
            dict lappend history $name [list [[$input getNet] getName] [expr {-$offset}]]
            if {abs($offset) <= 6.0 || $pass == $passes - 1} continue
            set tried [lmap entry [dict get $history $name] { lindex $entry 0 }]
            set net [nearest_tree_net $x $y [expr {[net_arrival [$input getNet]] + $offset}] $span $any_pin $tried]
            if {$net eq ""} continue
            $input disconnect
            $input connect $net
            incr moved
        }
        puts "cts: tap pass $pass, $moved taps moved"
        if {!$moved} break
    }
    set reverted 0
    dict for {name tap} $taps {
        set entries [dict get $history $name]
        set best [lindex [lsort -real -index 1 [lmap entry $entries { list [lindex $entry 0] [expr {abs([lindex $entry 1])}] }]] 0]
        set last [lindex $entries end]
        if {abs([lindex $last 1]) <= [lindex $best 1] + 3.0} continue
        set input [[lindex $tap 0] findITerm A]
        $input disconnect
        $input connect [$block findNet [lindex $best 0]]
        incr reverted
    }
    puts "cts: $reverted taps returned to the net where they measured best"
}
settle_taps 6

# Ungated port registers beyond 15 ps of the mean move to another leaf net
# whose driver stands within 30 um and whose registers arrive closest to the
# mean, at most four onto one net in a pass. A leaf net is short, so the move
# shifts nothing upstream.
proc leaf_nets_near {} {
    global tree_nets
    set leaves {}
    foreach tree $tree_nets {
        lassign $tree net driver
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend registers [iterm_name $iterm]
            }
        }
        if {[llength $registers]} { lappend leaves [list $net $driver $registers] }
    }
    return $leaves
}

proc swap_port_leaves {window reach} {
    global block dbu latency latency_mean port_pins gated_pins
    set leaves [leaf_nets_near]
    set leaf_mean {}
    foreach leaf $leaves {
        lassign $leaf net driver registers
        dict set leaf_mean [$net getName] [measured_arrival $registers mid]
    }
    set added {}
    set moved 0
    foreach pin $port_pins {
        if {[dict exists $gated_pins $pin]} continue
        set offset [expr {[dict get $latency $pin] - $latency_mean}]
        if {abs($offset) <= $window} continue
        set iterm [$block findITerm $pin]
        set current [[$iterm getNet] getName]
        lassign [iterm_point $iterm] x y
        set best ""
        set best_error [expr {abs($offset) - 10.0}]
        foreach leaf $leaves {
            lassign $leaf net driver registers
            set name [$net getName]
            if {$name eq $current} continue
            if {[dict exists $added $name] && [dict get $added $name] >= 4} continue
            lassign [iterm_point $driver] dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach * $dbu} continue
            set error [expr {abs([dict get $leaf_mean $name] - $latency_mean)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        dict incr added [$best getName]
        incr moved
    }
    puts "cts: $moved port registers moved to another leaf net"
}

set gated_pins {}
dict for {gate pins} $gated { foreach pin $pins { dict set gated_pins $pin 1 } }
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    update_latency
    swap_port_leaves 15.0 30.0
}
remove_idle_tree_buffers

# The tap buffers are legalized with the repair buffers.
estimate_parasitics -placement
update_latency
set handle [open $report_dir/cts_taps.rpt w]
puts $handle [format "%-40s %-34s %9s %9s %9s" tap net target arrival error]
dict for {name tap} $taps {
    lassign $tap buffer measured target x y span any_pin kind
    if {$kind eq "mid"} { set target $latency_mean }
    set arrival [measured_arrival $measured $kind]
    puts $handle [format "%-40s %-34s %9.1f %9.1f %9.1f" $name [[[$buffer findITerm A] getNet] getName] \
        $target $arrival [expr {$arrival - $target}]]
}
close $handle
puts [exec cat $report_dir/cts_taps.rpt]

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_tree cts_tree
report_port_skew cts_tree ss core_clk 43.4
report_corners cts_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
report_corners cts_setup

# Case analysis is lifted so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_tree cts
report_port_skew cts ss core_clk 43.4
report_corners cts
report_area cts

write_db $build_dir/5_cts.odb
