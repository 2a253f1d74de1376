# ==============================================================================
# b0_route_eco.tcl    B0 changed nets rerouted on the patched database
# ==============================================================================

source [file join [file dirname [info script]] .. flow platform.tcl]
set_thread_count $::env(FLOW_THREADS)
set eco_dir    $build_dir/eco
set report_dir $build_dir/reports
file mkdir $report_dir

# Patched database
read_db $eco_dir/5_eco.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# Changed nets
set changed {}
set handle [open $eco_dir/changed_nets.txt]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set net [$block findNet $line]
    if {$net eq "NULL"} { error "b0_route_eco: changed net $line not in the patched database" }
    dict set changed $line $net
}
close $handle
puts "b0_route_eco: [dict size $changed] changed nets"

# ------------------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------------------

proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Checksum of a net's wire shapes, in any order, so that a wire written back
# unchanged by the router counts as the same.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_signature {net} {
    global path_itr path path_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set shapes {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    return [zlib crc32 [join [lsort $shapes] ,]]
}

proc wire_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot [$net getName] [wire_signature $net]
    }
    return $snapshot
}

# Before routing
set start [clock seconds]
set placed_before [placement_snapshot]
set wires_before  [wire_snapshot]
puts "b0_route_eco: [dict size $wires_before] signal nets read in [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Placement held
# ------------------------------------------------------------------------------

# Every cell is locked for the session and given back its own status before
# the database is written. The lock goes on before incremental routing starts,
# so that its callbacks see no change of placement.
set statuses {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set statuses [$inst getName] $status
    if {$status in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

# flow/b0_eco.tcl made its changes in a session of its own, so the global
# router would take the changed nets as they stand and route none of them.
# One pin of each is taken off before incremental routing starts and put
# back after, which the router sees as a moved pin. The tie nets and the
# spares left are dont_touch, which forbids that, so the flag is lifted
# around the reconnection.
set detached {}
set unrouted {}
set touch_flags {}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
        lappend unrouted $name
        continue
    }
    if {![llength $iterms]} { error "b0_route_eco: $name has no instance pin to mark it by" }
    set iterm [lindex $iterms 0]
    set inst  [$iterm getInst]
    foreach object [list $net $inst] {
        if {![dict exists $touch_flags $object]} { dict set touch_flags $object [$object isDoNotTouch] }
        $object setDoNotTouch false
    }
    lappend detached [list $iterm $net]
    $iterm disconnect
}

global_route -start_incremental -allow_congestion -congestion_iterations 3

foreach record $detached {
    lassign $record iterm net
    $iterm connect $net
}
dict for {object flag} $touch_flags { $object setDoNotTouch $flag }
puts "b0_route_eco: [llength $detached] changed nets marked for global routing, [llength $unrouted] with one pin left unrouted"

# Without -allow_congestion the incremental router would destroy the wires of
# every net across an overflowed edge. The patch's own overflow is left to the
# detailed router, which may move the neighbours it meets. Resistance-aware
# routing keeps the patch's nets near their half perimeter: on run 026's A0
# the plain router took the 110 changed nets to 5,116 um of global routes
# (grant_valid[0] 310 um over a 30 um half perimeter) and the routed nets to
# 4,428 um against 2,090 um of half perimeters; resistance-aware, 4,618 um.
# Three congestion iterations, not the router's default, leave 90 overflowed
# edges to the detailed router and keep the routes short: on the same patch
# the detailed router reached no marker after 22 passes, moving 1,210
# neighbours, and the changed nets came out at 3,411 um (run 033).
global_route -end_incremental -allow_congestion -resistance_aware -congestion_iterations 3 -verbose \
    -congestion_report_file $report_dir/b0_route_congestion.rpt

# Guide length
set guide_length 0
dict for {name net} $changed {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr guide_length [expr {max([$box dx], [$box dy])}]
    }
}
puts [format "b0_route_eco: guides of the changed nets %.1f um" [expr {double($guide_length) / $dbu}]]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router's first passes route only nets without wires, and its repair
# passes rip up and reroute any net at a marker, A0's among them.
set start [clock seconds]
file delete $report_dir/b0_route_drc.rpt
detailed_route -output_drc $report_dir/b0_route_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter 30
set route_seconds [expr {[clock seconds] - $start}]

# The routed database is kept before the checks below, under a name that the
# make target takes only once they have passed.
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
write_db $eco_dir/5_route.part.odb

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------

# Report lines: violation type, srcs (net:NAME or inst:NAME), bbox on Layer.
set marker_count 0
set markers {}
if {[file exists $report_dir/b0_route_drc.rpt]} {
    set handle [open $report_dir/b0_route_drc.rpt]
    set sources {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
            incr marker_count
            set sources {}
        }
        regexp {^\s*srcs:\s*(.*)} $line -> sources
        if {[regexp {on Layer\s+(\S+)} $line -> layer]} {
            set touches_patch 0
            foreach source $sources {
                if {[regexp {^net:(.*)} $source -> name] && [dict exists $changed $name]} { set touches_patch 1 }
            }
            lappend markers [list $type $layer $touches_patch]
        }
    }
    close $handle
}

# Marker classes
set classes {}
foreach marker $markers {
    lassign $marker type layer touches_patch
    set key [list $type $layer [expr {$touches_patch ? "changed net" : "A0 nets only"}]]
    dict incr classes $key
}
set handle [open $report_dir/b0_route_markers.rpt w]
puts $handle [format "%-28s %-6s %-14s %6s" type layer involves count]
dict for {key number} $classes {
    puts $handle [format "%-28s %-6s %-14s %6d" {*}$key $number]
}
puts $handle [format "%-28s %-6s %-14s %6d" total "" "" $marker_count]
close $handle
puts [exec cat $report_dir/b0_route_markers.rpt]

# ------------------------------------------------------------------------------
# Placement check
# ------------------------------------------------------------------------------

set placed_after [placement_snapshot]
if {[dict size $placed_after] != [dict size $placed_before]} {
    error "b0_route_eco: [dict size $placed_before] cells before routing, [dict size $placed_after] after"
}
dict for {name place} $placed_before {
    if {![dict exists $placed_after $name] || [dict get $placed_after $name] ne $place} {
        error "b0_route_eco: cell $name changed in routing"
    }
}

# ------------------------------------------------------------------------------
# Nets rerouted
# ------------------------------------------------------------------------------

# The patched database holds A0's wires on every net but the changed ones,
# so a net is rerouted when it is a changed net or its wire differs from the
# one read.
set wires_after [wire_snapshot]
set moved {}
dict for {name signature} $wires_after {
    if {[dict exists $changed $name]} continue
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} { lappend moved $name }
}

# Net list
set handle [open $report_dir/b0_route_nets.txt w]
puts $handle "# Generated by eco/b0_route_eco.tcl: nets whose wires differ from A0"
foreach name [lsort [dict keys $changed]] { puts $handle "changed   $name" }
foreach name [lsort $moved] { puts $handle "neighbour $name" }
close $handle
puts [format "b0_route_eco: %d nets rerouted, %d changed and %d neighbours moved; %d markers after %d s of detailed routing" \
    [expr {[dict size $changed] + [llength $moved]}] [dict size $changed] [llength $moved] $marker_count $route_seconds]

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# A failed routing is kept beside the target for inspection.
if {$marker_count} {
    file rename -force $eco_dir/5_route.part.odb $eco_dir/5_route_failed.odb
    error "b0_route_eco: $marker_count router markers, see $report_dir/b0_route_drc.rpt"
}
file rename -force $eco_dir/5_route.part.odb $eco_dir/5_route.odb
