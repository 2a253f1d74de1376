# ==============================================================================
# eco_route.tcl    Buffering ECO on the routed database, rerouting changed nets
# ==============================================================================

# The swaps of the ECO stage leave hold misses at FF that no flavour can
# mend. This stage buffers for them (and for slew when ECO_SLEW=1) with the
# extracted parasitics of the routed block, keeps every unchanged cell where
# it stands, and reroutes only the nets whose pins changed or moved.
# A round that makes setup WNS, hold WNS or the slew count worse is thrown
# away, and the database of the swaps goes on unchanged.

set eco_script [file normalize [info script]]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Two rounds by default: the second plans drivers on the first round's
# extraction. On run 026's swap database the first round took the flow's
# slew count from 74 to 3 (320.1 to 321.8 ps, nets that the first plan did
# not touch). A round that finds nothing to mend is not run. ECO_ROUNDS
# asks for another number.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set fill_cells [physical_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}]

# Each round and each judgement runs in a session of its own, since a session
# holds one database. Arguments pass through the environment.
proc eco_session {step args} {
    set env_args [list ECO_STEP=$step]
    foreach {name value} $args { lappend env_args $name=$value }
    exec env {*}$env_args openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $::eco_script \
        >@ stdout 2>@ stderr
}

# Figures of a database with the parasitics of its wires: extracted here
# unless a SPEF of the same wires is given.
proc judged_database {odb spef stage extract} {
    global report_dir
    eco_session judge ECO_ODB $odb ECO_SPEF $spef ECO_STAGE $stage ECO_EXTRACT $extract
    set handle [open $report_dir/${stage}_figures.dict]
    set figures [read $handle]
    close $handle
    return $figures
}

# A round that leaves port registers beyond the skew bound, where the database
# before it had none, is turned back too: in run 025 the leaf moves of the
# round put the port register u_ingress.chip[0] at +44.6 ps from the mean.
proc better {after before} {
    lassign [judged_figures $before] setup0 hold0 slew0 clocks0
    lassign [judged_figures $after] setup1 hold1 slew1 clocks1
    if {$setup1 < $setup0 || $hold1 < $hold0 || $slew1 > $slew0 || $clocks1 > $clocks0} { return 0 }
    if {[dict get $after "port registers beyond"] > [dict get $before "port registers beyond"]} { return 0 }
    return [expr {$setup1 > $setup0 || $hold1 > $hold0 || $slew1 < $slew0 || $clocks1 < $clocks0}]
}

# Placement and master of every instance, to find what a round changed.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

proc changed_instances {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} { lappend changed $inst }
    }
    return $changed
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Hold endpoints below zero at FF on the extracted wires, with the driver of
# each endpoint's net.
proc hold_misses {} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes ff -sort_by_slack -group_path_count 500 \
            -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        # The database escapes brackets in names and the timer does not, so
        # the pin is taken from the timer's object: by name, run 036's one
        # miss (a scan input of gen_lane[0]) was not found and not mended.
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        lappend misses [list $iterm [driver_of [$iterm getNet]] [get_full_name $pin]]
    }
    return $misses
}

# repair_timing -hold passes over a few endpoints (RSZ-0064): in run 020 the
# scan links into two spare flops kept -5.1 and -1.4 ps at FF. Where the net
# of a missed endpoint still has its old driver, delay buffers go in at the
# pin itself, up to three while its estimated slack is under the margin.
proc mend_hold_leftovers {misses} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach miss $misses {
        lassign $miss iterm driver name
        if {[driver_of [$iterm getNet]] ne $driver} continue
        lassign [[$iterm getInst] getLocation] x y
        for {set index 0} {$index < 3} {incr index} {
            set slack [get_property [get_pins $name] slack_min]
            if {$slack >= 8.0} break
            incr count
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
                -load_pins [get_pins $name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_pin_$count -net_name hold_pin_net_$count
        }
    }
    puts "eco_route: $count delay buffers put in at hold endpoints that repair passed over"
}

