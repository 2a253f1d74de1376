# ==============================================================================
# scan_swap.tcl    Replace every flop by its scan twin
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/2_floorplan.odb

# scan_replace fails on ASAP7, so each DFFHQNx1 is rebuilt as SDFHx1 under its
# own name, with its connections and place. SI stays open until stitching.
set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} continue
    set name     [$inst getName]
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr remaining }
}
puts "scan_swap: $swapped flops now $scan_flop, $remaining plain flops left"
if {$remaining} { error "scan_swap: plain flops remain" }

write_db $build_dir/2_scan.odb
