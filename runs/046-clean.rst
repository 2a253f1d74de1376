.. ==============================================================================
.. 046-clean.rst    Run 046: A0 and B0 laid out again from the mended RTL
.. ==============================================================================

==============================================================
Run 046: make signoff after the port and batch mends
==============================================================

The RTL changed for the first time since commit 5cf04b0: a transfer cut by a
fabric reset ends with ERROR, reads that lag the newest slot by 4,096 words or
more are stale, users follow the frame across a dropped tick, a finger record
is checked as read at the finger's start, and the lane reads the next record
while a finger streams (68 cycles a finger in place of about 82). Every new
bench check fails on the RTL before its mend (commit messages of 307cfcf,
f4e67b2, 0d984ab, 1514275 and the one_bank check). The swap stage now keeps
6 ps of setup and the ECO route stage plans slew from 305 ps, as margins for
the metal-only revision's route.

`make signoff FLOW_THREADS=11 A0_JOBS=4 B0_THREADS=10 THREADS=8` started in a
fresh clone of commit 84a508a with an empty build folder. Two interventions
followed, and the run is therefore not a clean run of one commit:

- Before any stage had read it, the shift SDC's new timing of `scan_en` was
  taken back (commit 31d7c09), because the early sign-off run of CI failed on
  it (section 4). The clone was moved to that commit at the detailed route.
- The ECO route stage stopped on DRT-1231 (a pin without an access point,
  `gen_lane[0].u_lane.slot_tuser[2][1]$_DFFE_PP_/SE`, a net the round had not
  touched), the trap that `signoff help closing` describes. Commit 7c688f5
  makes the round again with every net within 2 um of such pins rerouted,
  and `make signoff` was started again in the same clone, from the ECO route
  stage. That stage then ended without a database that meets timing
  (section 1), and its make recipe failed on the mended DRT-1231 lines in
  its log. Commit 4df10f5 plans slew at 320 ps again and moves port
  registers beyond 38 ps, commit be079cd keeps each try's log apart, and
  `make signoff` was started a third time in the clone at 4df10f5, again
  from the ECO route stage.

1 A0 flow
=========

The stage figures at SS are listed in the following table (flow reports,
estimates before the route, extracted after it).

=====================  ==========  ==========  ==============================
Stage                  Setup (ps)  Hold (ps)   Note
=====================  ==========  ==========  ==============================
placement              -0.8        +29.8       54,092 cells, 8,322 flops
clock tree             +2.9        +7.5 FF
global route           +10.8       +0.1 FF
detailed route         -47.6       -11.5 FF    0 router markers
swaps                  +7.2        -11.5 FF    718 cells faster, 37 slew pins
ECO route, round 1     -12.9       +7.5 FF     aim 305 ps, kept out
ECO route, round 1     +6.8        +7.3 FF     aim 320 ps, port moves, kept
=====================  ==========  ==========  ==============================

The ECO route round needed three tries: each stopped on DRT-1231 at another
scan enable pin (`slot_tuser[2][1]`, then `u_despreader.chip_q[0][91]`) until
the nets around both were routed again (830 nets, 0 markers). Its sizing for
the 305 ps aim then cost setup: `place10236`, taken to BUFx24 for slew,
drives 53 fF to 51 loads, and the path from lane 1's `finger_offset[4]` to
`chip_q[0][26]` read -12.9 ps. The round was judged worse and thrown away,
so the final database is the swap database, with its hold miss at FF
(-11.5 ps), 37 slew pins over 320 ps and four port registers on one leaf
(`tick`, `tick_word_base[6]`, `u_arbiter.wr_addr[3]` and `[4]`) at +49.0 ps
from the mean, over the 43.4 ps bound. That leaf read +34.8 ps on global
routes.

With the stage at 4df10f5 the round sized 10 drivers and put in 3 repeaters
for the 13 nets over 320 ps, and moved the four port registers to a leaf
nearer the mean. It again needed three tries for the same two pins, and it
was kept with these figures from the flow's own extraction:

==========================  ========  ==========
Figure                      Swaps     Round 1
==========================  ========  ==========
SS setup WNS (ps)           +7.2      +6.8
SS hold WNS (ps)            +22.9     +29.0
FF hold WNS (ps)            -11.5     +7.3
Slew pins over 320 ps       37        0
Port skew worst (ps)        +49.0     +35.7
Port registers beyond       4         0
==========================  ========  ==========

