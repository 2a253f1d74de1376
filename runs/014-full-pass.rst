.. ==============================================================================
.. 014-full-pass.rst    First full pass of the A0 block to GDS
.. ==============================================================================

=======================================
Run 014: first full pass to GDS
=======================================

The RTL of commit b0a0bec (user updates by read-modify-write, activation at
batch START, the AHB reset response stage and the lane tag set at user start)
was taken through every stage of the flow of commit 191fd39: synthesis,
floorplan, scan, grid, placement, spares, clock tree, global route with
repair, detailed route, final database, GDS and views. Placement and the tree
ran on 4 threads, routing and the final stage on 8.

1 Stages
========

The figures after each stage are listed in the following table. Setup is at
SS and hold at FF, both with OCV and uncertainty; the placed figures are with
ideal clocks, the later ones with the built tree, and routed figures before
extraction come from global-route parasitics.

=============  ========  ========  =========  ========  ======  =========  ===========
Stage          WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Cells      Area (um2)
=============  ========  ========  =========  ========  ======  =========  ===========
placed         +4.7      0         +27.9      --        --      52,489     7,899
clock tree     +2.5      0         +1.1       --        --      57,468     8,490
global route   +4.6      0         +9.9       0         --      57,997     8,532
detail route   --        --        --         0         0       57,997     8,532
=============  ========  ========  =========  ========  ======  =========  ===========

Cells exclude taps (6,991, 204 um2) and the 115,112 filler and decap cells
that the detailed route stage places. Utilization is 49.1% placed and 50.6%
after global routing, over a core of 41,575 um2 with 12,299 um2 of macros.

2 Clock tree
============

The tree has 1,543 cells for 7,811 sinks on `core_clk`. The SRAM clock taps
of run 010 left banks 2 and 3 86 ps later than their target. Reaching a tree
net by any of its pins, not its driver alone, brought them to 24 ps late, and
banks 0 and 1 to 21 ps early. The first tree of this run gave the through-bus
clock gates the same reach, which left two of them 66 ps after the mean
arrival. They went back to the driver reach and the tree was built again. Its
taps are shown below (ps, SS, arrival at the SRAM clock pin or mean arrival
of the gate's registers).

::

    tap                                         target  arrival  error
    u_thru_pipe.u_side_gate_a.u_cell            378.0   344.6    -33.4
    u_thru_pipe.gen_slice[7].u_gate_a.u_cell    378.0   422.9    44.8
    gen_lane[0].u_lane.u_combining.u_macro      352.0   319.8    -32.2
    u_bank_0.u_macro                            375.9   354.6    -21.3
    u_bank_2.u_macro                            349.0   373.1    24.1
    u_finger_table_0.u_macro                    346.1   353.6    7.5
    u_user_table.u_macro                        339.6   355.6    16.0

The register insertion delay at SS runs from 345.3 to 453.1 ps (mean 406.8
ps) on `core_clk`, and the side gate of stage A sits 62 ps before that mean.

3 Routing
=========

Global routing kept 50% of M2 and 35% of M3 (run 013) and ended with no
overflow. The detailed router reached no markers in seven iterations and 65
minutes, as the following table shows.

=========  ==========  ==============
Iteration  Markers     Elapsed (min)
=========  ==========  ==============
0          19,742      21.9
1          3,819       21.2
2          3,022       11.8
3          136         5.3
4          14          0.9
5          14          0.8
6          0           3.1
=========  ==========  ==============

The routed wire is 610,565 um with 639,966 vias. M6, the one horizontal layer
over the macros, carries a third of it (203,491 um) and M7 2% (12,780 um).

The worst path at global routing runs from the scrambling-code register of
lane 1 into the write data of finger table 1 (+4.6 ps). The finger tables are
clocked about 30 ps ahead of their registers, which the write path pays for.

4 Sign-off
==========

The final database (extracted -73.4 ps setup at SS and -5.8 ps hold at FF in
the flow) was streamed to GDS and given to a whole `signoff run` in both
modes at SS, TT and FF, on 6 threads in 40 minutes. Of 34 checks, 25 passed
and four failed, as the following table shows. Antenna, frozen, rebuilt,
levels and faults had nothing to judge.

===========  ======  ==============================================================
Check        Result  Figures
===========  ======  ==============================================================
slack        fail    setup -73.4 ps at func SS (250 of 17,118 endpoints, 4.72 ns in
                     all), `stream_banks[4]` through the bank grant to
                     `u_bank_0.u_macro/ce_in`; hold -6.8 ps at FF in both modes
                     (5 endpoints), `scan_in[12]` to a despreader SI pin
clocks       fail    port register skew 95.3 ps at SS against 43.4 ps (896 of 1,861
                     port registers over), `u_thru_pipe.stage_a_side[27]` at 313.5 ps
                     against a mean of 408.8 ps; clock slew 34.5 ps
electrical   fail    42 pins over the 320 ps slew limit at SS, one pin 0.13 fF over
                     its capacitance limit, in both modes
record       error   no `runs/signoff.csv` yet
drc, lvs     pass    no DRC violation (66,844 markers of the kind a stock block has);
                     LVS traced metal to the cell pins, SRAMs as LEF pins
ir, power    pass    1.97% (13.8 mV) static drop; 107.7 mW, 76.8 mW of it the SRAMs'
                     stated figures (estimates)
function     pass    bench, coverage (99.8% lines, 99.4% branches), mutants (100%,
                     90% in control), gate simulation from random starts, equiv, rtl
===========  ======  ==============================================================

The worst setup paths start at registers far from the SRAM they drive, such
as the bank request registers and the bank grant in the centre gap, and end
at SRAM pins. The tree clocks those SRAMs about 30 ps ahead of the registers
near them (R9), so the far registers meet a clock up to 107 ps earlier. The
routed wires of these nets detour around the macro halos, with slews up to
366 ps on pins that the global route estimate put well under the limit.

The worst port register is a stage A sideband register under
`u_side_gate_a`, whose tap came 33 ps before its target. But 896 of the 1,861
port registers are over the bound, so the tree as a whole spreads them too
widely (345 to 453 ps at SS). The sign-off bound of 5% of the period needs
the port registers balanced as a group of their own, which the flow does not
do yet.

5 Not checked
=============

The timing views, LEF and SPEF were not written for this database, because
the ECO stage that follows it changes it. The flow's own checks (scan shift,
targets) ran on the global route database of this run (every target met,
16 chains with all 7,894 flops shifted), not on the final one.
