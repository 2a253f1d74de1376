# ==============================================================================
# b0_eco.tcl    B0 patch mapped onto spare cells of A0
# ==============================================================================

# A0's own timing at SS, on its extracted wires, tells which A0 signals can
# take the patch's load. The views are read before any change, and no query
# is made after the first reconnection.
set ::env(FLOW_CORNERS) ss
source [file join [file dirname [info script]] corners.tcl]
load_design $::env(B0_A0_ODB)
read_spef -corner ss $::env(B0_A0_SPEF)
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Lines of eco/b0_cones.py plan: gate KIND OUTPUT PIN=NET..., target A0_NET NET,
# flop REGISTER D_NET. Nets are a0:NAME, new:N, flop:REGISTER or const:0.
set gates   {}
set targets {}
set flops   {}
set handle [open $::env(B0_PLAN)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || ![llength $line]} continue
    switch [lindex $line 0] {
        gate    { lappend gates [lrange $line 1 end] }
        target  { dict set targets [lindex $line 1] [lindex $line 2] }
        flop    { dict set flops [lindex $line 1] [lindex $line 2] }
        default { error "b0_eco: unknown plan line: $line" }
    }
}
close $handle
puts "b0_eco: [llength $gates] gates, [dict size $flops] flops, [dict size $targets] rectified nets"

# The database escapes brackets in some names and not in others.
proc find_net {name} {
    global block
    foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} { return $net }
    }
    error "b0_eco: no net $name in the A0 database"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# A spare is a cell whose every input sits on a tie net and whose output drives
# nothing; a spare flop is a scan flop whose D sits on a tie net.
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL"} { dict set tie_nets [$net getName] $net }
}

# Grid groups are of the regular threshold, the grant groups of the super-low.
set kinds {
    INV   {INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R INVx2_ASAP7_75t_SL INVx4_ASAP7_75t_SL}
    NAND2 {NAND2x2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_SL}
    NOR2  {NOR2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x2_ASAP7_75t_SL}
    AOI21 {AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_SL}
    OAI21 {OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_SL}
    AOI22 {AOI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_SL}
    OAI22 {OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_SL}
    XOR2  {XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_SL}
    FLOP  {SDFHx1_ASAP7_75t_R}
}
set kind_of {}
dict for {kind masters} $kinds {
    foreach master $masters { dict set kind_of $master $kind }
}

set free {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kind_of $master]} continue
    set kind [dict get $kind_of $master]
    set spare 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$kind eq "FLOP"} {
            if {[[$iterm getMTerm] getName] eq "D" && ($net eq "NULL" || ![dict exists $tie_nets [$net getName]])} { set spare 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} { set spare 0 }
        } elseif {$net ne "NULL"} {
            set spare 0
        }
    }
    if {$spare} { dict lappend free $kind $inst }
}
dict for {kind insts} $free { puts "b0_eco: [llength $insts] free $kind spares" }

# ------------------------------------------------------------------------------
# Pin access of the spares
# ------------------------------------------------------------------------------

# A spare pin is reached without moving an A0 wire only on an M2 track that no
# A0 wire covers over the pin. A0 routed freely over the unconnected outputs,
# and on run 020's A0 eight pins of the chosen spares had no free track. The
# router may move such wires, but each one it moves is a net rerouted, so the
# choice still counts free tracks. The spare's own tie net is rerouted and
# does not count.
set m2_layer    [[[ord::get_db] getTech] findLayer M2]
set m2_tracks   [lsort -integer [[$block findTrackGrid $m2_layer] getGridY]]
set bucket_size [expr {2 * [$block getDbUnitsPerMicron]}]
set m2_shapes   {}

proc add_m2_shape {net x0 y0 x1 y1} {
    global m2_shapes bucket_size
    for {set column [expr {$x0 / $bucket_size}]} {$column <= $x1 / $bucket_size} {incr column} {
        dict lappend m2_shapes $column [list $net $x0 $y0 $x1 $y1]
    }
}

