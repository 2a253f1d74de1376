.. ==============================================================================
.. 002-first-placement.rst    First placement of the full RTL
.. ==============================================================================

=====================================
Run 002: first placement of the RTL
=====================================

The first run on the full RTL (LANES = 3) went from synthesis to detailed
placement with scan stitched, on 8 threads, at the slow corner with 5% OCV,
10% on the SRAMs, uncertainty and ideal clocks.

The first attempt used routability-driven global placement. It passed 26
routability rounds without reaching its congestion target, each time reverting
to a snapshot, and was stopped after 933 s:

::

    [INFO GPL-0043] Average top 0.5% routing congestion: 1.1084
    [INFO GPL-0048] Routing congestion (1.0874) lower than previous minimum (1.093). Updating minimum.
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The estimated congestion was only 8% over capacity in the worst 0.5% of the
tiles, so global placement now runs timing-driven only, at a uniform density of
60%. Routability is judged again at global routing.

The second attempt placed in 623 s. Global placement left the core_clk setup
WNS at -46.7 ps, repair after port buffering closed it, and detailed
placement kept it:

::

    worst setup  core_clk  -46.7 ps  u_scheduler.gen_finger[3].u_port.read_data[5] -> gen_lane[2].u_lane.stream_first[11]   (global)
    worst setup  core_clk  -60.0 ps  smp_tvalid -> u_ingress.fill_slot[11]                                               (port buffers)
    worst setup  core_clk    3.0 ps  gen_lane[2].u_lane.low_bits[14] -> gen_lane[2].u_lane.finger_accumulator[13]         (placed)

The figures before and after the change are listed in the following table.

==============================  =====================  =====================
Figure                          Routability-driven     Timing-driven
==============================  =====================  =====================
Global placement time           over 933 s (stopped)   623 s
Setup WNS after global place    not reached            -46.7 ps
Setup WNS placed                not reached            +3.0 ps
Setup TNS placed                not reached            0 ps
Hold WNS placed (ideal clock)   not reached            +29.9 ps
Cells placed (no taps)          not reached            54,835
Utilization placed              not reached            49.0%
SLVT share                      not reached            0%
==============================  =====================  =====================

The cell counts at synthesis and after placement are listed in the following
table. Buffers at synthesis are ABC's; after placement they include 1,428 port
buffers, the scan enable tree and repair.

=============  ===========  ===========
Kind           Synthesis    Placed
=============  ===========  ===========
All cells      52,513       54,835
Flops          7,675        7,675
Clock gates    18           18
Buffers        3,468        5,818
Inverters      3,906        3,906
Ties           208          192
Logic          37,238       37,226
Cell area      6,944 um2    7,813 um2
=============  ===========  ===========

The stage times were 85 s for synthesis, 131 s for the floorplan, 16 s for the
scan swap, 133 s for the power grid, 623 s for global placement with
stitching, 76 s for port buffers and repair, and 160 s for detailed placement
and its checks, 20.4 minutes in all.

The nearest paths after placement are in one lane's tracking arithmetic
(`gen_lane[2].u_lane.low_bits[14]` to `finger_accumulator[*]` and
`finger_delay[*]`, 17 levels, 3 to 12 ps) and from the `smp_tvalid` pin into
`u_ingress.fill_slot[*]` and `run_length[*]` (7 to 12 ps). Neither misses, but
both have less margin than the clock tree's skew will take, so they are the
first candidates for an RTL change.

`scripts/check_floorplan.tcl` passed on this database. It was shown to fail on
a copy whose `thru_in_data[0]` pin had been moved to the north edge by a
short OpenROAD script (dbBPin destroyed and re-created on M5 at the top
edge):

::

    FAIL: port thru_in_data[0] is on the top edge, planned left
    check_floorplan: FAILED (1)

`signoff run --early` on this database passed lock, placement (taps),
constrained and exceptions, and failed sdc on the scan ports of the
functional mode, which had delays but no budget in the limits. With a
functional budget of 0.434 ns for the scan ports in the configuration it
passed every early check (SIGNOFF PARTIAL).

Not checked here: routing, the clock tree, hold with real clocks, the shift
mode's timing beyond the early checks, and IR drop, which run 003 estimates.
