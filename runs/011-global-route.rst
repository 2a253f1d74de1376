.. ==============================================================================
.. 011-global-route.rst    Global routing capacity over the bank column
.. ==============================================================================

=============================================
Run 011: global routing over the bank column
=============================================

Global routing was first run with the platform's adjustment of 25% on M2 to
M7, on the clock tree database of the earlier placement (run 010). It did not
converge: after 20 minutes it was still in the extra iterations that remove
overflow (11 of 30), and it was stopped.

1 Cause
=======

A short run of the same stage with two extra iterations and congestion
allowed gave the overflow below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              781348        204163           26.13%             3 /  0 / 226
    M3             1019606        257727           25.28%             0 /  2 / 10
    M4              791083        182329           23.05%             4 /  0 / 930
    M5              887828        121242           13.66%             0 /  3 / 6
    M6              685694        318682           46.48%             4 /  0 / 458
    M7              689450         22831            3.31%             0 /  2 / 7
    Total          4855009       1106974           22.80%            11 /  7 / 1637

Nearly all of it is horizontal. Binned in squares of 20 um, it lies in the
column from x = 100 to 140 um over the whole height, which holds banks 0 and
1, their channel and the lane logic north of them, and in the centre gap and
bank 2 near the south edge. Over the macros only M6 runs horizontally, and the
nets named in the congestion report are mostly unnamed repair nets, the read
data of banks 0 and 1 (`u_bank_0.rdata`, `u_bank_1.rdata`) and the read data of
the lane memories (`combining_rdata`). The vertical layers M5 and M7 are
nearly empty.

2 Fix
=====

The adjustment is kept on the layers that carry the cells' pin access (15% on
M2, 10% on M3) and removed on M4 to M7, so that the horizontal layers over the
macros keep their whole capacity. With 10% on M4 to M7 the router was still in
its extra iterations after 8 minutes and was stopped as well. With none, it
converged in 1 minute 40 seconds with no overflow, on both placements. Any
overflow that remains after the timing repair is reported, not stopped on,
and left to the detailed router. The real fix belongs to placement: less
logic in the bank 0 and 1 column, or the lane 1 memory moved off it.

3 Timing at global routing
==========================

With global routing parasitics, setup at SS falls by about 90 ps from the tree
stage. The worst paths run from the lane 0 despreader and lane state registers
to the write data of the finger tables, across the block, with slews up to
250 ps on undriven long wires. Incremental repair (long-wire buffering, setup
and hold repair with `scan_en` free) recovered them, as shown in the following
table (carried run on the run 004 placement).

===============================  ==================  =============
Figure                           Before repair       After repair
===============================  ==================  =============
Overflow (total)                 0                   0
Setup WNS at SS (ps)             -83.3               +5.0
Setup TNS at SS (ps)             -5,084              0
Hold WNS at SS (ps)              +19.0               +39.4
Hold WNS at FF (ps)              -15.6               +9.7
Hold TNS at FF (ps)              -145.9              0
Buffers added (setup, hold)      --                  65, 171
Cells                            58,546              58,825
Cell area (um2)                  8,478               8,499
===============================  ==================  =============

With global routing parasitics the core_clk registers arrive from 375 to
466 ps at SS (mean 411 ps) and from 220 to 298 ps at FF, a spread of 91 and
79 ps. That is 20 ps wider than the estimate at the tree stage.

The earlier placement gave -104.9 ps before repair and -8.1 ps after it,
with 78 setup and 363 hold buffers.

M1 carries no signal routing. The requirement names M1 to M7 for signals, and
the flow routes M2 to M7, as the platform does. No antenna repair was run,
because the kit's technology LEF has no antenna rules and no diode cell, which
the stage checks.

The floorplan draws the M7 pins of `smp_tdata` (the odd bits) 48 nm wide. M7
allows 32 nm and 160 nm and up, so the detailed router's pin access failed on
all 64 of them (DRT-0074). The stage redraws them at the layer's width on
their track before routing, and since run 012 the pins on M4 to M6 as well.