set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[dict exists $tie_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [$shape getTechLayer] eq $m2_layer} {
                    add_m2_shape $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m2_layer} {
                add_m2_shape $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Free M2 tracks over a pin, with a line-to-via pitch (36 nm) clear at either
# end of the pin.
set pin_clearance [expr {round(0.036 * [$block getDbUnitsPerMicron])}]

proc free_tracks {iterm} {
    global m2_shapes m2_tracks bucket_size pin_clearance
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $pin_clearance}]
    set x1 [expr {[$box xMax] + $pin_clearance}]
    set own [$iterm getNet]
    set free 0
    set first [expr {max(0, [lsearch -integer -sorted -bisect $m2_tracks [$box yMin]])}]
    foreach y [lrange $m2_tracks $first end] {
        if {$y > [$box yMax]} break
        if {$y < [$box yMin]} continue
        set covered 0
        for {set column [expr {$x0 / $bucket_size}]} {$column <= $x1 / $bucket_size && !$covered} {incr column} {
            if {![dict exists $m2_shapes $column]} continue
            foreach shape [dict get $m2_shapes $column] {
                lassign $shape net sx0 sy0 sx1 sy1
                if {$net ne $own && $sy0 <= $y && $sy1 >= $y && $sx1 >= $x0 && $sx0 <= $x1} {
                    set covered 1
                    break
                }
            }
        }
        if {!$covered} { incr free }
    }
    return $free
}

# Fewest free tracks over any pin that the patch connects: every signal pin
# of a gate, the D pin of a flop.
set access {}
proc spare_access {inst} {
    global access
    if {[dict exists $access $inst]} { return [dict get $access $inst] }
    set fewest inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$inst getMaster] getName]] && $pin ne "D"} continue
        set fewest [expr {min($fewest, [free_tracks $iterm])}]
    }
    dict set access $inst $fewest
    return $fewest
}

# ------------------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------------------

# Fixed point of each patch net in A0: the driver of an input net, the mean
# of the loads of a rectified net. A buffered A0 net may have loads all over
# the block, and only its driver tells where the signal comes from.
proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc driver_point {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
        if {![[[$iterm getInst] getMaster] isBlock]} { lappend points [centre [$iterm getInst]] }
    }
    if {![llength $points]} { return {} }
    return [mean_point $points]
}

# Copies of a tapped A0 signal: the nets behind the plain buffers that the
# placement and repair put after it carry the same function. On run 036's A0
# the patch tapped the smp_tready register's own output (an SDFHx1 QN) from
# spares at the grant module, which loaded it with 30 fF at 494 ps of slew and
# left B0 145 ps short at SS on the A0 paths behind it. Each gate pin now
# takes the copy whose pins lie nearest its spare, weighed against the buffers
# it passes. A rectified net and all behind it are never a copy, since the
# patch changes their function.
set target_names {}
dict for {name net} $targets { dict set target_names [[find_net $name] getName] 1 }

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Members: {net depth weight points}, the tapped net first. A net driven by a
# cell of the weakest drive (x1, a flop's QN among them) weighs double, since
# each micron of wire there costs its loads most.
proc driver_weight {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[regexp {x(p[0-9]+|1)[^0-9]} [$master getName]]} { return 2.0 }
            return 1.0
        }
    }
    return 1.0
}

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] { lappend points [pin_point $iterm] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc copies_of {root} {
    global target_names
    set members [list [list $root 0 [driver_weight $root] [net_points $root]]]
    set queue [list [list $root 0]]
    set seen [dict create [$root getName] 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$depth >= 8} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
            # A buffer that hold repair put in is a delay, not a copy: run 037's
            # B0 read stream_banks[0] through one (82 ps at SS).
            if {[string match hold* [$inst getName]]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set next [$out getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                if {[dict exists $target_names [$next getName]] || [$next getSigType] eq "CLOCK"} continue
                dict set seen [$next getName] 1
                lappend members [list $next [expr {$depth + 1}] [driver_weight $next] [net_points $next]]
                lappend queue [list $next [expr {$depth + 1}]]
            }
        }
    }
    return $members
}