# Register clock pins over the clock pin slew bound go to another leaf. The
# sign-off bound is 60 ps at TT; these pins read 8 to 11% higher at SS, where
# this stage times them, so a pin over 60 ps at SS is moved (ECO_CLOCK_SLEW
# sets another bound). Two kinds miss it. A pin reached only across an SRAM
# (run 022: u_ingress.chip[0], 73.0 ps at TT, 80.3 ps at SS) goes to a leaf
# on its own side within 40 um. A pin on its own side whose leaf was routed
# long: in run 046 the global-route balance had put four port registers on a
# BUFx12 leaf 22 um from its other loads, the router drew 100 um of wire for
# a 28 x 3 um box, and the four pins read 2.2 kohm from the driver and
# 69.9 ps at TT against 24 to 36 ps for the rest. Such a pin goes to a leaf
# whose driver stands nearer than its own, the nearest that qualifies. A
# candidate leaf arrives within 10 ps of the register's own arrival (a trial
# that let two lane 0 registers move 75 ps earlier broke their scan links'
# hold by 40 ps), or, for a port register, within the 38 ps port window of
# the mean; its box with the pin keeps a half perimeter of 50 um or less, and
# one L-shaped path to its driver stays off every macro. Returns the leaf
# nets that lost or gained a pin, and the moved pins in ::clock_moved.
proc move_slow_clock_pins {port_pins} {
    global latency latency_mean
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bound [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 60.0}]
    set is_port {}
    foreach pin $port_pins { dict set is_port $pin 1 }
    find_core_tree
    update_latency
    set leaves [leaf_nets]
    set slow {}
    foreach leaf $leaves {
        lassign $leaf net driver registers
        foreach name $registers {
            if {[get_property [get_pins $name] slew_max] <= $bound} continue
            dict set slow $name [list $net $driver]
        }
    }
    set leaf_mean {}
    set boxes {}
    foreach leaf $leaves {
        lassign $leaf net driver registers
        dict set leaf_mean [$net getName] [measured_arrival $registers mid]
        dict set boxes [$net getName] [net_box $net]
    }

    set nets {}
    set ::clock_moved {}
    dict for {name entry} $slow {
        lassign $entry old old_driver
        set iterm [$block findITerm $name]
        lassign [iterm_point $iterm] x y
        lassign [iterm_point $old_driver] ox oy
        set across [expr {![path_clear $x $y $ox $oy]}]
        set reach [expr {$across ? 40.0 * $dbu : abs($ox - $x) + abs($oy - $y)}]
        set arrival [dict get $latency $name]
        set port [dict exists $is_port $name]
        set best ""
        set best_distance $reach
        set best_error 0.0
        foreach leaf $leaves {
            lassign $leaf net driver registers
            if {[$net getName] eq [$old getName]} continue
            lassign [iterm_point $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance >= $best_distance} continue
            if {[box_span_with [dict get $boxes [$net getName]] $x $y] > 50.0 * $dbu} continue
            if {![path_clear $x $y $dx $dy]} continue
            set mean [dict get $leaf_mean [$net getName]]
            if {$port} {
                set error [expr {abs($mean - $latency_mean)}]
                if {$error > 38.0} continue
            } else {
                set error [expr {abs($mean - $arrival)}]
                if {$error > 10.0} continue
            }
            set best_distance $distance
            set best_error $error
            set best $net
        }
        set slew [get_property [get_pins $name] slew_max]
        if {$best eq ""} {
            puts [format "eco_route: clock pin %s at %.1f ps, no nearer leaf" [string map {\\ {}} $name] $slew]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        dict set boxes [$best getName] [net_box $best]
        puts [format "eco_route: clock pin %s at %.1f ps moved from %s to %s, driver %.1f um away, %.1f ps from its %s" \
            [string map {\\ {}} $name] $slew [$old getName] [$best getName] [expr {$best_distance / double($dbu)}] \
            $best_error [expr {$port ? "port window mean" : "arrival"}]]
        dict set nets [$old getName] $old
        dict set nets [$best getName] $best
        dict set ::clock_moved $name 1
    }
    return $nets
}

