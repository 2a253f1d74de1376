# ==============================================================================
# synth.tcl    Yosys synthesis of waggan_rake to ASAP7 cells
# ==============================================================================

yosys -import
source [file join [file dirname [info script]] platform.tcl]
package require json

set design     [::json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top        [dict get $design top]
set rtl_files  [dict get $design files]
set report_dir $build_dir/reports
file mkdir $report_dir

# Synthesis maps logic to LVT and flops to RVT, so SLVT is left to timing repair.
set clock_ps   $::env(SYNTH_CLOCK_PS)
set logic_libs [cell_libs SS LVT {AO INVBUF OA SIMPLE}]
set flop_lib   [cell_libs SS RVT SEQ]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Macros and the clock gate stay black boxes, whatever models the file list holds.
foreach lib [concat $macro_libs $flop_lib $logic_libs] {
    read_liberty -lib -overwrite $lib
}
set black_boxes {}
foreach cell [concat $macro_names ICGx1_ASAP7_75t_R] {
    lappend black_boxes --blackboxed-module $cell
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$black_boxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The bank grant stays a module of its own, so that the floorplan can hold it in
# the centre gap and the metal-only revision can find its gates.
setattr -mod -set keep_hierarchy 1 rake_bank_grant*

synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flops are named after the register they hold, for equivalence and scan lists.
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use {}
foreach pattern $dont_use_cells { lappend dont_use -dont_use $pattern }

dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set abc_libs {}
foreach lib $logic_libs { lappend abc_libs -liberty $lib }
abc -D $clock_ps -constr $constraints {*}$abc_libs {*}$dont_use
setundef -zero
opt_clean -purge

splitnets
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [concat $logic_libs $flop_lib $macro_libs] { lappend stat_libs -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
