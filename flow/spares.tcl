# ==============================================================================
# spares.tcl    Spare groups on a grid, stitched into scan
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]
set_thread_count $::env(FLOW_THREADS)

read_db $build_dir/4_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------

# Every group holds one scan flop and twelve gates with their inputs on one tie.
set group_cells {
    flop    SDFHx1_ASAP7_75t_R
    nand2_0 NAND2x2_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x2_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx2_ASAP7_75t_R
    inv_1   INVx4_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    nand3   NAND3x1_ASAP7_75t_R
    tie     TIELOx1_ASAP7_75t_R
}

# Groups of a second kind stand at the grant logic and hold the gates of the
# B0 round-robin grant: two of each kind that its patch maps onto, at the
# super-low threshold. The patch reads the lane requests and drives the grant
# nets within the cycle, where A0's own grant keeps a few tens of picoseconds
# at SS; from ten groups of the grid kind (x1, regular threshold) it missed by
# 1,050 ps routed on run 026's A0 (run 030). They hold no flop, so that the
# clock tree's sinks stay those of the grid: with a flop each, the tree and
# its balance on global routes came out 19 ps later on average and took 1,018
# hold buffers where run 029 took 337 (run 033). The B0 flops come from the
# grid groups around them.
set grant_group_cells {
    nand2_0 NAND2x2_ASAP7_75t_SL
    nand2_1 NAND2x2_ASAP7_75t_SL
    nor2_0  NOR2x2_ASAP7_75t_SL
    nor2_1  NOR2x2_ASAP7_75t_SL
    inv_0   INVx2_ASAP7_75t_SL
    inv_1   INVx4_ASAP7_75t_SL
    inv_2   INVx4_ASAP7_75t_SL
    aoi21   AOI21x1_ASAP7_75t_SL
    oai21_0 OAI21x1_ASAP7_75t_SL
    oai21_1 OAI21x1_ASAP7_75t_SL
    aoi22_0 AOI22x1_ASAP7_75t_SL
    aoi22_1 AOI22x1_ASAP7_75t_SL
    oai22_0 OAI22x1_ASAP7_75t_SL
    oai22_1 OAI22x1_ASAP7_75t_SL
    xor2    XOR2x1_ASAP7_75t_SL
    nand3   NAND3x1_ASAP7_75t_SL
    tie     TIELOx1_ASAP7_75t_R
}
set grant_kind_groups 8

set columns      14
set rows_of_grid 7
set reach        25.0
# Groups are added where a cell is further than this from every group, which
# leaves room for legalization to move a group by a few microns.
set add_reach    22.0
# The B0 round-robin grant took 64 spare gates and 3 spare flops on run 017,
# and with four groups at the grant its loop ran through x1 gates 35 to 55 um
# away and missed the cycle by 424 ps. Ten groups stand there now, in rings
# of 6 and 12 um.
set grant_groups 10

# ------------------------------------------------------------------------------
# Free rows
# ------------------------------------------------------------------------------

# A target over a macro, a halo or a blockage moves to the nearest row.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc nearest_row_point {x y} {
    global row_boxes
    set best {}
    set best_distance inf
    foreach box $row_boxes {
        lassign $box lx ly ux uy
        set px [expr {min(max($x, $lx + 2000), $ux - 2000)}]
        set py [expr {min(max($y, $ly), $uy)}]
        if {$px < $lx || $px > $ux} { set px [expr {($lx + $ux) / 2}] }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Group targets
# ------------------------------------------------------------------------------

set targets {}
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($rows_of_grid)}]
for {set row 0} {$row < $rows_of_grid} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
        lappend targets [nearest_row_point $x $y]
    }
}

