# ==============================================================================
# global_place.tcl    Timing-driven global placement and scan stitching
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/3_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Through-bus registers
# ------------------------------------------------------------------------------

# The port behind a register pin, through at most three buffers or inverters.
proc port_beside {iterm direction} {
    set frontier [list $iterm]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { return $bterm }
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
                set output [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {!$output} continue
                set inst [$other getInst]
                lappend next [expr {$direction eq "in" ? [$inst findITerm A] : [$inst findITerm Y]}]
            }
        }
        set frontier $next
    }
    return ""
}

# Stage A stands beside its west pin and stage B beside its east pin, so the
# cycle between them is spent on the crossing alone.
set stage_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {u_thru_pipe.*stage_([ab])_} $name -> stage]} continue
    if {$stage eq "a"} {
        set bterm [port_beside [$inst findITerm D] in]
        set x [expr {[$core xMin] + $dbu}]
    } else {
        set bterm [port_beside [$inst findITerm QN] out]
        set x [expr {[$core xMax] - $dbu - [[$inst getMaster] getWidth]}]
    }
    if {$bterm eq ""} { error "global_place: no port beside $name" }
    set y [[$bterm getBBox] yMin]
    $inst setLocation $x [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setPlacementStatus PLACED
    dict set stage_flops $name $stage
}

# Their clock gates sit beside the registers they clock.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set ys {}
    set stages {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        set name [[$load getInst] getName]
        if {![dict exists $stage_flops $name]} continue
        lappend ys [lindex [[$load getInst] getLocation] 1]
        lappend stages [dict get $stage_flops $name]
    }
    if {![llength $ys] || [llength [lsort -unique $stages]] != 1} continue
    set x [expr {[lindex $stages 0] eq "a" ? [$core xMin] + 3 * $dbu : [$core xMax] - 4 * $dbu}]
    $inst setLocation $x [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set stage_flops [$inst getName] [lindex $stages 0]
}

detailed_placement
foreach name [dict keys $stage_flops] { [$block findInst $name] setPlacementStatus FIRM }
puts "global_place: [dict size $stage_flops] through-bus registers and gates beside their pins"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A uniform density of 60% keeps the north band routable.
global_placement -timing_driven -density 0.60
foreach name [dict keys $stage_flops] { [$block findInst $name] setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Bank grant
# ------------------------------------------------------------------------------

# The metal-only revision rebuilds the grant from the spare cells around it, so
# its gates are pulled into the centre gap between the bank pairs. They aim
# 2 um inside its sides and 4 um below its mouth, which leaves room for the
# legalizer.
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_bank_(\d)} [$inst getName] -> bank]} {
        dict set bank_boxes $bank [$inst getBBox]
    }
}
set bank_1 [dict get $bank_boxes 1]
set bank_2 [dict get $bank_boxes 2]
set gap_lx [expr {[$bank_1 xMax] + 2 * $dbu}]
set gap_ux [expr {[$bank_2 xMin] - 2 * $dbu}]
set gap_uy [expr {[$bank_1 yMax] - 4 * $dbu}]
set grant_cells 0
foreach inst [$block getInsts] {
    if {![string match u_arbiter.u_grant/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x, $gap_lx), $gap_ux - $width)}]
    set y [expr {min(max($y, [$core yMin]), $gap_uy - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr grant_cells
}
if {!$grant_cells} { error "global_place: no bank grant cells (u_arbiter.u_grant) found" }
puts "global_place: $grant_cells bank grant cells in the centre gap"

source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
report_stage global_place
write_db $build_dir/4_1_global.odb