# A copy of a SPEF without the named nets
proc spef_without {spef copy names} {
    # Names compared without escapes, which the SPEF and the timer write
    # differently for names that hold brackets.
    foreach name $names { dict set wanted [string map {\\ {}} $name] 1 }
    set skipped {}
    set in [open $spef]
    set out [open $copy w]
    set section ""
    set skip 0
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} { set section map }
        if {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} { set section "" }
        if {$section eq "map" && [llength $line] == 2 && [dict exists $wanted [string map {\\ {}} [lindex $line 1]]]} {
            dict set skipped [lindex $line 0] 1
        }
        if {[string match {\*D_NET *} $line] && [dict exists $skipped [lindex $line 1]]} { set skip 1 }
        if {!$skip} { puts $out $line }
        if {$skip && [string match {\*END*} $line]} { set skip 0 }
    }
    close $in
    close $out
    if {[dict size $skipped] != [llength $names]} {
        error "eco_route: [dict size $skipped] of [llength $names] nets found in $spef"
    }
}


# ------------------------------------------------------------------------------
# Drivers of slew misses, sized on the extracted wires
# ------------------------------------------------------------------------------

# Run 026's 62 slew misses at SS sat on 18 nets, 17 of them driven by
# placement repeaters (BUFx2 to BUFx6f) 100 um or more from their loads, whose
# routed wires weigh 40 to 45 fF. Repair that plans repeaters on placement
# estimates reads those wires far too light (runs/026-clean.rst, section 5),
# but a driver's size is judged exactly on the wires that are already
# extracted: the same SPEF times the larger cell. A probe on run 026's final
# database found, for 16 of the 18 nets, a larger cell of the same family
# that brings every load under 300 ps at SS with better setup slack at its
# output. Each driver of a net with a load over its limit goes to the
# smallest such cell whose loads stay under the aim at every corner and whose
# input net gets no new miss. Where even the largest cell misses the aim, a
# repeater of that largest size goes in halfway between the driver and its
# loads, judged on estimates like every new net of the round.
set drive_aim_ps 300.0

# Plans and judgements count a pin as a slew miss from ECO_SLEW_LIMIT, by
# default the Liberty limit of 320 ps. An aim of 305 ps, to leave room for
# the metal-only revision's route, sized 46 drivers in run 046, and the
# round lost 20 ps of setup on a lane path and was thrown away. Room for
# that route is now planned only where setup can pay for it (near_limit_nets).
proc slew_margin_limit {} {
    set limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 320.0}]
    set_max_transition $limit [current_design]
}

proc drive_info {name} {
    if {![regexp {^(.+?)x(p?)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family point number fast vt]} { return "" }
    set drive [expr {$point eq "p" ? double("0.$number") : double($number)}]
    return [list $family $drive $vt]
}

# Same-family masters by drive, without the platform's unusable sizes. The
# scan flop family is allowed here: a larger SDFH keeps pins and chain.
proc family_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set info [drive_info [$master getName]]
            if {$info eq "" || [regexp {x1p|xp} [$master getName]]} continue
            lassign $info family drive vt
            if {[get_lib_cells -quiet */[$master getName]] eq ""} continue
            dict lappend masters "$family $vt" [list $drive $master]
        }
    }
    dict for {key list} $masters { dict set masters $key [lsort -real -index 0 $list] }
    return $masters
}

