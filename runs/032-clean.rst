.. ==============================================================================
.. 032-clean.rst    Run 032: make signoff in one run, SIGNOFF PASS
.. ==============================================================================

==============================================
Run 032: make signoff in one run, SIGNOFF PASS
==============================================

1 Run
=====

`make signoff FLOW_THREADS=10 THREADS=8` ran in a fresh clone of commit
bdd30db with an empty build folder (a link to an empty folder under
/var/cache), from synthesis to the sign-off run and the own scripts, with
no change to the clone during the run. Commit bdd30db holds an empty
`signoff/pending`. Placement-stage trials on four threads shared the machine
(run 033), so the stage times are not a clean measure.

Stage times (s): synth 94, floorplan 124, scan 15, pdn 128, global place
552, resize 46, detail place 116, spares 44, tree 683, global route 1,580,
detail route 4,297, swaps 191, ECO route 4,425 (two rounds), final 222, GDS
23, views 765 in all (SS 168, TT 163, FF 147, SDC 156 and 131); the sign-off
run took 2,200 s on eight jobs.

2 Flow
======

The run repeated run 029 figure for figure: tree stage +3.6 ps at SS and
+6.8 ps hold at FF, first global routes -186.1 ps, +16.7 ps after repair,
27,283 markers after the first detailed pass, the ECO route stage's first
round with 15 driver sizes and 3 repeaters for 18 slew-missing nets and its
second round leaving no slew line, and the final step at +1.6 ps setup at
SS and +8.1 ps hold at FF with both corners loaded.

3 Sign-off
==========

::

    SIGNOFF PASS waggan_rake: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The run wrote `runs/signoff.csv` in the clone; it is equal, byte for byte,
to the one committed from run 029's repeated sign-off run.

===============================  ===============================================
Figure (sign-off)                Run 032
===============================  ===============================================
Setup WNS, func                  +1.6 ps SS, +129.1 ps TT, +187.4 ps FF
Setup WNS, shift                 +575.3 ps SS, +674.5 ps TT, +725.7 ps FF
Hold WNS, both modes             +31.9 ps SS, +16.7 ps TT, +7.8 ps FF
Port skew, core_clk              33.8 ps SS (43.4 ps)
Clock pin slew, TT               45.7 ps (60 ps)
IR drop                          1.92% (13.4 mV) at 108.9 mW
                                 (estimate: typical-only SRAM views)
DRC                              0 in the 87 of 435 windows the deck ran on
LVS, routing                     no open, no short, no router marker
Coverage, mutants                99.8% lines, 99.4% branches; 30 of 30 (100%),
                                 control 19 of 20 (95%)
Placed cells, utilization        60,066, 51.79%
===============================  ===============================================

The own scripts of `make signoff` then passed on the final database: scan
shift (7,901 flops in 16 chains, every chain measured at its length and
polarity), the targets script (utilization 51.79%, SLVT share 1.2%, spares
2.29% in 106 groups, farthest cell 14.5 um, `check_targets: PASSED`) and
the four-state run of the synthesized netlist (`XCHECK PASS`).

4 B0 steps
==========

`make signoff` then made the B0 sources and began the B0 stage on this A0:
synthesis of the patched RTL, the cone comparison and the spare mapping (110
nets changed, as in run 030). It was stopped by hand at the start of B0
routing. That B0 uses the spare plan of commit bdd30db, which misses setup
by about a nanosecond (run 030); the plan that is meant to cure it (run 033)
is an A0 change, so B0 waits for a run of both revisions at a later commit.
`make signoff` therefore did not finish, and its exit status was not
reached.

5 Open
======

- B0, its views, its sign-off run and release 1.0.
- The tree's aims (50 ps spread, 250 ps insertion), the global-route to
  routed gap of setup, the lanes, the through-bus repeaters and the
  per-lane read-stage copies, as in run 029.
- The worst slew pin at SS stands 0.8 ps under the limit (run 029).