# A buffer passed counts as 10 um of wire.
set dbu [$block getDbUnitsPerMicron]
set depth_cost [expr {10.0 * $dbu}]

# Cost and member of the copy that a pin at a point taps.
proc nearest_copy {name point} {
    global copies depth_cost
    lassign $point x y
    set best {}
    set best_cost inf
    foreach member [dict get $copies $name] {
        lassign $member net depth weight points
        foreach other $points {
            set cost [expr {$weight * (abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)) + $depth * $depth_cost}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $member $other]
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Load that A0 signals can take
# ------------------------------------------------------------------------------

# Each tap adds pins and wire to an A0 net, which slows every A0 path through
# its driver. On run 037's A0 the patch's three pins on the stream_banks[4]
# register's QN (an SDFHx1, the weakest drive there is) took its worst A0 path
# from +17.9 to -79.1 ps at SS, those on stream_banks[8] from +45.8 to -34.5,
# and the buffered copies lost 28 to 35 ps each. So a net is tapped only with
# margin at its driver in A0's own timing (SS, A0's extracted wires): a
# register's own output with 150 ps, a copy or logic net with 45 ps and a
# slew under 200 ps on all its pins (the smp_tready copy that run 037 tapped
# had 29.9 fF and went over the slew limit). In run 048 the copy of
# smp_tready's QN that the patch tapped with 47.5 ps of A0 slack
# (`net9675`, a BUFx3 with 12 loads and 42.6 fF) read -2.2 ps in B0, so a
# copy or logic net now needs 100 ps.
set flop_tap_slack 150.0
set tap_slack      [expr {[info exists ::env(B0_TAP_SLACK)] ? $::env(B0_TAP_SLACK) : 100.0}]
set tap_slew       200.0

proc sta_net {net} {
    set name [$net getName]
    set found [get_nets -quiet $name]
    if {$found eq ""} { set found [get_nets -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$found eq ""} { error "b0_eco: the timer has no net $name" }
    return $found
}

# Worst setup slack at the net's driver and worst slew on its pins, in ps.
proc a0_margin {net} {
    set found [sta_net $net]
    set slack inf
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $found] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
        if {[get_property $pin direction] eq "output"} {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value ne "INF" && $value < $slack} { set slack $value }
        }
    }
    return [list $slack $slew]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# A register is cloned only where its D does not come from another register
# directly or through one buffer or inverter: a synchroniser's stages must not
# be doubled, since two copies of a stage could resolve a metastable input
# differently.
proc clonable {register} {
    set d_net [[$register findITerm D] getNet]
    if {$d_net eq "NULL"} { return 0 }
    set driver [driver_iterm $d_net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[is_register $inst]} { return 0 }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} { return 0 }
        set before [driver_iterm $input]
        if {$before ne "NULL" && [is_register [$before getInst]]} { return 0 }
    }
    return 1
}