proc load_slew_worst {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc slew_miss_nets {} {
    global report_dir
    report_check_types -max_slew -violators > $report_dir/eco_drive_slew.rpt
    set handle [open $report_dir/eco_drive_slew.rpt]
    set nets {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    close $handle
    return [dict keys $nets]
}

# The metal-only revision's route moves A0 wires beside its own and takes
# A0 pins near the limit over it: in run 046 a BUFx3 net of 169 um that A0
# left under 320 ps read 350.7 ps at SS in B0, with 7 um more M2 and 36 more
# vias around the moved neighbours. Nets with a load between the drive aim
# and the limit are sized too, to the smallest cell of the family that brings
# them under the aim, where the driver's output and the drivers of its inputs
# keep ECO_NEAR_SLACK (25 ps) of setup at SS, so that the larger input pin
# cannot cost a failing path. They get no repeater.
proc near_limit_nets {misses} {
    global report_dir drive_aim_ps
    set bound [expr {[info exists ::env(ECO_NEAR_SLACK)] ? $::env(ECO_NEAR_SLACK) : 25.0}]
    set_max_transition $drive_aim_ps [current_design]
    set nets [slew_miss_nets]
    file rename -force $report_dir/eco_drive_slew.rpt $report_dir/eco_drive_near.rpt
    slew_margin_limit
    set near {}
    foreach name $nets {
        if {[lsearch -exact $misses $name] >= 0} continue
        set driver_pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
        if {[llength $driver_pins] != 1} continue
        set pins [list $driver_pins]
        foreach pin [get_pins -of_objects [get_cells -of_objects $driver_pins] -filter "direction==input"] {
            set input [get_nets -quiet -of_objects $pin]
            if {$input eq ""} continue
            foreach upstream [get_pins -quiet -of_objects $input -filter "direction==output"] { lappend pins $upstream }
        }
        set ok 1
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} continue
            if {[sta::time_sta_ui $slack] < $bound} { set ok 0 }
        }
        if {$ok} { lappend near $name }
    }
    return $near
}

