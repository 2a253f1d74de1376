# ==============================================================================
# global_route.tcl    Global routing, incremental repair and antennas
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_design $build_dir/5_cts.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# M7 pins
# ------------------------------------------------------------------------------

# M7 allows widths of 32 nm and 160 nm and up, so the router finds no access
# to a pin of 48 nm there. Each such pin is redrawn 32 nm wide on its track
# and 72 nm deep, which meets the layer's minimum area.
set tech      [ord::get_db_tech]
set die       [$block getDieArea]
set dbu       [$block getDbUnitsPerMicron]
set m7_offset [expr {round(0.016 * $dbu)}]
set m7_pitch  [expr {round(0.064 * $dbu)}]
set m7_half   [expr {round(0.016 * $dbu)}]
set m7_depth  [expr {round(0.072 * $dbu)}]
set redrawn 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne "M7" || [$box getDX] == 2 * $m7_half} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set track  [expr {$m7_offset + round(double($centre - $m7_offset) / $m7_pitch) * $m7_pitch}]
            if {[$box yMin] == [$die yMin]} {
                set y_range [list [$die yMin] [expr {[$die yMin] + $m7_depth}]]
            } elseif {[$box yMax] == [$die yMax]} {
                set y_range [list [expr {[$die yMax] - $m7_depth}] [$die yMax]]
            } else {
                error "global_route: M7 pin [$bterm getName] is not on the north or south edge"
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [expr {$track - $m7_half}] [lindex $y_range 0] \
                [expr {$track + $m7_half}] [lindex $y_range 1]
            $bpin setPlacementStatus $status
            incr redrawn
            break
        }
    }
}
puts "global_route: $redrawn M7 pins redrawn at 32 nm"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# M1 carries the cell pins and rails only, and M8 and M9 the supply straps.
# Horizontal tracks bind over the bank 0 and 1 column, where only M6 crosses
# the macros, so M4 to M7 keep their whole capacity. Overflow that remains is
# reported and left to the detailed router.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $report_dir/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners grt_first

# ------------------------------------------------------------------------------
# Incremental repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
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
report_corners grt
report_area grt

write_db $build_dir/5_1_grt.odb
