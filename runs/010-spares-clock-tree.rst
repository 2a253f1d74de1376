.. ==============================================================================
.. 010-spares-clock-tree.rst    Spare groups, clock tree and SRAM clock taps
.. ==============================================================================

=================================================
Run 010: spare groups, clock tree and clock taps
=================================================

The spare stage and the clock tree stage were first run on an earlier placed
database (51,798 cells, setup WNS +18.6 ps at SS), which has no record of its
own, and then on that of run 004, which is the one carried to routing. The figures of the tree below are at
SS and FF with placement parasitics and the clock wires estimated on M5.

1 Spare groups
==============

`flow/spares.tcl` puts 98 groups on a grid of 14 by 7 over the core, moves a
target that falls on a macro, halo or blockage to the nearest row, and adds
groups near the bank grant logic until four are within 25 um of it. The RTL
module `rake_bank_grant` is flattened and leaves no cell names, so the grant
logic is found from the write-request registers `u_arbiter.wr_valid` and
`u_arbiter.wr_enable` and two levels of gates behind them. It lies north of
banks 0 and 1 (118.9, 96.2 um), not in the centre gap, because that is where
placement put the arbiter. Legalization moved no spare cell more than 2.8 um.
Each spare flop follows the nearest flop of a core_clk chain, never the last
one of a chain or a synchronizer's first stage.

The spare report of the carried run is shown below.

::

    groups                            100
    groups near grant logic             7
    spare area                      188.1 um2
    cell area with spares          7897.7 um2
    spare share                      2.38 %
    farthest cell from a group       14.7 um  _82735_

Two scan inputs were driven through a repair buffer that served them alone.
The buffer was left without load once the spare took the scan input, so the
stage removes it, and the clock tree stage repairs the longer scan links with
`repair_design`.

2 SRAM clock taps
=================

In the first tree run every SRAM clock pin was put straight on the tree net
whose driver arrived 30 ps ahead of the registers around the pin. The pins
then arrived 12 to 62 ps after those registers, not before, because the
driver's arrival leaves out the wire to the pin and the 25 fF of the SRAM's
clock input.

Every SRAM now gets a BUFx4 tap beside its clock pins, and the tap is measured
and moved to another tree net up to three times. The same taps move the
through-bus clock gates, whose registers arrived up to 34 ps before the mean
of the tree, onto tree nets that bring them to the mean. The taps of the
carried run are shown below (ps, SS, arrival at the SRAM clock pin or mean
arrival of the gate's registers).

::

    tap                                      target   arrival     error
    u_thru_pipe.gen_slice[0].u_gate_b        376.4     378.0       1.6
    u_thru_pipe.gen_slice[7].u_gate_a        376.4     400.3      23.9
    gen_lane[1].u_lane.u_combining           346.3     336.7      -9.6
    gen_lane[2].u_lane.u_combining           346.4     374.5      28.1
    u_bank_0.u_macro                         385.4     375.8      -9.6
    u_bank_2.u_macro                         373.2     459.4      86.2
    u_finger_table_2.u_macro                 337.3     331.2      -6.2
    u_user_table.u_macro                     342.3     344.7       2.4

The finger tables, the user table, banks 0 and 1 and lane 1's memory come
within 10 ps of 30 ps ahead. Banks 2 and 3 stay 56 ps after their registers
(86 ps late), and lanes 0 and 2 level with theirs. The bank clock pins lie at
the bottom of the macro row, and no tree net whose driver is within the 60 um
search reach arrives early enough there. Hold repair covered the difference
with buffers, so the SRAM input hold is met, but the bank read path loses the
planned 30 ps and more. Measuring the reach from any pin of a net, not only
its driver, is the next change to try. It was not run.

3 Tree and repair
=================

The tree is built with BUFx12 (LVT) at the root and in the tree, sink
clustering, and no non-default rule. The register insertion delay of the
carried run after repair is shown below (ps).

::

    clock       corner       min       max      mean    spread registers
    core_clk    ss         351.2     422.4     381.5      71.1    7583
    core_clk    ff         204.4     263.2     227.0      58.8    7583
    fabric_clk  ss          70.1      71.3      70.8       1.2      96
    fabric_clk  ff          40.4      41.4      40.8       1.0      96

Hold is repaired with `scan_en` free of its case analysis, so the shift paths
are repaired too. The runs compare as shown in the following table.

====================================  ===========  ===========  =============  ============
Figure                                First run    Tap buffers  Carried run    Carried run
                                      (earlier)    (earlier)    before repair  after repair
====================================  ===========  ===========  =============  ============
SRAM clock, ps after registers        12 to 62     -39 to 62    -40 to 56      -40 to 56
Setup WNS at SS (ps)                  -7.5         +7.3         -30.4          +5.7
Setup TNS at SS (ps)                  -8.2         0            -325.2         0
Hold WNS at SS (ps)                   +29.9        +22.8        -67.1          +35.4
Hold WNS at FF (ps)                   -22.6        +9.0         -62.6          +8.6
Hold TNS at FF (ps)                   -257.4       0            -36,780        0
Cells                                 61,712       60,455       --             58,546
Cell area (um2)                       8,689        8,598        --             8,478
Utilization                           51.4%        51.1%        --             50.8%
====================================  ===========  ===========  =============  ============

The spread of 71 ps at SS over the core_clk registers is above what sign-off
allows for registers on port paths (about 30 ps from the mean). Which port
registers lie outside it was not measured here.
