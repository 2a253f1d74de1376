.. ==============================================================================
.. 017-eco-tree-held.rst    ECO stage with the routed clock tree held
.. ==============================================================================

=============================================
Run 017: ECO stage with the routed tree held
=============================================

The routed database of run 016 (RTL commit 5cf04b0, before its ECO stage)
went through the ECO stage of commit 06ecbfd, which makes no leaf moves and
holds every clock tree cell (1,560 found from the clock ports) in place while
the repair is legalized, then through the final stage, GDS, the views and a
whole `signoff run` in both modes (12 jobs, with `--record`). The ECO ran on
8 threads in a separate build folder while run 016's sign-off read the main
one; its database was then copied into the main build folder for the later
stages.

1 ECO stage
===========

The repair touched 5,841 nets. The router needed 15 iterations (22,037
markers after the first, 4,113 after the second, 6 from the fifth to the
twelfth, 0 after the fifteenth) and 70 minutes. The final database has 61,612
cells without taps, 8,785 um2 of cell area and 51.2% utilization.

The flow's own final report (parasitics extracted by the final stage, SS and
FF loaded in one session) gives the figures below next to run 016's.

=======================  ==================  ==================
Figure (flow report)     Run 016             Run 017
=======================  ==================  ==================
Setup WNS, SS            -122.4 ps           -96.1 ps
Setup TNS, SS            -2,618 ps           -1,357 ps
Hold WNS, FF             -47.8 ps            +5.6 ps
Port registers beyond    0 (worst +42.9)     160 (worst +61.9)
43.4 ps of the mean
=======================  ==================  ==================

Holding the tree removed the hold damage, and without the leaf moves the
port registers spread as they did before the ECO stage of run 016 (152
beyond, worst +62.5 ps).

The worst setup path is the same in both runs: from the scheduler's read
stage (`u_scheduler.read_stage_2[4]`) through a 31-load buffer and a 32-load
slew buffer to an OA211x2 (`_73570_`) that drives a 100 um net to lane 1's
finger accumulator and takes 287 ps there; the launch register is clocked
at 422 ps (late) and the capture register at 357 ps (early). The cell and
its net were the same before the ECO stage; the slew buffer ahead of it was
inserted by the ECO stage's repair, which judged it with estimated
parasitics.

2 Sign-off
==========

The whole `signoff run` ended FAIL: 25 checks pass, clocks fails (the port
register skew, which had no pending row after run 016, and a pending row for
clock pin slew that nothing failed under any more), and slack and electrical
are open. Both pending rows were changed after the run. The figures are in
`runs/signoff.csv`, which this run wrote.

============  ======  =================================================================
Check         State   Figure
============  ======  =================================================================
slack         open    setup -96.1 ps at SS (56 endpoints, 1.36 ns); hold -15.7 ps at
                      FF (185 endpoints, from `smp_tvalid` into ingress registers),
                      -13.4 ps at TT, -8.1 ps at SS
clocks        fail    port register skew 61.9 ps at SS against 43.4 ps (160 of 1,860
                      over; 65 at TT, 53 at FF); clock pin slew 48.9 ps (met);
                      register clock skew 103.5 ps, mean latency 356.4 ps at SS
electrical    open    slew over 320 ps on 113 pins at SS, 70 at TT, 64 at FF (worst
                      654 ps)
drc, lvs      pass    no violation in the 90 of the die's 450 windows that the deck
                      ran on (69,883 markers of the kind a stock block has)
ir, power     pass    1.97% (13.8 mV) static drop; 108.7 mW, 76.9 mW of it the SRAMs'
                      (estimate: typical-only abstract SRAM views)
function      pass    bench, coverage (99.8% lines, 99.4% branches), mutants (30 of 30,
                      19 of 20), gate simulation, equivalence, rtl, crossings, structure
============  ======  =================================================================

The routed design has 61,612 placed cells (without taps) with 8,785.2 um2 of
cell area and 12,299.2 um2 of macros on the core of 41,575.2 um2, a
utilization of 51.20%, and 629,864 um of signal wire.

Against run 016 the hold misses fell from 203 to 185 endpoints and from
-47.8 to -15.7 ps, and they moved: run 016's were inside the lanes, on the
lengthened leaf nets; run 017's are port paths into registers that the tree
clocks late, the other face of the port register skew. Neither run meets
both, so the port registers need balancing that survives routing without
touching the routed tree: the next step is leaf moves at the tree stage with
a margin for the 20 ps that routing adds, and taps for the SRAMs settled
after the registers'.

The own scripts of `make signoff` were run by hand with the Makefile's
commands on this database: scan shift through 16 chains and 7,895 flops
passed, and `check_targets` passed (utilization 51.20%, SLVT 0.6%, 100 spare
groups with 2.14% of the cell area, farthest cell 14.6 um, `core_clk`
insertion 309.1 to 490.1 ps at SS over all sinks, SRAMs included). The
four-state simulation reads the synthesized netlist, which run 016's check
covered (pass).

3 Not checked
=============

The slew misses were sampled on run 016 only (long nets on M3 to M7 driven
by flops and BUFx2 repair buffers, up to 250 um); they were not traced on
this database. No second ECO round was run.
