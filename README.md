# Waggan-RAKE

Waggan-RAKE is the WCDMA uplink rake receiver slice of a macro base-station
baseband SoC, implemented as one flat hardened block, `waggan_rake`, in ASAP7
at 1.152 GHz. Each slice serves 128 users with up to 16 fingers each. Received
chips of two antennas are buffered in four stream banks, three finger lanes
despread and combine all 2,048 fingers once every 256-chip batch, and the
combined soft symbols leave on a 64-bit AXI4-Stream. A 512-bit decoder bus
passes through the block in two register stages, and configuration is reached
over AHB-Lite.

![Routed layout, run 050 (A0 final database, clean make signoff of commit 5e62867)](runs/waggan_rake_route.png)

**Status: A0 and B0 are signed off.** Run 050, `make signoff` from a fresh
clone of commit 5e62867 with an empty build folder and no intervention
(`runs/050-clean.rst`), ended:

    SIGNOFF PASS waggan_rake: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS waggan_rake_b0: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The project's own scripts passed on both revisions: scan shift (16 chains,
8,428 flops), the targets script and the four-state simulation, and on B0
the cone check (10,642 endpoints, 0 differ) and the XOR of every layer below
M1 (0 of 18 differ). `signoff run --release` on run 050's build passed for
both (`SIGNOFF PASS waggan_rake: 29 passed` and `SIGNOFF PASS
waggan_rake_b0: 30 passed`, the record check included), and release 1.0 is
the tag `v1.0`. The commits after 5e62867 change documents, run records and
the tie-break of the B0 cone plan, which on run 050's inputs gives its plan
byte for byte (`runs/050-clean.rst`, section 3).

## Targets and results

The specification's targets against the measured results of run 050
(commit 5e62867), from the sign-off runs' reports and the targets script.
SRAM timing and power rest on typical-only abstract views, so every figure
that involves an SRAM is an estimate.

| Target | Specification | A0, run 050 | B0, run 050 |
|---|---|---|---|
| Throughput (`make bench`, B0 bench) | batch of 2,048 fingers within 76,800 cycles | 53,850 cycles (`workload`), 74,717 with every finger on banks 0 and 2 (`user_start`), met | 53,155 to 76,235 cycles over the bench runs (sign-off figures of the B0 bench), met |
| core_clk setup, SS, 5% OCV, 26 ps uncertainty | 868 ps, WNS >= 0 | +14.5 ps SS, +141.4 TT, +193.3 FF, met | +5.4 ps SS, +141.3 TT, +192.4 FF, met |
| Hold, SS, TT and FF, both modes | >= 0 | +30.4 SS, +17.7 TT, +7.6 ps FF, met | +30.3 SS, +17.7 TT, +7.1 ps FF, met |
| Shift-mode setup | 10 ns, 4 ns port budgets, `scan_en` included | +3,968 ps SS (worst path from `scan_en`), met | +3,967 ps SS (worst path from `scan_en`), met |
| Port register skew | 5% of the period | 23.6 ps SS (43.4 ps), met | 23.5 ps SS, met |
| Clock pin slew | at most 60 ps at TT | 49.8 ps, met | 49.8 ps, met |
| Slew, capacitance | 320 ps, Liberty capacitance | no pin over (318.2 ps at SS), met | no pin over (319.2 ps at FF), met |
| Outline | 2:1 core, die at most 41,900 um2 | 286.09 x 143.10 um core, 41,871.5 um2, met | same, met |
| Utilization | 52 +- 3% | 52.45%, met | 52.45%, met |
| Signal routing | M1 to M7 | no router marker, met | no marker, met (831 nets rerouted) |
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

No target of the specification is missed. These weaknesses stay open:

- `make b0-signoff` names the B0 database and GDS as old so that its parts
  never rebuild them, so in a build folder that keeps the cone check's and
  the XOR's reports from an earlier B0 database those two checks are not
  run again (seen in run 049). A clean build folder, as in `make signoff`,
  holds no such report.