set anchors {}
set copies  {}
set clones  {}
set clone_d {}
foreach gate $gates {
    foreach item [concat [list [lindex $gate 1]] [lrange $gate 2 end]] {
        set net [lindex [split $item =] end]
        if {![string match a0:* $net] || [dict exists $anchors $net]} continue
        set a0_net [find_net [string range $net 3 end]]
        set point [driver_point $a0_net]
        if {[llength $point]} { dict set anchors $net $point }
        set root_driver [driver_iterm $a0_net]
        set from_register [expr {$root_driver ne "NULL" && [is_register [$root_driver getInst]]}]
        set usable {}
        set best {}
        set best_slack -inf
        foreach member [copies_of $a0_net] {
            lassign [a0_margin [lindex $member 0]] slack slew
            puts [format "b0_eco: %s member %s, %d buffers, A0 slack %.1f ps, slew %.1f ps" $net                 [[lindex $member 0] getName] [lindex $member 1] $slack $slew]
            set floor [expr {$from_register && [lindex $member 1] == 0 ? $flop_tap_slack : $tap_slack}]
            if {$slack >= $floor && $slew <= $tap_slew} { lappend usable $member }
            if {$slack > $best_slack} {
                set best $member
                set best_slack $slack
            }
        }
        if {![llength $usable] && $from_register && [clonable [$root_driver getInst]]} {
            # A spare flop with the register's own D holds the same state every
            # cycle, and its QN carries the register's QN to the patch alone.
            set register [$root_driver getInst]
            dict set clones $net clone:[$register getName]
            dict set clone_d clone:[$register getName] a0:[[[$register findITerm D] getNet] getName]
            puts "b0_eco: $net is read from a clone of [$register getName]"
            continue
        }
        if {![llength $usable]} {
            puts "b0_eco: $net has no member with margin; the one with most slack is tapped"
            set usable [list $best]
        }
        if {[llength $usable] > 1 || [lindex $usable 0 1] > 0} {
            dict set copies $net $usable
            puts "b0_eco: $net is tapped on [llength $usable] of its copies"
        }
    }
}

