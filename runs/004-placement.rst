.. ==============================================================================
.. 004-placement.rst    Placement with the final flow scripts
.. ==============================================================================

====================================
Run 004: placement of the RTL
====================================

This run took the RTL as it then stood (49,284 synthesized cells, LANES = 3)
through the flow with the M5 grid of run 003 and the functional scan port
budget of 0.434 ns. It was made twice, once in the flow's own build folder and
once in a separate one, and both gave the same figures to the last digit.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV, 10%
on the SRAMs, uncertainty and ideal clocks:

::

    worst setup  core_clk    8.2 ps  smp_tvalid -> u_ingress.run_length[7]$_SDFFE_PN0P_/D
    setup WNS                8.2 ps
    setup TNS                0.0 ps
    hold WNS                29.9 ps

The paths nearest to failing all start at the `smp_tvalid` pin, whose 350 ps
budget leaves about 470 ps for the buffer tree and the enables of the write
staging in both antenna channels: `u_ingress.run_length[*]` and
`fill_slot[*]` (8 to 18 ps), then `u_bank_2.wdata[*]` and `u_bank_3.wdata[*]`
(17 to 18 ps). None misses, but the clock tree's skew will take more than
that. A register on `smp_tvalid` in the ingress, ahead of its wide fanout, is
the change suggested for the RTL.

The figures of this run against run 002 are listed in the following table.

==============================  ==========  ==========
Figure                          Run 002     Run 004
==============================  ==========  ==========
Synthesized cells               52,513      49,284
Flops                           7,675       7,579
Placed cells (no taps)          54,835      51,138
Buffers placed                  5,818       5,455
Inverters placed                3,906       3,395
Logic cells placed              37,226      34,499
Cell area placed                7,813 um2   7,710 um2
Core                            288.90 x    288.36 x
                                142.83 um   143.10 um
Utilization placed              49.0%       49.0%
SLVT share                      0%          0%
Setup WNS                       +3.0 ps     +8.2 ps
Setup TNS                       0 ps        0 ps
Hold WNS (ideal clock)          +29.9 ps    +29.9 ps
Worst IR drop, VDD (estimate)   43.0 mV     27.7 mV
==============================  ==========  ==========

The stage times were 82 s for synthesis, 147 s for the floorplan, 15 s for the
scan swap, 129 s for the power grid, 650 s for global placement with
stitching, 68 s for port buffers and repair, and 136 s for detailed placement
and its checks, 20.5 minutes in all.

`scripts/check_floorplan.tcl` passed: utilization 49.0%, a 2:1 outline, the
macro row and north band as planned, hard blockages in both back-to-back gaps,
no cell in a macro halo, every port on its edge and on M4 to M7, signal
routing on M2 to M7, scan_en on every SE, and 16 chains (15 of 498 or 499
core_clk flops, one of 96 fabric_clk flops) holding all 7,579 scan flops.

`signoff run --early` on this database, with the functional budget of the scan
ports added to the configuration, passed lock, placement (taps), exceptions,
constrained and sdc in both modes (SIGNOFF PARTIAL, the best an early run
gives).

Not checked: routing and congestion, the clock tree and hold with real clocks,
and IR drop at the workload's activity.