- Slew room of A0: a resized driver sends its net back to the router, whose
  new wire read up to 35 ps over the plan (`runs/047-eco-margins.rst`), so
  a few A0 nets end within 2 ps of the 320 ps limit (`_77094_/A2` reads
  318.9 ps at FF in run 050's A0 and 319.2 ps in its B0); the B0 route can
  take one over it, and the repair stage then mends it (run 049).
- The repair stage (`eco/b0_repair_eco.tcl`) routed nothing in run 050,
  but where it routes a net again it adds 16 minutes (run 048) to about 50
  to the B0 stage, and on run 039's A0 it traded a 1.1 ps setup miss for a
  12 ps slew miss.
- `make b0-judge` reads the patch 30 to 60 ps above the routed figures
  (`runs/043-b0-judge.rst`, run 044), and routing the patch at twice the
  minimum spacing did not converge (runs 042 and 044).
- Where no member of an A0 signal has the margin asked for, the B0 stage
  taps the member with the most slack all the same; in run 039 four A0
  logic nets were tapped so, one with 1.4 ps of A0 slack (`_25403_`).
- The ECO route stage's hold mend reads the slack estimated after repair,
  which a placement estimate beside the endpoint lifted from -8.7 to
  +9.9 ps in round 1 of run 037; round 2 mended the endpoint
  (`runs/037-clean.rst`, section 2).
- The tree misses its own aims of 50 ps register spread and 250 ps
  insertion (67.6 ps and 397.5 ps at the tree stage, 78.7 ps and 431.8 ps
  routed, run 029), and the clock tree image (`runs/waggan_rake_clock.png`)
  shows many leaf nets that fan out across the SRAMs.
- Global-route setup is not within 10 ps of the routed figure (+10.8 ps at
  global route, -47.6 ps after the detailed route in run 050; the causes
  are measured in `runs/026-clean.rst`, section 5). The swap and ECO route
  stages close the difference.
- The full batch on two banks of the `user_start` run shares 1,024 fingers
  of each antenna among the users at random, so a user can hold more than 8
  on one antenna, beyond the service for which the specification (section
  7.6) bounds the batch. Such loads can exceed the batch period. The run
  passes with its draw (74,717 cycles in A0, 76,235 in B0, 565 within the
  period), and another draw could fail it.
- The lanes do not hold their thirds of the north band (regions for them
  did not converge in global placement), the through-bus repeaters are not
  planned, and the scheduler's read stage feeds all three lanes from one
  register (a copy per lane is an RTL change after freeze).

## Closed

- The specification, interface and review table; the RTL at full size
  (LANES = 3, chosen in `runs/lanes.rst`); the reference model and its
  scenario data; the testbench with twelve runs, passing on the RTL and on
  run 050's netlists (gate simulation); the constraints for `func` and
  `shift`, with `scan_en` timed in `shift`.
- The flow from synthesis to GDS: scan, spares, power grid, a clock tree
  with tapped gates and SRAMs that is balanced again on global routes,
  routing with no router marker, an ECO stage of threshold voltage swaps
  that changes no wire, and an ECO route stage on the extracted wires. That
  stage sizes the drivers of slew misses (and of nets between 300 and
  320 ps where 25 ps of setup allow), moves any register clock pin over
  60 ps at SS to the nearest leaf whose driver stands nearer, buffers for
  hold (`scan_en` paths included), puts delay buffers at the endpoints that
  the resizer passes over, and reroutes only the touched nets with
  resistance-aware global routing. The plain incremental router sent such
  nets round the congested region (`runs/031-eco-sizing.rst`), and the
  misses it mends are placement repeaters far from their loads
  (`runs/026-clean.rst`, section 5) and leaves routed long after the
  global-route balance (`runs/047-eco-margins.rst`).
- The hand-off views: GDS, LEF, Liberty and SPEF at SS, TT and FF (each
  written in a session of its own), netlist, and SDC for `func` and
  `shift`.
- The own checks: floorplan and well taps, scan chains, four-state
  simulation, specification targets, and for B0 the cone check and the
  base-layer XOR of the two revisions.
- CI: `.ci/run` from a clean clone of commit 7ef58c6 with an empty HOME
  passed 9 of 9 steps with three threads in 824 s, within the 20 minutes
  that CI aims at; the commits after it change documents only. CI runs no
  B0 step.

**B0 revision.** The round-robin bank grant and the sticky WINDOW_OVERRUN
bit are patches in `eco/`, applied by `make b0-rtl` to a copy of the RTL.
The B0 model setting and the testbench runs pass on the patched RTL, and
each new check was seen to fail on the A0 RTL or a broken copy. The B0 stage
maps the patch for depth onto spare cells: the grid groups, and eight groups
of super-low-threshold gates within about 8 um of the grant module. It reads
each A0 signal at its register, or at a copy or logic net with at least 100
ps of A0 slack, and reads lane request registers from clones on spare flops
(same D net). It routes the patch resistance-aware with A0's neighbouring
wires free to move from M1 up, which the `[frozen]` table allows (with every
other wire held, the router could not route the patch), and a repair stage
routes again, with double spacing, any net that the route took over the slew
limit. In run 050 the patch used 67 gates and 3 flops and 9 clones, the
route changed 137 nets and moved 688 A0 neighbours, and the frozen check
read no cell added, removed, moved or resized. How the stage came to this
form is recorded in runs 030 to 049 (`runs/runs.rst`).

**RTL freeze.** The RTL was frozen at commit 5cf04b0. It changed after that
at commit 7658400 and the merges before it, to mend five defects that the
bench now checks: a transfer cut by a fabric reset ends with ERROR, reads
that lag the newest slot by 4,096 words or more are stale, users follow the
frame across a dropped tick, a finger record is checked as read at the
finger's start, and the lane reads the next record while a finger streams
(68 cycles a finger). The outline derives from run 017's routed areas
(21,288.0 um2 of cells, taps and macros at 52%), as `doc/floorplan.rst`
shows. From here an RTL change needs a reason from a report, a review or a
failing test.

The locked `cells = 96000` is twice the requirements' 48,000 planned cells, so
the size check bounds synthesis at 144,000 cells rather than 72,000. Nothing
fails on it (52,743 synthesized in run 050), so it is noted here and not
listed as pending.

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
