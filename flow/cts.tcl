# ==============================================================================
# cts.tcl    Clock trees, SRAM clock taps and timing repair
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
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
repair_design -slew_margin 10 -cap_margin 10 {*}[wire_bound $max_wire_um]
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
# Gate and SRAM taps
# ------------------------------------------------------------------------------

find_core_tree
update_latency
set port_pins [port_register_pins core_clk $latency]
puts [format "cts: core_clk mean latency %.1f ps at SS, %d port registers" $latency_mean [llength $port_pins]]

# Each SRAM is clocked 30 ps ahead of the registers that drive its inputs,
# which covers most of its 50 ps input hold. The targets are taken before any
# tap goes in.
set lead 30.0
set sram_groups {}
foreach entry $sram_pins {
    set iterm [lindex $entry 0]
    dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
set sram_targets {}
dict for {name pins} $sram_groups {
    dict set sram_targets $name [sram_target $name $lead]
}

# Port budgets count from the mean latency of all core_clk registers, gated
# ones included, and every register on a port path must be clocked within 5%
# of the period (43.4 ps) of it. The registers behind every clock gate are
# port registers of the through-bus or sit far from the root, so each gate
# gets a tap aimed at the mean.
set gated {}
foreach entry $register_pins {
    lassign $entry iterm gate
    if {$gate ne ""} { dict lappend gated $gate [iterm_name $iterm] }
}
set taps {}
set tap_index 0
set trim_index 0
dict for {gate pins} $gated {
    puts [format "cts: %s registers %+.1f ps from the mean" $gate [expr {[measured_arrival $pins mid] - $latency_mean}]]
    add_tap $gate [list [[$block findInst $gate] findITerm CLK]] $pins $latency_mean [expr {150.0 * $dbu}] 0 mid
}

# The first tree net of an SRAM tap is one that arrives early enough for the
# tap and a short chain.
estimate_parasitics -placement
refresh_tree_arrivals
dict for {name pins} $sram_groups {
    lassign [iterm_point [lindex $pins 0]] x y
    set target [dict get $sram_targets $name]
    foreach span {60.0 120.0 240.0} {
        set net [feed_net $x $y [expr {$target - 40.0}] [expr {$span * $dbu}] 1]
        if {$net ne ""} break
    }
    if {$net eq ""} { error "cts: no tree net early enough near $name" }
    foreach iterm $pins { $iterm connect $net }
    add_tap $name $pins [list [iterm_name [lindex $pins 0]]] $target [expr {60.0 * $dbu}] 1 max
}

settle_taps 10 -placement

# ------------------------------------------------------------------------------
# Register leaves
# ------------------------------------------------------------------------------

# Port registers are held within 10 ps of the mean, so that routing has room
# before the 43.4 ps port bound. Moving every register beyond 25 ps as well
# (900 moves) made the leaf nets longer, and on the global routes of that
# tree the registers spread over 133 ps against 70 ps here.
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    update_latency
    if {![swap_leaves $port_pins 10.0 40.0 50.0]} break
}
# Registers reached only across a macro go to a leaf on their own side when
# CTS_MACRO_MOVES=1. Run 028 made the 27 moves on run 026's spares database
# and reached global route 36 ps worse in setup (-19.5 against +16.7 ps) with
# 25 slew lines, so by default the ECO route stage moves only the pins that
# miss their slew on the routed block.
if {[info exists ::env(CTS_MACRO_MOVES)] && $::env(CTS_MACRO_MOVES)} {
    estimate_parasitics -placement
    update_latency
    leaves_off_macros $port_pins 10.0 40.0 50.0
}
remove_idle_tree_buffers
settle_taps 3 -placement
report_taps $report_dir/cts_taps.rpt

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
