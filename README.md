# Waggan-RAKE

Waggan-RAKE is the WCDMA uplink rake receiver slice of a macro base-station
baseband SoC, implemented as one flat hardened block, `waggan_rake`, in ASAP7
at 1.152 GHz. Each slice serves 128 users with up to 16 fingers each. Received
chips of two antennas are buffered in four stream banks, three finger lanes
despread and combine all 2,048 fingers once every 256-chip batch, and the
combined soft symbols leave on a 64-bit AXI4-Stream. A 512-bit decoder bus
passes through the block in two register stages, and configuration is reached
over AHB-Lite.

![Routed layout, run 048 (A0 final database, clean make signoff of commit a4d6cae)](runs/waggan_rake_route.png)

**Status: A0 and B0 of the head's RTL have each passed sign-off, but not
yet in one clean `make signoff` of one commit, and release 1.0 is not
made.** Run 048, `make signoff` from a fresh clone of commit
a4d6cae with an empty build folder (`runs/048-clean.rst`), ended:

    SIGNOFF PASS waggan_rake: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

This is the RTL with the five mends at the ports and in the batch logic
(commit 7658400) and a shift mode in which `scan_en` is timed, not held:
its paths to every SE pin meet setup (+3.968 ns) and hold (+7.6 ps at FF
for the whole mode, +26.4 ps at SS on `scan_en` itself). B0 on it ended:

    SIGNOFF FAIL waggan_rake_b0 (not signed off): 28 passed; failed: slack;
    not applicable: antenna, rebuilt, levels, faults, record

B0 missed setup by 2.2 ps at SS on four A0 paths through the copy of
`smp_tready` that its patch tapped; every other check of B0 passed.
Commit 492e472 lets the patch tap a copy or logic net only with 100 ps of
A0 slack (was 45). Its B0 stage, run on a copy of run 048's build folder
(run 049, `runs/049-b0-tap-floor.rst`, not a clean run), ended:

    SIGNOFF PASS waggan_rake_b0: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

with setup +5.7 ps at SS, hold +7.9 ps at FF, no slew pin over (302.1 ps),
the frozen check (0 cells added, removed, moved or resized), equivalence,
the cone check (10,642 endpoints, 0 differ) and the XOR of every layer
below M1 (0 of 18 differ). The mended RTL passes every bench run (12 of 12), coverage
(100% of lines, 428 of 430 branches) and the mutant draw (30 of 30, 20 of
20) in run 048's sign-off, and the B0 bench (14 of 14 in the own build, at
commit b1e2af0).

## Targets and results

