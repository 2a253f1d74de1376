.. ==============================================================================
.. 015-eco.rst    Timing repair on the routed database
.. ==============================================================================

==========================================
Run 015: timing repair on the routed block
==========================================

The routed database of run 014 was repaired by the new ECO stage
(`flow/eco.tcl`, commit e29e363) on 8 threads: extraction, slew and setup
repair and hold repair with the extracted parasitics, legalization, row fill,
and a detailed route of every signal net on its kept guides. The result went
through the final stage, GDS, the views and a whole `signoff run` in both
modes, which also wrote `runs/signoff.csv`.

1 Repair
========

Slew repair inserted 19 buffers on 18 nets. Setup repair resized 259 cells,
swapped pins on 52, inserted one buffer and cloned one cell, and reported
+1.0 ps. Hold repair inserted 1,024 buffers for 597 endpoints, most of them on
the through-bus outputs, whose stage B registers the tree clocks early. The
repair touched 3,535 nets.

A first version removed the wires of those 3,535 nets only. The router then
reported 1,577,823 markers at 90% of its first iteration, and the run was
stopped. The stage now removes every signal wire and keeps the guides, and the
route converged as a fresh one does, as the following table shows.

=========  ==========  ==============
Iteration  Markers     Elapsed (min)
=========  ==========  ==============
0          20,264      15.5
1          3,719       15.8
2          3,028       10.8
3          149         4.9
4          32          0.7
5, 6       2           1.9
7          0           0.3
=========  ==========  ==============

2 Results
=========

The sign-off figures before and after the repair are compared in the
following table.

=======================  ==================  ==================
Figure                   Run 014             Run 015
=======================  ==================  ==================
Setup WNS, func SS       -73.4 ps            -73.4 ps
Setup endpoints missed   250, 4.72 ns        69, 1.07 ns
Hold WNS, FF             -6.8 ps             +0.9 ps
Slew misses, SS          42 pins             13 pins (29 at FF)
Port register skew, SS   95.3 ps             93.7 ps
Power                    107.7 mW            108.0 mW
Cells (without taps)     57,997              59,042
Cell area                8,532 um2           8,609 um2
Utilization              50.6%               50.8%
=======================  ==================  ==================

The setup repair's own estimate (+1.0 ps) used wire-load models on the nets it
changed (EST-0027), so the routed result lost what it gained on the worst
paths. The 69 endpoints left are listed below by endpoint and start.

::

    12  u_finger_table_3.u_macro/wd_in  <- gen_lane[*].u_lane.u_despreader.code_x
    12  u_finger_table_2.u_macro/wd_in  <- gen_lane[*].u_lane.u_despreader.code_x
     9  u_finger_table_1.u_macro/wd_in  <- gen_lane[*].u_lane.u_despreader.code_x
     9  u_finger_table_0.u_macro/wd_in  <- gen_lane[*].u_lane.state
     7  u_finger_table_3.u_macro/wd_in  <- gen_lane[*].u_lane.state
     7  u_bank_3.u_macro/addr_in        <- u_arbiter.wr_enable
     5  u_finger_table_1.u_macro/wd_in  <- gen_lane[*].u_lane.state
     8  others of the same kinds

3 Diagnosis
===========

Fifty-eight of the 69 endpoints are the write data of the finger tables. A
lane's record write data (`rec_wdata`) is combinational: for a user
write-back it is the scrambling-code state advanced through the 25 x 25
matrix, and the lane state selects between that and the finger fields. Every
finger-table port merges the write data of all lanes into its macro's write
data in the same cycle, so a path runs from the code registers of lane 0, at
the west end, through the matrix and the merge to the write data of finger
table 3, at the east end, in one cycle. The user write-back data never goes to
a finger table, but the path exists in the netlist. The RTL change that this
calls for is a register on each lane's record write data, loaded before its
request, so that only a register and the merge stand before each macro. It
has not been made yet. The bank address misses (9) start at the arbiter's
write-enable registers and end at banks 2 and 3, which the tree clocks 24 ps
late against their taps' target; they were not analysed further.

4 Sign-off
==========

The whole `signoff run` of this database (both modes, SS, TT and FF, 8
threads, 33 minutes) passed 25 checks, among them DRC (on 90 of the die's 450
windows, which the command draws), LVS, IR drop (1.97%),
routing, gate simulation, equivalence and mutants. Setup at SS, the port
register skew and slew failed, and a pending row for hold at FF that this run
no longer needed made the verdict FAIL rather than OPEN. The row was removed.

5 Not checked
=============

No second ECO round was run. The port register skew of `core_clk` and the
slew figures were not changed by this stage, and the flow's own checks on the
final database ran only through `make signoff` as listed in the README.
