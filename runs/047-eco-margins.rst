.. ==============================================================================
.. 047-eco-margins.rst    Run 047: clock pin moves, B0 margins, scan_en in shift
.. ==============================================================================

==================================================================
Run 047: clock pin moves, B0 margins and scan_en timed in shift
==================================================================

Run 046 left three things open on the mended RTL: clock pin slew at TT in
A0 (8 pins, 69.9 ps), the B0 route taking A0 nets and one A0 path over
their limits (350.7 ps, -0.1 ps), and `scan_en`, which the shift SDC held
at 1. This record covers the changes made for them, a trial of the two ECO
stages on run 046's routed database, a sign-off run of the timing groups on
that trial's final database, and a clean `make signoff` of commit 180adb8
that was stopped at the ECO route stage.

1 Cause of the clock pin misses
===============================

A query of run 046's final database with sign-off's TT parasitics (the
`clknet_leaf_272` record in `runs/046-clean.rst`) was taken further. The
four registers `u_ingress.run_length[2]`, `[3]`, `[16]` and `[17]` are port
registers; the global-route balance (`swap_leaves` with the 10 ps window)
moved them from `clknet_leaf_259` to `clknet_leaf_272`, whose BUFx12 driver
stands 22 um east of them. The router drew that leaf with 100 um of wire
(M5 45.0, M7 13.9, M3 11.9, M4 11.4, M2 9.3, M6 8.9 um, 81 vias) for a
box of 27.9 x 3.2 um, and the SPEF gives the four pins 2.15 to 2.31 kohm
from the driver, against 0.06 to 0.49 kohm for the other 13 loads. SS
reads 8 to 11% over TT on the pins near the bound (76.6 ps at SS for
69.9 ps at TT; 65.8 for 59.6).

2 Changes
=========

- ECO route: `move_slow_clock_pins` moves any register clock pin over 60 ps
  at SS (about 54 ps at TT) to the nearest leaf whose driver stands nearer
  than its own (within 40 um for a pin reached across a macro), within
  10 ps of the pin's arrival, or within the 38 ps port window for a port
  register. The count of clock pins over the bound starts a round and
  judges it, like setup, hold and slew.
- ECO route: nets with a load between the 300 ps drive aim and the 320 ps
  limit are sized to the aim where the driver's output and the drivers of
  its inputs keep 25 ps of setup at SS (no repeaters for them).
- Swap stage: 12 ps of setup kept (was 6), and the drivers of pins over
  300 ps go one threshold voltage faster.
- Shift SDC: `scan_en` is a `core_clk` input with 4 ns max and 0 min from
  the mean arrival; both clocks are timed in step at 10 ns, as the tester
  drives them; fabric to core hold stays false; the `u_cdc.core_up`
  crossing is listed for shift too. The flow frees `scan_en` with a minimum
  input delay of 0 while it repairs hold.

3 Trial on run 046's routed database
====================================

The swap and ECO route stages of commit 180adb8 (ECO route with the
`scan_en` delay) ran on a copy of run 046's build folder from its routed
database (7 threads). Figures from the flow's own extraction at SS and FF:

==========================  ========  ==========  ==========
Figure                      Swaps     Round 1     Round 2
==========================  ========  ==========  ==========
SS setup WNS (ps)           +14.9     +14.3       +14.5
SS hold WNS (ps)            +22.9     +30.4       +30.4
FF hold WNS (ps)            -11.5     +7.6        +7.6
Slew pins over 320 ps       38        7           0
Clock pins over 60 ps (SS)  12        0           0
Port skew worst (ps)        +49.0     +23.7       +23.6
Port registers beyond       4         0           0
Router markers              --        0           0
==========================  ========  ==========  ==========

The swap stage made 920 cells faster for setup (-47.6 to +14.0 ps) and 46
slew drivers faster (235 to 175 pins over 300 ps). Round 1 moved the 12
clock pins over the bound to leaves whose drivers stand 1.7 to 5.0 um away
(the four `run_length` registers among them), sized 28 drivers (13 nets
over 320 ps, 21 between 300 and 320 ps with setup to spare) and put in 3
repeaters; it needed three tries for DRT-1231, as in run 046. The sizing
of near-limit nets has a cost that the plan does not see: a resized driver
moves its net to the router again, and two such nets came back worse.
`net9322` (a BUFx3 taken to BUFx4, planned at 294.9 ps) was routed with
27.6 um of M2 in place of 7.8 um and 184 vias in place of 144, and read
349.3 ps; `net9620` went from 312.3 to 324.9 ps. Round 2 put repeaters on
both and left no pin over 320 ps.

Sign-off's slack, electrical and clocks groups on the trial's final
database (flow final stage run by hand, `signoff run --only
slack,clocks,electrical`, this commit's shift SDC):

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.868 setup_slack_ns=0.014532 hold_slack_ns=0.007623

Setup +14.5 ps SS, +141.4 ps TT, +193.3 ps FF; hold +30.4 ps SS, +17.7 ps
TT, +7.6 ps FF. Clock pin slew at TT 49.8 ps worst (`spare_34_flop`, 0 of
8,428 pins over 60 ps); port skew 23.6 ps at SS. Slew: no pin over, worst
318.2 ps at SS (`place8648/A`). In shift the worst setup and hold paths
are now `scan_en` paths: setup +3.968 ns at SS (to `cmd_wdata[14]/SE`, a
`fabric_clk` flop), hold +26.4 ps at SS and +16.6 ps at TT (to
`spare_7_flop/SE`); at FF the worst shift hold is a lane path (+7.6 ps).
The same SDC on run 046's final database, whose ECO route stage gave
`scan_en` no delay, missed hold by 14.6 ps at FF from `scan_en` to
`u_core_rst_sync.sync_meta/SE` (and crossings failed until `u_cdc.core_up`
was listed for shift), so the hold repair from `scan_en` is what mends it.
These are figures of a trial on a copied build folder, not a sign-off run.

4 Run 047: make signoff of commit 180adb8, stopped
=================================================

`make signoff FLOW_THREADS=11 A0_JOBS=4 B0_THREADS=10 THREADS=8` started
in a fresh clone of commit 180adb8 with an empty build folder. In that
commit the tree and global route stages, too, gave `scan_en` its minimum
input delay while they repaired hold. The global-route hold repair then put
in 430 buffers (run 046: 16, ending with RSZ-0064), and the detailed route
read -149.1 ps of setup at SS against run 046's -47.6 ps, on lane 2's
record write data into the finger tables
(`gen_lane[2].u_lane.rec_finger_wdata[28]` through an OAI21x1 at 285 ps of
slew to `u_finger_table_2.u_macro/wd_in[92]`). The swap stage reached
-47.2 ps, with every cell on those paths already SLVT, and the ECO route
stage does not repair setup, so the run was stopped in that stage.

Commit a4d6cae gives the minimum input delay only in the ECO route stage,
where the trial above ran with it; the tree and global route stages are
byte for byte those of run 046. Run 048 is the clean run of that commit.
