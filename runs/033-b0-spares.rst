.. ==============================================================================
.. 033-b0-spares.rst    Run 033: spare plan and mapping for the B0 grant
.. ==============================================================================

=================================================
Run 033: spare plan and mapping for the B0 grant
=================================================

Trials on copies of run 029's databases (commit dd0d599), with the B0 patch
of run 030 (the patched RTL synthesized at commit 579bc22). They decided the
commit that carries this record. None of them routed B0 in detail or ran a
sign-off: every figure is the flow's own, at SS, from OpenROAD sessions of
the working tree, and the trials on placed databases use placement
parasitics. They are estimates to choose a plan by, not results.

1 Cause
=======

Run 030's B0 missed setup by 1,049.7 ps at SS on the three rectified grant
nets `grant_valid[0..2]`. Read on run 029's A0 final database, A0's own grant
gives those nets 22.2 to 48.9 ps of slack at SS: the request registers'
outputs reach `grant_valid` through five A0 gates in 300 ps, and 236 ps more
take it to the bank enables. A B0 grant therefore has about 320 ps from the
request registers to `grant_valid`, for a deeper function (round-robin order)
built from spare gates.

Three things took run 030's patch over that:

- The spares. The grant's ten groups were of the grid kind: one gate of each
  kind per group, x1 and x2 drive, the regular threshold. The patch needs 11
  AOI22, 14 NAND2 and 8 NOR2, so its gates came from fourteen groups spread
  over 60 x 40 um. Swapping the 56 patch gates of run 030's routed database
  to the super-low threshold in a timing session (no layout change) moved the
  worst slack from -1,049.7 ps to -658.3 ps; the rest is wire.
- The place of the groups. They stood round the write-request registers and
  the gates behind them, centred at (122.7, 93.2) um, while the grant cells
  stand at (138, 81) um and the request registers at (131 to 148, 98 to 104)
  um.
- The routing. Run 030's 110 changed nets have 2,090 um of half perimeters
  and came out at 4,428 um routed; their global routes were 5,116 um.
  `grant_valid[0]`, whose half perimeter is 30 um, had a 310 um global route
  and a 255 um routed wire.

2 Spare plan
============

`flow/spares.tcl` keeps the grid groups of run 029 as they were, and after
them stands eight groups of a grant kind in a ring within about 8 um of the
grant as its module instance (`u_arbiter.u_grant`) and the cells one net away
find it: (137.5, 89.8) um on run 029's placement. A grant-kind group holds
two of each gate kind the patch maps onto (NAND2x2, NOR2x2, AOI22x1, OAI22x1,
OAI21x1, INVx4), with AOI21x1, XOR2x1, NAND3x1 and INVx2, all at the
super-low threshold, and no flop: the B0 flops come from the grid groups
round them. A first version gave each grant-kind group a scan flop and put
the groups in place of the grid's ten rings at the grant; section 5 shows why
it was dropped. On run 029's placement the plan gives 114 groups, 2.68% of
the cell area, farthest cell 14.4 um from a group, the scan chains of run
029 unchanged, and 16 grid cells moved by legalization beside the new
groups.