# The choice is made in a session of its own, with the extracted wires and no
# estimator, since a timing query after a master swap stops the estimator
# (EST-0104). The round applies the plan before it builds its parasitics.
proc plan_slew_drivers {index plan_file} {
    global report_dir drive_aim_ps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [family_masters]
    set nets [slew_miss_nets]
    set near [near_limit_nets $nets]
    set plan [open $plan_file w]
    set handle [open $report_dir/eco_route_${index}_drivers.rpt w]
    puts $handle [format "%-12s %-28s %-24s %-40s %9s %9s" net driver before after "slew ps" "after ps"]
    set sized 0
    set repeaters 0
    foreach name [concat $nets $near] {
        set is_near [expr {[lsearch -exact $near $name] >= 0}]
        # The timer's names and the database's differ where a name holds
        # brackets (the database escapes them), so the database net is taken
        # from the timer's object, and names pass between the two only as
        # the timer spells them.
        set net [get_nets $name]
        set db_net [sta::sta_to_db_net $net]
        set driver [driver_of $db_net]
        if {$driver eq ""} {
            puts $handle [format "%-12s %s" $name "no driver in the block"]
            continue
        }
        set inst [$driver getInst]
        set old [$inst getMaster]
        set before [load_slew_worst $net]
        set info [drive_info [$old getName]]
        set chosen ""
        set largest ""
        if {$info ne "" && ![$inst isDoNotTouch]} {
            lassign $info family drive vt
            set inputs {}
            set driver_pin [get_pins -of_objects $net -filter "direction==output"]
            foreach pin [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction==input"] {
                set input [get_nets -quiet -of_objects $pin]
                if {$input ne ""} {
                    lappend inputs [list $input [expr {max([load_slew_worst $input], $drive_aim_ps)}]]
                }
            }
            foreach candidate [dict get $masters "$family $vt"] {
                lassign $candidate size master
                if {$size <= $drive} continue
                $inst swapMaster $master
                set largest $master
                set ok [expr {[load_slew_worst $net] <= $drive_aim_ps}]
                foreach input $inputs {
                    lassign $input input_net bound
                    if {[load_slew_worst $input_net] > $bound} { set ok 0 }
                }
                if {$ok} { set chosen $master; break }
            }
        }
        if {$chosen ne ""} {
            $inst swapMaster $chosen
            set after [load_slew_worst $net]
            $inst swapMaster $old
            incr sized
            puts $plan [list size [$inst getName] [$chosen getName]]
            puts $handle [format "%-12s %-28s %-24s %-40s %9.1f %9.1f" $name [$inst getName] [$old getName] \
                [$chosen getName] $before $after]
            continue
        }
        # A driver that is already the largest of its family gets the
        # repeater too (run 036: an XNOR2x2 left two pins at 322 ps).
        if {$is_near} {
            if {$chosen eq "" && $largest ne ""} { $inst swapMaster $old }
            puts $handle [format "%-12s %-28s %-24s %-40s %9.1f %9s" $name [$inst getName] [$old getName] \
                "near the limit, no cell reaches the aim" $before "-"]
            continue
        }
        if {$info eq "" || [$inst isDoNotTouch]} {
            puts $handle [format "%-12s %-28s %-24s %s" $name [$inst getName] [$old getName] "not sized, no repeater"]
            continue
        }
        $inst swapMaster $old
        # A repeater of the largest buffer halfway to the loads' centre
        lassign [$driver getAvgXY] ok dx dy
        set loads {}
        set sx 0.0
        set sy 0.0
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend loads [get_full_name $pin]
        }
        set x [expr {($dx + $sx / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {($dy + $sy / [llength $loads]) / 2.0 / $dbu}]
        incr repeaters
        set buffer [lindex [dict get $masters "BUF $vt"] end 1]
        puts $plan [list repeat $name [$buffer getName] $x $y $loads]
        puts $handle [format "%-12s %-28s %-24s %-40s %9.1f %9s" $name [$inst getName] [$old getName] \
            "repeater [$buffer getName] at [format %.1f,%.1f $x $y]" $before "estimate"]
    }
    close $handle
    close $plan
    puts "eco_route: round $index, [llength $nets] nets over the slew limit and [llength $near] near it with setup to spare, $sized drivers to size, $repeaters repeaters"
}

# Applies a plan to the database before the round's parasitics are built.
# Returns the nets that a repeater split, whose extracted wires no longer hold.
proc apply_slew_plan {index plan_file} {
    set block [ord::get_db_block]
    set split {}
    set count 0
    set handle [open $plan_file]
    while {[gets $handle line] >= 0} {
        switch [lindex $line 0] {
            size {
                lassign $line kind name master
                [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
            }
            repeat {
                lassign $line kind net buffer x y loads
                incr count
                set pins {}
                foreach load $loads { lappend pins [get_pins $load] }
                insert_buffer -buffer_cell $buffer -net $net -load_pins $pins -location [list $x $y] \
                    -buffer_name slew_rep_${index}_$count -net_name slew_rep_net_${index}_$count
                lappend split $net
            }
        }
    }
    close $handle
    return $split
}

proc drivers_step {} {
    global corners
    load_design $::env(ECO_ODB)
    foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF) }
    read_budgets
    slew_margin_limit
    plan_slew_drivers $::env(ECO_INDEX) $::env(ECO_PLAN)
}

