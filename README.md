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

**Status.** The design is not signed off. The RTL is frozen at commit
5cf04b0. Run 016 took it from an empty build folder through every stage to
GDS, and run 017 repeated its ECO stage with the routed clock tree held in
place. The whole `signoff` run of run 017 in both modes passes 25 checks,
DRC, LVS, IR drop, clock pin slew and the function checks among them; setup
at SS (-96.1 ps), hold (-15.7 ps at FF), the port register skew of `core_clk`
(61.9 ps against 43.4 ps) and slew on routed pins fail and stand in
`signoff/pending`. Run 016 met the port register skew (42.9 ps) by moving
port registers between leaf nets after routing, which lengthened 55 clock
nets and broke hold by 47.8 ps; the flow no longer does that. The figures
below come from run 017: commit 5cf04b0 for the RTL and testbench, commit
06ecbfd for the flow.

## Targets and results

The specification's targets are listed against the measured results below.
SRAM timing and power rest on typical-only abstract views, so every figure
that involves an SRAM is an estimate.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | batch of 2,048 fingers within 76,800 cycles | 60,376 cycles | bench `workload` | met |
| core_clk setup, SS, 5% OCV, 26 ps uncertainty | 868 ps, WNS >= 0 | -96.1 ps, 56 endpoints, 1.36 ns in all (-27.9 ps on the routed block before the ECO stage) | sign-off, run 017 | open |
| Hold, SS, TT and FF, both modes | >= 0 | -15.7 ps at FF, -13.4 ps at TT, -8.1 ps at SS, port paths into late-clocked registers (run 016: -47.8 ps; run 015: +0.9 ps) | sign-off, run 017 | open |
| fabric_clk and shift-mode setup | 2.5 ns, 868 ps | met in every corner | sign-off, run 017 | met |
| Port register skew | within 5% of the period of the mean | 61.9 ps against 43.4 ps at SS, 160 of 1,860 registers over (run 016: 42.9 ps, with the damage above) | sign-off, run 017 | open |
| Clock pin slew | at most 60 ps at TT | 48.9 ps | sign-off, run 017 | met |
| Slew, capacitance | Liberty and SDC limits | slew: 113 pins over 320 ps at SS (64 at FF), worst 654 ps; capacitance met | sign-off, run 017 | open |
| Outline | 2:1, long axis east-west | 289.44 x 143.64 um core, 291.6 x 145.8 um die | sign-off, run 017 | met |
| Utilization | 52% at the final stage | 51.20% | sign-off, run 017 | met (52 +- 3%) |
| Signal routing | M1 to M7 | M2 to M7, no router marker | sign-off, run 017 | met |
| SLVT share | at most 32% of cells | 0.6% | `check_targets` on the final database, run 017 | met |
| Static IR drop | at most 3% per rail | 1.97% (13.8 mV) at 108.7 mW (estimate) | sign-off, run 017 | met |
| DRC, LVS | the kit's deck, no class beyond a stock block's | no violation in the 90 of 450 windows the deck ran on; LVS traced metal to cell pins, SRAMs as LEF pins | sign-off, run 017 | met |
| Spare groups | >= 2% of cell area, every cell within 25 um | 100 groups, 2.14%, farthest cell 14.6 um | `check_targets` on the final database, run 017 | met |
| Scan | 16 chains, every flop in one | 7,895 flops shifted through 16 chains | `scan_shift.sh` on the final database, run 017 | met |
| Cell count | about 48,000 placed | 61,612 placed without taps (50,642 synthesized) | sign-off, run 017 | recorded |
| Coverage | 90% lines and branches | 99.8% lines, 99.4% branches | sign-off, run 017 | met |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | sign-off, run 017 | met |
| Function after layout | gate simulation, equivalence | pass from random starts and all ones; equal to the synthesized netlist and the RTL | sign-off, run 017 | met |
| Crossings and structure | every crossing listed | pass | sign-off, run 017 | met |

## Status

Closed: the specification, interface and review table (R1 to R21); the RTL at
full size (LANES = 3, chosen in `runs/lanes.rst`); the reference model and its
scenario data; the testbench with twelve runs, all passing on the RTL and on
the netlists; the constraints for `func` and `shift`; the flow from synthesis
to GDS with scan, spares, grid, clock tree with SRAM clock taps, routing with
no router marker, and the hand-off views; the own checks for the floorplan
and well taps, the scan chains, the four-state simulation and the
specification targets.

Open, and listed in `signoff/pending` (run 017): setup at SS (-96.1 ps, 56
endpoints), worst from the scheduler's read stage into lane 1's finger
registers through a gate driving a 100 um net; hold (-15.7 ps at FF) on port
paths into registers that the tree clocks late; the port register skew of
`core_clk` (61.9 ps, 160 of 1,860 over): the tree stage balances it to
40.8 ps and routing spreads it again; slew over 320 ps on 64 to 113 routed
pins, on long nets whose repair used estimated parasitics. The SRAM clock
taps of runs 016 and 017 ended 10 to 20 ps after the registers around banks
1 to 3 and finger tables 2 and 3 instead of 30 ps ahead, which cost hold
buffers. The B0 revision is open.

**RTL freeze.** The RTL is frozen at commit 5cf04b0, the last change being the
split of each lane's record write data that run 015 called for (the finger
tables take `rec_finger_wdata` from the finger registers, the user table
`rec_wdata`). After it, the finger tables' write data is no longer among the
failing endpoints; the paths read in runs 016 and 017 point to the clock
spread and long routed nets, not to the RTL. From here an
RTL change needs a reason from a report, a review or a failing test. The
routed design of run 017 (commit 5cf04b0 for the RTL, 06ecbfd for the flow)
measures 8,785.2 um2 of cells (61,612 placed, without taps), 203.6 um2 of
taps and 12,299.2 um2 of macros, 21,288.0 um2 in all, on a core of 289.44 x
143.64 um (41,575.2 um2), a utilization of 51.20% (run 016: 8,799.8 um2 of
cells, 51.24%). At 52% the core would be 40,938 um2: 286.1 x 143.1 um at
2:1 (530 rows), which gives 52.00%. That outline is the one proposed for the
limits; the committed floorplan keeps 289.44 x 143.64 um until it is
adopted.

The locked `cells = 96000` is twice the requirements' 48,000 planned cells, so
the size check bounds synthesis at 144,000 cells rather than 72,000. Nothing
fails on it (50,642 synthesized in run 017), so it is noted here and not listed as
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
