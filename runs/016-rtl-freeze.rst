.. ==============================================================================
.. 016-rtl-freeze.rst    Full pass of the frozen RTL with balanced port registers
.. ==============================================================================

=====================================================
Run 016: full pass of the RTL at freeze
=====================================================

The RTL of commit 5cf04b0, in which each lane drives the finger tables from
its finger registers alone (`rec_finger_wdata`) and the user table from its
code advance (`rec_wdata`), was taken through every stage of the flow from a
build folder emptied at the start: synthesis, floorplan, scan, grid,
placement, spares, clock tree, global route with repair, detailed route, ECO,
final database, GDS and views, then a whole `signoff run` in both modes (6
jobs, 52 minutes, with `--record`). The flow is that of commit 40dd383: the
clock tree stage balances the port registers around the mean latency (commit
ef3f104) and the ECO stage moves port registers to better leaf nets from
extracted latencies (commit 40dd383). Every OpenROAD stage ran on 8 threads.
The ECO stage's leaf moves turned out to damage the routed tree (section 3)
and were removed after this run (commit 06ecbfd).

1 Stages
========

The figures after each stage are listed in the following table. Setup is at
SS and hold at FF, both with OCV and uncertainty; the placed figures are with
ideal clocks, the clock tree and global route figures are with estimated
parasitics, and the ECO figures are with parasitics extracted from the routed
database before the repair.

=============  ========  ========  =========  ========  ======  =========  ===========
Stage          WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Cells      Area (um2)
=============  ========  ========  =========  ========  ======  =========  ===========
synthesis      --        --        --         --        --      50,654     --
placed         +3.5      0         +29.2      --        --      --         --
clock tree     +2.0      0         +7.7       --        --      60,286     8,681
global route   +5.0      0         +10.0      0         --      60,818     8,725
detail route   -27.9     -300.2    -8.5       0         0       60,818     8,725
ECO, sign-off  -122.4    -2,618    -47.8      0         0       61,808     8,800
=============  ========  ========  =========  ========  ======  =========  ===========

The detailed route took 64 minutes (21,434 markers after the first
iteration, 4,373, 3,638, 148, 1, 1 and 0 after the next six). The global
route has no overflow on any layer, with 19.2% of the routing resource used
and 731,654 um of wire.

The RTL change did what run 015 asked of it. With ideal clocks at placement
the worst finger-table write-data path now starts at a port's write-owner
register with 163 ps to spare, and after routing no finger-table write data
is among the failing endpoints. Before the ECO, the routed block misses setup
by 27.9 ps on endpoints in the lanes' finger offset, the scheduler's read
stage and the stream bank registers (run 015 before its ECO: -73.4 ps).

2 Clock tree and port registers
===============================

Port budgets count from the mean latency of all 7,797 `core_clk` registers,
and the 1,860 registers on port paths must lie within 43.4 ps of it. Three
trees were built on the same placement and the third was kept:

=====================================================  =====================  =========================
Tree                                                   Beyond 43.4 ps         Worst
=====================================================  =====================  =========================
gate taps, plus taps for ungated port registers        140 (after repair)     +88.4 ps
the same, taps settled without returning to a net      227                    +67.3 ps
gate taps for every through-bus gate, leaf moves       0                      +40.8 ps
=====================================================  =====================  =========================

Taps for ungated port registers had to take their clock from nets of the
upper tree levels, and the wire to each tap slowed those nets and every
register below them: the mean rose by 30 ps, and the taps ended up to 67 ps
late. Moving a port register to a neighbouring leaf net instead changes no
upper net, and the kept tree moved 197 registers so. The through-bus gates'
taps ended within 24 ps of the mean.

The spread grows after the tree. With global-route parasitics 32 port
registers lay beyond 43.4 ps (worst +51.5 ps), and with the parasitics
extracted from the routed block 152 did (worst +62.5 ps, mean 357.6 ps). The
ECO stage moved 231 of them to other leaf nets, after which its estimate left
4 beyond (the stream-bank write registers of banks 0 and 1, up to +47.6 ps);
the sign-off figure is in section 4.

