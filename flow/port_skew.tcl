# ==============================================================================
# port_skew.tcl    Clock arrival of the registers on port paths
# ==============================================================================

# Port budgets count from the mean clock arrival of a clock's registers, so a
# register on a port path must be clocked close to that mean. The latency of a
# register is taken as the SDC's helper takes it (midway between the early and
# the late arrival of its active edge), so that the flow aims at the figure
# that the port budgets use.

# Names as the database spells them, which the timer escapes otherwise.
proc db_pin_name {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Empty for the top, which stands for a port among the start and end points.
proc db_inst_name {cell} {
    set inst [sta::sta_to_db_inst $cell]
    return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

# {pin_name ps} of every register of the clock at the corner, and their mean.
proc register_latency_table {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} { error "port_skew: no latencies of $clock at $corner" }
    set table {}
    dict for {pin corners} $pins {
        dict set table [db_pin_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [list $table [sta::time_sta_ui [dict get $means $corner]]]
}

# Data ports of a clock: every port timed against it, clocks and the
# case-analysis ports left out.
proc clock_data_ports {clock} {
    set inputs {}
    set outputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name in {scan_en core_rst_n fabric_rst_n}} continue
        lappend inputs $port
    }
    foreach port [all_outputs] { lappend outputs $port }
    return [list $inputs $outputs]
}

# Clock pins of the registers of the clock that a port reaches through logic,
# or that reach a port. The table limits them to the clock's registers.
proc port_register_pins {clock table} {
    lassign [clock_data_ports $clock] inputs outputs
    set found {}
    foreach port $inputs {
        foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
            dict set found [db_inst_name $cell] 1
        }
    }
    foreach port $outputs {
        foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
            dict set found [db_inst_name $cell] 1
        }
    }
    set pins {}
    foreach inst [dict keys $found] {
        if {[dict exists $table $inst/CLK]} { lappend pins $inst/CLK }
    }
    return [lsort $pins]
}

# The driver of the net on a register clock pin: a clock gate, a tap or a tree
# buffer.
proc clock_pin_driver {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [[$other getInst] getName] }
    }
    return ""
}

# Writes the spread of the port registers around the mean of each clock, with
# the worst registers, and returns {clock {mean worst over count}}.
proc report_port_skew {stage corner clocks limit} {
    global report_dir
    set handle [open $report_dir/${stage}_port_skew.rpt w]
    set result {}
    foreach clock $clocks {
        lassign [register_latency_table $clock $corner] table mean
        set pins [port_register_pins $clock $table]
        set offsets {}
        foreach pin $pins { lappend offsets [list $pin [expr {[dict get $table $pin] - $mean}]] }
        set offsets [lsort -real -index 1 $offsets]
        set over 0
        set worst 0.0
        foreach entry $offsets {
            set offset [lindex $entry 1]
            if {abs($offset) > $limit} { incr over }
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        puts $handle [format "%s at %s: mean %.1f ps over %d registers; %d port registers, worst %+.1f ps, %d beyond %.1f ps" \
            $clock $corner $mean [dict size $table] [llength $pins] $worst $over $limit]
        set shown [concat [lrange $offsets 0 9] [lrange $offsets end-9 end]]
        foreach entry [lsort -unique -index 0 $shown] {
            lassign $entry pin offset
            puts $handle [format "    %+7.1f  %-50s %s" $offset $pin [clock_pin_driver $pin]]
        }
        dict set result $clock [list $mean $worst $over [llength $pins]]
    }
    close $handle
    puts [exec cat $report_dir/${stage}_port_skew.rpt]
    return $result
}
