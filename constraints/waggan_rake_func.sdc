# ==============================================================================
# waggan_rake_func.sdc    Functional mode constraints (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk   -period 868  [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# Shift is off, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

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
# Resets
# ------------------------------------------------------------------------------

# core_rst_n is asynchronous at the port and enters a two-flop synchronizer, so
# it is bounded by one period from a zero input delay and has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 868 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes the reset at any phase.
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n is bounded in the same way.
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_max_delay 868 -ignore_clock_latency -from [get_ports fabric_rst_n]
# The synchronizer takes the reset at any phase.
set_false_path -hold -from [get_ports fabric_rst_n]

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Samples in
set_input_delay  {*}$core_outside -max 350 [get_ports {smp_tdata[*] smp_tvalid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {smp_tdata[*] smp_tvalid}]
set_output_delay {*}$core_outside -max 350 [get_ports smp_tready]
set_output_delay {*}$core_outside -min 0   [get_ports smp_tready]

# Symbols out
set_output_delay {*}$core_outside -max 390 [get_ports {sym_tdata[*] sym_tvalid sym_tlast sym_tuser[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {sym_tdata[*] sym_tvalid sym_tlast sym_tuser[*]}]
set_input_delay  {*}$core_outside -max 390 [get_ports sym_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports sym_tready]

# Through-bus
set_input_delay  {*}$core_outside -max 430 [get_ports {thru_in_data[*] thru_in_side[*] thru_in_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {thru_in_data[*] thru_in_side[*] thru_in_valid}]
set_output_delay {*}$core_outside -max 470 [get_ports {thru_out_data[*] thru_out_side[*] thru_out_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {thru_out_data[*] thru_out_side[*] thru_out_valid}]

# Scan chains 0 to 14 are timed in shift mode. Here their pins get half a
# period, which any chain head or tail meets.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 434 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 434 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_out]

# ------------------------------------------------------------------------------
# fabric_clk interfaces
# ------------------------------------------------------------------------------

set fabric_outside [at_mean_arrival fabric_clk]

# AHB-Lite
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_outside -max 1125 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# Interrupt
set_output_delay {*}$fabric_outside -max 1000 [get_ports irq]
set_output_delay {*}$fabric_outside -min 0    [get_ports irq]

# Scan chain 15 holds the fabric_clk flops and takes the same budget.
set_input_delay  {*}$fabric_outside -max 434 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 434 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0   [get_ports {scan_out[15]}]