The specification's targets against the measured results of run 048
(commit a4d6cae) for A0 and B0; the B0 setup row also gives run 049
(commit 492e472, B0 stage on run 048's A0). From the sign-off runs' reports and the
targets script. SRAM timing and power rest on typical-only abstract views,
so every figure that involves an SRAM is an estimate.

| Target | Specification | A0, run 048 (a4d6cae) | B0, run 048 (a4d6cae) |
|---|---|---|---|
| Throughput (`make bench`, B0 bench) | batch of 2,048 fingers within 76,800 cycles | 53,850 cycles (`workload`), 74,717 with every finger on banks 0 and 2 (`user_start`), met | 53,155 to 76,235 cycles over the bench runs (sign-off figures of the B0 bench), met |
| core_clk setup, SS, 5% OCV, 26 ps uncertainty | 868 ps, WNS >= 0 | +14.5 ps SS, +141.4 TT, +193.3 FF, met | -2.2 ps SS (4 endpoints), +141.0 TT, +192.9 FF, **missed**; run 049: +5.7 SS, +141.1 TT, +192.1 FF, met |
| Hold, SS, TT and FF, both modes | >= 0 | +30.4 SS, +17.7 TT, +7.6 ps FF, met | +29.3 SS, +17.7 TT, +7.1 ps FF, met |
| Shift-mode setup | 10 ns, 4 ns port budgets, `scan_en` included | +3,968 ps SS (worst path from `scan_en`), met | +3,967 ps SS (worst path from `scan_en`), met |
| Port register skew | 5% of the period | 23.6 ps SS (43.4 ps), met | 24.5 ps SS, met |
| Clock pin slew | at most 60 ps at TT | 49.8 ps, met | 49.8 ps, met |
| Slew, capacitance | 320 ps, Liberty capacitance | no pin over (318.2 ps), met | no pin over (304.8 ps), met |
| Outline | 2:1 core, die at most 41,900 um2 | 286.09 x 143.10 um core, 41,871.5 um2, met | same, met |
| Utilization | 52 +- 3% | 52.45%, met | 52.45%, met |
| Signal routing | M1 to M7 | no router marker, met | no marker, met (731 nets rerouted) |
| SLVT share | at most 32% of cells | 2.5%, met | as A0 |
| Static IR drop | at most 3% | 1.92% at 110.4 mW (estimate), met | 1.92% at 110.6 mW (estimate), met |
| DRC, LVS | the kit's deck | deck passed (258 rules); no open or short, met | met |
| Spare groups | >= 2% of cell area, every cell within 25 um | 114 groups, 2.41%, 14.5 um, met | as A0 |
| Scan | 16 chains, every flop in one | 8,428 flops shifted, met | 8,428 flops shifted, met |
| Coverage | 90% lines and branches | 100%, 99.5%, met | 100%, 99.5%, met |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20, met | 30 of 30, 20 of 20, met |
| Function after layout, equivalence | gate simulation, equivalence | pass | pass (against A0 RTL plus patch) |
| Metal-only | no cell added, removed, moved or resized; base layers equal | -- | frozen check 0 changes; XOR 0 of 18 layers, met |
| Cell count | about 48,000 placed | 60,925 placed (52,743 synthesized) | 60,925 |

## Open

Each a miss of the specification's targets, of a requirement or of the
release at the head:

- One clean `make signoff` of one commit with both verdicts PASS. Run 048
  (a4d6cae) passed A0 and missed B0 setup by 2.2 ps at SS: the patch read
  `smp_tready` for the sticky WINDOW_OVERRUN bit from a BUFx3 copy with 12
  loads and 47.5 ps of A0 slack. Commit 492e472 raises the tap floor for
  copies and logic nets to 100 ps, and its B0 stage passed sign-off on run
  048's A0 (run 049), but only from a copied build folder; a clean run of
  492e472 or later (about 4.5 hours here) has not been made. The A0 flow of
  492e472 is that of a4d6cae, so its A0 would repeat run 048.
- A weakness of `make b0-signoff` (not a miss): it names the B0 database
  and GDS as old so that its parts never rebuild them, so in a build folder
  that keeps the cone check's and the XOR's reports from an earlier B0
  database those two checks are not run again (seen in run 049, where they
  were then run by hand). A clean build folder, as in `make signoff`, holds
  no such report.
- Slew room of A0: a resized driver sends its net back to the router, whose
  new wire read up to 35 ps over the plan (run 047), so a few A0 nets still
  end within 2 ps of the 320 ps limit (`runs/047-eco-margins.rst`); the B0
  route took one to 324.7 ps in run 049 and the repair stage mended it.
- Release 1.0 and `signoff run --release` on B0, which wait for a clean run with both verdicts PASS.
- The repair stage (`eco/b0_repair_eco.tcl`) adds about 50 minutes to the B0
  stage and, on run 039's A0, traded a 1.1 ps setup miss for a 12 ps slew
  miss; in run 046 the B0 design still missed slew on 4 pins after it.
- Earlier B0 findings still hold: `make b0-judge` reads the patch 30 to 60
  ps above the routed figures (`runs/043-b0-judge.rst`, run 044), and
  routing the patch itself at twice the minimum spacing did not converge
  (runs 042 and 044).
- A weakness of the B0 stage (not a miss): where no member of an A0 signal
  has the margin asked for, the member with the most slack is tapped all
  the same; in run 039 four A0 logic nets were tapped so, one with 1.4 ps
  of slack in A0 (`_25403_`); their drivers read +4.2 to +72.2 ps in run
  039's B0 (query of the B0 final database with its SS parasitics).
- A weakness found in run 037 (not a miss): the ECO route stage's hold mend
  reads the slack estimated after repair, which a placement estimate beside
  the endpoint lifted from -8.7 to +9.9 ps in round 1; round 2 mended the
  endpoint (`runs/037-clean.rst`, section 2).

## Status

Closed: the specification, interface and review table; the RTL at full size
(LANES = 3, chosen in `runs/lanes.rst`); the reference model and its
scenario data; the testbench with twelve runs, all passing on the head's RTL
and on its netlists (gate simulation of run 048); the constraints for
`func` and `shift`, `scan_en` timed in `shift`; the flow from synthesis
to GDS with scan, spares, grid, a clock tree with tapped gates and SRAMs that
is balanced again on global routes, routing with no router marker, an ECO
stage of threshold voltage swaps that changes no wire, an ECO route stage
that sizes the drivers of slew misses (and of nets near the limit where
setup allows) on the extracted wires, moves any register clock pin over the
clock pin slew bound to a nearer leaf, buffers for hold (`scan_en` paths
included), puts delay buffers at the endpoints that the resizer passes over
and reroutes only the touched nets with resistance-aware global routing,
and the hand-off views
(GDS, LEF, Liberty and SPEF at SS, TT and FF, each written in a session of
its own, netlist, SDC for `func` and `shift`); the own checks for the
floorplan and well taps, the scan chains, the four-state simulation, the
specification targets and the base-layer XOR of the two revisions. A0 of
the head's RTL passed sign-off in one `make signoff` from an empty build
folder at commit a4d6cae (run 048). Before the mends, A0 passed so at
commits f8a6026 (run 039), 1b2dc6e (run 045), 5474a15 (run 037) and
bdd30db (run 032).

Closed in run 029, after recorded attempts that missed them (four for slew,
three for the clock pin):

- Slew. Run 026's 62 pins over 320 ps sat on 18 nets, 17 of them placement
  repeaters 100 um or more from their loads, routed at 1.4 to 1.9 times
  their half perimeter, with extracted capacitance 16% over the kit's layer
  table and about 53 vias per 100 um (`runs/026-clean.rst`, section 5). The
  ECO route stage now times larger cells of the same family on the
  extracted wires and takes the smallest that brings every load under
  300 ps (a repeater where none does), and reroutes those nets with
  resistance-aware incremental global routing: the plain incremental router
  sent them round the congested region (a 193 um net came back at 313 um
  and 884 ps, `runs/031-eco-sizing.rst`). Two rounds took the flow's count
  from 74 to 3 to 0; sign-off reads no pin over at SS, TT or FF.
- Clock pin slew. The one register that the tree builder put on a leaf
  across bank 1 is moved by the ECO route stage to a leaf on its own side,
  0.2 ps from its arrival; the worst clock pin reads 45.7 ps at TT. Moving
  such registers at the tree stage instead (run 028) reached global route
  36 ps worse in setup, so that is opt-in. Since run 048 the stage moves
  any register clock pin over 60 ps at SS to the nearest leaf whose driver
  stands nearer than its own: run 046 missed the bound on four port
  registers that the global-route balance had put on a leaf routed 100 um
  long (69.9 ps at TT); run 048 reads 49.8 ps worst.

Also open and not in the sign-off command's reach: the tree misses its aims
of 50 ps register spread and 250 ps insertion (67.6 ps and 397.5 ps at the
tree stage, 78.7 ps and 431.8 ps routed, run 029); global-route figures of
setup are not within 10 ps of the routed ones (+16.7 ps at global route,
-62.9 ps routed in runs 026 and 029), for the reasons measured in
`runs/026-clean.rst`, section 5; the lanes do not hold their thirds of the
north band, and regions for them did not converge in global placement; the
through-bus repeaters are not planned; the scheduler's read stage feeds all
three lanes from one register (a copy per lane is an RTL change after
freeze). The clock tree image (`runs/waggan_rake_clock.png`) shows many leaf
nets that fan out across the SRAMs.

`.ci/run` from a clean clone of commit 796f8f6 with an empty HOME passed 9 of
9 steps on this machine with three threads in 960 s (16 minutes, beside
run 048 on eleven threads), within the 20 minutes that CI aims at; its
early sign-off run reads the shift SDC that times `scan_en`. CI runs no B0
step; the commits after 796f8f6 change records, documents and this README
only. At 7c688f5 it passed in 704 s. The same CI at 84a508a failed its
early sign-off run on an earlier form of the `scan_en` timing, with crossed
pairs as false paths (`runs/046-clean.rst`, section 4).

**B0 revision.** The round-robin bank grant and the sticky WINDOW_OVERRUN
bit are patches in `eco/`, applied by `make b0-rtl` to a copy; the B0 model
setting and testbench runs pass on the patched RTL (12 runs), and each new
check was seen to fail on the A0 RTL or a broken copy. The B0 stage maps the
patch onto spare cells (56 gates and 3 flops, mapped for depth). With every
other wire held (runs 021 and 026), the router could not route it. The
sign-off `[frozen]` table holds the base layers and lets every layer from M1
up change, so the stage routes the patch on the database with A0's
neighbouring wires free to move. On run 026's final database that routing
reached 0 markers after 20 passes, moving 1,147 A0 neighbour nets (run 030,
8,090 s on three threads), and the final database, GDS and views were made
for the first time. B0 misses setup by 1,049.7 ps at SS (441.1 ps at TT,
123.5 ps at FF): the rectified grant nets run through five levels of spare
gates of drive 1 and 2, each driving 7 to 52 fF, and an A0 inverter now
drives 47 fF to them. Its sign-off run ended `SIGNOFF FAIL waggan_rake_b0:
26 passed; failed: slack, clocks, electrical`; frozen (no cell added,
removed, moved or resized), equivalence, LVS, DRC, the bench, the cone check,
the XOR of every layer below M1, scan shift, the targets script and the
four-state run passed. In runs 029 and 032 the B0 steps of `make signoff`
were stopped by hand at B0 routing, so B0 has no database on the A0 of
record.

The cause of the timing miss was measured in run 033
(`runs/033-b0-spares.rst`): A0's own grant reaches the grant nets with 22 to
49 ps to spare at SS, while run 030's patch took its gates from fourteen
grid groups (x1, regular threshold) over 60 x 40 um, read the lane requests
after a buffer and an inverter, and was routed at twice its half
perimeters. The current commit stands eight groups of super-low-threshold
gates, two of each kind the patch maps onto and no flop, within about 8 um
of the grant module, after the grid groups so that the grid, its flops and
the scan chains stay as in run 029; the cone comparison reads A0 signals at
their registers in either polarity; the mapper prefers the super-low
spares; and the B0 route stage routes resistance-aware. With placement
parasitics and the built tree, the B0 grant paths then read +49 to +83 ps
against A0's own +38 to +51 ps on the same tree (run 030's plan on the old
spares: -162 ps with ideal clocks); these are estimates before routing. The
B0 route stage now uses three congestion iterations: on run 030's patch it
reached no marker and brought the changed nets from 4,428 um to 3,411 um of
wire (worst slack -1,049.7 ps to -728.2 ps at SS on the old spares). Run 036 routed and signed off B0 on this plan for the
first time: setup at SS went from run 030's -1,049.7 ps to -145.1 ps, and the
worst paths now start at the `smp_tready` register that the patch taps, not
at the grant (`runs/036-clean.rst`, section 5). Run 037 read the tapped
signals behind their placement buffers where such copies exist (commit
5474a15): setup at SS went to -79.1 ps, and the worst paths start at lane
request registers whose outputs the patch taps with wire to the grant
(`runs/037-clean.rst`, section 4). Run 039 read those registers from clones
on spare flops (commit f8a6026): setup at SS went to -19.8 ps, every failing
path from the one clone whose QN drove 23.5 fF (`runs/039-clean.rst`,
section 3). B0 is not signed off.