# One round: repair, legalize the new and resized cells around the locked
# rest, reroute the touched nets.
proc eco_round {index odb_in spef_in odb_out} {
    global corners report_dir fill_cells
    load_design $odb_in
    set block [ord::get_db_block]
    remove_fillers
    set snapshot [placement_snapshot]
    global_route -start_incremental -allow_congestion

    # Drivers of slew misses sized, and repeaters put in, from the plan made on
    # this database's extracted wires (ECO_DRIVE=0 leaves them out).
    set spef_read $spef_in
    set plan_file [file rootname $odb_out]_drivers.plan
    if {[file exists $plan_file]} {
        set split [apply_slew_plan $index $plan_file]
        if {[llength $split]} {
            set spef_read [file rootname $odb_out]_unsplit.spef
            spef_without $spef_in $spef_read $split
        }
    }

    # Nets the repair makes or changes are estimated from their placement, and
    # every other net reads its extracted wires. Without the estimate the
    # resizer fell back to wire-load models: a repeater it put in for slew
    # drove 47 fF once routed, and setup fell from +1.0 to -101.2 ps. The
    # SPEF is read after the fillers go and incremental routing starts, since
    # read before them it left the estimator in a state that repair_design
    # refuses (EST-0104).
    estimate_parasitics -placement
    foreach corner $corners { read_spef -corner $corner $spef_read }
    read_budgets

    # Register clock pins over 60 ps at SS go to a nearer leaf
    # (move_slow_clock_pins; ECO_CLOCK_MOVES=0 leaves them). Moving registers
    # reached across a macro at the tree stage instead (CTS_MACRO_MOVES=1)
    # gave run 028 a global-route stage 36 ps worse in setup, so the move is
    # made here, where only the pins that miss are moved and the round is
    # judged on its extraction, port skew included.
    set clock_nets {}
    set ::clock_moved {}
    find_core_tree
    update_latency
    set port_pins [port_register_pins core_clk $::latency]
    if {![info exists ::env(ECO_CLOCK_MOVES)] || $::env(ECO_CLOCK_MOVES)} {
        set clock_nets [move_slow_clock_pins $port_pins]
    }

    # Port registers more than 38 ps from the mean arrival at SS, 5 ps inside
    # the 43.4 ps bound, go to a leaf nearer the mean. In run 046 the routed
    # leaf of `tick` and three bank write registers came out 14 ps later than
    # on its global route, at +49.0 ps (ECO_PORT_MOVES=0 leaves them).
    if {![info exists ::env(ECO_PORT_MOVES)] || $::env(ECO_PORT_MOVES)} {
        set leaf_before {}
        # A register that the clock pin move placed stays where it went.
        set port_left {}
        foreach pin $port_pins {
            if {![dict exists $::clock_moved $pin]} { lappend port_left $pin }
        }
        foreach pin $port_left { dict set leaf_before $pin [[[$block findITerm $pin] getNet] getName] }
        swap_leaves $port_left 38.0 40.0 50.0
        foreach pin $port_left {
            set net [[$block findITerm $pin] getNet]
            set old [dict get $leaf_before $pin]
            if {[$net getName] eq $old} continue
            dict set clock_nets $old [$block findNet $old]
            dict set clock_nets [$net getName] $net
        }
    }

    # Timing queries after the moves stop the estimator (EST-0104), so the
    # parasitics are built again: the moved leaf nets from their placement,
    # the rest from their extracted wires.
    if {[dict size $clock_nets]} {
        set spef_kept [file rootname $odb_out]_kept.spef
        spef_without $spef_read $spef_kept [dict keys $clock_nets]
        estimate_parasitics -placement
        foreach corner $corners { read_spef -corner $corner $spef_kept }
        read_budgets
    }

    # Slew repair on the routed block is asked for by ECO_SLEW=1 only. Its
    # repeaters are judged on placement estimates, which read long routed
    # wires far too light: on run 018's block one round was kept (+2.5 ps
    # setup, 98 to 45 slew violations), but on run 020's a BUFx12f it put on
    # a lane's path into a finger table drove 33 fF of routed wire at 184 ps
    # and setup fell from +0.5 to -103.5 ps. Hold repair keeps setup: it adds
    # no buffer that makes a setup path fail, and its buffers stand beside
    # their endpoints.
    if {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW)} {
        repair_design -slew_margin 5 -cap_margin 5 -max_utilization 70
        if {[sta::worst_slack_cmd max] < 0} {
            repair_timing -setup -setup_margin 0 -repair_tns 0 -max_utilization 70
        }
    }
    free_scan_en
    set misses [hold_misses]
    repair_timing -hold -hold_margin 8 -max_utilization 70 -max_buffer_percent 5
    mend_hold_leftovers $misses
    hold_scan_en

    # Only cells that are new or resized move; the rest are locked around
    # legalization and given back their status after it.
    set changed [changed_instances $snapshot]
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] >= 0} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set changed [changed_instances $snapshot]
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    set nets [dict merge $nets $clock_nets]

    # Pins that an earlier try of this round left without an access point
    # (DRT-1231) get room: every net of the cells within 2 um of them is
    # routed again too.
    if {[info exists ::env(ECO_ACCESS_PINS)] && $::env(ECO_ACCESS_PINS) ne ""} {
        set reach [expr {2 * [$block getDbUnitsPerMicron]}]
        foreach name [split $::env(ECO_ACCESS_PINS) ,] {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} { error "eco_route: pin $name not found" }
            set box [[$iterm getInst] getBBox]
            set x0 [expr {[$box xMin] - $reach}]
            set y0 [expr {[$box yMin] - $reach}]
            set x1 [expr {[$box xMax] + $reach}]
            set y1 [expr {[$box yMax] + $reach}]
            foreach inst [$block getInsts] {
                set other [$inst getBBox]
                if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
                foreach other_iterm [$inst getITerms] {
                    set net [$other_iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    set wired 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wired
        }
    }
    puts [format "eco_route: round %d, %d cells new or changed, %d nets to reroute (%d had wires)" \
        $index [llength $changed] [dict size $nets] $wired]
    set handle [open $report_dir/eco_route_${index}_changes.rpt w]
    foreach inst $changed {
        puts $handle "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    close $handle

    # The incremental router takes every routed wire as a blockage, and on
    # run 026's block it sent the rerouted long nets round the full region:
    # a driver sized for a 193 um route got 313 um, 141 um of it on M2 and
    # M3, and read 884 ps at its loads. With -resistance_aware, the global
    # routes of the seven longest such nets came out at 99 to 157 um, near
    # their half perimeters, where the plain mode gave 186 to 364 um.
    global_route -end_incremental -allow_congestion -resistance_aware \
        -congestion_report_file $report_dir/eco_route_${index}_congestion.rpt
    filler_placement -prefix FILL_ECO${index}_ $fill_cells
    global_connect
    check_placement -verbose

    detailed_route -output_drc $report_dir/eco_route_${index}_drc.rpt -save_guide_updates -verbose 1 \
        -droute_end_iter 30
    set markers 0
    if {[file exists $report_dir/eco_route_${index}_drc.rpt]} {
        set handle [open $report_dir/eco_route_${index}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "eco_route: round $index, $markers violations left by the router"
    rename_instance_nets
    write_db $odb_out
    set handle [open $report_dir/eco_route_${index}_markers.txt w]
    puts $handle $markers
    close $handle
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "drive"}]

proc judge_step {} {
    global corners report_dir
    load_design $::env(ECO_ODB)
    if {$::env(ECO_EXTRACT)} {
        read_extraction $::env(ECO_ODB) $::env(ECO_SPEF)
    } else {
        foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF) }
        read_budgets
    }
    slew_margin_limit
    set figures [eco_figures $::env(ECO_STAGE)]
    set handle [open $report_dir/$::env(ECO_STAGE)_figures.dict w]
    puts $handle $figures
    close $handle
}

proc drive_step {} {
    global build_dir report_dir rounds
    set best_odb  $build_dir/5_3_eco.odb
    set best_spef $build_dir/5_2_route.spef
    set best [judged_database $best_odb $best_spef eco_route_before 0]
    set rows [list [list swaps $best -]]

    set slew_mode [expr {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW)}]
    set from_odb $best_odb
    set from_spef $best_spef
    set from $best
    for {set index 1} {$index <= $rounds} {incr index} {
        lassign [judged_figures $from] setup hold slew clocks
        if {$setup >= 0 && $hold >= 0 && $slew == 0 && $clocks == 0} break
        set odb  $build_dir/5_4_eco_round_$index.odb
        set spef $build_dir/5_4_eco_round_$index.spef
        file delete $report_dir/eco_route_${index}_markers.txt
        file delete [file rootname $odb]_drivers.plan
        if {![info exists ::env(ECO_DRIVE)] || $::env(ECO_DRIVE)} {
            eco_session drivers ECO_INDEX $index ECO_ODB $from_odb ECO_SPEF $from_spef \
                ECO_PLAN [file rootname $odb]_drivers.plan
        }
        # The router can stop on a pin left without an access point by the
        # new cells and the kept wires beside it (DRT-1231, run 046). The
        # round is then made again with the nets around such pins routed
        # again too, up to three times. Each try writes a log of its own in
        # the reports, so that the stage log holds no error that was mended.
        set access_pins {}
        for {set try 0} {1} {incr try} {
            set round_log $report_dir/eco_route_${index}_round_$try.log
            set failed [catch {
                exec env ECO_STEP=round ECO_INDEX=$index ECO_ODB=$from_odb ECO_SPEF=$from_spef ECO_OUT=$odb \
                    ECO_ACCESS_PINS=[join $access_pins ,] \
                    openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $::eco_script \
                    >& $round_log
            } message]
            if {!$failed} {
                puts [exec tail -n 20 $round_log]
                break
            }
            set handle [open $round_log]
            set found [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
            close $handle
            if {![llength $found] || $try >= 3} { error "eco_route: round $index failed: $message" }
            foreach {line pin} $found { lappend access_pins $pin }
            puts "eco_route: round $index, try [expr {$try + 2}] with the nets around [llength $access_pins] pins without access"
        }
        set handle [open $report_dir/eco_route_${index}_markers.txt]
        set markers [string trim [read $handle]]
        close $handle
        set figures [judged_database $odb $spef eco_route_round_$index 1]
        lappend rows [list "round $index" $figures $markers]
        if {$markers == 0 && [better $figures $best]} {
            set best_odb $odb
            set best_spef $spef
            set best $figures
            set from_odb $odb
            set from_spef $spef
            set from $figures
            continue
        }
        # A slew round judges its repeaters on placement estimates, and the
        # paths they slow show only on the extraction after it. With
        # ECO_SLEW=1 such a round is carried: the next round repairs on its
        # extracted wires and is judged against the kept database, which
        # stays the fallback. A carried round must have fewer slew misses
        # than the round it started from, and no router marker.
        lassign [judged_figures $figures] setup1 hold1 slew1
        lassign [judged_figures $from] setup0 hold0 slew0
        if {$slew_mode && $markers == 0 && $slew1 < $slew0 && $index < $rounds} {
            puts "eco_route: round $index carried to the next round (slew $slew0 to $slew1)"
            set from_odb $odb
            set from_spef $spef
            set from $figures
            continue
        }
        puts "eco_route: round $index kept out ($markers router markers)"
        break
    }

    set handle [open $report_dir/eco_route_figures.rpt w]
    puts -nonewline $handle [format "%-24s" figure]
    foreach row $rows { puts -nonewline $handle [format " %12s" [lindex $row 0]] }
    puts $handle ""
    foreach name [dict keys [lindex $rows 0 1]] {
        puts -nonewline $handle [format "%-24s" $name]
        foreach row $rows { puts -nonewline $handle [format " %12s" [dict get [lindex $row 1] $name]] }
        puts $handle ""
    }
    puts -nonewline $handle [format "%-24s" "router markers"]
    foreach row $rows { puts -nonewline $handle [format " %12s" [lindex $row 2]] }
    puts $handle ""
    close $handle
    puts [exec cat $report_dir/eco_route_figures.rpt]
    puts "eco_route: database kept [file tail $best_odb]"

    file copy -force $best_odb $build_dir/5_4_eco_route.odb
    file copy -force $best_spef $build_dir/5_4_eco_route.spef
}

switch $step {
    round { eco_round $::env(ECO_INDEX) $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_OUT) }
    judge { judge_step }
    drivers { drivers_step }
    drive { drive_step }
    default { error "eco_route: unknown step $step" }
}
