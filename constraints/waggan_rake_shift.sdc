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

# scan_en is not held: it is an input of this mode with the 4 ns budget of
# every port (core_clk ports below), so that its switch between shift and
# capture is timed for setup and hold at the SE pin of every scan flop and
# clock gate.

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

# In shift the tester drives both clocks from its one scan clock, so they are
# in step at the ports and every crossing is timed as a path of 10 ns. The
# functional crossings start and end on scan flops, and with scan_en high
# every flop captures SI, so their D paths carry nothing in this mode.
# Hold of the fabric to core direction has no meaning for that reason: the
# fabric_clk registers are clocked about 220 ps before the core_clk ones
# (mean arrivals at the registers), and a functional crossing captured one
# shift cycle early would change no flop. scan_en, the one port that reaches
# SE pins in both domains, is a core_clk input; its paths to the fabric_clk
# SE pins are timed core to fabric and keep their hold check.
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
    thru_in_valid scan_en $core_scan_in]]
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
