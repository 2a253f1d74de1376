# ==============================================================================
# detail_place.tcl    Legal placement and stage checks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/4_2_resize.odb

detailed_placement
optimize_mirroring
check_placement

global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_stage place
report_cells place

write_db $build_dir/4_place.odb
