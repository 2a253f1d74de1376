.. ==============================================================================
.. runs.rst    Table of flow runs
.. ==============================================================================

============
Flow runs
============

Each run that decided something has a record beside this table. Figures are
at the slow corner (SS, 5% OCV, 10% on the SRAMs' typical-only views, which
makes every SRAM figure an estimate) with ideal clocks before the tree.
Hold before the tree is with ideal clocks too. A dash means the stage was not
reached or the figure not measured.

The runs are listed in the following table.

=====  ==================  ===============  ========  ========  =========  ========  =========  ========  ===============
Run    Commit (RTL, flow)  Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC count  Cells     Cell area (um2)
=====  ==================  ===============  ========  ========  =========  ========  =========  ========  ===============
001    stand-in netlist    detailed place   --        --        --         --        --         --        --
002    3005bac, fb4c725    detailed place   +3.0      0         +29.9      --        --         54,835    7,813
003    as 002              grid estimate    --        --        --         --        --         --        --
004    6adef23, working    detailed place   +8.2      0         +29.9      --        --         51,138    7,710
005    6adef23, 47f9e69    detailed place   -1.8      -3.0      +29.1      --        --         51,510    7,753
006    47f9e69, clean      detailed place   -1.8      -3.0      +29.1      --        --         51,510    7,753
010    as 004, back end    clock tree       +5.7      0         +8.6 FF    --        --         58,546    8,478
011    as 010              global route     +5.0      0         +9.7 FF    0         --         58,825    8,499
012    as 010              detail route     --        --        --         0         9,080      58,825    8,499
013    as 010              detail route     --        --        --         0         1,611      58,825    8,499
014    b0a0bec, 191fd39    sign-off         -73.4     -4,962    -6.8 FF    0         0          57,997    8,532
015    7576dc2, e29e363    sign-off         -73.4     -1,066    +0.9 FF    0         0          59,042    8,609
016    5cf04b0, 40dd383    sign-off         -122.4    -2,618    -47.8 FF   0         0          61,808    8,800
017    5cf04b0, 06ecbfd    sign-off         -96.1     -1,357    -15.7 FF   0         0          61,612    8,785
018    5cf04b0, bc81716    sign-off         met       0         -11.7 FF   1         0          61,191    8,773
019    5cf04b0, 61d558c    sign-off         +2.5      0         -0.2 FF    1         0          61,282    8,785
020    5cf04b0, 53225a4    ECO route        +0.8      0         -5.1 FF    3         0          60,843    8,751
021    B0 patch, bdfe870   sign-off         -1,705.9  -176,003  -5.1 FF    10        486        60,843    8,751
022    5cf04b0, 9a70582    sign-off         -10.2     -165      +2.5 FF    3         0          60,845    8,751
023    5cf04b0, 7c551c8    swap ECO         +0.6      0         -10.5 FF   9         1          62,948    9,203
024    5cf04b0, fb96aa0    sign-off         +0.2      0         +3.5 FF    3         0          60,777    8,746
025    5cf04b0, d44215f    final            +0.2      0         +2.5 FF    3         0          60,778    8,746
026    5cf04b0, 2a01ff9    sign-off         +1.4      0         +5.4 FF    2         0          60,058    8,698
027    B0 patch, 5ac72e9   B0 routing       --        --        --         0         87         60,058    8,698
028    5cf04b0, 579bc22    global route     -19.5     -54       +9.2 FF    0         --         60,401    8,717
029    5cf04b0, dd0d599    sign-off         +1.6      0         +7.8 FF    2         0          60,066    8,701
030    B0 patch, 579bc22   B0 sign-off      -1,049.7  -96,630   +5.4 FF    0         0          60,058    8,698
031    5cf04b0, dd0d599    ECO route        +1.6      0         +3.1 FF    --        0          --        --
032    5cf04b0, bdd30db    sign-off         +1.6      0         +7.8 FF    2         0          60,066    8,701
033    as 029, c4dc062     global route     +1.5      0         -10.7 FF   --        --         --        --
034    5cf04b0, d43ba49    ECO route        --        --        --         --        0          --        --
035    5cf04b0, 12d9735    ECO route        +0.9      0         -15.5 FF   --        0          --        --
036    5cf04b0, 2a69dd8    sign-off         +1.2      0         -8.2 FF    --        0          60,616    8,746
036    B0 patch, 2a69dd8   B0 sign-off      -145.1    -9,387    -8.2 FF    --        0          60,616    8,746
037    5cf04b0, 5474a15    sign-off         +1.2      0         +7.1 FF    --        0          60,625    8,747
037    B0 patch, 5474a15   B0 sign-off      -79.1     -1,620    +7.0 FF    --        0          60,625    8,747
038    B0 patch, feadbb1   B0 final         -144.4    -6,000    +6.8 FF    --        0          60,625    8,747
039    5cf04b0, f8a6026    sign-off         +1.2      0         +7.1 FF    --        0          60,625    8,747
039    B0 patch, f8a6026   B0 sign-off      -19.8     -110      +6.8 FF    --        0          60,625    8,747
040    B0 patch, trial     B0 final         -98.4     -375      +7.0 FF    --        0          60,625    8,747
041    B0 patch, trial     B0 final         -35.3     -115      +6.9 FF    --        0          60,625    8,747
042    B0 patch, trial     B0 routing       --        --        --         --        8,767      60,625    8,747
043    B0 patch, trials    B0 global route  +33.8     --        --         --        --         60,625    8,747
044    B0 patch, trials    B0 sign-off      -9.6      -9.6      +6.9 FF    --        0          60,625    8,747
045    5cf04b0, 1b2dc6e    sign-off         +1.2      0         +7.1 FF    --        0          60,625    8,747
045    B0 patch, 1b2dc6e   B0 sign-off      +0.9      0         +5.8 FF    --        0          60,625    8,747
046    7658400, 4df10f5    sign-off         +6.8      0         +7.3 FF    --        0          60,919    8,969
046    B0 patch, 4df10f5   B0 sign-off      -0.1      -0.1      +7.4 FF    --        0          60,919    8,969
047    7658400, trial      timing groups    +14.5     0         +7.6 FF    --        0          60,925    8,971
047    7658400, 180adb8    swaps (stopped)  -47.2     -124.2    -11.2 FF   --        0          60,728    8,952
048    7658400, a4d6cae    sign-off         +14.5     0         +7.6 FF    --        0          60,925    8,971
048    B0 patch, a4d6cae   B0 sign-off      -2.2      -4.7      +7.1 FF    --        0          60,925    8,971
049    B0 patch, 492e472   B0 sign-off      +5.7      0         +7.9 FF    --        0          60,925    8,971
050    7658400, 5e62867    sign-off         +14.5     0         +7.6 FF    --        0          60,925    8,971
050    B0 patch, 5e62867   B0 sign-off      +5.4      0         +7.1 FF    --        0          60,925    8,971
=====  ==================  ===============  ========  ========  =========  ========  =========  ========  ===============

