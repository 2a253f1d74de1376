.. ==============================================================================
.. 036-clean.rst    Run 036: make signoff of A0 and B0 in one run
.. ==============================================================================

===============================================================
Run 036: make signoff of A0 and B0 in one run, SIGNOFF FAIL
===============================================================

1 Runs 034 and 035
==================

Run 034 was `make signoff` in a fresh clone of commit d43ba49 with an empty
build folder. The machine was shut down during it, after the ECO route stage
had ended (the stage's time is written whether it passes or not), and its
build folder and logs were lost, so what that stage did is not known.

Run 035 was the same command at commit 12d9735 (the same flow, one document
changed) on a new machine, also from an empty build folder. Its stages to
detailed routing repeated run 034's figures: the global-route corners (SS
setup +1.5 ps, FF hold -10.7 ps) and the router's markers after each pass
(26,808, 7,372, 6,592, 868, 256, 161, 136, 61, 37, 28, 13, 13, 1, 1, 0). The
ECO route stage stopped with `invalid command name "NULL"`: one of the slew
misses sat on `gen_lane[1].u_lane.u_despreader.group_total[0]`, a net whose
database name escapes its brackets, so the driver plan's name lookup found
no net. Commit 2a69dd8 takes the database net from the timer's object and
compares SPEF names without escapes; a drivers step of the fixed script on
run 035's swap database then planned 5 sizes and 5 repeaters for 11 nets.
The rest of run 035 was carried on from that stage on four threads; its
A0 sign-off run failed on the same two items as run 036's.

2 Run
=====

`make signoff FLOW_THREADS=11 A0_JOBS=4 B0_THREADS=10 THREADS=8` ran in a
fresh clone of commit 2a69dd8 with an empty build folder, from synthesis to
both sign-off runs and the own scripts, with no change to the clone during
the run. Run 035's continuation shared the machine on four threads.

Stage times (s): synth 34, floorplan 31, scan 8, pdn 66, global place 381,
resize 40, detail place 75, spares 23, tree 350, global route 1,026, detail
route 1,752, swaps 95, ECO route 1,264 (two rounds), final 89, GDS 9, views
298 in all (SS 62, TT 58, FF 58, SDC 62 and 58); A0 sign-off run about
1,460 s on four jobs, beside the B0 stage (B0 ECO 25, B0 route 830, B0 final
98); B0 sign-off run 739 s on eight jobs. `make signoff` exited with status 2.

3 A0 flow
=========

Detailed routing repeated run 035's markers to 0. The swap stage took the
routed block from -58.1 ps to +0.9 ps at SS (hold -5.8 ps at SS, -15.5 ps at
FF). The ECO route stage:

=======================  =======  ========  ========
Figure (flow)            swaps    round 1   round 2
=======================  =======  ========  ========
SS setup WNS (ps)        +0.9     +1.2      +1.2
SS hold WNS (ps)         -5.8     +29.7     +29.5
FF hold WNS (ps)         -15.5    -8.2      -8.3
Slew misses              29       2         2
Router markers           --       0         0
=======================  =======  ========  ========

Round 1 sized 5 drivers and put in 5 repeaters and was kept; round 2 was
kept out. Two slew pins are left, both on the net above: its driver
`_55397_` is an XNOR2x2, the largest of its family, and the plan puts a
repeater only where a larger cell was tried and missed, so this net got
neither (`no larger cell` in `eco_route_1_drivers.rpt`). The FF hold miss is
one scan path, `u_thru_pipe.stage_a_side[31]` to the scan input of
`gen_lane[0].u_lane.old_word[44]`; neither the hold repair nor the endpoint
delay buffers of the stage mended it (`0 delay buffers put in`). Final
database: 60,616 cells, 8,746 um2, utilization 51.9%.

4 A0 sign-off
=============

::

    SIGNOFF FAIL waggan_rake (not signed off): 26 passed; failed: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

- slack: hold at FF -8.2 ps in `func` and `shift`, the one scan path above
  (1 of 17,118 endpoints). Setup is met at SS (+1.2 ps), TT and FF in both
  modes, hold at SS (+29.7 ps) and TT (+6.9 ps).
- electrical: slew at SS 322.0 ps and 321.9 ps against 320 ps on the two
  pins of that net, in both modes. TT and FF have no pin over.

Everything else passed: port skew 33.7 ps at SS (43.4 ps), clock pin slew
55.7 ps at TT (60 ps), IR drop 1.92% VSS and 1.88% VDD at 109 mW (estimates:
typical-only SRAM views), DRC in the 87 of 435 windows the deck ran on, LVS,
routing, equivalence, the gate simulations, coverage 99.8% lines and 99.4%
branches, mutants 30 of 30 and control 18 of 20 (survivors 91 and 96 of
this draw, both in the logic of `finger_active`, the pair that
`doc/verification.rst` section 4 argues about). The own scripts passed on
the A0 final database: scan shift (7,901 flops, 16 chains), targets
(utilization 51.90%, SLVT 1.3%, spares 2.47% in 114 groups, farthest cell
14.5 um) and the four-state run.

5 B0
====

The B0 stage mapped 69 patch gates and the three B0 flops onto spare cells
and routed 749 nets with 0 router markers. Its final timing at SS: setup
-145.1 ps (TNS -9,386.7 ps), hold at FF -8.2 ps (A0's path).

::

    SIGNOFF FAIL waggan_rake_b0 (not signed off): 27 passed; failed: slack,
    electrical; not applicable: antenna, rebuilt, levels, faults, record

- slack: setup at SS -145.1 ps in `func`, 192 of 17,128 endpoints; hold at
  FF -8.2 ps, A0's path.
- electrical: slew at SS on 27 pins (worst `spare_112_nor2_1/A` 533.4 ps)
  and at TT on 4 pins (378.7 ps).

The worst setup path starts at the `smp_tready` register, whose QN output
(an SDFHx1) now drives 30.3 fF at 494 ps of slew, 248 ps of delay, into the
placement buffer tree that feeds the lanes. The B0 cone comparison reads an
A0 signal at its register in either polarity (run 033), and its tap on this
register output loads a net whose register drives many endpoints; the grant
paths themselves are not the worst. This is read from the sign-off report's
worst paths only; the cone report was not traced tap by tap.

Frozen (no cell added, removed, moved or resized; ports, pins, outline,
placement, base layers and tree unchanged), equivalence, LVS, DRC, the bench
(B0 runs), coverage, mutants 30 of 30 and control 19 of 20, IR drop and the
rest passed. The own scripts passed on B0: the XOR of every layer below M1
(`gds_xor: PASS, 0 of 18 layers below M1 differ`), scan shift, targets and
the four-state run. The B0 views were written.

The run wrote `runs/signoff.csv` in the clone with both designs' figures;
the committed file stays the one of run 032, the last A0 that passed.

6 Open
======

- A0: the slew net whose driver has no larger cell (a repeater is needed),
  and the FF hold miss on one scan path.
- B0: the tap on the `smp_tready` register output and the slew of spare
  gates driving long wires; B0 timing at SS.
- Release 1.0: not made, since neither revision passed.

The layout picture `runs/waggan_rake_route.png` is run 036's A0 final
database (`make route-image`).