**RTL freeze.** The RTL was frozen at commit 5cf04b0. It changed after that
at commit 7658400 and the merges before it, to mend five defects that the
bench now checks: a transfer cut by a fabric reset ends with ERROR, reads
that lag the newest slot by 4,096 words or more are stale, users follow the
frame across a dropped tick, a finger record is checked as read at the
finger's start, and the lane reads the next record while a finger streams
(68 cycles a finger), so that a full batch on two banks ends within the
batch period. The outline derives from run 017's
routed areas (21,288.0 um2 of cells, taps and macros at 52%), as
`doc/floorplan.rst` shows. From here an RTL change needs a reason from a
report, a review or a failing test.

The locked `cells = 96000` is twice the requirements' 48,000 planned cells, so
the size check bounds synthesis at 144,000 cells rather than 72,000. Nothing
fails on it (52,743 synthesized in run 048), so it is noted here and not listed as
pending.

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3 with
NumPy and pytest runs the reference model.

| Command | What it does |
|---|---|
| `make check` | the landing checks: model tests, scenario data, lock, bench, mutants and coverage, flow through global placement, early sign-off, floorplan check and scan shift on that database, four-state simulation (the test command) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make gds views` | spares, clock tree, routing, the swap and ECO route stages, final database, GDS, LEF, Liberty at SS, TT and FF, SPEF, netlist and SDC |
| `make signoff` | everything above, the whole sign-off run with `--record`, scan shift and targets on the final database, the four-state simulation of the synthesized netlist, then the B0 stage, its views, its sign-off run and the same own scripts on B0 |
| `make b0-rtl`, `make b0-build`, `make b0-signoff` | the B0 sources from the patches in `eco/`; the B0 stage on the A0 final database with its GDS and views; the B0 sign-off run and own scripts |
| `make b0-judge` | the B0 spare choice timed at SS after global routing of the changed nets (an estimate, before the detailed route) |
| `make b0-image` | picture of the B0 patch's nets around the grant (`runs/waggan_rake_b0_patch.png`) |
| `make lanes-image clock-image route-image` | the pictures in `runs/` |

`build/` is a scratch folder. Every result is rebuilt from the committed files.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification |
| `doc/interface.rst` | ports, registers, access rules, reset behaviour |
| `doc/microarchitecture.rst` | unit ports and handshakes |
| `doc/floorplan.rst` | outline, macro row, lane placement, pins, clock tree, grid |
| `doc/verification.rst` | model, testbench runs, own checks and surviving mutants |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | notes for chip integration |
| `runs/runs.rst` | the table of flow runs and their records |