2 A0 sign-off
=============

    SIGNOFF FAIL waggan_rake (not signed off): 27 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing figure is met: setup +6.8 ps at SS, +142.0 ps at TT, +193.8 ps
at FF; hold +29.2 ps SS, +17.7 ps TT, +7.3 ps FF; no slew or capacitance
miss (worst 319.3 ps at SS); port skew 35.7 ps at SS against 43.4 ps. IR
drop 1.89% on VDD and 1.92% on VSS at 110.4 mW (estimates, typical-only SRAM
views). DRC, LVS, equivalence, gate simulation, bench, coverage (100% of
lines, 428 of 430 branches), mutants (30 of 30, 20 of 20), crossings,
constrained and exceptions passed. Scan shift (16 chains, 8,428 flops), the
targets script (52.45% utilization, 2.1% SLVT, 114 spare groups within
14.5 um) and the four-state run passed.

`clocks` failed on clock pin slew at TT: 8 of 8,428 pins over 60 ps, worst
`u_ingress.run_length[16]` at 69.9 ps. A query of the final database with
sign-off's TT parasitics shows four of them on `clknet_leaf_272`, a
BUFx12 leaf of 18 pins over 27.9 x 3.2 um: `run_length[2]`, `[3]`, `[16]`
and `[17]` read 69.4 to 69.9 ps, the other 13 loads 24 to 36 ps. These
registers are not reached across a macro, so the ECO route stage, which
moves only such pins, left them. Whether the round touched that leaf, and
whether the pins were over before it, was not checked. The next step is to
let the stage move any register clock pin over the bound to a leaf nearer
it, or size the leaf's driver, judged on the extracted wires.

3 B0
====

    SIGNOFF FAIL waggan_rake_b0 (not signed off): 26 passed; failed: slack,
    clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The B0 route changed 134 nets and moved 657 A0 neighbours (0 markers); the
repair stage routed 5 A0 nets again that the route had taken to 317 to
322 ps. Setup missed by 0.1 ps at SS on one A0 path
(`u_scheduler.read_stage_2[8]` to `gen_lane[2].u_lane.next_accumulator[7]`),
+142.8 ps TT, +194.1 ps FF; hold +27.0 ps SS, +7.4 ps FF. Slew: 4 pins over
320 ps at SS, worst `_70883_/B1` 350.7 ps. Clock pin slew at TT: 4 pins,
69.8 ps, inherited from A0. Frozen (0 changes in every table), equivalence,
LVS, DRC, bench, gate simulation, mutants, the cone check (10,642 endpoints,
0 differ, 7 clones), `gds_xor: PASS, 0 of 18 layers below M1 differ`, scan
shift, targets and the four-state run passed. As on run 039's A0, the A0
nets within a few ps of the slew limit (319.3 ps worst here) are what the
metal ECO's route takes over.

4 Scan enable in shift
======================

The shift SDC was made to time `scan_en` as an input of both clocks, 4 ns
from each clock's mean arrival with a minimum of 0. The early sign-off run of
CI and a timing query of this run's global-route database gave:

===================================================  =======================================================
SDC                                                  Result
===================================================  =======================================================
both clocks, crossed pairs as false paths             constrained: crossings left with no bound; exceptions:
                                                      the two false paths match no path
both clocks, crossed pairs bound at 10 ns             sdc: `set_max_delay: 10 (at most 0.868)`, the locked limit
no clock, 868 ps bound from the port, min delay 0     timing: setup -995.4 ps (the enable tree reaches 1,776 ps
                                                      at SS), hold -239.5 ps
both clocks, clocks timed as in step in shift         early checks pass; hold -196.4 ps at FF into `core_clk` SE
                                                      pins from the `fabric_clk` budget
===================================================  =======================================================

The last form is the one that describes the tester: both clocks run in
step during shift and `scan_en` changes within each clock's budget. Its
hold miss is real under that budget, because the mean arrival of
`fabric_clk` lies about 220 ps before that of `core_clk`, so the enable tree
toward the `core_clk` flops needs about 200 ps more delay, which the flow
does not put in. The SDC therefore still holds `scan_en` at 1 in shift.
