# ==============================================================================
# detail_route.tcl    Row fill and detailed routing
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_design $build_dir/5_1_grt.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Row fill
# ------------------------------------------------------------------------------

# Decap and filler go in before routing, because decap added afterwards can
# break spacing to the wires beside it. Each threshold voltage needs its own,
# to continue the implant of the cells beside the gap.
filler_placement -prefix FILL_ [physical_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The routing layers are M2 to M7, as set for every stage.
# The run stops after 30 iterations, so that rules it cannot meet end it in
# bounded time with the markers left in the report.
detailed_route -output_drc $report_dir/drt_violations.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter 30

write_db $build_dir/5_2_route.odb

set markers 0
if {[file exists $report_dir/drt_violations.rpt]} {
    set handle [open $report_dir/drt_violations.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "detail_route: $markers violations left by the router"