The mapper (`flow/b0_eco.tcl`) counts a spare of the regular threshold 3 um
further than a super-low one. The cone comparison (`eco/b0_cones.py`) reads
an A0 signal from the net nearest its source in either polarity, counting
buffers and inverters: the patch now takes the lane requests from the
request registers' own outputs, where it took them after a buffer and an
inverter (155 ps at SS on run 029's placement).

3 Placement trials
==================

Each trial mapped a plan onto a spares database and timed the grant paths
at SS with placement parasitics, in a session of its own. Slack of the worst
path through each grant net, in ps:

=================================================  ============  ============  ============
Database and plan                                  grant_valid0  grant_valid1  grant_valid2
=================================================  ============  ============  ============
A0, run 029 spares, ideal clocks                   +116.7        +98.0         +88.6
B0, run 029 spares, run 030 plan, ideal clocks     -161.8        -96.9         -69.0
B0, six grant groups, run 030 plan, ideal clocks   +74.3         +88.8         +96.3
B0, six grant groups, register taps, ideal clocks  +41.9         +42.7         +155.7
B0, eight grant groups, run 030 plan, ideal        +83.5         +82.8         +79.1
B0, eight grant groups, register taps, ideal       +173.6        +156.8        +168.9
A0, run 029 tree database, propagated clocks       +51.3         +38.1         +45.4
A0, eight grant groups, tree, propagated clocks    +54.2         +40.2         +52.1
B0, eight grant groups, register taps, tree        +88.5         +97.4         +93.4
A0, flop-less plan, tree, propagated clocks        +51.3         +38.1         +45.4
B0, flop-less plan, register taps, tree            +82.5         +49.4         +69.1
=================================================  ============  ============  ============

Rows with eight groups other than the flop-less one are the first version
of section 2. The register taps gave a plan of 69 gates (16 NOR2, 12 OAI22, 18 INV), for
which six grant groups were too few: its gates spilled onto regular grid
groups 20 um away. With eight groups of the richer kind the B0 grant paths
read 40 to 60 ps more slack than A0's own grant on the same tree database.
With the committed, flop-less plan the B0 flops stand in grid groups 5 to
10 um from the grant-kind groups and some patch gates still fall on nearby
grid groups of the regular threshold: the B0 grant paths read 11 to 31 ps
more than A0's own on the same tree. The worst of them (through
`grant_valid[1]`) spends 208 ps from the request register's output to the
grant net, where A0's spends about 300 ps on run 029's final database.
Run 030's placement-parasitics figure (-161.8 ps) against its routed one
(-1,049.7 ps) shows how much routing and slew took from that patch; A0's own
grant lost 2 to 23 ps from the tree stage to the routed block.

4 First version to global route
===============================

The first version's spare stage on run 029's placement, then the tree and global route
stages of the working tree on four threads (run 029 used ten, and runs
repeat only at one thread count):

=========================  ===========  ============================
Figure (flow, SS)          Run 029      First version, 4 threads
=========================  ===========  ============================
Tree stage setup WNS       +3.6 ps      +11.8 ps
Tree stage hold WNS, FF    +6.8 ps      +6.4 ps
Port registers, tree       +32.2 ps     +32.4 ps
Port registers, GR         +28.7 ps     +23.4 ps
First global route WNS     -186.1 ps    -140.6 ps
Global route WNS           +16.7 ps     -39.3 ps
Global route hold, FF      +4.2 ps      +7.9 ps
=========================  ===========  ============================

The worst path after repair at global route is in lane 0's despreader
(`word_data[8]` through a wire buffer to `chip_i[0][97]`); where it stands
against the grant groups was not measured. The same stages from run 029's
own spare database on four threads are section 5, to tell the spare plan
from the thread count.

5 Run 029's spares on four threads
==================================

The tree and global route stages from run 029's own spare database, on four
threads, repeat run 029 figure for figure (tree +3.6 / +6.8 ps FF, first
global route -186.1 ps, after repair +16.7 ps, hold +4.2 ps FF, port
registers +28.7 ps). The thread count is not the difference: the grant
groups with their flops are. With them, the tree's balance on global routes
moved 111 and 29 registers to other leaves (run 029: 174 and 94), the
core_clk mean latency at global route came out 427.6 ps (run 029: 408.6
ps), and hold repair added 1,018 buffers (run 029: 337), most on the
through-bus input registers; their legalization moved cells by up to 18 um,
and the routes after it read -39.3 ps where setup repair had ended at +21.5
ps.

The grant groups therefore hold no flop now, and come after every grid
group, so that the grid's names, places, flops and scan chains stay those
of run 029 (section 6).

6 Flop-less grant groups to global route
=======================================

The committed plan, run 029's placement, tree and global route stages on
four threads:

