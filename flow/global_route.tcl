# ==============================================================================
# global_route.tcl    Global routing, incremental repair and antennas
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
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
# Horizontal tracks bind over the bank 0 and 1 column, where only M6 crosses
# the macros, so M4 to M7 keep their whole capacity. M2 and M3 keep half and
# two thirds, because the detailed router's markers crowd there around the
# cell pins; that moves about a quarter of the M2 wiring up at no overflow.
# Overflow that remains is reported and left to the detailed router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.0

global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $report_dir/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners grt_first

# ------------------------------------------------------------------------------
# Incremental repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70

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