# Gates read a clone's QN in place of the register's.
if {[dict size $clones]} {
    set cloned_gates {}
    foreach gate $gates {
        set pins {}
        foreach pin [lrange $gate 2 end] {
            lassign [split $pin =] pin_name net_name
            if {[dict exists $clones $net_name]} { set net_name flop:[dict get $clones $net_name] }
            lappend pins $pin_name=$net_name
        }
        lappend cloned_gates [concat [lrange $gate 0 1] $pins]
    }
    set gates $cloned_gates
    dict for {register d_net} $clone_d {
        dict set flops $register $d_net
        set point [driver_point [find_net [string range $d_net 3 end]]]
        if {[llength $point]} { dict set anchors $d_net $point }
    }
}
puts "b0_eco: [dict size $clones] registers cloned, [dict size $copies] signals tapped on copies"
dict for {name net} $targets {
    set points {}
    foreach iterm [[find_net $name] getITerms] {
        if {![$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
    }
    if {[llength $points]} { dict set anchors $net [mean_point $points] }
}

# ------------------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------------------

set items {}
set index 0
foreach gate $gates {
    set nets [list [lindex $gate 1]]
    foreach pin [lrange $gate 2 end] { lappend nets [lindex [split $pin =] 1] }
    dict set items gate_$index [list [lindex $gate 0] $nets]
    incr index
}
dict for {register d_net} $flops {
    dict set items $register [list FLOP [list $d_net flop:$register]]
}
set members {}
dict for {item record} $items {
    foreach net [lindex $record 1] { dict lappend members $net $item }
}

# Wanted place of an item: the mean over its nets of each net's other points,
# the A0 fixed point and the spares chosen so far. Empty if none is known.
proc wanted_point {item} {
    global items members anchors chosen copies
    # An inverter that alone reads a new register's QN stands beside that
    # flop, so that the flop (drive 1) drives only a short wire and the
    # inverter drives the long one.
    lassign [dict get $items $item] kind nets
    if {$kind eq "INV" && [string match flop:* [lindex $nets 1]] && ![string match flop:clone:* [lindex $nets 1]]} {
        set flop_item [string range [lindex $nets 1] 5 end]
        if {[dict exists $chosen $flop_item] && [llength [dict get $members [lindex $nets 1]]] == 2} {
            return [centre [dict get $chosen $flop_item]]
        }
    }
    set centres {}
    set copied {}
    foreach net [lindex [dict get $items $item] 1] {
        if {[dict exists $copies $net]} {
            lappend copied $net
            continue
        }
        set points {}
        if {[dict exists $anchors $net]} { lappend points [dict get $anchors $net] }
        foreach other [dict get $members $net] {
            if {$other ne $item && [dict exists $chosen $other]} {
                lappend points [centre [dict get $chosen $other]]
            }
        }
        if {[llength $points]} { lappend centres [mean_point $points] }
    }
    # A signal with copies is met where its nearest copy lies to the rest, or
    # at its own driver when nothing else is known.
    if {[llength $centres]} {
        set others [mean_point $centres]
        foreach net $copied { lappend centres [lindex [nearest_copy $net $others] 1] }
    } else {
        foreach net $copied { lappend centres [dict get $anchors $net] }
    }
    if {![llength $centres]} { return {} }
    # A clone's D pin lengthens the net of an A0 register's D, at the end of
    # an A0 path through the grant; run 039's A0 with the clone of
    # stream_banks[4] 30 um from that register missed setup there by 9.6 ps
    # at SS after routing. The D side counts twice.
    if {[string match clone:* $item] && [dict exists $anchors [lindex $nets 0]]} {
        lappend centres [lindex $centres 0]
    }
    return [mean_point $centres]
}

# The x1 NAND2 and NOR2 of a group count 3 um further than its x2 twins, and
# an INVx2 further than an INVx4, so that the stronger gate is taken wherever
# the two stand equally near (the inverters of the order bits drive up to six
# gates across the grant). A spare
# with a pin under A0 wires on every track is never taken, and one with a
# single free track over a pin counts 2 um further.
set weak_penalty   [expr {3.0 * $dbu}]
set weak_masters   {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL}
# A gate of the regular threshold counts 8 um further than a super-low one:
# on run 039's A0 with an earlier grant structure, 3 um let regular gates into
# the order-bit paths, and the global-route estimate of the worst changed net
# read -0.6 ps against +12.5 ps with 8 um.
set slow_penalty   [expr {8.0 * $dbu}]
set narrow_penalty [expr {2.0 * $dbu}]

proc take_spare {item point} {
    global items free chosen weak_penalty weak_masters narrow_penalty slow_penalty
    lassign $point x y
    set kind [lindex [dict get $items $item] 0]
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} { error "b0_eco: no free $kind spare left" }
    set pick {}
    set pick_cost inf
    foreach inst [dict get $free $kind] {
        set tracks [spare_access $inst]
        if {$tracks == 0} continue
        lassign [centre $inst] cx cy
        set cost [expr {abs($cx - $x) + abs($cy - $y)}]
        set master_name [[$inst getMaster] getName]
        if {$master_name in $weak_masters} { set cost [expr {$cost + $weak_penalty}] }
        if {$kind ne "FLOP" && [string match *_R $master_name]} { set cost [expr {$cost + $slow_penalty}] }
        if {$tracks == 1} { set cost [expr {$cost + $narrow_penalty}] }
        if {$cost < $pick_cost} {
            set pick $inst
            set pick_cost $cost
        }
    }
    if {$pick eq ""} { error "b0_eco: no free $kind spare with pin access left" }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $pick]
    dict set chosen $item $pick
}

proc release_spare {item} {
    global items free chosen
    dict lappend free [lindex [dict get $items $item] 0] [dict get $chosen $item]
    dict unset chosen $item
}

# First choice: one item at a time, the one with the most known points first.
set chosen {}
while {[dict size $chosen] < [dict size $items]} {
    set best {}
    set best_count -1
    dict for {item record} $items {
        if {[dict exists $chosen $item]} continue
        set count 0
        foreach net [lindex $record 1] {
            if {[dict exists $anchors $net]} { incr count }
            foreach other [dict get $members $net] {
                if {[dict exists $chosen $other]} { incr count }
            }
        }
        if {$count > $best_count} {
            set best $item
            set best_count $count
        }
    }
    set point [wanted_point $best]
    if {![llength $point]} { error "b0_eco: $best has no placed neighbour" }
    take_spare $best $point
}