=========================  ===========  =============  ==============
Figure (flow, SS)          Run 029      First version  Committed plan
=========================  ===========  =============  ==============
Tree stage setup WNS       +3.6 ps      +11.8 ps       +3.6 ps
Tree stage hold WNS, FF    +6.8 ps      +6.4 ps        +6.8 ps
First global route WNS     -186.1 ps    -140.6 ps      -172.5 ps
Global route WNS           +16.7 ps     -39.3 ps       +1.5 ps
Global route hold, FF      +4.2 ps      +7.9 ps        -10.7 ps
Hold buffers at GR         337          1,018          410
Port registers, GR         +28.7 ps     +23.4 ps       +20.7 ps
core_clk mean latency, GR  408.6 ps     427.6 ps       421.6 ps
=========================  ===========  =============  ==============

The tree stage repeats run 029's figures. At global route the committed plan
ends 15.2 ps short of run 029's setup and 14.9 ps short of its hold at FF,
with a small TNS (-11.5 ps); in run 029 the ECO stages after routing took
-62.9 ps to +1.6 ps and mended hold. A detailed route of it on four threads
was started; its figures, if any, are in section 8.

7 B0 global routes
==================

Global routing only, on run 030's patched database (`5_eco.odb`), changed
nets as in `eco/b0_route_eco.tcl`:

==========================================  ============  ===============  ========
Incremental global route                    Changed nets  grant_valid[0]   Overflow
==========================================  ============  ===============  ========
plain (run 030)                             5,116 um      310.5 um         0
resistance-aware                            4,618 um      310.5 um         0
resistance-aware, 10 congestion iterations  6,976 um      --               3
resistance-aware, 3 congestion iterations   3,960 um      --               90
resistance-aware, 0 congestion iterations   2,832 um      79.2 um          340
==========================================  ============  ===============  ========

The B0 route stage now routes resistance-aware. Fewer congestion iterations
keep the patch near its half perimeters but leave overflow to the detailed
router, which moves A0 neighbours to mend it.

The variant with three congestion iterations was then routed in detail on
the same database, on ten threads, with the rest of `eco/b0_route_eco.tcl`
as committed. Markers after each pass:

::

    3 iterations: 2642 829 760 357 213 170 151 110 107 56 38 9 9 1 1 1 1
                  1 1 1 1 0
    b0_route_eco: 1320 nets rerouted, 110 changed and 1210 neighbours
    moved; 0 markers after 3918 s of detailed routing
    run 030:      2522 979 731 415 229 180 155 147 119 87 71 49 38 38 3 3
                  1 1 1 0 (8036 s on three threads)

=================================  ===========  ============
Routed, changed nets               Run 030      3 iterations
=================================  ===========  ============
All 110, against 2,090 um HPWL     4,428 um     3,411 um
grant_valid[0] (HPWL 30 um)        255 um       96 um
u_bank_0.we (HPWL 40 um)           258 um       81 um
stream_banks[8] (HPWL 50 um)       217 um       107 um
=================================  ===========  ============

Read at SS alone from the flow's own extraction of the routed database (no
final step), the worst slack is -728.2 ps, and the three grant nets read
-728.2, -462.9 and -434.1 ps, against run 030's -1,049.7 ps and -598.6 to
-1,049.7 ps after its final step: the routing alone took about 320 ps off
the old patch's miss. The B0 route stage now uses three congestion
iterations.

8 Detailed route of the committed plan
======================================

The committed plan's global route was taken into detailed routing on four
threads. It was stopped by hand before the session ended, after five
passes, with markers 26,808, 7,372, 6,592, 868 and 256 (run 029 at ten
threads: 27,283, 7,479, 6,312, 874 and 310). No timing was read from it.

9 Open
======

- None of this is routed: the B0 figures above are placement estimates, and
  whether A0 closes with the new spares is known only from a full run. At
  global route it stands 15 ps behind run 029 in setup and hold.
- The B0 route with three congestion iterations is tried only on run 030's
  patch and the old spares.
