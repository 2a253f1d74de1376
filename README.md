# Waggan-RAKE

Waggan-RAKE is the WCDMA uplink rake receiver slice of a macro base-station
baseband SoC, implemented as one flat hardened block, `waggan_rake`, in ASAP7
at 1.152 GHz. Each slice serves 128 users with up to 16 fingers each. Received
chips of two antennas are buffered in four stream banks, three finger lanes
despread and combine all 2,048 fingers once every 256-chip batch, and the
combined soft symbols leave on a 64-bit AXI4-Stream. A 512-bit decoder bus
passes through the block in two register stages, and configuration is reached
over AHB-Lite.

![Routed layout](runs/waggan_rake_route.png)

**Status.** The design is not signed off. It has been taken through every
stage to GDS, and whole `signoff` runs in both modes pass all but three
checks, DRC, LVS, IR drop, hold and the function checks among them. Setup at
SS (-73.4 ps on 69 endpoints), the port register skew of `core_clk` and slew
on routed pins fail and stand in `signoff/pending`. The whole run of record
ended FAIL only because the pending list still held a hold row that it no
longer needed; with that row removed, a rerun of the slack, electrical and
clocks checks on the same database ends with all three OPEN. The figures
below come from run 015: commit 7576dc2 for the RTL and testbench, commit
e29e363 for the flow (run 014 is the same without the ECO stage).

## Targets and results

The specification's targets are listed against the measured results below.
SRAM timing and power rest on typical-only abstract views, so every figure
that involves an SRAM is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | batch of 2,048 fingers within 76,800 cycles | 60,376 cycles | bench `workload` | met |
| core_clk setup, SS, 5% OCV, 26 ps uncertainty | 868 ps, WNS >= 0 | -73.4 ps, 69 endpoints, 1.07 ns in all | sign-off, run 015 | open |
| Hold, SS, TT and FF, both modes | >= 0 | +0.9 ps at FF (run 014: -6.8 ps before the ECO stage) | sign-off, run 015 | met |
| fabric_clk and shift-mode setup | 2.5 ns, 868 ps | met in every corner | sign-off, run 015 | met |
| Port register skew | within 5% of the period of the mean | 93.7 ps at SS, 896 of 1,861 registers over | sign-off, run 015 | open |
| Slew, capacitance | Liberty and SDC limits | slew: 13 pins over 320 ps at SS (29 at FF), worst 408 ps; capacitance met | sign-off, run 015 | open |
| Outline | 2:1, long axis east-west | 289.44 x 143.64 um core, 291.6 x 145.8 um die | sign-off, run 015 | met |
| Utilization | 52% at the final stage | 50.8% | sign-off, run 015 | met (52 +- 3%) |
| Signal routing | M1 to M7 | M2 to M7, no router marker | sign-off, run 015 | met |
| SLVT share | at most 32% of cells | 1.2% | `check_targets` on the final database, run 015 | met |
| Static IR drop | at most 3% per rail | 1.97% (13.8 mV) at 108.0 mW (estimate) | sign-off, run 015 | met |
| DRC, LVS | the kit's deck, no class beyond a stock block's | no violation in the 90 of 450 windows the deck ran on; LVS traced metal to cell pins, SRAMs as LEF pins | sign-off, run 015 | met |
| Spare groups | >= 2% of cell area, every cell within 25 um | 99 groups, 2.16%, farthest cell 14.6 um | `check_targets` on the final database, run 015 | met |
| Scan | 16 chains, every flop in one | 7,894 flops shifted through 16 chains | `scan_shift.sh` on the final database, run 015 | met |
| Cell count | about 48,000 placed | 59,042 placed without taps (50,653 synthesized) | sign-off, run 015 | recorded |
| Coverage | 90% lines and branches | 99.8% lines, 99.4% branches | sign-off, run 015 | met |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off, run 015 | met |
| Function after layout | gate simulation, equivalence | pass from random starts and all ones; equal to the synthesized netlist and the RTL | sign-off, run 015 | met |
| Crossings and structure | every crossing listed | pass | sign-off, run 015 | met |

## Status

Closed: the specification, interface and review table (R1 to R21); the RTL at
full size (LANES = 3, chosen in `runs/lanes.rst`); the reference model and its
scenario data; the testbench with twelve runs, all passing on the RTL and on
the netlists; the constraints for `func` and `shift`; the flow from synthesis
to GDS with scan, spares, grid, clock tree with SRAM clock taps, routing with
no router marker, and the hand-off views; the own checks for the floorplan
and well taps, the scan chains, the four-state simulation and the
specification targets.

Open, and listed in `signoff/pending`: setup at SS (-73.4 ps, 69 endpoints),
58 of them the finger tables' write data, which each lane drives
combinationally from its code-advance matrix across the block (run 015); the
port register skew of `core_clk`, which needs the port registers balanced as
a group in the tree; slew on routed pins. The B0 revision is open.

The RTL is not frozen. Run 015 calls for one more RTL change, a register on
each lane's record write data ahead of the finger-table ports, and the freeze
with the final areas and the outline at 52% follows the run that takes it.
The routed design of run 015 has 8,609 um2 of cells, 204 um2 of taps and
12,299 um2 of macros on a core of 41,575 um2 (50.8%), so 52% would need a core
of 40,600 um2, 285.0 x 142.5 um at 2:1, if the cell area held.

The locked `cells = 96000` is twice the requirements' 48,000 planned cells, so
the size check bounds synthesis at 144,000 cells rather than 72,000. Nothing
fails on it (50,653 synthesized), so it is noted here and not listed as
pending.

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
| `make gds views` | spares, clock tree, routing, ECO, final database, GDS, LEF, Liberty at SS, TT and FF, SPEF, netlist and SDC |
| `make signoff` | everything above, the whole sign-off run, scan shift and targets on the final database, and the four-state simulation of the synthesized netlist |

`build/` is a scratch folder. Every result is rebuilt from the committed files.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification |
| `doc/interface.rst` | ports, registers, access rules, reset behaviour |
| `doc/microarchitecture.rst` | unit ports and handshakes |
| `doc/floorplan.rst` | outline, macro row, pins, grid and clock entry |
| `doc/verification.rst` | model, testbench runs, own checks and surviving mutants |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | notes for chip integration |
| `runs/runs.rst` | the table of flow runs and their records |
