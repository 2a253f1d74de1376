# ==============================================================================
# eco_lib.tcl    Procedures shared by the ECO stages on the routed database
# ==============================================================================

# A net named as an instance makes its extracted nodes (net:index) read as
# that instance's pins, so such nets are renamed before extraction.
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        $net rename ${name}_net
        incr renamed
    }
    puts "eco: $renamed nets named as instances renamed"
}

# ------------------------------------------------------------------------------
# Extracted parasitics and figures
# ------------------------------------------------------------------------------

# Global-route parasitics missed the detours of the routed wires by up to
# 80 ps on the bank enables, so repair starts from the extracted layout.
# Extraction rewrites the wires it reads: on run 017 it left 0.57 million of
# 3.08 million wire entries, and the detailed route after it met 834,000
# markers in a third of its first pass. It runs in a session of its own on
# the written database.
proc read_extraction {odb spef} {
    global corners platform_dir
    file delete $spef
    set steps [join [list \
        [list read_db $odb] \
        [list define_process_corner -ext_model_index 0 X] \
        [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules] \
        [list write_spef $spef]] \n]
    exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
        << "if {\[catch [list $steps] message\]} { puts \$message; exit 1 }" >@ stdout 2>@ stderr
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    read_budgets
}

# The SDC is read again once the extracted wires are in, so that its port
# budgets count from the register at the mean clock arrival on those wires,
# as in the sign-off run, which reads the SPEF first. Read before them, the
# reference register of run 022 stood 11 ps early, and setup read +0.8 ps
# where the sign-off run read -10.2 ps.
proc read_budgets {} {
    global sdc_file
    read_sdc $sdc_file
}

# Figures of the current layout
proc eco_figures {stage} {
    global corners
    report_corners $stage
    set figures {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        dict set figures "$corner setup WNS" [slack_ps [sta::worst_slack_scene $scene max]]
        dict set figures "$corner setup TNS" [slack_ps [sta::total_negative_slack_scene_cmd $scene max]]
        dict set figures "$corner hold WNS" [slack_ps [sta::worst_slack_scene $scene min]]
    }
    dict set figures "slew violations" [sta::max_slew_violation_count]
    dict set figures "cap violations" [sta::max_capacitance_violation_count]
    dict set figures "clock pins over" [clock_pins_over]
    lassign [dict get [report_port_skew $stage ss core_clk 43.4] core_clk] mean worst over
    dict set figures "port skew worst" [format %.1f $worst]
    dict set figures "port registers beyond" $over
    return $figures
}

# Register clock pins over the clock pin slew bound of the ECO route stage:
# 60 ps at SS (ECO_CLOCK_SLEW), against sign-off's 60 ps at TT.
proc clock_pins_over {} {
    set bound [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 60.0}]
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $bound} { incr count }
    }
    return $count
}

# Setup WNS, hold WNS, slew violations and clock pins over the bound judge a
# round, which is discarded when any of them gets worse. Slack above zero
# counts as zero, so a round is not turned back for margin it spends where
# nothing fails.
proc judged_figures {figures} {
    global corners
    set setup 0.0
    set hold 0.0
    foreach corner $corners {
        set setup [expr {min($setup, [dict get $figures "$corner setup WNS"])}]
        set hold [expr {min($hold, [dict get $figures "$corner hold WNS"])}]
    }
    return [list $setup $hold [dict get $figures "slew violations"] [dict get $figures "clock pins over"]]
}

# ------------------------------------------------------------------------------
# Threshold voltage flavours
# ------------------------------------------------------------------------------

proc flavour {master_name vt} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base]} { return "" }
    set master [[ord::get_db] findMaster $base$vt]
    return [expr {$master eq "NULL" ? "" : $master}]
}

proc vt_of {master_name} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { return "" }
    return $vt
}
