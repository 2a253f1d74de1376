.. ==============================================================================
.. 037-clean.rst    Run 037: make signoff of A0 and B0 in one run
.. ==============================================================================

==========================================================================
Run 037: make signoff of A0 and B0 in one run, A0 SIGNOFF PASS, B0 FAIL
==========================================================================

1 Run
=====

`make signoff FLOW_THREADS=11 A0_JOBS=4 B0_THREADS=10 THREADS=8` ran in a
fresh clone of commit 5474a15 with an empty build folder, from synthesis to
both sign-off runs and the own scripts, with no change to the clone during
the run. `.ci/run` shared the machine on three threads for its first 19
minutes, and short timing queries on two or three threads ran beside the
later stages.

This machine was slower than run 036's (2.0 GHz cores). Stage times (s):
synth 65, floorplan 89, scan 13, pdn 100, global place 550, resize 54,
detail place 131, spares 34, tree 600, global route 1,863, detail route
3,826, swaps 161, ECO route 3,156 (two rounds), final 158, GDS 21, views 663
in all (SS 150, TT 136, FF 129, SDC 123 and 125); the A0 sign-off run took
3,225 s on four jobs beside the B0 stage (B0 ECO 50, B0 route 2,838, B0
final 169).

2 A0 flow
=========

Detailed routing repeated runs 034 to 036's markers to 0 (26,808, 7,372,
6,592, ... 1, 1, 0). The swap stage took the routed block from -58.1 ps to
+0.9 ps at SS. The ECO route stage, with commit 4af3994's fixes (hold misses
taken from the timer's pin object, repeaters for slew nets whose driver has
no larger cell), from `eco_route_figures.rpt`:

=======================  =======  ========  ========
Figure (flow)            swaps    round 1   round 2
=======================  =======  ========  ========
SS setup WNS (ps)        +0.9     +1.2      +1.2
SS hold WNS (ps)         -5.8     +29.1     +31.3
FF hold WNS (ps)         -15.5    -8.7      +7.1
Slew misses              29       0         0
Router markers           --       0         0
=======================  =======  ========  ========

Round 1 sized 5 drivers and put in 6 repeaters, which cleared every slew
miss; round 2 put 1 delay buffer at the one scan input left at FF
(`gen_lane[0].u_lane.old_word[44]`, fed from `u_thru_pipe.stage_a_side[31]`)
and was kept. Round 1 had passed over that endpoint: its hold repair
re-estimated the endpoint's net from placement after a change beside it and
read +9.9 ps, where the extracted wires after routing gave -8.7 ps (read in
a session that replayed round 1 on the swap database). The stage's own
mend reads the estimated slack, so an endpoint whose estimate moves this way
is mended only by a later round; this weakness is listed in the README.
Final database: 60,625 cells, 8,746.6 um2, utilization 51.90%.

3 A0 sign-off
=============

::

    SIGNOFF PASS waggan_rake: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup at SS +1.2 ps, TT +130.1 ps, FF +193.0 ps; hold at SS +31.4 ps, TT
+16.7 ps, FF +7.1 ps, in `func` and `shift` alike; shift-mode setup +579.5
ps at SS. Port skew 33.7 ps at SS (43.4 ps allowed), clock pin slew 55.7 ps
at TT (60 ps), IR drop 1.92% (13.4 mV) at 109.0 mW (estimates: the SRAMs'
views are typical-only), DRC with no violation in the 87 of 435 windows
that the deck ran on (258 rules), LVS, routing without marker, equivalence, the gate simulations,
coverage 99.8% of lines and 99.4% of branches, mutants 30 of 30 and control
19 of 20. The own scripts passed on the A0 final database: scan shift (7,901
flops, 16 chains), targets (60,625 cells, 114 spare groups) and the
four-state run.

The run's `runs/signoff.csv` (A0 figures) is committed with this record.

4 B0
====