Runs 034 to 036 are `make signoff` from empty build folders, both
revisions in one run (`runs/036-clean.rst`). Run 034's results were lost
when its machine was shut down; run 035 stopped in the ECO route stage on a
net name with brackets, and its figures are those of the swap stage. Run
036's figures are the sign-off command's, SS for setup and FF for hold.
Run 037 is the same at commit 5474a15 (`runs/037-clean.rst`): A0 passed
sign-off and is the A0 of record, whose `runs/signoff.csv` is committed; B0
missed setup at SS and slew. Run 038 is a B0 trial on run 037's A0 with
the flow's own figures (`runs/038-b0-inverter-taps.rst`).
Run 039 is `make signoff` from an empty build folder at commit f8a6026
(`runs/039-clean.rst`): A0 repeated run 037 and passed; B0, with six lane
request registers read from clones on spare flops, missed setup at SS by
19.8 ps from one clone and slew on 21 pins.
Run 040 is a B0 trial on run 039's A0 with clones pulled to their gates
and the flow's own figures (`runs/040-b0-clone-place.rst`); run 041 is
one with taps only on copies under 150 ps of A0 slew
(`runs/041-b0-copy-slew.rst`); run 042 routed the patch at twice the
minimum spacing and was stopped after two passes of detailed routing
(`runs/042-b0-spaced.rst`). Run 043 is the B0 stage judged at global route
and six spare choices so judged (`runs/043-b0-judge.rst`); its WNS is the
judge's estimate for run 039's choice, the best of seven.
Run 044 is a series of B0 trials on run 039's A0 with the grant in a fixed
structure and `first_lane` as a thermometer code (`runs/044-b0-grant-structure.rst`);
its row is trial G, the one signed off as a whole (B0 final stage of trial
H: -1.1 ps). Run 045 is `make signoff` from an empty build folder at commit
1b2dc6e (`runs/045-clean.rst`): A0 repeated run 039 and passed; B0 met
setup in every corner and failed only slew (14 pins, worst 332.0 ps).
Run 046 is the first layout of the mended RTL (`runs/046-clean.rst`),
started from an empty build folder at commit 84a508a and carried to commit
4df10f5 at the ECO route stage; its figures are the sign-off command's, and
A0 failed only clock pin slew at TT (8 pins, worst 69.9 ps), and B0 setup
(-0.1 ps), slew (4 pins, 350.7 ps) and clock pin slew. Its
`runs/signoff.csv` figures are committed.
Run 047 (`runs/047-eco-margins.rst`) has two rows: a trial of the swap and
ECO route stages of commit 180adb8 on a copy of run 046's routed database,
whose final database passed sign-off's slack, clocks and electrical groups
(`--only`, so no sign-off), and the clean `make signoff` of that commit,
stopped in the ECO route stage after its detailed route read -149.1 ps of
setup and the swaps -47.2 ps.
Run 048 is `make signoff` from an empty build folder at commit a4d6cae
(`runs/048-clean.rst`): A0 of the mended RTL passed sign-off, with
`scan_en` timed in shift, and B0 failed setup alone, by 2.2 ps on four
paths through the copy of `smp_tready` that its patch tapped.
Run 049 (`runs/049-b0-tap-floor.rst`) is the B0 stage of commit 492e472
(tap floor 100 ps) on a copy of run 048's build folder, not a clean run:
B0 passed sign-off; its `runs/signoff.csv` figures (B0 rows) are committed,
the A0 rows are run 048's.
Run 050 is `make signoff` from an empty build folder at commit 5e62867
(`runs/050-clean.rst`): A0 and B0 both passed sign-off in one clean run.
Its A0 databases equal run 048's byte for byte. Its `runs/signoff.csv`
figures are committed.

