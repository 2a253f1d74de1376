# ==============================================================================
# views.tcl    Hand-off views of the final block at one corner
# ==============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold at the top.
source [file join [file dirname [info script]] corners.tcl]
if {[llength $corners] != 1} { error "views: set FLOW_CORNERS to one corner, not '$corners'" }
set corner     [lindex $corners 0]
set views_dir  $build_dir/views
file mkdir $views_dir

load_design $build_dir/6_final.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction rule set, so both corners carry the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$::env(DESIGN)_$corner.spef
read_spef -corner $corner $views_dir/$::env(DESIGN)_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN)_$corner $views_dir/$::env(DESIGN)_$corner.lib
report_corners views_$corner

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef
}
