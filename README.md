# Waggan-RAKE

Waggan-RAKE is the WCDMA uplink rake receiver slice of a macro base-station
baseband SoC, implemented as one flat hardened block, `waggan_rake`, in ASAP7
at 1.152 GHz. Each slice serves 128 users with up to 16 fingers each. Received
chips of two antennas are buffered in four stream banks, three finger lanes
despread and combine all 2,048 fingers once every 256-chip batch, and the
combined soft symbols leave on a 64-bit AXI4-Stream. A 512-bit decoder bus
passes through the block in two register stages, and configuration is reached
over AHB-Lite.

![Placed layout](runs/waggan_rake_place.png)

**Status.** The design is not signed off. RTL, testbench, reference model,
constraints and the flow through detailed placement are in place; clock tree,
routing, GDS and the whole `signoff` run are open. What is closed and what is
open is listed under Status below, with the run and commit of every figure.

## Targets and results

The specification's targets are listed against the measured results below.
Figures come from the runs named, on the commits given in `runs/runs.rst`.
SRAM timing and power rest on typical-only abstract views, so every figure
that involves an SRAM is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | batch of 2,048 fingers within 76,800 cycles | 60,376 cycles | bench `workload`, commit 6adef23 | met |
| core_clk setup, SS, 5% OCV, 26 ps uncertainty | 868 ps, WNS >= 0 | -1.8 ps placed, ideal clocks (goal before freeze: -43 ps) | run 005 | open |
| fabric_clk setup | 2.5 ns | positive placed | run 005 | open until routed |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +29.1 ps placed, ideal clocks | run 005 | open until routed |
| Port budgets and constraints | locked limits | early sign-off passes lock, placement, sdc, constrained, exceptions | `signoff --early`, run 004 | met before routing |
| Outline | 2:1, long axis east-west | 288.36 x 143.10 um core | run 005 | met |
| Utilization | 52% at the final stage | 49.1% placed | run 005 | open until routed |
| Signal routing | M1 to M7 | set in the flow | not routed yet | open |
| SLVT share | at most 32% of cells | 0% placed | run 005 | open until routed |
| Static IR drop | at most 3% per rail | 27.7 mV VDD, 28.5 mV VSS (4.0%, 4.1%) at a guessed toggle rate | runs 003, 004 (estimate) | open |
| Spare groups | >= 2% of cell area, every cell within 25 um | not in the landed flow | | open |
| Cell count | about 48,000 placed | 51,510 placed without taps (49,572 synthesized) | run 005 | recorded |
| Coverage | 90% lines and branches | 99.8% lines, 99.4% branches | `signoff --only coverage`, commit 6bd5cd4 | met |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 16 of 20; four survivors listed in `doc/verification.rst` | `signoff --only mutants` on the bench of this commit's parent | met |
| Crossings and structure | every crossing listed | pass on the placed netlist | `signoff --only structure,crossings` | met before routing |


## Status

Closed: the specification, interface and review table; the RTL at full size
(LANES = 3, chosen in `runs/lanes.rst`); the reference model and its scenario
data; the testbench with eleven runs, all passing; the constraints for `func`
and `shift`; the flow through detailed placement with scan stitched; the
early sign-off run on the placed database; the own checks for the floorplan,
the scan chains and the four-state simulation.

The landing checks (`make check`) pass from a clean checkout in about 33
minutes (run 006, commit 47f9e69) and repeat the placed figures exactly.

Open, and not signed off: the clock tree, spare cells, routing, GDS and the
hand-off views, whose scripts are in the repository but have not yet run
through (runs 010 and 011 reached a tree with setup +5.7 ps and hold met at SS
and FF, and a global route with no overflow, on the run 004 placement; the
first detailed route was stopped at 9,080 markers after three iterations,
most likely from port pins drawn wider than M4 to M7 allow, which global route
now redraws; run 012); the whole
`signoff` run in both modes; static IR drop, for
which the placed estimate of run 003 misses 3% at a guessed toggle rate; gate
simulation, equivalence and timing with parasitics, which need the final
netlist; the B0 revision. The RTL is not frozen yet. The worst placed path
runs from the `smp_tvalid` pin into the write staging (-1.8 ps), and a
register on `smp_tvalid` ahead of its fanout in the ingress is the planned RTL
change.

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off command),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3 with
NumPy and pytest runs the reference model.

| Command | What it does |
|---|---|
| `make check` | the landing checks: model tests, scenario data, lock, bench and mutants, flow through placement, early sign-off, floorplan check, four-state simulation (the test command) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make signoff` | the whole sign-off run |

`build/` is a scratch folder. Every result is rebuilt from the committed files.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification |
| `doc/interface.rst` | ports, registers, access rules, reset behaviour |
| `doc/microarchitecture.rst` | unit ports and handshakes |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `runs/runs.rst` | the table of flow runs and their records |
