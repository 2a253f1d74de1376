# ==============================================================================
# waggan_rake_shift.sdc    Scan shift mode constraints (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# Every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous and every crossing enters a synchronizer or a held
# word, so each direction is bounded by one core_clk period.
set_max_delay 868 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Bound of the fabric to core direction, for the same reason.
set_max_delay 868 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [get_ports [concat {smp_tdata[*] smp_tvalid sym_tready thru_in_data[*] thru_in_side[*]} \
    thru_in_valid $core_scan_in]]
set core_outputs [get_ports [concat {smp_tready sym_tdata[*] sym_tvalid sym_tlast sym_tuser[*]} \
    {thru_out_data[*] thru_out_side[*] thru_out_valid} $core_scan_out]]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------------------
# fabric_clk ports
# ------------------------------------------------------------------------------

set fabric_outside [at_mean_arrival fabric_clk]

set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[15]}]

set_input_delay  {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs
