# ==============================================================================
# ir_estimate.tcl    Static IR drop estimate of the placed grid
# ==============================================================================

source [file join [file dirname [info script]] platform.tcl]
set_thread_count $::env(FLOW_THREADS)

# Power is taken at the typical corner, as sign-off does.
suppress_message STA 1212
foreach lib [concat [cell_libs TT {RVT LVT SLVT}] $macro_libs] { read_liberty $lib }
read_db $build_dir/4_place.odb
read_sdc constraints/waggan_rake_func.sdc
source $platform_dir/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
estimate_parasitics -placement

# Without the workload, every input toggles at a tenth of the clock rate.
set_power_activity -input -activity 0.1
set macro_power {fakeram_256x128 3.0e-3 fakeram7_128x64 1.0e-3 fakeregfile_64x64 1.2e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
report_power > $build_dir/reports/ir_power.rpt

set_pdnsim_net_voltage -net VDD -voltage 0.70
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $build_dir/reports/ir_$net.csv
}