# The grant logic is found from the write-request registers that open it: their
# own cells and two levels of gates behind them.
set grant_cells {}
set frontier {}
foreach inst [$block getInsts] {
    if {[regexp {^u_arbiter\.wr_(valid|enable)} [$inst getName]]} { lappend frontier $inst }
}
if {![llength $frontier]} { error "spares: no write-request registers under u_arbiter" }
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $frontier {
        if {[lsearch -exact $grant_cells $inst] >= 0} continue
        lappend grant_cells $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && ![string match SDF* [$master getName]] && ![$master isBlock]} {
                    lappend next [$load getInst]
                }
            }
        }
    }
    set frontier $next
}
set grant_x 0.0
set grant_y 0.0
foreach inst $grant_cells {
    set box [$inst getBBox]
    set grant_x [expr {$grant_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set grant_y [expr {$grant_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set grant_x [expr {$grant_x / [llength $grant_cells]}]
set grant_y [expr {$grant_y / [llength $grant_cells]}]
puts [format "spares: grant logic of %d cells centred at %.1f %.1f um" [llength $grant_cells] \
    [expr {$grant_x / $dbu}] [expr {$grant_y / $dbu}]]

# Groups stand around the grant logic, which the B0 arbitration replaces.
set near_grant 0
foreach target $targets {
    lassign $target x y
    if {hypot($x - $grant_x, $y - $grant_y) < 0.7 * $reach * $dbu} { incr near_grant }
}
foreach {dx dy} {-6 -6 6 -6 -6 6 6 6 -12 0 12 0 0 -12 0 12 -12 -12 12 -12 -12 12 12 12} {
    if {$near_grant >= $grant_groups} break
    lappend targets [nearest_row_point [expr {$grant_x + $dx * $dbu}] [expr {$grant_y + $dy * $dbu}]]
    incr near_grant
}

# Cells out of reach of every target get a group of their own.
set cell_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc farthest_uncovered {points targets limit} {
    foreach point $points {
        lassign $point x y
        set nearest inf
        foreach target $targets {
            lassign $target tx ty
            set nearest [expr {min($nearest, hypot($x - $tx, $y - $ty))}]
            if {$nearest < $limit} break
        }
        if {$nearest >= $limit} { return $point }
    }
    return {}
}

set limit [expr {$add_reach * $dbu}]
while {[llength [set point [farthest_uncovered $cell_points $targets $limit]]]} {
    lappend targets [nearest_row_point {*}$point]
}
puts "spares: [llength $targets] groups, $near_grant near the grant logic"
set targets [lmap target $targets { list {*}$target grid }]

# The grant-kind groups stand round the grant as its module instance finds
# it: the grant's own cells and the cells one net away, which are the lane
# request and write enable registers that it reads and the gates that take
# its grants to the bank enables. The write-request registers above centre
# 16 um off the grant cells, among the lane read registers. The groups come
# after every grid group, so that the grid's names and places stay as before.
set grant_core {}
foreach inst [$block getInsts] {
    if {[string match u_arbiter.u_grant/* [$inst getName]]} { lappend grant_core $inst }
}
if {![llength $grant_core]} { error "spares: no cell under u_arbiter.u_grant" }
set patch_cells $grant_core
foreach inst $grant_core {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[[$neighbour getMaster] isBlock] || [lsearch -exact $patch_cells $neighbour] >= 0} continue
            if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend patch_cells $neighbour
            }
        }
    }
}
set patch_x 0.0
set patch_y 0.0
foreach inst $patch_cells {
    set box [$inst getBBox]
    set patch_x [expr {$patch_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set patch_y [expr {$patch_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set patch_x [expr {$patch_x / [llength $patch_cells]}]
set patch_y [expr {$patch_y / [llength $patch_cells]}]
puts [format "spares: grant module of %d cells and %d neighbours centred at %.1f %.1f um" [llength $grant_core] \
    [expr {[llength $patch_cells] - [llength $grant_core]}] [expr {$patch_x / $dbu}] [expr {$patch_y / $dbu}]]
set placed_kind 0
foreach {dx dy} {-4 -2 4 -2 -4 2 4 2 0 -5 0 5 -8 0 8 0} {
    if {$placed_kind >= $grant_kind_groups} break
    lappend targets [list {*}[nearest_row_point [expr {$patch_x + $dx * $dbu}] [expr {$patch_y + $dy * $dbu}]] grant]
    incr placed_kind
}
if {$placed_kind < $grant_kind_groups} { error "spares: $placed_kind grant-kind groups, $grant_kind_groups wanted" }

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net  [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} { error "spares: core_clk has no net" }

# Every placed cell is locked while the groups are legalized, so that only the
# new cells move. The old status is restored afterwards.
set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set spares {}
set untouchable {}
set index 0
foreach target $targets {
    lassign $target x y group_kind
    set group "spare_$index"
    set tie_net [odb::dbNet_create $block ${group}_low]
    foreach {kind master_name} [expr {$group_kind eq "grant" ? $grant_group_cells : $group_cells}] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set inst [odb::dbInst_create $block $master ${group}_$kind]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        switch $kind {
            tie {
                [$inst findITerm L] connect $tie_net
            }
            flop {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
                lappend untouchable $inst
            }
        }
        dict lappend spares $group $inst
    }
    lappend untouchable [$block findInst ${group}_tie] $tie_net
    incr index
}

detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
check_placement

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Supplies first, because global_connect skips a dont_touch instance.
foreach object $untouchable { $object setDoNotTouch true }

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains as listed by stitching: {chain {header flops}}
set chains {}
set handle [open $build_dir/scan_chains.txt]
set comment [gets $handle]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+)} $line -> chain clock]} {
        set current $chain
        dict set chains $chain clock $clock
        dict set chains $chain flops {}
    } else {
        dict with chains $current { lappend flops $line }
    }
}
close $handle

# The listing may give names with or without the escapes that the database
# keeps, so flops are found under both.
set flop_by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    dict set flop_by_name [$inst getName] $inst
    dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc listed_flop {name} {
    global flop_by_name
    if {![dict exists $flop_by_name $name]} { error "spares: the chains list $name, which is not in the design" }
    return [dict get $flop_by_name $name]
}

# Positions of the core_clk flops that a spare may follow. A spare never
# follows a synchronizer's first stage or the last flop of a chain, whose
# output reaches its port through the port buffer.
set candidates {}
dict for {chain record} $chains {
    if {[dict get $record clock] ne "core_clk"} continue
    foreach name [lrange [dict get $record flops] 0 end-1] {
        if {[string match *sync_meta* $name]} continue
        set inst [listed_flop $name]
        lappend candidates [list $chain $name {*}[$inst getLocation]]
    }
}

# Each spare flop follows the nearest chain flop. Its scan input takes that
# flop's output, and the next flop of the chain takes the spare's output.
set followers {}
dict for {group cells} $spares {
    set flop [$block findInst ${group}_flop]
    if {$flop eq "NULL"} continue
    lassign [$flop getLocation] x y
    set best {}
    set best_distance inf
    foreach candidate $candidates {
        lassign $candidate chain name cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $chain $name]
        }
    }
    lassign $best chain name
    dict lappend followers $name [list $group $chain]
}

dict for {name entries} $followers {
    set previous_name $name
    set previous [listed_flop $name]
    foreach entry $entries {
        lassign $entry group chain
        set spare [$block findInst ${group}_flop]
        set flops [dict get $chains $chain flops]
        set at    [lsearch -exact $flops $previous_name]
        set next  [listed_flop [lindex $flops [expr {$at + 1}]]]
        set scan_in   [$next findITerm SI]
        set old_net   [$scan_in getNet]
        set spare_net [odb::dbNet_create $block ${group}_scan]

        $scan_in disconnect
        $scan_in connect $spare_net
        [$spare findITerm SI] connect [[$previous findITerm QN] getNet]
        [$spare findITerm QN] connect $spare_net
        [$spare findITerm SE] connect [[$previous findITerm SE] getNet]

        # A repair buffer that drove only this scan input is left without load.
        if {$old_net ne [[$previous findITerm QN] getNet]} {
            puts "spares: [$next getName]/SI was on [$old_net getName], not on the output of [$previous getName]"
            if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
                set driver [[lindex [$old_net getITerms] 0] getInst]
                puts "spares: removing [$driver getName], which has no load left"
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
            }
        }

        dict set chains $chain flops [linsert $flops [expr {$at + 1}] [$spare getName]]
        set previous_name [$spare getName]
        set previous $spare
    }
}

set listing [open $build_dir/scan_chains_spares.txt w]
puts $listing $comment
dict for {chain record} $chains {
    set flops  [dict get $record flops]
    set length [llength $flops]
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    puts $listing "chain $chain [dict get $record clock] $length scan_in\[$chain\] scan_out\[$chain\] $polarity"
    foreach flop $flops { puts $listing $flop }
    puts "spares: chain $chain, $length flops, $polarity at scan_out"
}
close $listing

# ------------------------------------------------------------------------------
# Coverage and area
# ------------------------------------------------------------------------------

set centres {}
set spare_area 0.0
dict for {group cells} $spares {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

set cell_area 0.0
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    dict for {group centre} $centres {
        lassign $centre gx gy
        set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set worst [expr {$worst / $dbu}]

set grant_reach 0
dict for {group centre} $centres {
    lassign $centre gx gy
    if {hypot($gx - $grant_x, $gy - $grant_y) <= $reach * $dbu} { incr grant_reach }
}

set share [expr {100.0 * $spare_area / $cell_area}]
set handle [open $build_dir/reports/spares.rpt w]
puts $handle [format "%-28s %8d" "groups" [dict size $spares]]
puts $handle [format "%-28s %8d" "groups near grant logic" $grant_reach]
puts $handle [format "%-28s %8d" "grant-kind groups" $placed_kind]
puts $handle [format "%-28s %8.1f um2" "spare area" $spare_area]
puts $handle [format "%-28s %8.1f um2" "cell area with spares" $cell_area]
puts $handle [format "%-28s %8.2f %%" "spare share" $share]
puts $handle [format "%-28s %8.1f um  %s" "farthest cell from a group" $worst $worst_cell]
close $handle
puts [exec cat $build_dir/reports/spares.rpt]

# ------------------------------------------------------------------------------
# Spare list
# ------------------------------------------------------------------------------

set listing [open $build_dir/spares.txt w]
puts $listing "# instance master group x_um y_um dont_touch, one spare cell a line"
dict for {group cells} $spares {
    foreach inst $cells {
        lassign [$inst getLocation] x y
        puts $listing [format "%-24s %-22s %-10s %8.3f %8.3f %d" [$inst getName] [[$inst getMaster] getName] \
            $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst isDoNotTouch]]
    }
}
close $listing

set errors {}
if {$worst > $reach} { lappend errors [format "a cell lies %.1f um from every group" $worst] }
if {$share < 2.0} { lappend errors [format "spares are %.2f%% of the cell area" $share] }
if {$grant_reach < $grant_groups} { lappend errors "$grant_reach groups near the grant logic" }
if {[llength $errors]} { error "spares: [join $errors {, }]" }

write_db $build_dir/5_0_spares.odb
