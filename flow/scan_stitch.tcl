# ==============================================================================
# scan_stitch.tcl    Sixteen scan chains stitched by location
# ==============================================================================

set block      [ord::get_db_block]
set core_chain_count 15
set fabric_chain     15

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

# The clock port behind a pin, through clock gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set domain_flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port'"
    }
    set location [$inst getLocation]
    dict lappend domain_flops $port [list $inst {*}$location]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A strip of flops runs north in its west half and back south in its east half,
# so each chain starts and ends near its pins on the south edge.
proc strip_order {flops} {
    set by_x  [lsort -integer -index 1 $flops]
    set half  [expr {[llength $by_x] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $north $south]
}

# A chain may not end on a synchronizer's first stage.
proc safe_tail {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *sync_meta* [[lindex $order $index 0] getName]]} break
    }
    if {$index < 0} { error "scan_stitch: a chain holds only synchronizer flops" }
    return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

set core_flops [lsort -integer -index 1 [dict get $domain_flops core_clk]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $core_count / $core_chain_count}]
    set last  [expr {($chain + 1) * $core_count / $core_chain_count - 1}]
    dict set chains $chain [safe_tail [strip_order [lrange $core_flops $first $last]]]
}
dict set chains $fabric_chain [safe_tail [strip_order [dict get $domain_flops fabric_clk]]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain clock length scan_in scan_out polarity, then one flop a line from scan_in"
dict for {chain order} $chains {
    set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
    set source [port_net "scan_in\[$chain\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $source
        set source [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low, and the tie goes with its last load.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }

    # SDFHx1 has only QN, so every flop inverts the shifted data.
    set length [llength $order]
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    puts $listing "chain $chain $clock $length scan_in\[$chain\] scan_out\[$chain\] $polarity"
    foreach entry $order { puts $listing [string map {\\ {}} [[lindex $entry 0] getName]] }
    puts "scan_stitch: chain $chain on $clock, $length flops, $polarity at scan_out"
}
close $listing
