# ==============================================================================
# global_route.tcl    Global routing, incremental repair and antennas
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
load_design $build_dir/5_cts.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------

# M4 to M7 allow only the widths of their width tables (24 or 32 nm, then
# about 100 nm steps), so a wire joining a square pin of 48 nm breaks the
# rules and the router finds no access to it on M7. Each such pin is redrawn
# at the layer's width on its nearest track, deep enough for the minimum area.
# Layer: direction, width, track offset, track pitch, depth (um).
set pin_layers {
    M4 {horizontal 0.024 0.012 0.048 0.096}
    M5 {vertical   0.024 0.012 0.048 0.096}
    M6 {horizontal 0.032 0.016 0.064 0.072}
    M7 {vertical   0.032 0.016 0.064 0.072}
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set redrawn 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box   [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set name  [$layer getName]
        if {![dict exists $pin_layers $name]} continue
        lassign [dict get $pin_layers $name] direction width offset pitch depth
        lassign [lmap value [list $width $offset $pitch $depth] { expr {round($value * $dbu)} }] \
            width offset pitch depth
        set across [expr {$direction eq "horizontal" ? [$box getDY] : [$box getDX]}]
        if {$across == $width} continue

        # Track and edge of the pin
        if {$direction eq "horizontal"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set track [expr {$offset + round(double($centre - $offset) / $pitch) * $pitch}]
        set low   [expr {$track - $width / 2}]
        set high  [expr {$track + $width / 2}]
        if {$direction eq "horizontal" && [$box xMin] == [$die xMin]} {
            set shape [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]
        } elseif {$direction eq "horizontal" && [$box xMax] == [$die xMax]} {
            set shape [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]
        } elseif {$direction eq "vertical" && [$box yMin] == [$die yMin]} {
            set shape [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]
        } elseif {$direction eq "vertical" && [$box yMax] == [$die yMax]} {
            set shape [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]
        } else {
            error "global_route: pin [$bterm getName] on $name is not on an edge its layer can leave"
        }

        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$shape
        $bpin setPlacementStatus $status
        incr redrawn
    }
}
puts "global_route: $redrawn pins redrawn at their layer's width"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# M1 carries the cell pins and rails only, and M8 and M9 the supply straps.
# M2 and M3 keep half and two thirds of their tracks, because the detailed
# router's markers crowd there around the cell pins. M4 to M7 keep all of
# theirs: at 90% the global routes overflowed (82 edges) and the tree, which
# routes on M4 to M7 alone, came out 45 ps later on average than on placement
# estimates and spread over 133 ps, from 9 to 101 ps later by branch.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.0

global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $report_dir/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_tree grt_first
report_port_skew grt_first ss core_clk 43.4
report_corners grt_first

# ------------------------------------------------------------------------------
# Tree balance on global routes
# ------------------------------------------------------------------------------

# The tree was balanced on placement estimates, and its lower nets come out
# slower once routed. Taps and port register leaves are set again on the
# global routes, before any wire is drawn in detail.
find_core_tree
update_latency
set port_pins [port_register_pins core_clk $latency]
set taps {}
set trim_index 1000
collect_taps 30.0
settle_taps 6 -global_routing
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -global_routing
    update_latency
    global_route -start_incremental -allow_congestion
    set moved [swap_leaves $port_pins 10.0 40.0 50.0]
    global_route -end_incremental -allow_congestion
    if {!$moved} break
}
settle_taps 2 -global_routing

# A trim taken away leaves its destroyed net among the estimator's invalid
# nets, which only a placement estimate clears, and repair_design then stops
# on EST-0104.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_taps $report_dir/grt_taps.rpt
report_port_skew grt_balanced ss core_clk 43.4

# ------------------------------------------------------------------------------
# Incremental repair
# ------------------------------------------------------------------------------

# Detailed routing cost the worst path 33 ps against its global route in
# run 016, so setup is repaired with 20 ps in hand. Without -allow_congestion
# the flag is cleared, and the reroutes inside repair stop on any overflow
# (GRT-0232): a run with three overflowed edges after the first route
# stopped there. The overflow is reported when the incremental routing ends.
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20 {*}[wire_bound $max_wire_um]
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70

# Case analysis is lifted so that the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check runs and the repair has nothing to do.
set rule_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} { incr rule_layers }
}
if {$rule_layers} {
    error "global_route: the technology now has antenna rules on $rule_layers layers, and no diode is set"
}
check_antennas -report_file $report_dir/grt_antennas.rpt
puts "global_route: no antenna rules in the technology LEF, repair_antennas not run"

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_tree grt
report_port_skew grt ss core_clk 43.4
report_corners grt
report_area grt

write_db $build_dir/5_1_grt.odb
