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
# Clock cells
# ------------------------------------------------------------------------------

# Run 016 moved port registers to other leaf nets here. Their new branches
# reached up to 80 um on M2 and M3, two leaf buffers moved in legalization,
# 55 clock nets grew, and hold at FF fell from -8.5 to -47.8 ps. The tree is
# now left as routed: its buffers, taps and gates are held in place while the
# repair is legalized.
proc clock_instances {} {
    global block
    set found {}
    set frontier {}
    foreach port {core_clk fabric_clk} { lappend frontier [[$block findBTerm $port] getNet] }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match SDF* [$master getName]]} continue
                if {[dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}
set clock_cells [clock_instances]
puts "eco: [llength $clock_cells] clock tree cells held in place"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70

# Case analysis is lifted so that the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

foreach inst $clock_cells { $inst setPlacementStatus FIRM }
detailed_placement
foreach inst $clock_cells { $inst setPlacementStatus PLACED }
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
