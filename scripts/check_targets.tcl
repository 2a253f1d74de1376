# ==============================================================================
# check_targets.tcl    Specification targets that signoff does not measure
# ==============================================================================

foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_BUILD build/waggan_rake} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/waggan_rake/6_final.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/waggan_rake_func.sdc"}]
foreach file [list $odb_file $sdc_file flow/platform.tcl] {
    if {![file exists $file]} { error "check_targets: $file not found" }
}
source flow/platform.tcl

set failures {}

# One line a target, in columns: name, measured value, limit, verdict.
proc target {name value limit pass} {
    global failures
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} { lappend failures $name }
    puts [format "TARGET %-30s %-14s %-10s %s" $name $value $limit $verdict]
}

# ------------------------------------------------------------------------------
# Database and timing views
# ------------------------------------------------------------------------------

# The kit's Liberty has output-pin timing groups that OpenSTA reports and
# ignores. The FF files carry a few XOR and half-adder arcs that the SS files
# lack, none of them on a clock path, and the macro views are read once for
# each corner.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat [cell_libs [string toupper $corner] {RVT LVT SLVT}] $macro_libs] {
        if {![file exists $lib]} { error "check_targets: Liberty file $lib not found" }
        read_liberty -corner $corner $lib
    }
}

read_db $odb_file
puts "check_targets: $odb_file"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} { error "check_targets: $odb_file has no core area" }

# ------------------------------------------------------------------------------
# Cell inventory
# ------------------------------------------------------------------------------

# Standard cells are every instance but macros, taps, fillers and decaps
# (CORE SPACER). Spares are standard cells named spare_<group>_<kind>.
set macro_area 0.0
set tap_area   0.0
set cell_area  0.0
set cell_count 0
set slvt_count 0
set spare_area 0.0
set spare_groups {}
set cell_centres {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch [$master getType] {
        CORE_WELLTAP { set tap_area [expr {$tap_area + $area}]; continue }
        CORE_SPACER  { continue }
    }

    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt_count }

    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    lappend cell_centres [list $x $y]

    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![regexp {^(spare_\d+)_} $name -> group]} { error "check_targets: spare $name names no group" }
        set spare_area [expr {$spare_area + $area}]
        dict lappend spare_groups $group [list $x $y]
    }
}
if {!$cell_count} { error "check_targets: $odb_file holds no standard cells" }

puts [format "check_targets: %d standard cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
    $cell_count $cell_area $tap_area $macro_area $core_area]

# ------------------------------------------------------------------------------
# Utilization and SLVT share
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
target utilization [format %.2f%% $utilization] 52+-3% [expr {abs($utilization - 52.0) <= 3.0}]

set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
target slvt_share [format %.1f%% $slvt_share] <=32% [expr {$slvt_share <= 32.0}]

# ------------------------------------------------------------------------------
# Spare area and coverage
# ------------------------------------------------------------------------------

set spare_share [expr {100.0 * $spare_area / $cell_area}]
target spare_area [format %.2f%% $spare_share] >=2% [expr {$spare_share >= 2.0}]

# A group stands at the mean of its cells' centres, and every standard cell is
# measured from its own centre to the nearest group.
set group_centres {}
dict for {group points} $spare_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend group_centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "check_targets: [llength $group_centres] spare groups"

if {[llength $group_centres]} {
    set worst 0.0
    foreach point $cell_centres {
        lassign $point x y
        set nearest inf
        foreach centre $group_centres {
            lassign $centre gx gy
            set distance [expr {hypot($x - $gx, $y - $gy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} { set worst $nearest }
    }
    target spare_coverage [format %.1fum $worst] <=25um [expr {$worst <= 25.0}]
} else {
    target spare_coverage no_groups <=25um 0
}

# ------------------------------------------------------------------------------
# Clock tree structure
# ------------------------------------------------------------------------------

# Sinks are the clock pins of flops, latches and macros. Clock gates,
# buffers and inverters are tree cells, and the walk follows them.
proc sink_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return [regexp {clk$} $pin] }
    return [expr {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] && $pin eq "CLK"}]
}

proc tree_cell {inst} {
    return [regexp {^(BUF|CLKBUF|HB|INV|ICG)} [[$inst getMaster] getName]]
}

# A built tree drives its sinks from leaf buffers of a few tens, so a clock net
# with more loads than this has no tree behind it.
set tree_fanout_limit 64
set tree_built {}

foreach clock {core_clk fabric_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "check_targets: no net on port $clock" }
    set nets [list [$port getNet]]
    set seen {}
    set sinks 0
    set tree_cells 0
    set widest 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[sink_pin $iterm]} {
                incr sinks
            } elseif {[tree_cell $inst]} {
                incr tree_cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        if {$loads > $widest} { set widest $loads }
    }
    puts "check_targets: $clock reaches $sinks sinks through $tree_cells tree cells, widest net $widest loads"
    dict set tree_built $clock [expr {$sinks > 0 && $widest <= $tree_fanout_limit}]
    target ${clock}_tree_fanout $widest <=$tree_fanout_limit [dict get $tree_built $clock]
}

# ------------------------------------------------------------------------------
# Clock timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "check_targets: wire parasitics are placement estimates"

# Every sink pin must carry a clock.
set unclocked 0
set sink_count 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![sink_pin $iterm]} continue
        incr sink_count
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![llength [get_property $pin clocks]]} {
            incr unclocked
            if {$unclocked <= 5} { puts "check_targets: [$inst getName] is not clocked" }
        }
    }
}
if {!$sink_count} { error "check_targets: no clock sinks found" }
target unclocked_sinks $unclocked/$sink_count 0 [expr {$unclocked == 0}]

# Insertion delay and skew from the rising edge at each port to every sink,
# as OpenSTA reports them. No numeric limit applies, so each figure fails only
# where its clock has no tree.
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "build/checks/targets"}]
file mkdir $report_dir
foreach corner {ss ff} {
    set report_file $report_dir/latency_$corner.rpt
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $report_file
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    foreach clock {core_clk fabric_clk} {
        # The rise section of this clock alone
        set start [string first "Clock $clock\n" $text]
        if {$start < 0} { error "check_targets: $clock missing from $report_file" }
        set section [string range $text $start end]
        set next [string first "\nClock " $section]
        if {$next > 0} { set section [string range $section 0 $next] }
        set fall [string first "fall -> fall" $section]
        if {$fall > 0} { set section [string range $section 0 $fall] }
        set number {(-?[0-9]+\.[0-9]+)}
        if {[string first "rise -> rise" $section] < 0 ||
            ![regexp "\n\\s*$number\\s+$number latency\\s*\n\\s*$number skew" $section -> minimum maximum skew]} {
            error "check_targets: no rise latency of $clock at $corner in $report_file"
        }
        set built [dict get $tree_built $clock]
        target ${clock}_${corner}_insertion_max ${maximum}ps none $built
        target ${clock}_${corner}_insertion_min ${minimum}ps none $built
        target ${clock}_${corner}_skew          ${skew}ps    none $built
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_targets: FAILED [llength $failures]: [join $failures {, }]"
    exit 1
}
puts "check_targets: PASSED"