# The first choice leaves early items where their A0 neighbours pulled them
# and late ones spread around the groups left. Each item is then taken again
# from the spares free at that moment, nearest the mean of its nets, until a
# pass changes nothing.
for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach item [dict keys $items] {
        set old [dict get $chosen $item]
        release_spare $item
        take_spare $item [wanted_point $item]
        if {[dict get $chosen $item] ne $old} { incr moved }
    }
    puts "b0_eco: pass $pass moved $moved items to other spares"
    if {!$moved} break
}

# Spare flops are few near the grant, and the new registers' flops drive the
# order bits of every lane, where a clone drives the gates of one bank. The
# choice above gives the flops to clones, whose A0 points are known early, and
# on run 039's A0 it left first_lane[0] 20 um away, with the gates that decode
# it pulled beside it. A new register's flop is therefore judged by the gates
# two steps behind its QN, and weighs three times a clone; two flops trade
# places while that lowers the weighted distance, and the gates are then taken
# again.
proc reach_point {item} {
    global items members chosen
    set seen [dict create $item 1]
    set front [list $item]
    for {set step 0} {$step < 2} {incr step} {
        set next {}
        foreach current $front {
            set output [lindex [dict get $items $current] 1 [expr {[lindex [dict get $items $current] 0] eq "FLOP" ? 1 : 0}]]
            foreach other [dict get $members $output] {
                if {![dict exists $seen $other]} {
                    dict set seen $other 1
                    lappend next $other
                }
            }
        }
        set front $next
    }
    set points {}
    foreach other [dict keys $seen] {
        if {$other ne $item && [dict exists $chosen $other]} { lappend points [centre [dict get $chosen $other]] }
    }
    if {![llength $points]} { return [wanted_point $item] }
    return [mean_point $points]
}
proc flop_cost {item inst} {
    if {[string match clone:* $item]} {
        set weight 1.0
        lassign [wanted_point $item] x y
    } else {
        set weight 3.0
        lassign [reach_point $item] x y
    }
    lassign [centre $inst] cx cy
    return [expr {$weight * (abs($cx - $x) + abs($cy - $y))}]
}
set flop_items [lsort [dict keys $flops]]
for {set round 1} {$round <= 10} {incr round} {
    set swapped 0
    foreach first_item $flop_items {
        foreach second_item $flop_items {
            if {[string compare $first_item $second_item] >= 0} continue
            set first_inst [dict get $chosen $first_item]
            set second_inst [dict get $chosen $second_item]
            set before [expr {[flop_cost $first_item $first_inst] + [flop_cost $second_item $second_inst]}]
            set after [expr {[flop_cost $first_item $second_inst] + [flop_cost $second_item $first_inst]}]
            if {$after < $before - $dbu} {
                dict set chosen $first_item $second_inst
                dict set chosen $second_item $first_inst
                incr swapped
            }
        }
    }
    puts "b0_eco: flop round $round traded $swapped pairs"
    if {!$swapped} break
}
for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach item [dict keys $items] {
        if {[lindex [dict get $items $item] 0] eq "FLOP"} continue
        set old [dict get $chosen $item]
        release_spare $item
        take_spare $item [wanted_point $item]
        if {[dict get $chosen $item] ne $old} { incr moved }
    }
    puts "b0_eco: gate pass $pass after the trades moved $moved items"
    if {!$moved} break
}

dict for {item inst} $chosen {
    set point [wanted_point $item]
    lassign [centre $inst] cx cy
    set distance [expr {(abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1])) / double($dbu)}]
    puts [format "b0_eco: %-40s -> %-22s %6.1f um from its neighbours, %d free M2 tracks" $item [$inst getName] \
        $distance [spare_access $inst]]
}

# ------------------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------------------

