.. ==============================================================================
.. 048-clean.rst    Run 048: clean make signoff of commit a4d6cae
.. ==============================================================================

==============================================
Run 048: make signoff of commit a4d6cae
==============================================

`make signoff FLOW_THREADS=11 A0_JOBS=4 B0_THREADS=10 THREADS=8` started in
a fresh clone of commit a4d6cae with an empty build folder, and ran without
intervention. The RTL is that of run 046 (commit 7658400); the flow adds the
clock pin moves, the slew room and the setup margin of the ECO stages, and
the shift SDC times `scan_en` (`runs/047-eco-margins.rst`).

1 A0 flow
=========

The flow up to the detailed route is byte for byte that of run 046: the
placement, tree and global-route databases compare equal to run 046's, and
the detailed route read the same -47.6 ps. Stage figures at SS (flow
reports, estimates before the route, extracted after it):

=====================  ==========  ==========  ==============================
Stage                  Setup (ps)  Hold (ps)   Note
=====================  ==========  ==========  ==============================
global route           +10.8       +0.1 FF     as run 046
detailed route         -47.6       -11.5 FF    0 router markers
swaps                  +14.9       -11.5 FF    920 cells faster, 38 slew pins
ECO route, round 1     +14.3       +7.6 FF     12 clock pins moved, 7 slew
ECO route, round 2     +14.5       +7.6 FF     0 slew pins, kept
=====================  ==========  ==========  ==============================

The swap stage also made 46 slew drivers faster (235 to 175 pins over
300 ps). Round 1 moved the 12 clock pins over 60 ps at SS to leaves whose
drivers stand 1.7 to 5.0 um away, sized 28 drivers (13 nets over 320 ps,
21 between 300 and 320 ps with 25 ps of setup to spare) and put in 3
repeaters; it needed three tries for DRT-1231, as in run 046. Round 2 put
repeaters on three nets that the first round's reroute had taken over the
limit (`net9322`, `net9620`, `net9303`). Port skew went from 49.0 to
23.6 ps. The stage took 3,496 s. These figures equal the trial of run 047
on run 046's routed database.

2 A0 sign-off
=============

    SIGNOFF PASS waggan_rake: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup +14.5 ps at SS, +141.4 ps at TT, +193.3 ps at FF; hold +30.4 ps SS,
+17.7 ps TT, +7.6 ps FF. In shift the worst setup and hold paths are
`scan_en` paths (setup +3.968 ns at SS to `cmd_wdata[14]/SE`, hold +26.4 ps
at SS and +16.6 ps at TT to `spare_7_flop/SE`); at FF the worst shift hold
is a lane path at +7.6 ps. Clock pin slew at TT 49.8 ps worst
(`spare_34_flop`, 0 of 8,428 over 60 ps); port skew 23.6 ps at SS against
43.4 ps. No slew or capacitance miss (worst `place8648/A` 318.2 ps at SS).
IR drop 1.89% on VDD and 1.92% on VSS at 110.4 mW (estimates,
typical-only SRAM views). DRC (258 rules), LVS, equivalence, gate
simulation, bench, coverage (100% of lines, 428 of 430 branches), mutants
(30 of 30, 20 of 20), crossings, constrained, sdc and exceptions passed.
Scan shift (16 chains, 8,428 flops), the targets script (52.45%
utilization, 2.5% SLVT, 114 spare groups, 2.41% of cell area, within
14.5 um) and the four-state run passed. 60,925 cells, 8,971.3 um2 of cell
area, 685,800 um of wire.

3 B0
====

    SIGNOFF FAIL waggan_rake_b0 (not signed off): 28 passed; failed: slack;
    not applicable: antenna, rebuilt, levels, faults, record

The B0 stage ran beside the A0 sign-off run. Its route changed 129 nets
and moved 546 A0 neighbours (0 markers after 992 s of detailed routing);
one A0 pin read over the slew limit after it (`place8648/A`, 321.8 ps;
318.2 ps in A0), and the repair stage routed that net (`net8649`) again
with double spacing (979 s).

Setup missed by 2.2 ps at SS on 4 endpoints (TNS -4.7 ps), all from the
`smp_tready` register through `place9675`, a BUFx3 copy of its QN that
drives 12 loads and 42.6 fF at 196 ps of slew, into the scheduler's
`held_users` registers (worst `held_users[28]`). The patch reads
`smp_tready` for the sticky WINDOW_OVERRUN bit and tapped that copy
(`net9675`), which the B0 stage's own A0 timing gave 47.5 ps of slack,
above its 45 ps floor. Setup +141.0 ps at TT, +192.9 ps at FF; hold
+29.3 ps SS, +7.1 ps FF; shift setup +3.967 ns and hold +28.2 ps at SS
from `scan_en`. Slew: no pin over (worst 304.8 ps at SS); clock pin slew
49.8 ps at TT; port skew 24.5 ps at SS. Frozen (0 changes in every table),
equivalence against the patched RTL, LVS, DRC, bench (12 runs), gate
simulation, coverage, mutants (30 of 30, 20 of 20), the cone check (10,642
endpoints, 0 differ, 4 clones), `gds_xor: PASS, 0 of 18 layers below M1
differ`, scan shift, targets and the four-state run passed. Against run
046 (slack, clocks, electrical) only setup is left.

Commit 492e472 raises the B0 stage's tap floor for copies and logic nets
from 45 to 100 ps, which excludes the three copies of `smp_tready` with
47.5 ps; its B0 stage on this A0 passed sign-off (run 049,
`runs/049-b0-tap-floor.rst`).