The B0 stage mapped the patch (69 gates: 2 AOI21, 5 AOI22, 18 INV, 6 NAND2,
16 NOR2, 9 OAI21, 12 OAI22, 1 XOR2; and three flops) onto spare cells, with
commit 5474a15's taps on buffered copies (the `smp_tready` signal is now read
one BUFx3 behind its register), and rerouted 554 nets (118 changed, 436
neighbours moved) with 0 router markers. Final timing at SS: setup -79.1 ps
(TNS -1,619.6 ps in the flow's report; run 036: -145.1 ps), hold at FF
+7.0 ps. The grant loop:
the rectified grant nets read +11.4, -0.1, +3.8 and +136.4 ps at SS, and the
worst path among the new registers +282.1 ps.

::

        SIGNOFF FAIL waggan_rake_b0 (not signed off): 27 passed; failed: slack,
    electrical; not applicable: antenna, rebuilt, levels, faults, record

- slack: setup at SS -79.1 ps in `func`, 58 of 17,128 endpoints, 1.62 ns
  in all; TT (+129.2 ps), FF (+192.2 ps) and every hold (FF +7.0 ps) are
  met. The worst path starts at the
  `stream_banks[4]` register, whose QN the patch taps with three spare-gate
  pins at the grant: its wire grew from 2.2 fF to 9.2 fF (SPEF of A0 and B0),
  its slew from 100.6 to 269.5 ps and its worst slack from +17.9 to -79.1 ps.
  Three more tapped register outputs (nets `_04188_`, `_04194_`, `_00981_`,
  each an SDFHx1 QN) gained two or three loads and lost 36 to 80 ps at their
  drivers; this is read from a timing query of both final databases at SS
  with their SPEF, driver by driver over the patch's 29 A0 inputs.
- electrical: slew on 10 pins at SS, 6 at TT and 4 at FF, in both modes,
  worst `place10081/A` 403.0 ps at SS: the
  BUFx3 copy of `smp_tready` that the patch now taps drove 29.9 fF in A0 and
  32.8 fF in B0, which puts its tree's loads over the limit.

Frozen (no cell added, removed, moved or resized), equivalence, the XOR of
every layer below M1 (`gds_xor: PASS, 0 of 18 layers below M1 differ`),
LVS, DRC, the bench's B0 runs (63,059 cycles a batch), coverage 100% of
lines and 99.7% of branches, mutants 30 of 30 and control 19 of 20, IR drop
1.92% at 109.1 mW (estimate), port skew 33.7 ps and clock pin slew 55.7 ps
passed. The own scripts passed on B0: scan shift (7,901 flops, 16 chains),
targets and the four-state run. The B0 views were written. `make signoff`
ran 4 h 53 min and exited with status 2.

5 Release
=========

`signoff run signoff/waggan_rake.toml --release -j 4 --out
build/signoff/release_a0` ran on run 037's build once A0 had passed, in the
same clone (52 min 48 s, beside the B0 trial below), and ended::

    SIGNOFF PASS waggan_rake: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its report marks the run as a release run; the `record` check, not
applicable in the plain run, passed against the `runs/signoff.csv` that the
plain run's `--record` wrote in the clone, the file committed with this
record. The B0 release run was not made, since B0's sign-off run failed
and the release bars allow nothing open. Release 1.0 is not made.

6 Open
======

- B0: taps on A0 nets load them with the wire to the grant. Commit feadbb1
  takes every tap of a weak (x1) or crowded (eight pins or more) A0 net, and
  every tap more than 10 um from its patch pins, through a pair of spare
  inverters whose first stands beside the A0 net; on run 037's A0 it put 27
  of the 29 taps through such pairs (54 spare inverters, 236 free). Its B0 trial on run 037's A0 database
  (run 038) was worse, -144.4 ps at SS, and the commit is reverted.
- A0: the ECO route stage's hold mend reads the estimated slack after
  repair, which an estimate change beside the endpoint can lift above zero
  (section 2); a later round mended it here.
