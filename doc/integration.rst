.. ==============================================================================
.. integration.rst    Notes for chip integration
.. ==============================================================================

==================================
Waggan-RAKE integration notes
==================================

1 Block
=======

`waggan_rake` is a hardened, flat block. The SoC instantiates six of them, one
per sector-carrier. Each is the same GDS. The ports, register map and reset
behaviour are in the interface description, and the behaviour in the
specification. Two revisions are delivered, A0 and the metal-only B0
(section 8); both have the same outline, pins, supply pins and budgets.

2 Views
=======

The hand-off views are built by `make views` (A0) and `make b0-build` (B0)
from the final database of each revision, each timing view in an OpenROAD
session with one corner loaded, from an SDC without `set_driving_cell`, so
that the clock port's driver is not counted into every arc. A0's are written
to `build/waggan_rake/views` and B0's to `build/b0/views`. The views are
listed in the following table.

=====================  ================================================
View                   Content
=====================  ================================================
GDS                    the block's layout, kit cells as references
LEF                    abstract: outline, pins, obstructions on M1 to M9
Liberty                one file for each of the SS, TT and FF corners
Netlist                the final Verilog netlist, scan included
SPEF                   parasitics for each corner
SDC                    the `func` and `shift` constraints
=====================  ================================================

Every timing and power figure that involves an SRAM rests on the SRAM
models' typical-only abstract views, scaled to SS and FF by the flow with a
10% derate on the macros. Those figures are estimates: the SRAMs' clock to
output and setup arcs in the block's Liberty views, every port path that
passes an SRAM, the mean clock arrivals of section 4 as far as SRAM clock
pins share the tree, and the block's power and IR drop of section 6.

3 Pins and edges
================

The outline is 288.25 x 145.26 um (core 286.09 x 143.10 um). Pins are on M5
and M7 on the north and south edges and on M4 and M6 on the east and west
edges; the LEF abstract gives each pin's place, and the floorplan description
the placement rule of each group. The edges of the port groups are listed in the following
table.

=======  ===============================================================
Edge     Ports
=======  ===============================================================
south    `core_clk`, `core_rst_n`, `smp_*` (sample stream in), `scan_en`,
         `scan_in[15:0]`, `scan_out[15:0]`
north    `fabric_clk`, `fabric_rst_n`, `sym_*` (symbol stream out),
         `ahb_*`, `irq`
west     `thru_in_*` (decoder read bus in, 545 bits)
east     `thru_out_*` (decoder read bus out, 545 bits)
=======  ===============================================================

4 Clocks, modes and port budgets
================================

`core_clk` (868 ps) and `fabric_clk` (2.5 ns) are asynchronous. Each clock
must run while its reset is low, and each reset must be held for at least 16
cycles of its clock. The resets are taken through synchronizers inside the
block, so they may be asserted and released at any time. Outside reset,
`fabric_clk` may stop while no AHB transfer is in progress, and the core domain
runs on. `core_clk` must not stop outside its reset.

The block has two modes, each with its own SDC. In `func`, `scan_en` is 0
and the budgets of the following table apply. In `shift`, both clocks run at
100 MHz, in step, as the tester drives them from one scan clock, and every
port, `scan_en` included, has 4 ns of input and 4 ns of output budget.
`scan_en` reaches the scan flops and clock gates of both clocks; its budget
counts from the mean arrival of `core_clk`, and its paths to the SE pins of
both domains are timed there for setup and hold, so that its switch between
shift and capture has a timing figure at every scan flop. The `fabric_clk`
registers are clocked about 220 ps before the `core_clk` ones, so a
`scan_en` that meets its budget against `core_clk` meets the `fabric_clk`
SE pins with that much more hold margin.

================  ===================  ===================
Interface, func   Input delay (max)    Output delay (max)
================  ===================  ===================
`smp_*`           350 ps               350 ps
`sym_*`           390 ps               390 ps
`thru_in_*`       430 ps
`thru_out_*`                           470 ps
`ahb_*`           1,125 ps             1,000 ps
`irq`                                  1,000 ps
================  ===================  ===================

