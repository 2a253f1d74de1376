# Waggan-RAKE

Waggan-RAKE is the WCDMA uplink rake receiver slice of a macro base-station
baseband SoC, implemented as one flat hardened block, `waggan_rake`, in ASAP7
at 1.152 GHz. Each slice serves 128 users with up to 16 fingers each. Received
chips of two antennas are buffered in four stream banks, three finger lanes
despread and combine all 2,048 fingers once every 256-chip batch, and the
combined soft symbols leave on a 64-bit AXI4-Stream. A 512-bit decoder bus
passes through the block in two register stages, and configuration is reached
over AHB-Lite.

![Routed layout, run 029](runs/waggan_rake_route.png)

**Status.** A0 is signed off: `make signoff`, run once from a fresh clone of
commit bdd30db with an empty build folder (run 032, `runs/032-clean.rst`),
ended its sign-off run with `SIGNOFF PASS waggan_rake: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, and the own
scripts of that `make signoff` passed on the final database (scan shift,
targets, four-state run). The RTL is frozen at commit 5cf04b0, and the
outline is fixed at the figures of that freeze (core 286.09 x 143.10 um,
die 41,871.5 um2). Setup (+1.6 ps at SS) and hold (+7.8 ps at FF) are met in
every mode and corner, as are slew (worst 319.2 ps), clock pin slew (45.7 ps
at TT), port skew, IR drop, DRC, LVS, routing and the function checks. The
figures below come from run 032 (commit bdd30db), which repeated run 029
figure for figure; `runs/signoff.csv` is the file that run 032's sign-off
run wrote, equal to the one committed from run 029.

B0 is not signed off and release 1.0 is not made. The commits after bdd30db
change the A0 spare plan for B0 (eight groups of super-low-threshold gates
at the bank grant, run 033) and the B0 mapper; A0 at the current commit has
been taken only to global route on four threads (+1.5 ps setup, -10.7 ps
hold at FF, against run 029's +16.7 and +4.2 ps), not through routing, the
ECO stages or sign-off. The A0 of record is therefore bdd30db's.

## Targets and results

The specification's targets are listed against the measured results below.
SRAM timing and power rest on typical-only abstract views, so every figure
that involves an SRAM is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | batch of 2,048 fingers within 76,800 cycles | 60,376 cycles (B0: 63,059) | bench `workload` | met |
| core_clk setup, SS, 5% OCV, 26 ps uncertainty | 868 ps, WNS >= 0 | met at SS, TT and FF in both modes: +1.6 ps at SS, +129.1 ps at TT, +187.4 ps at FF (-62.9 ps on the routed block before its ECO stages) | sign-off, run 032 | met |
| Hold, SS, TT and FF, both modes | >= 0 | met in every mode and corner: +31.9 ps at SS, +16.7 ps at TT, +7.8 ps at FF | sign-off, run 032 | met |
| fabric_clk and shift-mode setup | 2.5 ns, 868 ps | met in every corner (shift +575.3 ps at SS) | sign-off, run 032 | met |
| Port register skew | within 5% of the period of the mean | 33.8 ps at SS against 43.4 ps, no port register over (31.4 ps at TT, 30.4 ps at FF) | sign-off, run 032 | met |
| Clock pin slew | at most 60 ps at TT | 45.7 ps at TT, no pin over (run 026: 78.9 ps on 1 of 7,901 pins) | sign-off, run 032 | met |
| Slew, capacitance | Liberty and SDC limits | slew: no pin over 320 ps at SS, TT or FF, worst 319.2 ps at SS (run 026: 62 pins, 357.3 ps); capacitance: worst 22.2 fF against 23.04 fF | sign-off, run 032 | met |
| Outline | 2:1 core, die at most 41,900 um2 | 286.09 x 143.10 um core, 288.25 x 145.26 um die, 41,871.5 um2 | sign-off, run 032 | met |
| Utilization | 52% at the final stage | 51.79% | `check_targets`, run 032 | met (52 +- 3%) |
| Signal routing | M1 to M7 | M2 to M7, no router marker | sign-off, run 032 | met |
| SLVT share | at most 32% of cells | 1.2% | `check_targets`, run 032 | met |
| Static IR drop | at most 3% per rail | 1.92% (13.4 mV) at 108.9 mW (estimate) | sign-off, run 032 | met |
| DRC, LVS | the kit's deck, no class beyond a stock block's | no violation in the 87 of 435 windows the deck ran on; LVS traced metal to cell pins, SRAMs as LEF pins, no open or short | sign-off, run 032 | met |
| Spare groups | >= 2% of cell area, every cell within 25 um | 106 groups, ten at the grant, 2.29%, farthest cell 14.5 um (the current commit adds eight grant-kind groups: 114, 2.68%, 14.4 um at placement, run 033) | `check_targets`, run 032 | met |
| Scan | 16 chains, every flop in one | 7,901 flops shifted through 16 chains | `scan_shift.sh` on the final database, run 032 | met |
| Cell count | about 48,000 placed | 60,066 placed without taps: 46,946 synthesized, 1,428 port buffers, 4,219 repair (4 of them the ECO route stage's slew repeaters, which run 029's final report counted as synthesized), 1,598 tree, 4,391 hold, 1,484 spare | final report, run 029 (run 032 repeats its final step) | recorded |
| Coverage | 90% lines and branches | 99.8% lines, 99.4% branches | sign-off, run 032 | met |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (run 029's first sign-off run read 18 of 20 on the same inputs) | sign-off, run 032 | met |
| Function after layout | gate simulation, equivalence | pass from random starts and all ones; equal to the synthesized netlist and the RTL | sign-off, run 032 | met |
| Crossings and structure | every crossing listed | pass | sign-off, run 032 | met |

## Status

Closed: the specification, interface and review table; the RTL at full size
(LANES = 3, chosen in `runs/lanes.rst`); the reference model and its
scenario data; the testbench with twelve runs, all passing on the RTL and on
the netlists; the constraints for `func` and `shift`; the flow from synthesis
to GDS with scan, spares, grid, a clock tree with tapped gates and SRAMs that
is balanced again on global routes, routing with no router marker, an ECO
stage of threshold voltage swaps that changes no wire, an ECO route stage
that sizes the drivers of slew misses on the extracted wires, moves a
register clock pin reached only across a macro, buffers for hold, puts delay
buffers at the endpoints that the resizer passes over and reroutes only the
touched nets with resistance-aware global routing, and the hand-off views
(GDS, LEF, Liberty and SPEF at SS, TT and FF, each written in a session of
its own, netlist, SDC for `func` and `shift`); the own checks for the
floorplan and well taps, the scan chains, the four-state simulation, the
specification targets and the base-layer XOR of the two revisions. A0 passes
sign-off in one `make signoff` from an empty build folder (run 032).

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
  36 ps worse in setup, so that is opt-in.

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

`.ci/run` from a clean clone of commit c352673 with an empty HOME passed 9 of
9 steps on this machine with two threads in 1,350 s, against the 20 minutes
that CI aims at; the later commits change only this README, run records and
`runs/signoff.csv`.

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
wire (worst slack -1,049.7 ps to -728.2 ps at SS on the old spares). None of this is routed or signed off: A0 must close
again with the new spares, and B0 be routed and signed off on it, in one
`make signoff` at the current commit. Release 1.0 is not made.

**RTL freeze.** The RTL is frozen at commit 5cf04b0, the last change being the
split of each lane's record write data. The outline derives from run 017's
routed areas (21,288.0 um2 of cells, taps and macros at 52%), as
`doc/floorplan.rst` shows. From here an RTL change needs a reason from a
report, a review or a failing test.

The locked `cells = 96000` is twice the requirements' 48,000 planned cells, so
the size check bounds synthesis at 144,000 cells rather than 72,000. Nothing
fails on it (50,642 synthesized), so it is noted here and not listed as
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