Run 013 is the detailed route of run 011's global route with the port pins
at layer width, stopped after five iterations. Run 014 is the first full pass
of the current RTL to GDS and a whole sign-off run; its timing figures are
those of the sign-off command with extracted parasitics, SS for setup and FF
for hold, and its DRC count is the router's. Run 015 adds the ECO stage on
the routed database of run 014 and is the run of record: its main sign-off
figures are in `runs/signoff.csv`, which `signoff run --record` writes and
the sign-off check `record` compares later runs with.

Run 016 is the full pass of the RTL at freeze from an empty build folder,
with the port registers balanced in the tree; its ECO stage moved port
registers between leaf nets and damaged the routed tree, which the setup and
hold figures show (before that stage: -27.9 ps and -8.5 ps at FF). It wrote
the figures in `runs/signoff.csv` until run 017, which repeats its ECO
stage with the routed tree held and no leaf moves, and was the run of record
until run 018.

Run 020 is `make signoff` from a clean checkout with the fixes after run
018; its row holds the last stage it finished, the hold-only ECO route round
of commit 179e9c5, and it has no sign-off run. Runs 022 and 024 take its
routed database through the swap and ECO route stages of later commits and
the whole sign-off run. Run 023 tries the 80 um repair bound and the leaf-move
rule from placement, and its row holds the swap stage on its routed block.
Run 025 moves clock pins off leaves across a macro on run 024's swap
database; its figures are the flow's, since it had no sign-off run.
Run 027 routes the B0 patch on run 026's final database with A0's
neighbouring wires free to move; its DRC count is the router's markers when
it was stopped after ten passes.
Run 032 is `make signoff` in one run from an empty build folder in a fresh
clone of commit bdd30db, unchanged during the run: it repeats run 029 figure
for figure and ends `SIGNOFF PASS waggan_rake: 28 passed`, with the own
scripts passing; its B0 steps were stopped at B0 routing. It is the run of
record, and the `runs/signoff.csv` it wrote equals the committed one. Run
033 is placement and global-route trials of a spare plan for the B0 grant on
run 029's databases, on four threads; its row is the committed plan at
global route (flow figures; overflow and cells not read).
Run 029 is `make signoff` from an empty build folder in a fresh clone,
moved from commit c30b569 to dd0d599 during detailed routing (the two differ
only in the ECO route script); up to the swap stage it repeats run 026
figure for figure, and its ECO route stage sizes the drivers of slew misses
and moves the one clock pin reached across a macro. It was the run of record
until run 032, and its overflow is the global route's, as run 026's.
Run 028 takes run 026's spares database through the tree stage with the
registers reached across a macro moved at the tree stage, and was stopped
at global route. Run 030 is run 027 run to its end: B0 routed with no
marker, final database, GDS, views and the B0 sign-off run, which failed
on setup (about a nanosecond at SS), slew and the A0 clock pin. Run 031 is three trials of the ECO route stage's driver
sizing on run 026's swap database; its row is the resistance-aware trial,
flow figures on its own extraction, with no sign-off run.
Run 026 is `make signoff` from a clean checkout of commit 2a01ff9 through the
A0 sign-off run and the own scripts. It was the run of record until run 029;
its overflow is the global route's.

Run 021 is the B0 metal-only stage on run 020's final database and a whole
sign-off run of the B0 configuration. Its routing with every other wire held
kept 486 router markers, and its database was built from that routing as a
trial, so its timing figures show the detours and shorts of the patch and
not a result. Its overflow is that of the patch's global route.

Run 019 is run 018's routed database taken through the ECO route stage,
which buffers for hold and slew and reroutes only the touched nets, then the
final stage and the whole sign-off run; its figures are in
`runs/signoff.csv`, and it is the run of record. Its overflow and the
stages before the ECO route are run 018's.

Run 018 is the frozen RTL on the outline fixed at freeze, with the tapped
tree balanced again on global routes and an ECO stage of threshold voltage
swaps only; it was the run of record until run 019. Its overflow is the
global route's (one edge), its DRC count the router's.

Runs 010 to 012 are the back-end stages (spares, clock tree with SRAM clock
taps, global route with repair, detailed route) on the run 004 placement.
Their hold is the worst at FF with the built tree, and the DRC count of run
012 is the router's markers when it was stopped after three iterations. Cells
exclude taps. Run 005 is the flow with the bank grant held in the centre gap
and the M5 straps at 2.7 um, and run 006 repeats it from a clean checkout of
that commit through the landing checks.