The budgets count from the mean clock arrival at the block's registers, so
the SoC's tree balances to the block's clock pins with the block's own
insertion delay, as the Liberty views give it. The mean arrivals at the
registers of the A0 final block, as the sign-off run's port-skew check takes
them (midway between the early and late arrival), are given in the following
table (run 050, commit 5e62867; B0 is at most 0.5 ps later).

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
core_clk    435.7 ps    328.1 ps    268.9 ps
fabric_clk  71.3 ps     52.4 ps     42.0 ps
==========  ==========  ==========  ==========

Hold inside the block was met with 7.6 ps to spare at FF in A0 and with
7.1 ps in B0 (run 050, commit 5e62867). Flat
timing of the SoC can read hold inside a block a few picoseconds
worse than the block's own run, so the SoC's hold sign-off must be flat.

5 Through-bus
=============

The decoder's 545-bit read bus enters on the west edge and leaves on the east
edge exactly two `core_clk` cycles later, whatever either reset does: the
block registers it once beside the west pins (stage A) and once beside the
east pins (stage B), with no reset on either stage. The SoC therefore sees a
register within about 30 um of every through-bus pin, with 430 ps of input
and 470 ps of output budget, and must count two cycles of latency on the
bus. The valid bit moves through both stages on every cycle; the data and
sideband of each stage are clocked by `core_clk` through clock gates that
open on the valid bit entering that stage, so a beat without valid leaves the
stage's data as it was.

6 Power
=======

The block's supply pins are its M9 straps, VDD and VSS, over the whole core.
Signal routing inside the block uses M1 to M7, and M8 and M9 carry the grid.
The specification's static drop limit of 3% is the block's own drop, fed at
its M9 pins: the sign-off run reads 1.92% (13.5 mV, VSS) and 1.89% (VDD) on
A0 and on B0, at 110.4 mW and 110.6 mW (run 050; estimates, since the SRAMs'
power is only what their views state). The
SoC's grid drop to those pins adds to it: the block's share of the supply's
drop budget is the 3% measured from its M9 pins, and the SoC's budget for
its own grid must be counted from the pins outward.

7 Test
======

Sixteen scan chains run from `scan_in[i]` to `scan_out[i]` at 100 MHz with
`scan_en` high. Chain 15 holds the `fabric_clk` domain and chains 0 to 14 the
`core_clk` domain, so the tester clocks both. Every chain inverts or not as
its length gives, and the chain list is written with the database. B0 keeps
A0's chains, order and lengths: the spare flops that B0 uses were already in
them.

8 Metal-only revision
=====================

The bank grant logic sits in the centre gap with spare groups around it, and
the B0 changes use spare cells and metal from M1 up alone. The B0 database is
a second sign-off configuration of the same level, and its GDS equals A0's
below M1.

B0 keeps A0's ports, pin positions, outline, supply pins, register addresses
and scan chains. The differences an integrator sees are listed in the
following table.

==================  ===========================================================
Item                B0 against A0
==================  ===========================================================
Ports               none: the same names, pins, budgets and modes
Bank grant          lanes served round-robin after writes, in place of lane 0
                    first; a lane waits at most two cycles after its request,
                    not counting cycles in which a write takes its bank
Registers           STATUS bit 2 is WINDOW_OVERRUN, sticky, cleared by writing
                    1, a set winning over a clear in one cycle (A0: reads 0);
                    IRQ_ENABLE bit 2 stays reserved; two flops of the grant
                    order and one of the flag, all spare flops already on
                    `core_clk` and in the scan chains; from commit f8a6026
                    also six spare flops that copy lane request registers of
                    the bank arbiter (`stream_banks[0,3,4,5,8,9]`, same D
                    net, no function of their own), so that the grant reads
                    them without loading A0's outputs; their scan capture
                    values follow those registers, which test patterns must
                    allow for
Throughput          as A0, about 54,000 cycles for a full batch on four
                    banks, against 76,800 allowed
Liberty, SPEF, SDC  written from the B0 database; the SDC holds A0's constraints
GDS                 equal to A0's below M1, wires and vias changed from M1 up
==================  ===========================================================