The SRAM taps missed their targets by more than in run 014: banks 1 to 3 and
finger tables 2 and 3 are clocked 41 to 51 ps after their target, so 10 to
20 ps after the registers around them instead of 30 ps ahead. Hold repair
after the tree inserted 4,902 buffers (run 014: about 2,000 fewer cells after
the tree), most of them on SRAM inputs. The SRAM taps settle in the same
passes as the gate taps, and a tap that returns to the net where it measured
best can be wrong once other taps have moved; settling the SRAM taps after
the register taps is the next change to the tree stage. It was not made in
this run.

3 ECO stage
===========

The ECO stage moved 231 port registers to other leaf nets (section 2), then
repaired slew (85 buffers on 87 nets), setup (reported +5.4 ps on its
estimates) and hold (903 buffers), touched 6,995 nets and routed every signal
net again on its kept guides: 22,209 markers after the first iteration and 0
after the seventh, in 61 minutes.

The moves cost far more than they gained. Compared with the routed database
before the stage, 55 of 905 clock nets are longer: leaf nets that took moved
registers went from about 14 um to up to 81 um, partly on M2 and M3, and
legalization moved two leaf buffers (`clkbuf_leaf_19`, `clkbuf_leaf_21`),
whose driving net grew from 104 um on M4 and M5 to 187 um with 37 um on M2
and M3. Lane 1's finger registers on that branch are clocked 123 ps after
lane 0's at FF, and the worst setup path (from the scheduler's read stage to
lane 1's finger accumulator) runs through a gate whose routed output net
takes 309 ps. The next flow (commit 06ecbfd) makes no leaf moves and holds
every clock cell in place while the repair is legalized.

4 Sign-off
==========

The whole `signoff run` on the final database ended FAIL: 25 checks pass,
slack and clocks fail and electrical is open. The figures are in
`runs/signoff.csv`, which this run wrote.

============  ======  =================================================================
Check         State   Figure
============  ======  =================================================================
slack         fail    setup -122.4 ps at SS (82 endpoints, 2.62 ns); hold -47.8 ps at
                      FF (203 endpoints), -28.0 ps at TT, -10.3 ps at SS
clocks        fail    port register skew 42.9 ps against 43.4 ps (met, so the pending
                      row was removed); clock pin slew 64.4 ps at TT on 4 pins against
                      60 ps; register clock skew 156.8 ps, mean latency 356.7 ps at SS
electrical    open    slew over 320 ps on 127 pins at SS, 75 at TT, 69 at FF (worst
                      604 ps); run 015 had 13 to 29
drc, lvs      pass    no violation in the 90 of the die's 450 windows that the deck
                      ran on (69,552 markers of the kind a stock block has)
ir, power     pass    1.97% (13.8 mV) static drop; 108.8 mW, 76.9 mW of it the SRAMs'
                      (estimate: typical-only abstract SRAM views)
function      pass    bench, coverage (99.8% lines, 99.4% branches), mutants (30 of 30,
                      19 of 20), gate simulation, equivalence, rtl, crossings, structure
============  ======  =================================================================

The routed design has 61,808 placed cells (without taps) with 8,799.8 um2 of
cell area, 204 um2 of taps and 12,299.2 um2 of macros on a core of
289.44 x 143.64 um (41,575.2 um2), a utilization of 51.24%, and 632,739 um of
signal wire. `check_targets` on the final database passed: utilization
51.24%, SLVT 0.6% of cells, 100 spare groups with 2.14% of the cell area and
every cell within 14.6 um of one, and `core_clk` insertion delay from 309.1
to 490.1 ps at SS (skew over all sinks, SRAMs included, 181.0 ps).

5 Not checked
=============

The slew rise from 13 to 127 pins was not traced to its nets. The SRAM tap
errors were measured at the tree stage only. The own scripts did not run
through `make signoff`: the sign-off run was started directly so that
`--record` could write the figures, and the scan shift (16 chains, 7,895
flops: pass), targets (pass) and four-state (pass) scripts were run by hand
with the Makefile's commands on the same database and netlist.