# Spares and their tie nets are dont_touch, which blocks any new connection.
# The tie nets get it back at the end.
set changed {}
dict for {name net} $tie_nets { $net setDoNotTouch false }
proc mark_changed {net} {
    global changed
    dict set changed [$net getName] $net
}

set patch_nets {}
dict for {name net} $targets { dict set patch_nets $net [find_net $name] }
dict for {register item} $chosen {
    if {[dict exists $flops $register]} {
        dict set patch_nets flop:$register [[$item findITerm QN] getNet]
    }
}
set spare_tie [dict get $tie_nets [lindex [dict keys $tie_nets] 0]]

proc patch_net {name} {
    global patch_nets block spare_tie
    if {[dict exists $patch_nets $name]} { return [dict get $patch_nets $name] }
    if {[string match a0:* $name]} {
        set net [find_net [string range $name 3 end]]
    } elseif {$name eq "const:0"} {
        set net $spare_tie
    } elseif {[string match new:* $name]} {
        set net [odb::dbNet_create $block b0_eco_[string range $name 4 end]]
    } else {
        error "b0_eco: no net for $name"
    }
    dict set patch_nets $name $net
    return $net
}

# Each rectified net leaves its old driver, which stays in place unloaded.
dict for {name net} $targets {
    set a0_net [find_net $name]
    set driver NULL
    foreach iterm [$a0_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "b0_eco: $name has no driver" }
    puts "b0_eco: $name leaves [[$driver getInst] getName]"
    $driver disconnect
    mark_changed $a0_net
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark_changed $old
        $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
}

set record {}
set index 0
foreach gate $gates {
    set inst [dict get $chosen gate_$index]
    $inst setDoNotTouch false
    rewire $inst Y [patch_net [lindex $gate 1]]
    foreach pin [lrange $gate 2 end] {
        lassign [split $pin =] pin_name net_name
        if {[dict exists $copies $net_name]} {
            lassign [nearest_copy $net_name [pin_point [$inst findITerm $pin_name]]] member
            set tap [lindex $member 0]
            puts [format "b0_eco: %s/%s taps %s (%d buffers behind %s)" [$inst getName] $pin_name [$tap getName] \
                [lindex $member 1] $net_name]
            rewire $inst $pin_name $tap
        } else {
            rewire $inst $pin_name [patch_net $net_name]
        }
    }
    lappend record [list [$inst getName] [[$inst getMaster] getName] [lindex $gate 0] $gate]
    incr index
}

# A spare flop keeps its clock and scan connections; its QN already drives the
# next scan input, and now the patch too.
dict for {register d_net} $flops {
    set inst [dict get $chosen $register]
    $inst setDoNotTouch false
    rewire $inst D [patch_net $d_net]
    mark_changed [[$inst findITerm QN] getNet]
    if {[string match clone:* $register]} {
        lappend record [list [$inst getName] [[$inst getMaster] getName] FLOP "clone [string range $register 6 end] $d_net"]
    } else {
        lappend record [list [$inst getName] [[$inst getMaster] getName] FLOP "flop $register $d_net"]
    }
}

foreach {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
dict for {name net} $tie_nets { $net setDoNotTouch true }
puts "b0_eco: [dict size $changed] nets changed"

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set handle [open $eco_dir/changed_nets.txt w]
puts $handle "# Generated by flow/b0_eco.tcl: nets whose connections the B0 patch changed"
foreach name [lsort [dict keys $changed]] { puts $handle $name }
close $handle

set handle [open $build_dir/spares_b0.txt w]
puts $handle "# Generated by flow/b0_eco.tcl: spare cells that took B0 functions"
puts $handle "# instance master x_um y_um function: plan line"
foreach entry $record {
    lassign $entry name master kind line
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $handle [format "%-24s %-22s %8.3f %8.3f %s" $name $master [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [join $line]]
}
close $handle

write_db $eco_dir/5_eco.odb
